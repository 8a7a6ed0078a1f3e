# Slew and capacitance misses that repair_design leaves on extracted wires. The resizer judges a net by its own
# estimate, which for a long detoured net is far under the extracted load, so it counts such a net as repaired
# and leaves it (76 capacitance misses found and 5 buffers inserted, on the second release run's final
# database). Here each driver of a net over a limit, as the timer reports it on the extracted wires, gets a
# strong buffer beside it that takes over the whole net, or, if it is a small buffer itself, a larger size. An
# SRAM output gets its buffer at the pin: its own limit is 64 fF, and the third release run's first pass left
# two such outputs at 69.3 and 67.7 fF.
proc electrical_violators {} {
  set pins {}
  foreach check {slew capacitance} {
    tee -quiet -variable text [list report_check_types -max_$check -violators]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc mend_electrical {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "violating pin $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} continue
    dict set drivers [$net getName] $driver
  }
  set swapped 0
  set inserted 0
  set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {net_name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      $inst swapMaster $buffer_16
      incr swapped
    } else {
      # beside the driving pin, which on an SRAM lies at its edge
      set box [expr {[[$inst getMaster] isBlock] ? [$driver getBBox] : [$inst getBBox]}]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
      set name mend_[incr ::mend_buffers]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -buffer_name $name -net_name ${name}_net \
        -location $location
      incr inserted
    }
  }
  puts "mend: [dict size $drivers] nets over a slew or capacitance limit, $swapped buffers resized, $inserted buffers inserted"
  return [dict size $drivers]
}
set mend_buffers 0
