set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set root $::env(ROOT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set_thread_count $::env(THREADS)
suppress_message STA 1212

# TIMING VIEWS
# Standard cells first, so that the session keeps their units (ps, fF).
foreach lib [lsort [glob $::env(LIB_DIR)/${corner}_*.lib]] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $root/build/$partition/${partition}_[dict get {ss slow ff fast tt typical} $corner].lib
}

proc read_physical_views {} {
  global platform root
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $::env(PARTITIONS) {
    read_lef $root/build/$partition/$partition.lef
  }
}

proc load_checkpoint {} {
  global root level
  read_db $::env(INPUT)
  set ::env(MODE) func
  read_sdc $root/constraints/$level.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops grid analysis. Values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# PARTITION ABSTRACT
# The abstract's obstructions on implant layers follow the Vt mix, which repair changes after placement, so the
# placed and routed views of one partition differed there. Routing sees only metal and cuts, so implants are left out.
proc write_partition_lef {file_name} {
  write_abstract_lef -bloat_occupied_layers $file_name.tmp
  set implants {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend implants [$layer getName]
    }
  }
  set source [open $file_name.tmp]
  set sink [open $file_name w]
  set skipping 0
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer in $implants}]
    } elseif {![regexp {^\s*RECT\s} $line]} {
      set skipping 0
    }
    if {!$skipping} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  file delete $file_name.tmp
}

