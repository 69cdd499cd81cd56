set corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/4_route.odb
set_wire_parasitics
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LAYOUT_SDC)
add_shift_mode $::env(LAYOUT_SHIFT_SDC)
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# extracted parasitics for every scene, the rules file read for each on its own. Returns the
# worst setup and hold over all scenes, then setup at slow and hold at fast in both modes.
proc time_extracted {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::layout/5_eco_$stage.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::layout/5_eco_$stage.spef
  }
  report_corner_slacks eco_$stage
  set setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -max -scene [$scene name]}]]
  set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -min -scene [$scene name]}]]
  set hold_fast [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene shift_fast])}]
  return [list $setup $hold [worst_slack -max -scene slow] $hold_fast]
}

proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

# master, origin and orientation of every instance, and the pins of every signal net
proc take_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [pin_names $net]
  }
  return [list $cells $pins]
}

lassign [time_extracted before] setup_before hold_before setup_slow_before hold_fast_before
lassign [take_snapshot] cells_before pins_before

# Detours of the detailed route take part of the hold margin at the fast corner, so slews,
# setup and hold are repaired again on extracted wires. Sign-off read hold 0.6 ps below this
# stage and setup 5 to 8 ps above it (runs 012 and 018), and hold repair stops up to 0.3 ps
# short of its margin, so hold keeps 15 ps and setup 31 ps, to hold release 1.0's +13.6 ps and
# +35.8 ps. Repair runs only where a margin is missed, and hold repair leaves alone the
# endpoints that meet it, which it would otherwise pad (1,555 buffers on the baseline of run
# 010 and 820 on a trial of the restitched chains, with no gain).
set hold_margin 15
set setup_margin 31
global_route -start_incremental
repair_design

# setup repair can remove the only buffer behind an input port, and the block's integration
# expects one at every pin; ports that still have theirs are left alone
buffer_ports -inputs

if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Cells that repair left alone are locked while the new and resized ones are legalised.
# Every cell that moves costs the wires of all its nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $cells_before $name] master origin orient
  if {[[$inst getMaster] getName] eq $master && [$inst getOrigin] eq $origin && [$inst getOrient] eq $orient} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes against the routed database
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $cells_before $name] master origin orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  } elseif {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
    lappend moved $inst
  }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [concat $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set touched $name $net
  }
}
set stripped 0
set report [open $layout/5_eco_changes.rpt w]
foreach {kind cells} [list added $added resized $resized moved $moved] {
  foreach inst $cells {
    puts $report "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  puts $report "rerouted $name"
}
close $report

puts "eco: [llength $added] instances added, [llength $resized] resized, [llength $moved] moved, $removed removed"
puts "eco: [dict size $touched] nets rerouted, $stripped of them stripped of their wires"

# global routes of the changed nets, against what the wires in place leave free
tee -variable messages -file /dev/null [list global_route -end_incremental -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $messages -> horizontal vertical overflow]} {
  error "eco: the incremental global route printed no congestion report"
}
if {$overflow > 0} {
  error "eco: the incremental global route left an overflow of $overflow tracks"
}
puts "eco: incremental global route without overflow"

if {[dict size $touched] > 0} {
  detailed_route -output_drc $layout/5_eco_route_drc.rpt -verbose 1
} else {
  puts "eco: nothing changed, the routing is kept"
}

# the router's own checker on the finished wires
tee -variable messages -file /dev/null [list drt::check_drc -output_file $layout/5_eco_check_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $messages -> markers]} {
  error "eco: the DRC check printed no count"
}
if {$markers > 0} {
  error "eco: $markers DRC markers, listed in $layout/5_eco_check_drc.rpt"
}
puts "eco: no DRC markers"

check_constraints $layout/5_eco_check_setup.rpt [unread_inputs]
check_supplies

# database ahead of extraction, which drops the router's patches
write_db $layout/5_eco.odb
write_def $layout/5_eco.def

lassign [time_extracted after] setup_after hold_after setup_slow_after hold_fast_after
puts [format "eco: setup at slow %+.1f ps before, %+.1f ps after" $setup_slow_before $setup_slow_after]
puts [format "eco: hold at fast %+.1f ps before, %+.1f ps after" $hold_fast_before $hold_fast_after]
if {$setup_after < $setup_margin || $hold_after < $hold_margin} {
  puts [format "eco: margins still missed, worst setup %+.1f ps, worst hold %+.1f ps" $setup_after $hold_after]
}

report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $layout/5_eco_paths.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 20 -endpoint_path_count 1 -format end >> $layout/5_eco_paths.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 3 -fields {fanout capacitance slew} >> $layout/5_eco_paths.rpt
