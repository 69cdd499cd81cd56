set corner $::env(VIEWS_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] kit.tcl]

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set process [dict get {slow ss fast ff} $corner]
read_liberty $views/mangalore_bin_$process.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $views/mangalore_bin.lef
read_verilog $work/views_top.v
link_design views_top
set_wire_parasitics

# the block 43.2 um from every die edge, a whole number of rows, sites and M4 and M5 tracks
set margin 43.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst block]
set master [$block_inst getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $platform/openRoad/make_tracks.tcl
$block_inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x 2.16 -halo_width_y 2.16

# each top port on the die edge in line with its block pin, and its buffer halfway between
set margin_dbu [expr {round($margin * $dbu)}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [$mterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $margin_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $margin_dbu}]
  if {[$box yMin] == 0} {
    set port [list $x 0]
  } elseif {[$box yMax] == [$master getHeight]} {
    set port [list $x [expr {round($die_height * $dbu)}]]
  } elseif {[$box xMin] == 0} {
    set port [list 0 $y]
  } else {
    set port [list [expr {round($die_width * $dbu)}] $y]
  }
  place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
    -location [lmap value $port {expr {$value / double($dbu)}}] \
    -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  set iterm [$block_inst findITerm $name]
  foreach buffer_iterm [[$iterm getNet] getITerms] {
    set buffer [$buffer_iterm getInst]
    if {$buffer ne $block_inst} {
      $buffer setLocation [expr {([lindex $port 0] + $x) / 2}] [expr {([lindex $port 1] + $y) / 2}]
      $buffer setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# constraints of the top, with the block's clocks, mode and margins. The models' clock-to-output
# arcs are nominal, while their setup and hold arcs already contain the block's derates, so the
# block takes the top's cell derates like any other cell.
# the core period of the grade under test, the fast one by default
create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set core_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|cfg_clk|reg_.*)$}]
set_input_delay 0 -clock clk [get_ports $core_inputs]
set_output_delay 0 -clock clk [get_ports -filter "direction == output" {m_axi_* vreq_* pret_* draw_* scan_out*}]
set_input_delay 0 -clock cfg_clk [get_ports -filter "direction == input" reg_*]
set_output_delay 0 -clock cfg_clk [get_ports -filter "direction == output" reg_*]

# boundary figures at the block's pins, counted from the arrival at its clock pin: setup and
# hold required at the inputs, clock to output at the outputs
proc required {pin side} {
  set found {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${side}_$edge]
    if {$slack ne "INF"} {
      set arrival [get_property $pin arrival_${side}_$edge]
      lappend found [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  return $found
}

proc write_figures {path} {
  set arrivals [dict create]
  foreach clock {clk cfg_clk} {
    set pin [get_pins block/$clock]
    dict set arrivals $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    puts [format "views %s: %s at the block pin, %.2f ps early, %.2f ps late" \
      $::corner $clock {*}[dict get $arrivals $clock]]
  }
  set figures [open $path w]
  puts $figures "columns direction clock setup_required hold_required output_max output_min"
  foreach pin [get_pins block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk cfg_clk}} {
      continue
    }
    set clock [expr {[string match reg_* $name] ? "cfg_clk" : "clk"}]
    lassign [dict get $arrivals $clock] early late
    set values [list - - - -]
    if {[get_property $pin direction] eq "input"} {
      set setup [required $pin max]
      set hold [required $pin min]
      if {[llength $setup]} {
        lset values 0 [format %.4f [expr {[tcl::mathfunc::min {*}$setup] - $early}]]
      }
      if {[llength $hold]} {
        lset values 1 [format %.4f [expr {[tcl::mathfunc::max {*}$hold] - $late}]]
      }
    } elseif {[get_property $pin slack_max] ne "INF"} {
      set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      lset values 2 [format %.4f [expr {$latest - $late}]]
      lset values 3 [format %.4f [expr {$earliest - $early}]]
    }
    puts $figures "pin $name [get_property $pin direction] $clock $values"
  }
  close $figures
}

write_figures $work/top_$process.txt
report_net [get_full_name [get_nets -of_objects [get_pins block/vreq_valid]]]

# the same with the block's cell left underated, to show what the derates are worth
set model [get_lib_cells mangalore_bin_$process/mangalore_bin]
set_timing_derate -cell_delay -early 1.0 $model
set_timing_derate -cell_delay -late 1.0 $model
write_figures $work/top_${process}_underated.txt

