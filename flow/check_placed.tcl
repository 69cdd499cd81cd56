set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set margin [expr {[$core xMin] / double($dbu)}]
set scale [expr {$core_width / 208.0}]

set passed 0
set failed 0
proc judge {name good detail} {
  if {$good} {
    puts "check $name: pass, $detail"
    incr ::passed
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failed
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# outline
set aspect [expr {$core_width / $core_height}]
judge aspect [expr {abs($aspect - 1.5) <= 0.01}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.3f $aspect] to 1"

if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  judge utilization [expr {abs($utilization - 47.0) <= 2.0}] \
    "[format %.2f $utilization] % of the core in cells, taps and macros"
}

# macros by master, numbered from their instance paths
proc macro_number {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} name
  return [join [regexp -all -inline {[0-9]+} $name] .]
}
set banks {}
set turns {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend banks [list [macro_number [$inst getName]] $inst]}
    fakeregfile_64x64 {lappend turns [list [macro_number [$inst getName]] $inst]}
  }
}
set banks [lsort -dictionary -index 0 $banks]
set turns [lsort -dictionary -index 0 $turns]
judge macro_count [expr {[llength $banks] == 4 && [llength $turns] == 4}] \
  "[llength $banks] cache banks and [llength $turns] corner-turn macros"

# cache banks from x = 50 (scaled) over two banks and the channel, flush with their edge,
# pins facing the channel
set expected {0 {MY north} 1 {MY south} 2 {R0 north} 3 {R0 south}}
set west_edge [expr {$margin + 50.0 * $scale}]
set east_edge [expr {max($margin + 106.0 * $scale, $west_edge + 2 * 16.72 + 22.0)}]
foreach bank $banks {
  lassign $bank number inst
  set box [$inst getBBox]
  if {![dict exists $expected $number]} {
    judge bank_$number 0 "no bank numbered $number is expected"
    continue
  }
  lassign [dict get $expected $number] orientation edge
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set flush [expr {$edge eq "north" ? [microns [$core yMax]] - [microns [$box yMax]] : [microns [$box yMin]] - [microns [$core yMin]]}]
  judge bank_$number [expr {[$inst getOrient] eq $orientation && $x0 >= $west_edge - 1.0
                            && $x1 <= $east_edge + 1.0 && $flush >= 0 && $flush < 0.1}] \
    "[$inst getOrient] at x [format %.2f $x0] to [format %.2f $x1], [format %.3f $flush] um from the $edge edge"
}
if {[llength $banks] == 4} {
  set channel_north [microns [expr {[[[lindex $banks 2 1] getBBox] xMin] - [[[lindex $banks 0 1] getBBox] xMax]}]]
  set channel_south [microns [expr {[[[lindex $banks 3 1] getBBox] xMin] - [[[lindex $banks 1 1] getBBox] xMax]}]]
  judge bank_channel [expr {abs($channel_north - 22.0) < 0.1 && abs($channel_south - 22.0) < 0.1}] \
    "access channel [format %.2f $channel_north] um north and [format %.2f $channel_south] um south"
}

# corner-turn macros stacked near x = 170 (scaled), pins facing west
set stack_x [expr {$margin + 170.0 * $scale}]
foreach turn $turns {
  lassign $turn number inst
  set box [$inst getBBox]
  set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  judge turn_$number [expr {[$inst getOrient] eq "R0" && abs($centre - $stack_x) < 1.0}] \
    "[$inst getOrient] centred at x [format %.2f $centre], stack at [format %.2f $stack_x]"
}

# halos and the keep-out of rows and cells around every macro
set halo_faults 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < 2.0 || [microns [$halo yMin]] < 2.0
        || [microns [$halo xMax]] < 2.0 || [microns [$halo yMax]] < 2.0} {
      incr halo_faults
    }
  }
}
judge halos [expr {[llength $macros] == 8 && $halo_faults == 0}] \
  "[llength $macros] macros, $halo_faults without a halo of 2 um"

