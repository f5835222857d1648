read_db $::env(INPUT)
set level $::env(LEVEL)
set out $::env(OUT)

# PHYSICAL CELLS
# Fill, decap and tap cells have no function and no timing view, so the logical netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set used 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr used
  }
}
puts "physical cells: $used instances of [llength $physical] masters"
if {$used == 0} {
  error "$level has no fill, decap or tap cell"
}

# Physical cells connect to nothing but the supplies, so the netlist that keeps them has supply ports too.
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v
