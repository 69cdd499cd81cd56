set corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/5_eco.odb
set_wire_parasitics
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LAYOUT_SDC)
add_shift_mode $::env(LAYOUT_SHIFT_SDC)

# filler of each threshold flavour in every gap of the rows, so that implants match their
# neighbours. Decap is left out because cells added after routing can break the spacing to wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_constraints $layout/6_final_check_setup.rpt [unread_inputs]

# cells and utilization, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  dict incr counts $kind
  if {$kind eq "core"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
dict for {kind count} $counts {
  puts "final: $count $kind instances"
}
puts "final: [format %.1f $cell_area] um2 in logic cells"

# database, netlist and constraints, written ahead of extraction, which drops the router's patches
write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog -remove_cells $fillers $layout/6_final.v
write_sdc $layout/6_final.sdc
write_sdc -mode shift $layout/6_final_shift.sdc

# final timing on extracted wires
# ASAP7 has one set of extraction rules, and the file is read for each scene on its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $layout/6_final.spef
}
report_design_area
report_corner_slacks final
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $layout/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $layout/6_final_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $layout/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} >> $layout/6_final_paths.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end >> $layout/6_final_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $layout/6_final_limits.rpt
