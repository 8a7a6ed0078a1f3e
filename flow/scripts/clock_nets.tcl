proc is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# every net of a clock network, through buffers, inverters and clock gates
proc clock_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [repeater_net $inst 1]
      } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# clock pins of registers, latches, gates and macros in a clock network. Antenna diodes on clock nets are no
# sinks: counted as registers, they read as a skew of 1.8 ns on the second release run's final database.
proc clock_sinks {root} {
  set sinks {}
  foreach net [clock_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]] \
          && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc repeater_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
}

# registers on the signal pins of a macro, seen through buffers and inverters
proc sram_port_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro} continue
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          if {[is_repeater $inst]} {
            lappend nets [repeater_net $inst 0]
          } elseif {$master eq "sg13g2_sdfrbp_1"} {
            lappend registers $inst
          }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {[is_repeater $inst]} {
            lappend nets [repeater_net $inst 1]
          } elseif {$master eq "sg13g2_sdfrbp_1" && [[$other getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# the trees are balanced from the leaves up: below every driver, each branch whose register arrival falls short
# of the latest branch gets buffers ahead of it, the depth roots at the taps included. SRAM clock pins are left
# out, and are then brought up to just ahead of their earliest port register, because they must never arrive
# after it.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc branch_output {iterm} {
  set inst [$iterm getInst]
  if {[is_repeater $inst]} {
    return [repeater_net $inst 1]
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

proc delay_pin {iterm count} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set name $::delay_prefix[incr ::delay_buffers]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name $name -net_name ${name}_net -location $location
  }
}

# returns the latest register arrival below a net, or nothing when only SRAM clock pins hang below it
proc balance_net {net threshold step} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [branch_output $iterm]
    if {$output ne "NULL"} {
      set arrival [balance_net $output $threshold $step]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    } else {
      set arrival [pin_arrival $iterm]
    }
    if {$arrival ne ""} {
      lappend branches [list $iterm $arrival]
    }
  }
  if {![llength $branches]} {
    return ""
  }
  set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  foreach branch $branches {
    lassign $branch iterm arrival
    if {$latest - $arrival >= $threshold} {
      delay_pin $iterm [expr {int(($latest - $arrival) / $step)}]
    }
  }
  return $latest
}

proc balance_clocks {file prefix refresh} {
  set ::delay_buffers 0
  set ::delay_prefix $prefix
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach pass {1 2} {
    foreach port {core_clk fabric_clk} {
      balance_net [[$block findBTerm $port] getNet] 0.08 $::env(CTS_DELAY_STEP)
    }
    uplevel #0 $refresh
    puts $channel "$::delay_buffers delay buffers after pass $pass"
  }

  # SRAM clock pins, in two rounds because a buffer's delay depends on what it drives
  set clock_pins {}
  foreach port {core_clk fabric_clk} {
    foreach iterm [clock_sinks [[$block findBTerm $port] getNet]] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend clock_pins $iterm
      }
    }
  }
  foreach round {1 2} {
    foreach iterm $clock_pins {
      set earliest [tcl::mathfunc::min {*}[lmap register [sram_port_registers [$iterm getInst]] {
        pin_arrival [$register findITerm CLK]
      }]]
      set arrival [pin_arrival $iterm]
      set count [expr {round(($earliest - $::env(CTS_MACRO_LEAD) - $arrival) / $::env(CTS_DELAY_STEP))}]
      if {$count > 0} {
        delay_pin $iterm $count
      }
      puts $channel [format "%-52s %6.3f ns, earliest port register %6.3f ns, %d buffers" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival $earliest [expr {max($count, 0)}]]
    }
    uplevel #0 $refresh
  }
  puts $channel "$::delay_buffers delay buffers with those ahead of SRAM clock pins"

  foreach port {core_clk fabric_clk} {
    set arrivals [lsort -real [lmap iterm [clock_sinks [[$block findBTerm $port] getNet]] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
      pin_arrival $iterm
    }]]
    puts $channel [format "%-12s register and macro clock pins %6d  arrival %.3f to %.3f ns" \
      $port [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  close $channel
}