proc intrudes {box macros} {
  foreach macro $macros {
    set outer [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      return 1
    }
    if {[$box xMin] < [$outer xMax] + [$halo xMax] && [$box xMax] > [$outer xMin] - [$halo xMin]
        && [$box yMin] < [$outer yMax] + [$halo yMax] && [$box yMax] > [$outer yMin] - [$halo yMin]} {
      return 1
    }
  }
  return 0
}
set row_faults 0
foreach row [$block getRows] {
  incr row_faults [intrudes [$row getBBox] $macros]
}
set cell_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr cell_faults [intrudes [$inst getBBox] $macros]
  }
}
judge keep_outs [expr {$row_faults == 0 && $cell_faults == 0}] \
  "$row_faults rows and $cell_faults cells inside a macro halo"

# pins by interface and edge
proc side_of {bterm} {
  set die [$::block getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box yMax] == [$die yMax]} {return north}
  }
  return none
}
set sides {
  m_axi_* east
  vreq_* west
  pret_* west
  draw_* south
  reg_* south
  clk south
  rst_n south
  cfg_clk south
  cfg_rst_n south
  test_mode south
  scan_en south
  scan_in* north
  scan_out* north
}
set layers {east M4 west M4 north M5 south M5}
set pin_faults {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set side [side_of $bterm]
  set wanted none
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$side ne $wanted || [$layer getName] ne [dict get $layers $wanted]} {
    lappend pin_faults "$name on the $side edge in [$layer getName]"
  }
}
judge pin_sides [expr {$pins > 0 && [llength $pin_faults] == 0}] \
  "$pins pins, [llength $pin_faults] on a wrong edge or layer [lrange $pin_faults 0 4]"

set clock_x [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
judge clock_corner [expr {$clock_x < 10.0}] "clk [format %.2f $clock_x] um from the south-west corner"

# supply pins on M9 and no signal layer above M7
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers {, }]"
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
judge routing_layers [expr {$lowest >= 1 && $highest == 7}] \
  "signals from routing layer $lowest to $highest (M1 to M7 allowed)"

# scan chains: 16 of equal length, every scan flop once, wired as listed
if {$stage eq "placed"} {
  set chains_file [file join [file dirname $::env(CHECK_DB)] chains.txt]
  if {[info exists ::env(CHECK_CHAINS)]} {
    set chains_file $::env(CHECK_CHAINS)
  }
  set length {}
  set listed {}
  set wiring_faults 0
  if {[file exists $chains_file]} {
    set file [open $chains_file]
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      lassign $line chain position name
      dict incr length $chain
      lappend listed $name
      lappend members($chain) $name
    }
    close $file
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths [dict values $length]
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  set unique [llength [lsort -unique $listed]]
  judge chain_lengths [expr {[dict size $length] == 16 && $spread >= 0 && $spread <= 1}] \
    "[dict size $length] chains, lengths [lsort -integer -unique $lengths]"
  judge chain_members [expr {$scan_flops > 0 && $unique == $scan_flops && [llength $listed] == $scan_flops}] \
    "$scan_flops scan flops, [llength $listed] listed, $unique distinct"

  # nets that a net reaches through buffers and inverters: timing repair buffers
  # scan inputs like any other load, with inverter pairs among its moves
  proc buffered {net} {
    set reached [list $net]
    for {set i 0} {$i < [llength $reached]} {incr i} {
      foreach iterm [[lindex $reached $i] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && $output ni $reached} {
            lappend reached $output
          }
        }
      }
    }
    return $reached
  }
  foreach chain [dict keys $length] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $members($chain) {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $net eq "NULL" || [[$inst findITerm SI] getNet] ni [buffered $net]} {
        incr wiring_faults
        set net NULL
        break
      }
      set net [[$inst findITerm QN] getNet]
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL" || $out ni [buffered $net]} {
      incr wiring_faults
    }
  }
  judge chain_wiring [expr {[dict size $length] == 16 && $wiring_faults == 0}] \
    "$wiring_faults chains not wired from scan_in through the listed flops to scan_out"
}

puts "check summary: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
