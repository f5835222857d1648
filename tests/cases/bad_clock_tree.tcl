# Moves the registers of one clock tree leaf onto the clock port's net, as if that branch had never been built.
read_db $::env(INPUT)
set block [ord::get_db_block]

set root [[$block findBTerm clk] getNet]
set leaf ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $net eq $root || $driver eq "NULL"} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      set leaf $net
      break
    }
  }
  if {$leaf ne ""} {
    break
  }
}
if {$leaf eq ""} {
  error "no buffered leaf of the clock tree"
}

set moved 0
foreach iterm [$leaf getITerms] {
  if {[$iterm isClocked]} {
    $iterm disconnect
    $iterm connect $root
    incr moved
  }
}
puts "$moved registers moved from [$leaf getName] to [$root getName]"
write_db $::env(OUTPUT)
