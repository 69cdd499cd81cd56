set corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/2_place.odb
set_wire_parasitics
read_constraints $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree's wires are estimated as M5, the middle of the layers it takes
set_wire_rc -clock -layer M5

# levels above the leaf nets run on M6 and M7 at twice the width and spacing
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -width *2 -spacing *2

clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -max_skew 40 \
  -apply_ndr none

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

write_db $layout/3_cts.odb
write_def $layout/3_cts.def
