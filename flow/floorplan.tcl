source [file join [file dirname [info script]] kit.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(LAYOUT_NETLIST)
link_design mangalore_bin
set_wire_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [$db findMaster [lindex $twin 0]]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# outline: 1.5 to 1 at 47 percent, rows of 0.27 um and sites of 0.054 um
set utilization 0.47
set aspect 1.5
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set derived_width [expr {round($derived_height * $aspect / $site_width) * $site_width}]

# the outline was derived so from the synthesis of the RTL frozen at commit
# 3834a51 and is fixed from then on; the derivation above only reports
set core_width 246.672
set core_height 164.430
puts "outline: $cells cells of [format %.1f $cell_area] um2 with $flops flops at scan size"
puts "outline: macros [format %.1f $macro_area] um2"
puts "outline: core area ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $core_area] um2"
puts "outline: this netlist alone would give [format %.3f $derived_width] x [format %.3f $derived_height] um"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"

# the margin is a whole number of rows, sites and M4 and M5 tracks
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# macros go on the M4 and M5 pitch so that their pins sit on tracks
proc on_pitch {microns} {
  set pitch 0.048
  return [expr {floor($microns / $pitch + 1e-6) * $pitch}]
}

# number of a macro from its instance path, sizes such as 256x64 left out
proc macro_number {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} name
  return [join [regexp -all -inline {[0-9]+} $name] .]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [macro_number [$inst getName]] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# x positions are set for a core 208 um wide and scale with its width
set scale [expr {$core_width / 208.0}]

# cache banks: two columns with pins facing a 22 um access channel
set bank_width 16.72
set bank_height 42.0
set channel 22.0
set west_x [on_pitch [expr {$margin + 50.0 * $scale}]]
set east_x [on_pitch [expr {$west_x + $bank_width + $channel}]]
set north_y [on_pitch [expr {$margin + $core_height - $bank_height}]]
set south_y [on_pitch $margin]
set bank_places {
  0 {west north MY}
  1 {west south MY}
  2 {east north R0}
  3 {east south R0}
}
set banks [macros_of $block fakeram_256x64]
if {[lsort [lsearch -all -inline -index 0 -subindices $banks *]] ne {0 1 2 3}} {
  error "cache banks must be numbered 0 to 3 in their instance paths, found: $banks"
}
foreach bank $banks {
  lassign $bank number inst
  lassign [dict get $bank_places $number] column row orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [set ${column}_x] [set ${row}_y]]
}

set halo 2.16

# corner-turn macros stacked with pins facing west, halves kept together
set turn_width 8.36
set turn_height 28.0
set turns [macros_of $block fakeregfile_64x64]
if {[llength $turns] != 4} {
  error "expected four corner-turn macros, found [llength $turns]"
}
set turn_x [on_pitch [expr {$margin + 170.0 * $scale - $turn_width / 2}]]
set gap [expr {($core_height - 4 * $turn_height) / 5}]
if {$gap < $halo} {
  error "a core [format %.1f $core_height] um high has no room for four stacked corner-turn macros"
}
set y [expr {$margin + $gap}]
foreach turn $turns {
  place_macro -macro_name [[lindex $turn 1] getName] -orientation R0 -exact \
    -location [list $turn_x [on_pitch $y]]
  set y [expr {$y + $turn_height + $gap}]
}

# halos: no rows and no cells within 2.16 um of a macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# taps at both ends of every row piece and at most 25 um apart
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $layout/1_1_floorplan.odb
write_def $layout/1_1_floorplan.def
