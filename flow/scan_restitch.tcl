set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# functional clock of every register
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

# clock tree below a net: the scan flops that it clocks directly, and the nets behind the
# buffers, inverters, clock gates and the configuration clock mux that it drives
proc tree_loads {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master] || [string match *clock_mux* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $flops $nets]
}

# flops and their summed location under every net of the tree
proc measure {net} {
  lassign [tree_loads $net] flops nets
  set count [llength $flops]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [location $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  foreach child $nets {
    lassign [measure $child] child_count child_x child_y
    incr count $child_count
    set x [expr {$x + $child_x}]
    set y [expr {$y + $child_y}]
  }
  dict set ::subtree [$net getName] [list $count $x $y]
  return [list $count $x $y]
}

# The tree is walked depth first, so that consecutive flops share as much of their clock path
# as the tree allows. At each net the flops that it clocks directly form one group and every
# branch another, and the group nearest to the last flop goes next. Within a group the flops
# follow by nearest neighbour.
proc order_tree {net} {
  lassign [tree_loads $net] flops nets
  set groups {}
  if {[llength $flops] > 0} {
    set count [llength $flops]
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [location $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend groups [list flops $flops [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  foreach child $nets {
    lassign [dict get $::subtree [$child getName]] count x y
    if {$count > 0} {
      lappend groups [list net $child [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
  }
  while {[llength $groups] > 0} {
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set gap [distance $::position [lindex $groups $i 2]]
      if {$best_distance eq {} || $gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    lassign [lindex $groups $best] kind members
    set groups [lreplace $groups $best $best]
    if {$kind eq "net"} {
      order_tree $members
      continue
    }
    while {[llength $members] > 0} {
      set best 0
      set best_distance {}
      for {set i 0} {$i < [llength $members]} {incr i} {
        set gap [distance $::position [location [lindex $members $i]]]
        if {$best_distance eq {} || $gap < $best_distance} {
          set best $i
          set best_distance $gap
        }
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ::order $flop
      set ::position [location $flop]
    }
  }
}

set clock_net [[$block findBTerm clk] getNet]
set ::subtree [dict create]
measure $clock_net

# walk from the north-west corner
set core [$block getCoreArea]
set ::position [list [$core xMin] [$core yMax]]
set ::order {}
order_tree $clock_net

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}
if {[llength [lsort -unique $order]] != [llength $order] || [llength $order] != [llength $scan_flops]} {
  error "scan restitch: the tree reaches [llength $order] flops, [llength [lsort -unique $order]] distinct,\
    of [llength $scan_flops] scan flops"
}

# sixteen chains of equal length, the longer ones first
set chains 16
set total [llength $order]
set short [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$chain < $long_chains ? $short + 1 : $short}]
  set members($chain) [lrange $order $start [expr {$start + $length - 1}]]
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

# the nearest flop before the end that can end the chain takes the end
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {[llength $members($chain)] - 1}]
  set place $last
  while {$place > 0 && ![can_end_chain [lindex $members($chain) $place] $clock_of]} {
    incr place -1
  }
  if {$place == 0} {
    error "scan restitch: chain $chain holds no flop of clk that can end it"
  }
  if {$place != $last} {
    set flop [lindex $members($chain) $place]
    set members($chain) [lreplace $members($chain) $place $place]
    lappend members($chain) $flop
    puts "scan restitch: chain $chain ends on [$flop getName], a flop of clk"
  }
}

# net that each scan_in port brings to its chain's first scan input, through buffers and inverters
proc head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$net ne "NULL" && $step < 8} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan restitch: scan_in\[$chain\] reaches no scan input through buffers"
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

# pin that takes each chain's last output towards its scan_out port, behind the buffers and
# inverters that placement repair left there. A buffer that drives other loads as well belongs
# to the function, so the walk stops below it.
proc tail_pin {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set pin {}
  for {set step 0} {$net ne "NULL" && $step < 8} {incr step} {
    set driver {}
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq {}} {
      break
    }
    if {$pin ne {} && ([is_scan_flop $driver] || $loads > 1)} {
      return $pin
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  error "scan restitch: scan_out\[$chain\] is not driven from a scan flop through buffers"
}

# the old stitch comes apart, its hops and ends
set old_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set heads($chain) [head_net $block $chain]
  set tails($chain) [tail_pin $block $chain]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend old_nets [$tails($chain) getNet]
  $tails($chain) disconnect
}
foreach inst $scan_flops {
  set pin [$inst findITerm SI]
  if {[$pin getNet] ne "NULL"} {
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
}

# new hops
set hops_apart 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous $heads($chain)
  set previous_leaf {}
  foreach flop $members($chain) {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
      incr hops_apart
    }
    set previous_leaf $leaf
  }
  set last [lindex $members($chain) end]
  lassign [location $last] x y
  set tail [$tails($chain) getInst]
  if {[string match scan_out_buffer_* [$tail getName]]} {
    $tails($chain) connect $previous
  } else {
    # repair removed this chain's scan_out buffer, or put another buffer between it and the flop,
    # and a new one keeps the port's wire off the flop; where the old buffer is still there,
    # further down the chain's tail, the new one takes another name
    set name scan_out_buffer_$chain
    for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr copy} {
      set name scan_out_buffer_${chain}_$copy
    }
    set tail_net [odb::dbNet_create $block ${name}_net]
    $tails($chain) connect $tail_net
    set tail [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $tail_net
  }
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
}
global_connect

# buffers and inverters that drove only the old hops go, back to the flop or logic before them
# A net can stand in the list more than once, where one buffer drove several old hops or two
# old hops met on one buffer, so a net once destroyed is passed over.
set removed 0
set destroyed [dict create]
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net]
  if {[dict exists $destroyed $net]} {
    continue
  }
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq {} || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input
  }
}

# chain list for the scan shift simulation, in place of the placement's. The placement check
# reads the same file, so it fails on 2_place.odb once this stage has run.
set file [open $layout/3_cts_chains.txt w]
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
puts "scan restitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $hops_apart hops between leaves, $removed buffers of the old hops removed"
