# A tile database with two faults that the floorplan check must find: one candidate SRAM turned so that its pins face
# the die edge, and the second scan chain cut after its tenth flop.
read_db $::env(INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

set net [[$block findBTerm {scan_in[1]}] getNet]
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set net [[[$iterm getInst] findITerm QN] getNet]
      break
    }
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(OUTPUT)
