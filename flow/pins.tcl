source [file join [file dirname [info script]] kit.tcl]

read_db $layout/1_2_scan_swap.odb
set_wire_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set scale [expr {$core_width / 208.0}]

# clock at the south-west corner, where the clock spine ends
place_pin -pin_name clk -layer M5 -location [list 3.0 0] -force_to_die_boundary

# scan ports in pairs along the north edge, one pair above each chain's two columns
set columns 32
for {set chain 0} {$chain < 16} {incr chain} {
  set x_in [expr {$core_left + (2 * $chain + 0.5) * $core_width / $columns}]
  set x_out [expr {$core_left + (2 * $chain + 1.5) * $core_width / $columns}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $x_in $die_height] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list $x_out $die_height] -force_to_die_boundary
}

# interfaces by edge
set south_west "bottom:5-[format %.1f [expr {45 * $scale}]]"
set south_middle "bottom:[format %.1f [expr {100 * $scale}]]-[format %.1f [expr {170 * $scale}]]"
set_io_pin_constraint -region right:* -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region left:* -pin_names [get_ports {vreq_* pret_*}]
set_io_pin_constraint -region $south_middle -pin_names [get_ports draw_*]
set_io_pin_constraint -region $south_west \
  -pin_names [get_ports {reg_* cfg_clk cfg_rst_n rst_n test_mode scan_en}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16

write_db $layout/1_3_pins.odb
write_def $layout/1_3_pins.def
