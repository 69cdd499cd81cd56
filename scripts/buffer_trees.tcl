set source $::env(TREES_DB)
set output $::env(TREES_OUT)
if {![file exists $source]} {
  puts "trees: FAIL, $source is missing"
  exit 1
}

# with TREES_CHECK=1 the nets that break a slew, load or fanout limit are marked, which needs
# the kit's libraries, the constraints and estimated wires
set checked [expr {[info exists ::env(TREES_CHECK)] && $::env(TREES_CHECK)}]
if {$checked} {
  source [file join [file dirname [info script]] .. flow kit.tcl]
  source [file join [file dirname [info script]] .. flow design_checks.tcl]
}
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limit violations by net
set violations [dict create]
if {$checked} {
  set_wire_parasitics
  read_constraints $::env(LAYOUT_SDC)
  estimate_parasitics -placement
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $output.limits
  set report [open $output.limits]
  set lines [split [read $report] \n]
  close $report
  set kind {}
  foreach line $lines {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $violations $name] || $kind ni [dict get $violations $name]} {
      dict lappend violations $name $kind
    }
  }
  puts "trees: [dict size $violations] nets break a limit"
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc spread {xs ys} {
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# one line for every driver that is no buffer or inverter: the repeaters of its tree, the
# loads at the leaves, the spread of the leaves and the longest net of the tree (half
# perimeters, in um), and the limits broken anywhere in the tree
set file [open $output w]
puts $file "driver\tmaster\trepeaters\tloads\tspread\tlongest\tviolations"
set trees 0
set repeaters_total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne {} && [is_repeater [$driver getInst]]} {
    continue
  }
  if {$driver ne {}} {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set master [[[$driver getInst] getMaster] getName]
  } elseif {[llength [$net getBTerms]] > 0} {
    set name "port:[[lindex [$net getBTerms] 0] getName]"
    set master port
  } else {
    continue
  }

  set repeaters 0
  set loads 0
  set load_xs {}
  set load_ys {}
  set longest 0.0
  set broken {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending tree_net]
    if {[dict exists $violations [$tree_net getName]]} {
      foreach kind [dict get $violations [$tree_net getName]] {
        if {$kind ni $broken} {
          lappend broken $kind
        }
      }
    }
    set net_xs {}
    set net_ys {}
    foreach iterm [$tree_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend net_xs $x
        lappend net_ys $y
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr repeaters
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } else {
        incr loads
        if {$found} {
          lappend load_xs $x
          lappend load_ys $y
        }
      }
    }
    foreach bterm [$tree_net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend net_xs $x
        lappend net_ys $y
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
        if {$found} {
          lappend load_xs $x
          lappend load_ys $y
        }
      }
    }
    set longest [expr {max($longest, [spread $net_xs $net_ys])}]
  }
  puts $file [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%s" $name $master $repeaters $loads \
    [spread $load_xs $load_ys] $longest [join [lsort $broken] ,]]
  incr trees
  incr repeaters_total $repeaters
}
close $file

if {$trees == 0} {
  puts "trees: FAIL, no driven nets in $source"
  exit 1
}
puts "trees: $trees drivers, $repeaters_total buffers and inverters in their trees, written to $output"
