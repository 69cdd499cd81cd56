read_db $::env(TARGETS_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set slvt_limit 28.0

# cells by flavour, counted without taps, fillers and decaps, which carry no logic;
# the area leaves out fillers and decaps, as the floorplan's utilization does
set cells 0
set slvt 0
set physical 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "target slvt_share: FAIL, no logic cells in $::env(TARGETS_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts "figure core: [format %.2f $core_width] x [format %.2f $core_height] um, [format %.3f [expr {$core_width / $core_height}]] to 1"
puts "figure cells: $cells logic cells and $physical taps, fillers and decaps"
puts "figure utilization: [format %.2f $utilization] % of the core in cells, taps and macros"
if {$share <= $slvt_limit} {
  puts "target slvt_share: pass, $slvt of $cells cells, [format %.2f $share] % (at most $slvt_limit %)"
} else {
  puts "target slvt_share: FAIL, $slvt of $cells cells, [format %.2f $share] % (at most $slvt_limit %)"
  exit 1
}
