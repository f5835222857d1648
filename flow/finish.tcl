source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each Vt has its own,
# because the placer keeps implant regions apart.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} [file rootname $::env(OUTPUT)].png
