set corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/3_cts.odb
set_wire_parasitics
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LAYOUT_SDC)
add_shift_mode $::env(LAYOUT_SHIFT_SDC)

# global route, which stops the stage on any overflow in its final report
proc route_globally {args} {
  tee -variable messages -file /dev/null [list global_route -verbose {*}$args]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $messages -> horizontal vertical overflow]} {
    error "route: the global route printed no congestion report"
  }
  if {$overflow > 0} {
    error "route: the global route left an overflow of $overflow tracks"
  }
  puts "route: global route without overflow"
}
set_routing_layers -signal M2-M7 -clock M6-M7
route_globally -congestion_report_file $layout/4_route_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_corner_slacks global_route
repair_timing -hold -hold_margin 12 -hold_missed_only
repair_timing -setup
detailed_placement
check_placement -verbose
route_globally
estimate_parasitics -global_routing
report_corner_slacks repaired_global_route

# detailed route
detailed_route -output_drc $layout/4_route_drc.rpt -verbose 1

# the router's own checker on the finished wires
tee -variable messages -file /dev/null [list drt::check_drc -output_file $layout/4_route_check_drc.rpt]
if {![regexp {check_drc: (\d+) violations} $messages -> markers]} {
  error "route: the DRC check printed no count"
}
puts "route: $markers DRC markers"

check_constraints $layout/4_route_check_setup.rpt [unread_inputs]
check_supplies

write_db $layout/4_route.odb
write_def $layout/4_route.def

# reports on extracted wires, the file read for each scene on its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/4_route.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $layout/4_route.spef
}
report_design_area
report_corner_slacks route
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $layout/4_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $layout/4_route_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $layout/4_route_paths.rpt
