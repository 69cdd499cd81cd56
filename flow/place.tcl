source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/2_2_scan_stitch.odb
set_wire_parasitics
read_constraints $::env(LAYOUT_SDC)

# a buffer on every input and output that switches, so that the block's
# integration sees one known cell at each pin
buffer_ports -inputs -outputs

# leaves of scan_en's tree
# Case analysis holds scan_en in both modes, so no repair after this one sees its slews,
# while sign-off checks them. Its pins are split by place into groups of 64, each behind
# a BUFx8, and repair builds the trunk above these leaves.
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set cut [expr {[llength $pins] * ($groups / 2) / $groups}]
  return [concat [split_by_place [lrange $sorted 0 $cut-1] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set pins {}
foreach iterm [$scan_enable getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set leaves 0
foreach group [split_by_place $pins 64] {
  set net [odb::dbNet_create $block scan_en_leaf_$leaves]
  set buffer [odb::dbInst_create $block $leaf_master scan_en_leaf_buffer_$leaves]
  set x_sum 0
  set y_sum 0
  foreach pin $group {
    lassign $pin x y iterm
    $iterm connect $net
    incr x_sum $x
    incr y_sum $y
  }
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr leaves
}
global_connect
puts "scan_en: [llength $pins] pins behind $leaves leaf buffers"

# weak flip-flops
# An SDFHx1 whose loads see 220 to 600 ps, near the limit of 320 ps or over it, becomes an
# SDFHx2, which takes less area than the buffer that repair puts behind it otherwise. Above
# 600 ps the net needs a tree all the same.
estimate_parasitics -placement
set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx1_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set slew 0.0
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew > 220 && $slew < 600} {
    $inst swapMaster [$db findMaster SDFHx2_ASAP7_75t_$flavour]
    incr resized
  }
}
puts "placement: $resized SDFHx1 flip-flops near their slew limit became SDFHx2"

# repair of slews, loads and long wires follows the stitching at once: the chains take
# the placement's order, so no second global pass is needed
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Setup repair buffers scan_en's tree again (364 cells became 1,226), although case analysis
# holds it, so the tree is kept as built.
set tree_nets [list $scan_enable]
set tree_cells 0
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr tree_cells
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_en: $tree_cells buffers in its tree"

# setup repair at the slow corner, the only step that may use SLVT cells:
# the specification limits them to 28 % of the cells, so they go where slack is short
estimate_parasitics -placement
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_SL DHL*_SL DLL*_SL}
set_opt_config -keep_reset_gates 1
repair_timing -setup -setup_margin 20
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# repair removes buffers, among them the only one behind a few inputs, which get a new one
buffer_ports -inputs
detailed_placement
check_placement -verbose

check_constraints $layout/2_place_check_setup.rpt
check_macros
check_supplies

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# placed cells beside taps and macros
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "placement: $cells cells of [format %.1f $cell_area] um2 beside taps and macros"

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "placement: $slvt SLVT cells, [format %.2f [expr {100.0 * $slvt / $cells}]] % of $cells"

write_db $layout/2_place.odb
write_def $layout/2_place.def
write_verilog $layout/2_place.v

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $layout/2_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format short >> $layout/2_place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $layout/2_place_paths.rpt

# congestion from a trial global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $layout/2_place_congestion.rpt
