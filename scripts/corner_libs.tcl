proc read_corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # Vt flavours in use
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }

  # The kit's Liberty puts timing groups on output pins, which draws a warning per cell.
  suppress_message STA 1212
  foreach flavour [dict keys $flavours] {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
    }
  }

  # The SRAMs have one typical view, which serves every corner.
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}
