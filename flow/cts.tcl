set corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/2_place.odb
set_wire_parasitics
set_mode func
read_constraints $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# centre of the register clock pins, which the root of the tree should be near
set x_sum 0.0
set y_sum 0.0
set sinks 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  incr sinks
}
set centre_x [expr {$x_sum / $sinks / $dbu}]
set centre_y [expr {$y_sum / $sinks / $dbu}]
puts "clock tree: $sinks register clock pins centred at ([format %.1f $centre_x], [format %.1f $centre_y]) um"

# clock tree
# SLVT buffers keep the insertion delay from the south-west corner under the limit. They are
# freed for the tree alone and barred again before repair.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx24_ASAP7_75t_SL
unset_dont_use [concat $clock_buffers $root_buffer]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew 40 -apply_ndr none

# the configuration clock mux is a leaf of the clk tree, so the registers behind it get
# a tree of their own
set muxes [get_cells -hierarchical *clock_mux.u_mux]
if {[llength $muxes] != 1} {
  error "clock tree: expected one configuration clock mux, found [llength $muxes]"
}
set mux_net [get_full_name [get_nets -of_objects [get_pins -of_objects $muxes -filter "direction == output"]]]
clock_tree_synthesis -clk_nets [list $mux_net] -buf_list $clock_buffers -apply_ndr none
set_dont_use [concat $clock_buffers $root_buffer]

# the trunk nets drive only tree buffers and take double spacing on M6 and M7. Double width
# is not legal there (the kit's width table, and rules M6.W.3 and M7.W.3).
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkbuf*]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock tree: $trunk_nets trunk nets with double spacing"

# end of the trunk, the first tree buffer after the port that drives several others
set net [[$block findBTerm clk] getNet]
set driver port
while {1} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} {
    break
  }
  set driver [lindex $loads 0]
  set net [[$driver findITerm Y] getNet]
}
if {$driver ne "port"} {
  lassign [$driver getLocation] x y
  puts "clock tree: root [$driver getName] at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) um"
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
add_shift_mode $::env(LAYOUT_SHIFT_SDC)

# The chains are stitched again in the order of the tree, so that a hop's two flops hang on one
# leaf wherever possible and hold sees neither skew nor derate on branches they do not share.
source [file join [file dirname [info script]] scan_restitch.tcl]

# Chains now begin and end wherever the tree puts them, so the wires to their north-edge
# scan ports can be long. Repair buffers them before hold is judged.
estimate_parasitics -placement
repair_design

# hold in both modes at both corners, then setup. The margin covers the few ps that hold
# reads worse once the block is timed flat inside the GPU top.
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -hold_missed_only
repair_timing -setup
detailed_placement
check_placement -verbose

check_constraints $layout/3_cts_check_setup.rpt [unread_inputs]
check_supplies

write_db $layout/3_cts.odb
write_def $layout/3_cts.def

# reports
estimate_parasitics -placement
report_design_area
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
}
report_corner_slacks cts
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $layout/3_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $layout/3_cts_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $layout/3_cts_paths.rpt
