# Setup paths at the slow corner by class, for judging a layout at a period: each failing
# endpoint falls in one class by its startpoint and endpoint, and each class gets its worst
# slack, total negative slack, failing endpoints, and its worst path in full with the cells that
# placement repair added on it.
#   PATHS_DB      the database
#   PATHS_SPEF    parasitics of a routed database; without it the wires are estimated
#   PATHS_WIRES   placement or global_routing, for the estimate (global_routing routes first)
#   PATHS_OUT     folder of the reports
#   PATHS_BELOW   endpoints with less setup slack than this many ps are classed; 0 by default,
#                 so that only failing ones are
set corners slow
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

set out $::env(PATHS_OUT)
file mkdir $out
read_db $::env(PATHS_DB)
set_wire_parasitics
set block [ord::get_db_block]
set tree_built [expr {[[[$block findBTerm clk] getNet] getITermCount] < 100}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $::env(LAYOUT_SDC)

set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : {}}]
if {$spef ne {}} {
  read_spef $spef
  set wires "extracted ($spef)"
} elseif {[info exists ::env(PATHS_WIRES)] && $::env(PATHS_WIRES) eq "global_routing"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# unit of an instance: its first level, and the second where that is a unit too
proc unit_of {name} {
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    append unit . [lindex $parts 1]
  }
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

proc port_group {name} {
  foreach {pattern group} {m_axi_* axi vreq_* west pret_* west draw_* draw reg_* register scan_* scan
      rst_n reset cfg_rst_n reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# a pin is a port, a macro pin, a clock gate pin or a register pin
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port [port_group $name]]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set inst [get_full_name $cell]
  if {[string match fake* $master]} {
    return [list macro [unit_of $inst]]
  }
  if {[string match ICG* $master]} {
    return [list gate [unit_of $inst]]
  }
  return [list register [unit_of $inst]]
}

proc class_of {start end} {
  lassign [pin_kind $start] start_kind start_unit
  lassign [pin_kind $end] end_kind end_unit
  if {$start_kind eq "port"} {
    return "input $start_unit"
  }
  if {$end_kind eq "port"} {
    return "output $end_unit"
  }
  if {$end_kind eq "gate"} {
    return "clock gate enable $end_unit"
  }
  if {$start_kind eq "macro"} {
    return "macro read $start_unit -> $end_unit"
  }
  if {$end_kind eq "macro"} {
    return "macro write $start_unit -> $end_unit"
  }
  return "register $start_unit -> $end_unit"
}

# cells that placement repair and the tree added, by name: synthesis names its cells after
# their units or with a leading underscore
proc added_cells {path} {
  set added 0
  set cells 0
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst in $seen} {
      continue
    }
    lappend seen $inst
    incr cells
    if {![regexp {^(u_|_[0-9])} $inst]} {
      incr added
    }
  }
  return [list $cells $added]
}

set period [get_property [get_clocks clk] period]
set below [expr {[info exists ::env(PATHS_BELOW)] ? $::env(PATHS_BELOW) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $below -sort_by_slack]
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0.0} {
    incr failing
  }
}
set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set class [class_of [get_property $path startpoint] [get_property $path endpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack $path]
  }
  lassign [dict get $classes $class] count total worst worst_path
  dict set classes $class [list [expr {$count + 1}] [expr {$total + min($slack, 0.0)}] $worst $worst_path]
}

set summary [open $out/classes.txt w]
set header [format "period %.1f ps, slow corner, %s: %d failing endpoints, WNS %.1f ps, TNS %.1f ps; %d endpoints below %.1f ps classed" \
  $period $wires $failing [worst_slack -max] [total_negative_slack -max] [llength $paths] $below]
puts $summary $header
puts "paths: $header"
puts $summary [format "%-52s %8s %10s %6s %6s %6s  %s" class "worst" "sum<0" count cells added "worst path"]
set rows {}
dict for {class row} $classes {
  lappend rows [list $class {*}$row]
}
file delete $out/worst_paths.txt
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count total worst path
  lassign [added_cells $path] cells added
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set line [format "%-52s %8.1f %10.1f %6d %6d %6d  %s -> %s" $class $worst $total $count $cells $added $from $to]
  puts $summary $line
  puts "paths: $line"
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -path_delay max -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded >> $out/worst_paths.txt
}
close $summary
