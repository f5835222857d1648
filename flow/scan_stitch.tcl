# Each partition has two chains, on scan_in[1:0] and scan_out[1:0]. The top's own two are on bits 11 and 10.
set first_chain [expr {$level eq "knn_top" ? 10 : 0}]
set chains 2
set columns_per_chain 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

# ORDER
# The flops are split by x into one group per chain. Each group is walked in vertical columns, up one and down the
# next, so that an even column count ends every chain near the scan pins on the south edge.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set per_column [expr {int(ceil([llength $group] / double($columns_per_chain)))}]
  set order {}
  for {set column 0} {$column < $columns_per_chain} {incr column} {
    set members [lrange $group [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set members [lsort -integer -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }

  # STITCH
  set bit [expr {$first_chain + $chain}]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low, so the port leaves its tie cell (and any output buffer) for the last flop of
  # the chain. A tie cell can be shared with other constant inputs, and goes only once nothing else uses it.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set inst [[lindex [$tied getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      break
    }
    set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    set tied $input
  }
  puts "Scan chain $bit: [llength $order] flops"
}
