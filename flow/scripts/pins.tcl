proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# sample pins on the west edge beside the channelizer band, between the chip memories and the banks
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set memory_top 0
set bank_bottom [[$pin_block getDieArea] yMax]
set bank_top 0
foreach inst [$pin_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_* $name]} {
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
  }
  if {[string match RM_IHPSG13_2P_* $name]} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set_io_pin_constraint -pin_names [ports_matching {bb_*}] \
  -region left:[expr {double($memory_top) / $pin_dbu}]-[expr {double($bank_bottom) / $pin_dbu}]

# fabric link on the north edge, scan on the east edge above the banks
set_io_pin_constraint -pin_names [ports_matching {fab_*}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {scan_*}] \
  -region right:[expr {double($bank_top) / $pin_dbu}]-[expr {double([[$pin_block getDieArea] yMax]) / $pin_dbu}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 40 -min_distance 2
