# Lets every PE accumulate at each edge of the array clock, valid or not (for rtl/knn_pe.sv).
s/^    if (valid) begin$/    if (1'b1) begin/
