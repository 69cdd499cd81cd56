set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

# the final netlist and its parasitics, linked from Liberty alone as the top reads them
proc load_block {} {
  link_design mangalore_bin
  read_spef $::env(HANDOFF_SPEF)
}

# worst setup and hold, and the slack and arrival of every port by edge
set port_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
  arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
proc port_figures {} {
  set figures {}
  foreach port [get_ports *] {
    dict set figures [get_full_name $port] \
      [concat [get_property $port direction] [lmap property $::port_properties {get_property $port $property}]]
  }
  return $figures
}

proc worst_of {slacks} {
  set finite [lsearch -all -inline -not -exact $slacks INF]
  if {[llength $finite] == 0} {
    return INF
  }
  return [tcl::mathfunc::min {*}$finite]
}

read_verilog $::env(HANDOFF_NETLIST)
load_block
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set ports [port_figures]
puts [format "handoff %s %s: setup %.3f ps, hold %.3f ps, %d ports" $mode $corner $setup $hold [dict size $ports]]

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "constraints [file tail $::env(HANDOFF_SDC)]"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures [format "worst %.4f %.4f" $setup $hold]
puts $figures "columns direction [join $port_properties]"
dict for {name values} $ports {
  puts $figures "port $name $values"
}

# constraints with every port delay a number against its clock
if {![info exists ::env(HANDOFF_WRITE_SDC)]} {
  close $figures
  exit
}
set written $::env(HANDOFF_WRITE_SDC)
write_sdc -digits 4 $written.raw
set file [open $written.raw]
set lines [split [string trimright [read $file] \n] \n]
close $file

# First each delay counts from the arrival of its clock at the reference register: the late one
# for input -max, the early one for input -min, and the reverse for outputs, whose reference is
# the capturing side. The timer also removes the pessimism of the clock path that an output's
# launching register shares with the reference register, which no number carries, so each
# output delay is then shifted by the difference in that port's slack.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
set resolved {}
set references {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![string match *-reference_pin* $line]} {
    continue
  }
  if {![regexp $pattern $line -> direction value clock side pin port]} {
    error "handoff: no rule to resolve '$line'"
  }
  set edge [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
  set arrival [get_property [get_pins $pin] arrival_${edge}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "handoff: $clock has no arrival at $pin"
  }
  if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $pin} {
    error "handoff: $clock has more than one reference register"
  }
  dict set references $clock [list $pin [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
  set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  dict set resolved $index [list $direction $value $clock $side $port]
}

proc delay_line {entry} {
  lassign $entry direction value clock side port
  return [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
    $direction $value $clock $side $port]
}

proc write_constraints {path lines resolved header} {
  set file [open $path w]
  puts $file [join $header \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[dict exists $resolved $index]} {
      puts $file [delay_line [dict get $resolved $index]]
    } elseif {![regexp {^# (generated-by|libraries):} $line]} {
      puts $file $line
    }
  }
  close $file
}

# second timing of the same block with the first numbers
write_constraints $written.first $lines $resolved {}
load_block
read_constraints $written.first
set first_ports [port_figures]

set shifts {}
dict for {index entry} $resolved {
  lassign $entry direction value clock side port
  set column [expr {$side eq "max" ? {1 2} : {3 4}}]
  set block_slack [worst_of [lmap i $column {lindex [dict get $ports $port] $i}]]
  set first_slack [worst_of [lmap i $column {lindex [dict get $first_ports $port] $i}]]
  if {$block_slack eq "INF" || $first_slack eq "INF"} {
    continue
  }
  set shift [expr {$first_slack - $block_slack}]
  if {$side eq "min"} {
    set shift [expr {-$shift}]
  }
  dict lappend shifts "$clock $direction $side" $shift
  dict set resolved $index [list $direction [expr {$value + $shift}] $clock $side $port]
}

set header [list "# mangalore_bin, $mode mode, [dict get {slow {SS corner, max RC} fast {FF corner, min RC}} $corner]" \
  "# port delays in ps against the ideal edge of their clock, resolved by the block's own timing" \
  "# at this corner from its budgets against the mean clock arrival"]
dict for {clock reference} $references {
  lassign $reference pin early late
  lappend header [format "# %s: reference register %s, arrival %.2f ps early, %.2f ps late" $clock $pin $early $late]
  puts [format "handoff reference %s %s %s: %s early %.4f late %.4f" $mode $corner $clock $pin $early $late]
}
dict for {kind values} $shifts {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {max(abs($low), abs($high)) >= 0.005} {
    lappend header [format "# %s %s %s delays shifted %.2f to %.2f ps by the clock path credit of the block's timing" {*}$kind $low $high]
  }
  puts [format "handoff shift %s %s %s: %d ports, %.4f to %.4f ps" $mode $corner $kind [llength $values] $low $high]
}
write_constraints $written $lines $resolved $header
file delete $written.raw $written.first

dict for {clock reference} $references {
  puts $figures "reference $clock [join $reference]"
}
dict for {kind values} $shifts {
  puts $figures [format "shift %s %s %s %.4f %.4f" {*}$kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $figures
