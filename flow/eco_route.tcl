# ECO STAGE: ONE DETAILED ROUTE
# Run by flow/eco.tcl in a session of its own. Reads INPUT, first takes up the wires that ECO_RELEASE names (none,
# violations:REPORT or all), routes, and writes ECO_OUTPUT and a status to ECO_STATUS: routed (with the violation
# count), access (the router stopped on a pin without an access point; that pin's net has lost its wires in the
# database written) or none_named (the violation report names no signal net, nothing routed).
source $::env(FLOW_DIR)/corners.tcl

proc signal_net {net} {
  return [expr {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc release {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc write_status {status} {
  set handle [open $::env(ECO_STATUS) w]
  puts $handle $status
  close $handle
}

# The nets of the pins that a DRT-1231 line names.
proc nets_without_access {text} {
  global block
  set nets {}
  foreach line [split $text \n] {
    if {![string match {*DRT-1231*} $line]} {
      continue
    }
    foreach word [split [string map {( " " ) " " , " " ' " " \" " "} $line]] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The signal nets that the router's violation report names (srcs: net:NAME), supplies left out.
proc nets_in_violations {file} {
  global block
  set nets {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "the router's violation report names net $name, which the level does not have"
    }
    if {[signal_net $net]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set status [dict create released {} violation_nets 0]
set mode [lindex [split $::env(ECO_RELEASE) :] 0]
switch $mode {
  none {}
  violations {
    set nets [nets_in_violations [string range $::env(ECO_RELEASE) [string length violations:] end]]
    if {![dict size $nets]} {
      write_status [dict replace $status result none_named]
      exit 0
    }
    release [dict values $nets]
    dict set status released [dict keys $nets]
    dict set status violation_nets [dict size $nets]
  }
  all {
    release [lmap net [$block getNets] {expr {[signal_net $net] ? $net : [continue]}}]
  }
  default {
    error "unknown ECO_RELEASE $::env(ECO_RELEASE)"
  }
}

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $::env(ECO_DRC) \
    -droute_end_iter 20 \
    -verbose 1
} message]
set text [utl::teeStringEnd]
if {!$failed} {
  write_db $::env(ECO_OUTPUT)
  write_status [dict replace $status result routed violations [detailed_route_num_drvs] drc $::env(ECO_DRC)]
} elseif {$message eq "DRT-1231" && [dict size [set nets [nets_without_access $text]]]} {
  release [dict values $nets]
  write_db $::env(ECO_OUTPUT)
  dict lappend status released {*}[dict keys $nets]
  write_status [dict replace $status result access access_nets [dict keys $nets]]
} else {
  write_status [dict replace $status result failed message $message]
}
