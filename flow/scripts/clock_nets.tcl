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

# registers on the signal pins of a macro, seen through buffers, inverters and the delay cells of hold repair.
# Without the delay cells, the clock check found no port register of the chip memories once hold repair had put
# one on each of their direct register paths (RTL with the request gates, after the tree).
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
        set through [expr {[is_repeater $inst] || [string match sg13g2_dlygate* $master]}]
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          if {$through} {
            lappend nets [repeater_net $inst 0]
          } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend registers $inst
          }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {$through} {
            lappend nets [repeater_net $inst 1]
          } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$other getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# unit gates hang on the spine
proc is_unit_gate {inst} {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    return 0
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match *_trunk_* [$driver getName]]}]
}

proc gate_load {inst} {
  set loads [lsearch -all -inline -exact -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

# setup of the unit gates' enables at the slow corner, whose clock arrives well ahead of the registers
proc report_unit_enables {file} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_unit_gate $inst]} {
      lappend pins [get_pins [$inst getName]/GATE]
    }
  }
  report_checks -corner slow -path_delay max -to $pins -fields {slew cap fanout} -digits 3 > $file
  report_checks -corner slow -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format end -digits 3 >> $file
}

# the trees are balanced from the leaves up: below every driver, each branch whose register arrival falls short
# of the latest branch gets buffers ahead of it, the depth roots at the taps included. A unit gate's branch gets
# them after the gate instead, so that they stop with it. SRAM clock pins are left out, and are then brought up
# to just ahead of their earliest port register, because they must never arrive after it.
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

# the balancing buffers on the path from a branch pin down to the next net with more than one load
proc delay_chain {iterm} {
  set chain {}
  while {1} {
    set inst [$iterm getInst]
    if {[string match *clock_delay_* [$inst getName]]} {
      lappend chain $inst
    }
    if {[is_unit_gate $inst] || ([is_repeater $inst] && [[$iterm getMTerm] getName] eq "A")} {
      set output [branch_output $iterm]
      set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} break
      set iterm [lindex $loads 0]
    } else {
      break
    }
  }
  return $chain
}

# through the resizer, which keeps the parasitics in step; odb::dbInst_destroy stopped global routing with
# EST-0104 (inconsistent parasitics state)
proc remove_delays {insts} {
  set names [lmap inst $insts {$inst getName}]
  if {![llength $names]} {
    return
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      incr ::removed_delays
    }
  }
}

# returns the latest register arrival below a net, or nothing when only SRAM clock pins hang below it. Branches
# are brought up to the latest one, but never beyond the port's ceiling, and a delayed branch that has come out
# later than both loses buffers again.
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
  set target [expr {min($latest, $::balance_ceiling)}]
  set result $target
  foreach branch $branches {
    lassign $branch iterm arrival
    if {$target - $arrival >= $threshold} {
      set inst [$iterm getInst]
      if {[is_unit_gate $inst] && [gate_load $inst] ne "NULL"} {
        set iterm [gate_load $inst]
      }
      delay_pin $iterm [expr {int(($target - $arrival) / $step)}]
    } elseif {$arrival - $target >= $threshold / 2} {
      set chain [delay_chain $iterm]
      if {[llength $chain]} {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        set each [expr {max(0.05, ([pin_arrival [$last findITerm X]] - [pin_arrival [$first findITerm A]]) / [llength $chain])}]
        set count [expr {min([llength $chain], round(($arrival - $target) / $each))}]
        remove_delays [lrange $chain 0 $count-1]
        set arrival [expr {$arrival - $count * $each}]
      }
      set result [expr {max($result, $arrival)}]
    }
  }
  return $result
}

# the latest register arrival of a port whose path holds no balancing buffer
proc latest_undelayed {port} {
  set delayed [dict create]
  set latest 0.0
  foreach net [clock_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
    set driver [net_driver $net]
    set above 0
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
      set pin [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
      set input [[$driver findITerm $pin] getNet]
      set above [expr {[string match *clock_delay_* [$driver getName]] \
        || ([dict exists $delayed $input] && [dict get $delayed $input])}]
    }
    dict set delayed $net $above
    if {$above} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_repeater $inst] && ![[$inst getMaster] isBlock] \
          && [[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_antennanp}} {
        set latest [expr {max($latest, [pin_arrival $iterm])}]
      }
    }
  }
  return $latest
}

proc balance_clocks {file prefix refresh} {
  set ::delay_buffers 0
  set ::delay_prefix $prefix
  set block [ord::get_db_block]
  set channel [open $file w]
  set ::removed_delays 0
  set ceilings [dict create]
  foreach port {core_clk fabric_clk} {
    set latest [latest_undelayed $port]
    dict set ceilings $port [expr {$latest > 0 ? $latest : 1e9}]
    puts $channel [format "%-12s latest register without balancing buffers %.3f ns" $port [dict get $ceilings $port]]
  }
  foreach pass {1 2 3} {
    foreach port {core_clk fabric_clk} {
      set ::balance_ceiling [dict get $ceilings $port]
      balance_net [[$block findBTerm $port] getNet] 0.08 $::env(CTS_DELAY_STEP)
    }
    uplevel #0 $refresh
    puts $channel "$::delay_buffers delay buffers after pass $pass, $::removed_delays removed"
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
