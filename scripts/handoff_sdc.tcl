source $::env(FLOW_DIR)/platform.tcl
set mode $::env(MODE)
set out $::env(OUT)

# ROUTED LEVEL AT SS
foreach block $::env(BLOCKS) {
  read_liberty $::env(SOURCE)/$block/final/${block}_slow.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl
read_spef $out/${level}_slow.spef

# CONSTRAINTS AS READ
# The port delays refer to the register whose clock arrival is nearest the mean, which is chosen on the extracted
# parasitics at SS, as in the sign-off run's setup analysis.
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc
