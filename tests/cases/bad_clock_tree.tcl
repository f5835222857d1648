# Moves the registers of one clock tree leaf onto the clock port's net, as if that branch had never been built.
# Only flops count, since the report leaves macros and clock gates out.
read_db $::env(INPUT)
set block [ord::get_db_block]

proc register_clock {iterm} {
  return [expr {[$iterm isClocked] && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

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
    if {[register_clock $iterm]} {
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
  if {[register_clock $iterm]} {
    $iterm disconnect
    $iterm connect $root
    incr moved
  }
}
puts "$moved registers moved from [$leaf getName] to [$root getName]"
write_db $::env(OUTPUT)
