source [file join [file dirname [info script]] kit.tcl]

read_db $layout/6_final.odb

# fillers have no devices and stay out of both netlists, as out of the final one
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $fillers $::env(HANDOFF_DIR)/mangalore_bin.v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_DIR)/mangalore_bin_pg.v
