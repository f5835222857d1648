# Clocks the staging registers of every column on the falling edge (for rtl/knn_candidate_store.sv).
/knn_clock_gate u_clock_gate (/,/);/s/\.clk       (clk)/.clk       (~clk)/
