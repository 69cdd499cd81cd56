source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/2_1_global_place.odb
set_wire_parasitics
read_constraints $::env(LAYOUT_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# clock of every register in functional mode, by its name without escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

# scan flops in snake order: 32 columns, down the even ones and up the odd ones,
# so that each chain covers two columns and starts and ends at the north edge
set columns 32
set column_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  set height [expr {$column % 2 ? $y : -$y}]
  lappend flops [list $column $height $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# sixteen chains of equal length, the longer ones first
set chains 16
set total [llength $flops]
set short [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$chain < $long_chains ? $short + 1 : $short}]
  set members($chain) {}
  foreach flop [lrange $flops $start [expr {$start + $length - 1}]] {
    lappend members($chain) [lindex $flop 2]
  }
  incr start $length
}

# a flop that captures from another clock domain is a synchroniser's first stage
proc captures_across {inst clock_of} {
  set name [plain_name $inst]
  if {![dict exists $clock_of $name]} {
    return 0
  }
  set clock [dict get $clock_of $name]
  foreach cell [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells] {
    set source [get_full_name $cell]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# The functional constraints time scan_out against clk, so a chain ends on a flop of clk that is
# no synchroniser's first stage. A configuration flop there would carry its data to the port
# without the crossing's qualifier.
proc can_end_chain {inst clock_of} {
  set name [plain_name $inst]
  if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne "clk"} {
    return 0
  }
  return [expr {![captures_across $inst $clock_of]}]
}

# the last flop that can end the chain moves to its end
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {[llength $members($chain)] - 1}]
  set place $last
  while {$place > 0 && ![can_end_chain [lindex $members($chain) $place] $clock_of]} {
    incr place -1
  }
  if {$place == 0} {
    error "chain $chain holds no flop of clk that can end it"
  }
  if {$place != $last} {
    set flop [lindex $members($chain) $place]
    set members($chain) [lreplace $members($chain) $place $place]
    lappend members($chain) $flop
    puts "scan stitch: chain $chain ends on [$flop getName], a flop of clk"
  }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $pin connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the held-low scan outputs lose their drivers, and ties or buffers left without loads go
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL"} {
          $input disconnect
          if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
          }
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  foreach tie [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set tie_net [[lindex [$tie getITerms] 0] getNet]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# stitch: scan_in, QN to SI along the chain, and a buffer onto scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $members($chain) {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  set out_net [port_net $block "scan_out\[$chain\]"]
  free_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members($chain) end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# chain list for the scan shift simulation
set file [open $layout/chains.txt w]
puts $file "# every scan flop drives its QN into the next SI, so a chain of n flops inverts n times"
puts $file "# chain position instance clock"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [llength $members($chain)]
  set position 0
  foreach flop $members($chain) {
    set name [plain_name $flop]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    puts $file "$chain $position $name $clock"
    incr position
  }
}
close $file
puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

check_constraints $layout/2_2_check_setup.rpt

write_db $layout/2_2_scan_stitch.odb
write_def $layout/2_2_scan_stitch.def
