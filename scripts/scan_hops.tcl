set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(HOPS_DB)
set folder $::env(HOPS_OUT)
if {![file exists $database]} {
  puts "hops: FAIL, $database is missing"
  exit 1
}
foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 LAYOUT_DIR [file dirname $database] \
    LAYOUT_THREADS 3 LAYOUT_SDC $root/constraints/func.sdc LAYOUT_SHIFT_SDC $root/constraints/shift.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set corners {slow fast}
source $root/flow/kit.tcl
source $root/flow/design_checks.tcl

read_db $database
set_wire_parasitics
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LAYOUT_SDC)
add_shift_mode $::env(LAYOUT_SHIFT_SDC)

# extracted wires where the stage wrote them, else the placement estimate
if {[info exists ::env(HOPS_SPEF)] && $::env(HOPS_SPEF) ne ""} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(HOPS_SPEF)
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# a hold buffer that drives anything but scan inputs and other hold buffers pads a functional
# path as well
proc shared {cell} {
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {!([string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI")
        && ![is_hold_buffer $load]} {
      return 1
    }
  }
  return 0
}

# hop of each scan input, traced back through buffers and inverters to a flop or a port
set hops {}
set hop_of [dict create]
set hold_on_hops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set holds 0
  set others 0
  set source {}
  while {$net ne "NULL" && $source eq {}} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      if {[llength [$net getBTerms]] > 0} {
        set source [[lindex [$net getBTerms] 0] getName]
      } else {
        set source undriven
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set source [plain [$cell getName]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[is_hold_buffer $cell]} {
        incr holds
        dict set hold_on_hops [$cell getName] [shared $cell]
      } else {
        incr others
      }
      set net [[$cell findITerm A] getNet]
    } else {
      set source "logic:[plain [$cell getName]]"
    }
  }
  set name [plain [$inst getName]]
  dict set hop_of $name [list $source $holds $others]
  lappend hops $inst
}
if {[llength $hops] == 0} {
  puts "hops: FAIL, no scan flops in $database"
  exit 1
}

# hold buffers by the paths that they pad
set hold_total 0
set hold_functional 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_total
  if {![dict exists $hold_on_hops [$inst getName]]} {
    incr hold_functional
  }
}
set hold_shared [llength [lsearch -all [dict values $hold_on_hops] 1]]
puts "hops hold_buffers: $hold_total"
puts "hops hold_buffers_on_scan_hops: [expr {[dict size $hold_on_hops] - $hold_shared}]"
puts "hops hold_buffers_on_both: $hold_shared"
puts "hops hold_buffers_on_functional_paths: $hold_functional"

# leaf of a flop: the cell that drives its clock pin
proc leaf_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver eq {} ? "none" : [[$driver getInst] getName]}]
}

set si_pins [lmap inst $hops {get_pins [$inst getName]/SI}]
set functional_slack [dict create]
foreach end [sta::find_timing_paths -path_delay min -to $si_pins -scenes fast \
    -group_path_count [llength $si_pins] -endpoint_path_count 1] {
  dict set functional_slack [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]]
}

file mkdir $folder
set out [open $folder/hops.tsv w]
puts $out [join {flop source hold_buffers other_buffers launch_cell launch_leaf capture_leaf launch_loads \
  distance functional_slack} \t]
foreach inst $hops {
  set name [plain [$inst getName]]
  lassign [dict get $hop_of $name] source holds others
  set launch [$block findInst $source]
  set launch_cell -
  set launch_leaf -
  set launch_loads -
  set distance -
  if {$launch ne "NULL"} {
    set launch_cell [[$launch getMaster] getName]
    set launch_leaf [leaf_of $launch]
    set launch_loads 0
    foreach iterm [[[$launch findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr launch_loads
      }
    }
    lassign [$launch getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [format %.2f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }
  set pin $name/SI
  set slack [expr {[dict exists $functional_slack $pin] ? [dict get $functional_slack $pin] : "-"}]
  puts $out [join [list $name $source $holds $others $launch_cell $launch_leaf [leaf_of $inst] $launch_loads \
    $distance $slack] \t]
}
close $out

# shift-mode hold paths at the fast corner with every clock pin's arrival, for the decomposition
report_checks -path_delay min -scenes shift_fast -to $si_pins -group_path_count [llength $si_pins] \
  -endpoint_path_count 1 -format json > $folder/paths.json

puts "hops scan_inputs: [llength $hops], $parasitics wires"
puts "hops folder: $folder"
puts "hops source: $database"
