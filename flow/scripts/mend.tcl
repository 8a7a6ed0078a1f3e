# Slew and capacitance misses that repair_design leaves on extracted wires. The resizer judges a net by its own
# estimate, which for a long detoured net is far under the extracted load, so it counts such a net as repaired
# and leaves it (76 capacitance misses found and 5 buffers inserted, on the second release run's final
# database). Here each driver of a net over a limit, as the timer reports it on the extracted wires, gets a
# strong buffer beside it that takes over the whole net, or, if it is a small buffer itself, a larger size. An
# SRAM output gets its buffer at the pin: its own limit is 64 fF, and the third release run's first pass left
# two such outputs at 69.3 and 67.7 fF.
proc sram_output_violators {} {
  set pins {}
  set scene [sta::find_scene slow]
  dict for {pin limit} $::sram_output_limits {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[sta::Net_capacitance $net $scene max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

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

# standard-cell outputs within CAP_MARGIN_PCT of their limit also count, since sign-off's extraction reads a few
# fF more than the flow's: a buf_1 under its 300 fF here came out at 300.7 fF in the sixth power attempt's sign-off
proc limit_cell_outputs {margin_pct} {
  set ::cell_output_limits [dict create]
  set channel [open [lindex $::env(SLOW_LIBS) 0]]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && ![dict exists $::cell_output_limits $cell] \
        && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
      dict set ::cell_output_limits $cell [expr {$limit * 1e-12 * (1.0 - $margin_pct / 100.0)}]
    }
  }
  close $channel
  if {![dict exists $::cell_output_limits sg13g2_buf_1]} {
    error "no capacitance limit for sg13g2_buf_1 in [lindex $::env(SLOW_LIBS) 0]"
  }
}

proc near_capacitance_limit {} {
  set pins {}
  set scene [sta::find_scene slow]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $::cell_output_limits $cell]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[sta::Net_capacitance $net $scene max] > [dict get $::cell_output_limits $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mend_electrical {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set pins [concat [sram_output_violators] [near_capacitance_limit]]
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "violating pin $name not found"
    }
    lappend pins $pin
  }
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
      set name mend_[incr ::mend_buffers]
      # the buffer takes the loads onto a net of its own, so that the driver keeps its net and the RTL
      # comparison its name for a flop that synthesis merged with another
      set loads [get_pins -of_objects $sta_net -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net \
        -location $location
      incr inserted
    }
  }
  puts "mend: [dict size $drivers] nets over a slew or capacitance limit, $swapped buffers resized, $inserted buffers inserted"
  return [dict size $drivers]
}
set mend_buffers 0

# The SRAMs' views give their outputs' capacitance limit (64 fF) on the bus, not on its bit pins, and OpenSTA
# does not carry a bus's limit down to its pins, so the flow's timer judged SRAM outputs against no limit at all:
# in the closing run an SRAM output drove 64.76 fF on the flow's extraction (64.54 fF on sign-off's, which
# reads the platform's copy of the cell views), and the mend saw nothing. Each output pin of each SRAM gets its
# bus's limit from the slow corner's view, less a margin for rerouting after the mend, and is judged here on
# its net's load at the slow corner (set_max_capacitance on the pins was tried and is not read by the timer's
# check in this release).
proc limit_sram_outputs {margin_pct} {
  set ::sram_output_limits [dict create]
  set limited 0
  set cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]]
  foreach cell $cells {
    set libs [lsearch -all -inline -glob $::env(SLOW_LIBS) */${cell}_*.lib]
    if {[llength $libs] != 1} {
      error "no single slow view of $cell in SLOW_LIBS"
    }
    set channel [open [lindex $libs 0]]
    set text [read $channel]
    close $channel
    set macros [get_cells -filter "ref_name == $cell" *]
    set buses [regexp -all -inline {\n\s*bus\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{[^\}]*?direction\s*:\s*output\s*;[^\}]*?max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text]
    if {![llength $buses]} {
      error "no output bus with a capacitance limit in the view of $cell"
    }
    foreach {match bus limit} $buses {
      set pins [get_pins -of_objects $macros -filter "direction == output"]
      set pins [lmap pin $pins {expr {[string match "$bus\\\[*" [get_property $pin lib_pin_name]] ? $pin : [continue]}}]
      if {![llength $pins]} {
        error "no pin of bus $bus on the instances of $cell"
      }
      foreach pin $pins {
        dict set ::sram_output_limits $pin [expr {$limit * 1e-12 * (1.0 - $margin_pct / 100.0)}]
      }
      incr limited [llength $pins]
      puts [format "sram outputs: %s %s limit %.4f pF less %s%% on %d pins" $cell $bus $limit $margin_pct [llength $pins]]
    }
  }
  if {!$limited} {
    error "no SRAM output pin found"
  }
  return $limited
}

