set corner $::env(VIEW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

# the port budgets take their reference pins from the routed tree, so the parasitics come first
read_db $layout/6_final.odb
read_spef $layout/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# slack for comparison with the final stage. Hold on the input ports reads a few ps worse here,
# since the ports have no driving cells.
report_corner_slacks views

set process [dict get {slow ss fast ff} $corner]
write_timing_model -library_name mangalore_bin_$process $layout/mangalore_bin_$process.lib

# the abstract does not depend on the corner and is written with the slow view
if {$corner eq "slow"} {
  # the netlist leaves the clock ports as plain signals, and the top's tree looks for clock pins
  foreach name {clk cfg_clk} {
    [[ord::get_db_block] findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $layout/mangalore_bin.lef
}
