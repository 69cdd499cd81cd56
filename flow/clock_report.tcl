set corners [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

# the specification's limits for the core clock, in ps
set latency_limit 350.0
set skew_limit 80.0

read_db $::env(CLOCK_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout/clock_[lindex $corners 0].spef
  read_spef $layout/clock_[lindex $corners 0].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# sinks are the register clock pins of clk and the clock pins of the macros. The configuration
# registers behind the clock mux take clk only in test mode and are left out.
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins -edge_triggered] {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend registers $pin
  }
}
set macro_pins {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

# latency of the rising edge, midway between the early and the late arrival, so that the
# derates of the constraints cancel
proc latencies {pins} {
  set found {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      error "clock: no arrival of clk at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2.0}]
  }
  return $found
}

set failed 0
proc section {name values} {
  if {[llength $values] == 0} {
    puts "clock $::env(CLOCK_CORNER) $name: FAIL, no pins"
    incr ::failed
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock %s %s: %d pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $::env(CLOCK_CORNER) $name [llength $values] $low $high $mean [expr {$high - $low}]]
}

set register_latencies [latencies $registers]
set macro_latencies [latencies $macro_pins]
section registers $register_latencies
section macros $macro_latencies
set all [concat $register_latencies $macro_latencies]
section all $all

if {$macros == 0 || [llength $macro_pins] < $macros} {
  puts "clock $::env(CLOCK_CORNER): FAIL, [llength $macro_pins] clock pins on $macros macros"
  incr failed
}
if {[llength $all] > 0} {
  set latency [tcl::mathfunc::max {*}$all]
  set skew [expr {$latency - [tcl::mathfunc::min {*}$all]}]
  set verdict [expr {$latency <= $latency_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clock %s: %s, insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %s wires" \
    $::env(CLOCK_CORNER) $verdict $latency $latency_limit $skew $skew_limit $parasitics]
  if {$verdict ne "pass"} {
    incr failed
  }
}
if {$failed > 0} {
  exit 1
}
