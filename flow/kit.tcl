set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# slow corner up to placement, slow and fast from the clock tree on
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty {*}$scope [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_64x64.lib
}

# wire parasitics, once the technology is loaded
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# repair keeps to full-size RVT and LVT cells and never undoes the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL*}

# scan twin of a flop master, with a flag for a twin of opposite output polarity
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master -> edge flavour]} {
    return [list SDF${edge}x4_ASAP7_75t_$flavour 1]
  }
  return {}
}