# SRAM clock pins that lead the latest register on core_clk by more than the skew target, on extracted wires.
# The tree leads each SRAM clock pin by CTS_MACRO_LEAD ahead of its port registers on placement estimates; on
# the closing run's extracted wires, the chip memory pins of banks 0 and 1 came out 0.21 and 0.23 ns ahead of
# their port registers, and the skew over registers, latches and SRAM clock pins was 0.628 ns against the
# specification's 0.6. Each such pin gets balancing buffers of CTS_DELAY_STEP ahead of it, as many as bring it
# within the target and no more than keep it ahead of its earliest port register.
proc early_sram_clocks {target step} {
  set block [ord::get_db_block]
  set latest 0.0
  set pins {}
  foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  if {![llength $pins] || $latest == 0.0} {
    error "no SRAM clock pin or register found on core_clk"
  }
  set early {}
  foreach iterm $pins {
    set arrival [pin_arrival $iterm]
    set ports [lmap register [sram_port_registers [$iterm getInst]] {pin_arrival [$register findITerm CLK]}]
    if {![llength $ports]} {
      error "no port register found for [[$iterm getInst] getName]"
    }
    set earliest [tcl::mathfunc::min {*}$ports]
    set count [expr {int(ceil(($latest - $target - $arrival) / $step))}]
    set room [expr {int(floor(($earliest - $arrival) / $step))}]
    set count [expr {min($count, $room)}]
    if {$count > 0} {
      lappend early [list $iterm $count $arrival $earliest $latest]
    }
  }
  return $early
}

proc mend_sram_clocks {target step} {
  set ::delay_prefix eco_clock_delay_
  if {![info exists ::delay_buffers]} {
    set ::delay_buffers 0
  }
  set inserted 0
  foreach entry [early_sram_clocks $target $step] {
    lassign $entry iterm count arrival earliest latest
    puts [format "mend: %s/%s at %.3f ns, earliest port register %.3f ns, latest register %.3f ns, %d buffers" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $earliest $latest $count]
    delay_pin $iterm $count
    incr inserted $count
  }
  puts "mend: $inserted balancing buffers ahead of SRAM clock pins"
  return $inserted
}

# SRAM clock pins that arrive later than their port registers, on extracted wires. The chip memory pins hang one
# request gate deep beside their port registers, and balancing delays the two together, so on the RTL with the
# request gates two of them came 0.003 and 0.025 ns after their earliest port register at global routing (0.19 ns
# for one after the tree). Each port register that is not at least SRAM_CLOCK_LEAD_NS behind its pin gets
# balancing buffers of CTS_DELAY_STEP ahead of its clock pin, never so many that it passes the latest register.
proc late_sram_clocks {lead step} {
  set block [ord::get_db_block]
  set latest 0.0
  set pins {}
  foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  if {![llength $pins] || $latest == 0.0} {
    error "no SRAM clock pin or register found on core_clk"
  }
  set late [dict create]
  foreach iterm $pins {
    set arrival [pin_arrival $iterm]
    set registers [sram_port_registers [$iterm getInst]]
    if {![llength $registers]} {
      error "no port register found for [[$iterm getInst] getName]"
    }
    foreach register $registers {
      set clock [$register findITerm CLK]
      set behind [pin_arrival $clock]
      set count [expr {int(ceil(($arrival + $lead - $behind) / $step))}]
      set room [expr {int(floor(($latest - $behind) / $step))}]
      set count [expr {min($count, $room)}]
      if {$count > 0 && (![dict exists $late $register] || [lindex [dict get $late $register] 1] < $count)} {
        dict set late $register [list $clock $count $behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival]
      }
    }
  }
  return [dict values $late]
}