# supply pins of the abstract against the kit's M8 and M9 tracks, then against a top mesh of
# 1.6 um straps at 5.4 um like the block's own, which lines up with the block's straps because
# the block sits at a multiple of 5.4 um, and against that mesh with Pad straps joining the pins
if {$corner ne "slow"} {
  exit
}
set tech [ord::get_db_tech]
lassign [$block_inst getOrigin] origin_x origin_y
set supply [open $work/top_supply.txt w]
foreach layer_name {M8 M9} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set lines [expr {$layer_name eq "M9" ? [$grid getGridX] : [$grid getGridY]}]
  dict set tracks $layer_name [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      lappend shapes [list $layer_name [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    }
  }
  foreach layer_name [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    set on_layer [lsearch -all -inline -index 0 $shapes $layer_name]
    set centred 0
    set offsets {}
    set widths {}
    foreach shape $on_layer {
      lassign $shape - x0 y0 x1 y1
      set across [expr {$layer_name eq "M8" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      lappend widths [expr {($layer_name eq "M8" ? $y1 - $y0 : $x1 - $x0) / double($dbu)}]
      if {[dict exists $tracks $layer_name]} {
        lassign [dict get $tracks $layer_name] first step
        lappend offsets [expr {($across - $first) % $step}]
        if {($across - $first) % $step == 0} {
          incr centred
        }
      }
    }
    set line [format "supply %s %s: %d pins, %d shapes, width %s um, %d centred on a track, centres %s nm off the %s nm tracks" \
      $net $layer_name [llength [$mterm getMPins]] [llength $on_layer] [lsort -unique $widths] $centred \
      [lsort -unique -integer $offsets] [lindex [dict get $tracks $layer_name] 1]]
    puts $line
    puts $supply $line
  }
  dict set pin_shapes $net $shapes
}

# only the block is joined, because the small top has no rails for its own cells
add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# M9 metal of the top's grid on each pin shape of a net, wires and via landings alike
proc m9_landings {net} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      foreach part [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}] {
        if {[[$part getTechLayer] getName] eq "M9"} {
          lappend found [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  set counts {}
  foreach shape [dict get $::pin_shapes $net] {
    lassign $shape - x0 y0 x1 y1
    set count 0
    foreach landing $found {
      lassign $landing lx0 ly0 lx1 ly1
      if {$lx0 < $x1 && $x0 < $lx1 && $ly0 < $y1 && $y0 < $ly1} {
        incr count
      }
    }
    lappend counts $count
  }
  return $counts
}

# the mesh alone, and the top's nearest approach to the block
dict for {net shapes} $pin_shapes {
  set reached [llength [lsearch -all -not [m9_landings $net] 0]]
  set gap {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMax] > $origin_x \
          && [$box xMin] < $origin_x + [$master getWidth] && [$box yMax] <= $origin_y} {
        lappend gap [expr {($origin_y - [$box yMax]) / double($dbu)}]
      }
    }
  }
  set line [format "supply %s: %d of %d pin shapes reached by the M8 and M9 mesh alone, M9 straps end %s um short of the block edge" \
    $net $reached [llength $shapes] [lsort -unique -real $gap]]
  puts $line
  puts $supply $line
}

# the join: Pad straps over the whole die, which the abstract leaves free, with V9 onto the top's
# M9 straps and, through a grid of the block instance, onto the block's M9 pins from above
add_pdn_stripe -grid top -layer Pad -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M9 Pad}
define_pdn_grid -name block -macro -instances {^block$} -grid_over_boundary
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# The kit's Pad_M9 rule draws 32 nm cuts, and its rule deck takes V9 at 40 nm only (V9.W.1), so
# every V9 array is redrawn with 40 nm cuts at 0.114 um over the crossing of the two straps.
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set enclosure [expr {round(0.02 * $dbu)}]
set swaps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M9"} {
        continue
      }
      set crossing {}
      foreach part [[$box getBlockVia] getBoxes] {
        if {[[$part getTechLayer] getName] in {M9 Pad}} {
          lappend crossing [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
      }
      lassign [lindex $crossing 0] x0 y0 x1 y1
      lassign [lindex $crossing 1] other_x0 other_y0 other_x1 other_y1
      set x0 [expr {min($x0, $other_x0)}]
      set y0 [expr {min($y0, $other_y0)}]
      set x1 [expr {max($x1, $other_x1)}]
      set y1 [expr {max($y1, $other_y1)}]
      set via_name v9_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        odb::dbBox_create $via [$tech findLayer M9] $x0 $y0 $x1 $y1
        odb::dbBox_create $via [$tech findLayer Pad] $x0 $y0 $x1 $y1
        set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $cut_pitch + 1}]
        set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $cut_pitch + 1}]
        set first_x [expr {($x0 + $x1 - ($columns - 1) * $cut_pitch - $cut) / 2}]
        set first_y [expr {($y0 + $y1 - ($rows - 1) * $cut_pitch - $cut) / 2}]
        for {set column 0} {$column < $columns} {incr column} {
          for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$first_x + $column * $cut_pitch}]
            set y [expr {$first_y + $row * $cut_pitch}]
            odb::dbBox_create $via [$tech findLayer V9] $x $y [expr {$x + $cut}] [expr {$y + $cut}]
          }
        }
      }
      lappend swaps [list $swire $box $via {*}[$box getViaXY] [$box getWireShapeType]]
    }
  }
}
foreach swap $swaps {
  lassign $swap swire box via x y type
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $via $x $y $type
}
puts "views: [llength $swaps] V9 arrays redrawn with 40 nm cuts"

# every strap joined, and each net one piece with a port of the top
dict for {net shapes} $pin_shapes {
  set counts [m9_landings $net]
  set line [format "supply %s: %d of %d pin shapes joined by the top grid, %d to %d V9 arrays on each" \
    $net [llength [lsearch -all -not $counts 0]] [llength $shapes] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  puts $line
  puts $supply $line
  set ports [llength [[$block findNet $net] getBTerms]]
  if {[catch {check_power_grid -net $net -error_file $work/top_supply_$net.rpt} message]} {
    set line "supply $net: check_power_grid fails ($message), top ports $ports"
  } else {
    set line "supply $net: check_power_grid passes, one piece, top ports $ports"
  }
  puts $line
  puts $supply $line
}
close $supply
