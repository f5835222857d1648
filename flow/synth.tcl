yosys -import

set top $::env(LEVEL)
set out $::env(OUT)
set libdir $::env(LIB_DIR)

# LIBRARIES
# Logic maps to LVT alone, so that SLVT comes in only where repair needs it.
set lvt_libs [lsort [glob $libdir/ss_*_L.lib]]
set macro_libs $::env(MACRO_LIBS)
source $::env(FLOW_DIR)/dont_use.tcl

foreach lib [concat $lvt_libs [lsort [glob $libdir/ss_*_R.lib]]] {
  read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
  read_liberty -lib -overwrite $lib
}

# READ
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL)
hierarchy -check -top $top

# PARTITION RESET COPIES
# The reset module's copies for each partition are equal registers, and the coarse passes would merge them into one
# flop that drives every partition's reset pin across the strip (470 um in run 12). They are split to single bits and
# kept, so that each copy can be placed under its own partition's pin.
if {$top eq "knn_top"} {
  yosys proc
  techmap {knn_reset*/t:$dff}
  setattr -set keep 1 {knn_reset*/t:$_DFF_P_}
}

# COARSE
synth -run :fine -top $top
keep_hierarchy -min_cost 0
synth -run coarse:fine -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
synth -run fine:check -top $top -noabc
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [glob $libdir/ss_SEQ_L.lib] 0] {*}$dont_use_args
opt

# LOGIC
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_DIR)/abc_delay.script -constr $::env(FLOW_DIR)/abc.constr \
  -D $::env(PERIOD) {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# WRITE
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -q -o $out/1_synth.stat stat -top $top {*}$liberty_args

# CELL COUNT
flatten
set all [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*] 0]
set ties [lindex [tee -q -s result.string select -count t:TIE*_ASAP7_75t_*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*_ASAP7_75t_*] 0]
set report [open $out/1_synth.cells w]
puts $report "level $top"
puts $report "cells $all"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "logic_cells [expr {$all - $buffers - $ties}]"
close $report