proc mend_late_sram_clocks {lead step} {
  set ::delay_prefix eco_clock_delay_
  if {![info exists ::delay_buffers]} {
    set ::delay_buffers 0
  }
  set inserted 0
  foreach entry [late_sram_clocks $lead $step] {
    lassign $entry clock count behind pin arrival
    puts [format "mend: %s at %.3f ns behind %s at %.3f ns, %d buffers" \
      [[$clock getInst] getName]/CLK $behind $pin $arrival $count]
    delay_pin $clock $count
    incr inserted $count
  }
  puts "mend: $inserted balancing buffers ahead of port registers of late SRAM clock pins"
  return $inserted
}

# registers that lead the latest register by more than CLOCK_SKEW_TARGET_NS on extracted wires. Routing took the
# peak unit's square terms 0.16 ns earlier than global routing had them (1.848 ns against 2.475 ns for the latest
# register, sixth power attempt), which balancing before routing cannot see. From the port down, each branch whose
# registers are all early gets balancing buffers of CTS_DELAY_STEP ahead of it, as many as take its earliest
# register within the target and never so many that its latest passes the latest register. A branch that holds an
# SRAM clock pin is not delayed whole, so that no pin falls behind its port registers.
proc branch_range {iterm} {
  set output [branch_output $iterm]
  if {$output eq "NULL"} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [list {} {} 1]
    }
    set arrival [pin_arrival $iterm]
    return [list $arrival $arrival 0]
  }
  set earliest {}
  set latest {}
  set macro 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [branch_range $load] low high below
    set macro [expr {$macro || $below}]
    if {$low eq ""} continue
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
  }
  return [list $earliest $latest $macro]
}

proc early_branches {net floor ceiling step} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [branch_range $iterm] low high macro
    if {$low eq "" || $low >= $floor} continue
    set count [expr {int(ceil(($floor - $low) / $step))}]
    set room [expr {int(floor(($ceiling - $high) / $step))}]
    set output [branch_output $iterm]
    if {!$macro && $count <= $room} {
      set inst [$iterm getInst]
      if {[is_unit_gate $inst] && [gate_load $inst] ne "NULL"} {
        set iterm [gate_load $inst]
      }
      lappend found [list $iterm $count $low $high]
    } elseif {$output ne "NULL"} {
      lappend found {*}[early_branches $output $floor $ceiling $step]
    } elseif {$room > 0} {
      lappend found [list $iterm [expr {min($count, $room)}] $low $high]
    }
  }
  return $found
}

proc early_registers {target step} {
  set block [ord::get_db_block]
  set latest 0.0
  foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  if {$latest == 0.0} {
    error "no register found on core_clk"
  }
  return [early_branches [[$block findBTerm core_clk] getNet] [expr {$latest - $target}] $latest $step]
}

proc mend_early_registers {target step} {
  set ::delay_prefix eco_clock_delay_
  if {![info exists ::delay_buffers]} {
    set ::delay_buffers 0
  }
  set inserted 0
  foreach entry [early_registers $target $step] {
    lassign $entry iterm count low high
    puts [format "mend: %s with registers at %.3f to %.3f ns, %d buffers" \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $low $high $count]
    delay_pin $iterm $count
    incr inserted $count
  }
  puts "mend: $inserted balancing buffers ahead of early registers"
  return $inserted
}
