# Mends of the late ECO stage, read after mend.tcl.
# the driver of each given pin's net, unless that is a clock or supply net, gets a strong buffer beside it that
# takes over the whole net, or, if it is a small buffer itself, a larger size
proc strengthen_drivers {pins prefix} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin $pins {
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
    dict set drivers [$net getName] [list $driver [get_nets -of_objects $pin]]
  }
  set swapped 0
  set inserted 0
  set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {net_name entry} $drivers {
    lassign $entry driver sta_net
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
      set name ${prefix}_[incr ::mend_buffers]
      # the buffer takes the loads onto a net of its own, so that the driver keeps its net and the RTL
      # comparison its name for a flop that synthesis merged with another
      set loads [get_pins -of_objects $sta_net -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net \
        -location $location
      incr inserted
    }
  }
  return [list [dict size $drivers] $swapped $inserted]
}

# Setup repair on extracted wires only resizes gates: its buffering fails on every routed net (RSZ-0075,
# makeBufferedNet failed), so a gate of small drive on a long wire stays. In the second layout run's route stage
# a nand4_1 on 0.141 pF took 2.04 ns of the worst path (-1.145 ns), and an inv_1 on 0.319 pF 1.37 ns of the
# next (-1.002 ns). Each output on a failing setup path at the slow corner whose own stage takes more than
# delay_ns, with a load of more than cap_pf, gets a strong buffer beside it.
proc mend_weak_drivers {delay_ns cap_pf paths} {
  tee -quiet -variable text [list report_checks -corner slow -path_delay max -group_path_count $paths \
    -endpoint_path_count 1 -slack_max 0 -fields {cap slew fanout} -digits 3]
  set pins {}
  set read 0
  foreach line [split $text "\n"] {
    # fanout, cap, slew, delay, time, edge, pin, cell: only output pins show a fanout and a load
    if {[regexp {^\s+[0-9]+\s+([0-9.]+)\s+[0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line \
        -> cap delay name cell]} {
      incr read
      if {$delay > $delay_ns && $cap > $cap_pf} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          error "path pin $name not found"
        }
        lappend pins $pin
      }
    }
  }
  if {[regexp {slack \(VIOLATED\)} $text] && !$read} {
    error "no path stage read from the setup report"
  }
  lassign [strengthen_drivers [lsort -unique $pins] weak] nets swapped inserted
  puts "mend: $nets weak drivers on failing setup paths, $swapped buffers resized, $inserted buffers inserted"
  return $nets
}
