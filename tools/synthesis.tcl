set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set sdc $::env(SYNTH_SDC)
file mkdir $out

set_thread_count 4

# libraries
# the first library sets the units (ps, fF), and the macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# cells left out
# every flop must have a scan twin (DFFHQNx1..3 against SDFHx1..4), so DFFHQx4, the falling-edge
# flops and the latches are barred; DFFASRHQNx1 stays for the reset synchronisers alone
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
# sign-off pairs every register of the netlist with the RTL by name, so none is joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# hierarchy
# logic is optimised across the units and then grouped back into them, for the counts by unit
set_keep_hierarchy -all -across

# sources
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $sdc
# port budgets count from the mean clock arrival at the registers, so no tree latency may be
# added to them; with a latency given, synthesis stops adding its own tree estimate to port paths
set_clock_latency 0 [all_clocks]

# kit cells of the wrappers
# they stay as written, so that the constraints find the clock and reset muxes and the scan flow
# finds every clock gate, also one whose enable is tied high
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
} else {
  flow_warning "no kit cell found in the wrappers"
}

# clock gates on register enables
# Sets under four bits keep their multiplexers, and no gate goes behind a gate of the RTL. The
# workload holds the enables of the configuration clock's registers and of bintest's window
# outputs high in most cycles, so these are left out. No gate is inferred where the core reset
# is a term of the enable: rst comes from the asynchronous rst_n through the scan bypass of its
# synchroniser, and synthesis gates no enable that such an input reaches.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -not_behind_gates \
  -except {u_reg_port/* u_bintest/win_*}

# effort of the build: high by default, since medium missed the fast grade's 833.3 ps by 36 ps by
# its estimate and high met it
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_design_area >> $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/design_rules.txt

# netlist and the constraints it was built for
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
file copy -force $sdc $out/$top.sdc

# cells, flops and area by unit, and the share of each threshold voltage
# the flat netlist names every cell after the path of its unit, which the queries do not show
set units {}
set areas {}
set flavours {R 0 L 0 SL 0}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_(R|L|SL)|fake\w+)\s+\\?(\S+)\s+\($} $line -> kind flavour name]} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  regsub {\[[0-9]+\]$} $unit {} unit
  if {![dict exists $areas $kind]} {
    dict set areas $kind [get_property [lindex [get_lib_cells $kind] 0] area]
  }
  if {![dict exists $units $unit,cells]} {
    dict set units $unit,cells 0
    dict set units $unit,flops 0
    dict set units $unit,area 0.0
  }
  dict incr units $unit,cells
  dict incr units $unit,flops [regexp {^(DFF|SDF)} $kind]
  dict set units $unit,area [expr {[dict get $units $unit,area] + [dict get $areas $kind]}]
  if {$flavour ne ""} {
    dict incr flavours $flavour
  }
}
close $netlist

set file [open $out/units.txt w]
puts $file [format "%-20s %8s %8s %12s" unit cells flops area_um2]
set total {0 0 0.0}
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex [split $key ,] 0}]] {
  set row [list [dict get $units $unit,cells] [dict get $units $unit,flops] [dict get $units $unit,area]]
  puts $file [format "%-20s %8d %8d %12.2f" $unit {*}$row]
  set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $file [format "%-20s %8d %8d %12.2f" total {*}$total]
set kit [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
foreach flavour {R L SL} {
  puts $file [format "vt %-3s %8d %6.2f%%" $flavour [dict get $flavours $flavour] \
    [expr {$kit ? 100.0 * [dict get $flavours $flavour] / $kit : 0.0}]]
}
puts $file [format "slack_ideal_ps %.1f" [worst_slack -max]]
close $file
