source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] design_checks.tcl]

read_db $layout/1_floorplan.odb
set_wire_parasitics
read_constraints $::env(LAYOUT_SDC)

check_constraints $layout/2_1_check_setup.rpt {/SI$}
check_macros
check_reset_stages
check_supplies -floorplanning

# synthesis leaves buffers on long nets that it can't place; the placer spreads their loads
# all the same, and the buffers then stand where repair would put none, so they go before
# placement and repair builds each net's tree from where its loads land
set block [ord::get_db_block]
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![regexp {^(u_|_[0-9])} [$inst getName]]
      || [$inst isDoNotTouch]} {
    continue
  }
  # a buffer that drives a port stays: without it the port would join the net behind it, which
  # can hold other ports, as the tied-low AXI IDs and scan outputs share one tie cell
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
    continue
  }
  lappend synthesis_buffers [$inst getName]
}
# with no name given the command would take out every buffer, so it runs only with some
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}
puts "global_place: [llength $synthesis_buffers] buffers of synthesis removed"
check_port_nets

# cells fill 45 % of the free rows, and 60 % at most anywhere leaves room for the
# clock tree, hold buffers and repair near every cluster. The placer's own repair between
# its passes is off: it sizes and buffers on rough wires, and the repair after
# placement does it again on the real ones
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $layout/2_1_global_place.odb
write_def $layout/2_1_global_place.def
