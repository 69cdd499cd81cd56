source [file join [file dirname [info script]] kit.tcl]

read_db $layout/1_1_floorplan.odb
set_wire_parasitics

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap every flop for its scan twin, keeping its name and connections
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq {}} {
    lappend kept [list [$inst getName] $master_name]
    continue
  }
  lassign $twin twin_name opposite
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] ${name}_scan]
  foreach pin {D CLK} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  if {$opposite} {
    # the twin drives QN only, so an inverter gives back Q
    set q_net [[$inst findITerm Q] getNet]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q_inverter]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    [$scan findITerm QN] connect $qn_net
    incr inverted
  } else {
    [$scan findITerm QN] connect [[$inst findITerm QN] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted with an output inverter"

# test enables of the clock gates
# Synthesis ties low the test enable of every gate that it infers. Each such pin joins scan_en,
# so that shift clocks every flop.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates 0
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net eq "NULL" || ![tied_low $net]} {
    error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "scan swap: $joined of $gates clock gates had a tied-low test enable and now take scan_en"

# only the reset synchronisers, whose flops have an asynchronous reset, stay out of the chains
foreach flop $kept {
  lassign $flop name master_name
  puts "scan swap: $name ($master_name) kept, it has no scan twin"
  if {![regexp {^DFFASRHQN} $master_name]} {
    error "$name ($master_name) has no scan twin and is no reset synchroniser stage"
  }
}

report_design_area
write_db $layout/1_2_scan_swap.odb
write_def $layout/1_2_scan_swap.def
