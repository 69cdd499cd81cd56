source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/2_2_scan_stitch.odb
set_wire_parasitics
read_constraints $::env(LAYOUT_SDC)

# repair of slews, loads and long wires, scan_en's tree among them, follows the stitching
# at once: the chains take the placement's order, so no second global pass is needed
# a buffer on every input and output that switches, so that the block's
# integration sees one known cell at each pin
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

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
