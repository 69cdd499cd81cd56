# constraints that match nothing stop the flow
proc read_constraints {sdc {mode {}}} {
  set command [expr {$mode eq {} ? [list read_sdc $sdc] : [list read_sdc -mode $mode $sdc]}]
  tee -variable messages -file /dev/null $command
  set misses 0
  foreach line [split $messages \n] {
    if {[regexp {STA-036[3-6]|STA-0473|not found|does nothing} $line]} {
      incr misses
    }
  }
  if {$misses > 0} {
    error "constraints: $misses commands match nothing in $sdc"
  }
}

# scan shift beside the functional mode, at both corners, so that repair and reports see the
# chains and the reset bypass as the tester runs them. The functional mode stays the mode of
# commands and must have been named func before its constraints were read.
proc add_shift_mode {sdc} {
  read_constraints $sdc shift
  foreach corner {slow fast} {
    set process [dict get {slow SS fast FF} $corner]
    set libraries [lmap library [get_libs *_${process}_*] {get_name $library}]
    define_scene shift_$corner -mode shift -liberty [concat $libraries fakeram_256x64 fakeregfile_64x64]
  }
  set_mode func
}

# unconstrained endpoints, unclocked registers and loops; before the chains are stitched
# the scan inputs of the flops are left out, since they are still open
proc check_constraints {report {ignore {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set faults 0
  set warning {}
  lappend lines {}
  foreach line $lines {
    if {[string match "Warning:*" $line] || $line eq {}} {
      if {$warning ne {} && ($listed == 0 || $kept > 0)} {
        puts "constraints: $warning ($kept of $listed listed are not left out)"
        incr faults
      }
      set warning [expr {$line eq {} ? {} : $line}]
      set listed 0
      set kept 0
      continue
    }
    incr listed
    if {$ignore eq {} || ![regexp $ignore [string trim $line]]} {
      incr kept
    }
  }
  report_checks -unconstrained -path_delay max -format end -group_path_count 20 >> $report
  # ports bounded by set_max_delay alone, such as the resets, have no port delay, so these are noted only
  check_setup -verbose -no_input_delay -no_output_delay >> $report
  if {$faults > 0} {
    error "constraints: check_setup found $faults kinds of fault, listed in $report"
  }
  puts "constraints: check_setup clean"
}

# inputs that no logic reads (reserved descriptor bits, the z of a position, the low register
# address bits) show as unconstrained endpoints once their delays take a reference pin after
# the tree, so check_constraints gets a pattern that leaves them out
proc unread_inputs {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend names [string map {[ {\[} ] {\]}} [$bterm getName]]
    }
  }
  return "^([join $names |])\$"
}

# worst and total slack of setup and hold at each corner, one line a corner
proc report_corner_slacks {stage} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# every port on a net of its own: a net that joins two ports would drive one output from
# another's logic, as when removing a buffer merges the nets behind two tied outputs
proc check_port_nets {} {
  set faults 0
  foreach net [[ord::get_db_block] getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] > 1} {
      puts "ports: [join [lmap port $ports {$port getName}] {, }] share the net [$net getName]"
      incr faults
    }
  }
  if {$faults > 0} {
    error "ports: $faults nets join more than one port"
  }
  puts "ports: every port on a net of its own"
}

# macros placed, fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macros: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macros: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macros: $name at ($x, $y) is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {[llength $macros] != 8 || $faults > 0} {
    error "macros: [llength $macros] macros with $faults faults"
  }
  puts "macros: 8 legal"
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr faults
        if {$faults <= 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$faults > 0} {
    error "supplies: $faults supply pins unconnected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
  puts "supplies: every supply pin connected"
}

# The asynchronously cleared stages of the reset synchronisers must feed nothing but the data
# input of the next flip-flop, through buffers and inverters at most. A load that took their
# output directly would see the reset fall between clock edges, where timing cannot bound it.
proc check_reset_stages {} {
  set block [ord::get_db_block]
  set stages 0
  set faults 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFASR} [[$inst getMaster] getName]]} {
      continue
    }
    incr stages
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        set pin [[$load getMTerm] getName]
        if {[regexp {^(INV|BUF|HB)} [$master getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {![regexp {^(DFF|SDF)} [$master getName]] || $pin ne "D"} {
          incr faults
          puts "reset stages: [$inst getName] reaches [[$load getInst] getName]/$pin ([$master getName])"
        }
      }
    }
  }
  if {$stages == 0 || $faults > 0} {
    error "reset stages: $stages asynchronously cleared flip-flops, $faults other loads"
  }
  puts "reset stages: each of $stages asynchronously cleared flip-flops feeds a flip-flop alone"
}
