set source $::env(CELLS_SOURCE)
if {![file exists $source]} {
  puts "cells: FAIL, $source is missing"
  exit 1
}

# a synthesized netlist is linked against the kit's LEF, a layout is read whole
if {[file extension $source] eq ".v"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $source
  link_design mangalore_bin
} else {
  read_db $source
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# clock network
# Walk from the clock ports through buffers, inverters, the clock pins of the clock gates and
# the configuration clock mux. Every buffer and inverter on the way belongs to a tree.
set clock_cells [dict create]
set nets {}
foreach name {clk cfg_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "cells: FAIL, no port $name"
    exit 1
  }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master]} {
      dict set clock_cells [$inst getName] 1
    } elseif {!([string match ICG* [$master getName]] && $pin eq "CLK")
              && ![string match *clock_mux* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}

# cells by kind
# Synthesis names its cells after the unit path (u_*) or by number (_123_), and the layout
# names its own (clkbuf_*, hold*, input* and output*, scan_out_buffer_*, rebuffer*, load_slew*,
# remap*). Tie cells that repair copies take their loads' names and count as logic.
set kinds {logic flip_flops taps clock_tree hold_buffers port_buffers repair_buffers repair_logic macros fill}
set count [dict create]
set area [dict create]
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set from_synthesis [regexp {^(u_|_[0-9])} $name]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set kind fill
  } elseif {[regexp {^TAPCELL} $master_name]} {
    set kind taps
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    set kind flip_flops
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_tree
  } elseif {$from_synthesis} {
    set kind logic
  } elseif {[regexp {^hold[0-9]} $name]} {
    set kind hold_buffers
  } elseif {[regexp {^(input|output)[0-9]+$|^scan_out_buffer_} $name]} {
    set kind port_buffers
  } elseif {[regexp {^remap} $name]} {
    set kind repair_logic
  } elseif {[is_buffer $master]} {
    set kind repair_buffers
  } else {
    set kind repair_logic
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# hold buffers on scan hops, where a run of hold buffers ends at a scan input
set scan_hops 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]} [$inst getName]]} {
    continue
  }
  set cell $inst
  while {$cell ne {}} {
    set next {}
    set pins {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^hold[0-9]} [[$iterm getInst] getName]] && $next eq {}} {
        set next [$iterm getInst]
      } else {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins] > 0 || $next eq {}} {
      if {[llength $pins] > 0 && [lsort -unique $pins] eq "SI"} {
        incr scan_hops
      }
      break
    }
    set cell $next
  }
}

set total 0
set total_area 0.0
foreach kind $kinds {
  puts [format "cells %s: %d, %.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ne "fill"} {
    incr total [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
}
puts "cells hold_buffers_on_scan_hops: $scan_hops"
set standard [expr {$total - [dict get $count macros] - [dict get $count taps]}]
puts [format "cells total: %d, %.1f um2, fill left out" $total $total_area]
puts "cells standard: $standard, taps and macros left out"
puts "cells source: $source"
if {$standard == 0} {
  puts "cells: FAIL, no standard cells in $source"
  exit 1
}
