set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# plain fill only, because the kit's decap cells break M1.b
proc place_fill {} {
  filler_placement $::fill_cells
  check_placement
  global_connect
}

# the router takes its layers from the block, Metal2 to Metal5 since the floorplan, and reaches the Metal1
# pins through vias. This release refuses layer options on detailed_route itself (DRT-0509).
proc route_detailed {name} {
  set top [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
  if {$top ne "Metal5"} {
    error "signal routing reaches $top"
  }
  detailed_route -output_drc $::env(REPORTS)/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "$name: $violations routing violations"
  return $violations
}

# the input gate area of each cell pin, from the cell LEF
proc read_gate_areas {} {
  set ::gate_areas [dict create]
  set channel [open $::env(CELL_LEF)]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set ::gate_areas $cell/$pin $area
    }
  }
  close $channel
  if {![dict exists $::gate_areas sg13g2_buf_16/A]} {
    error "no gate area for sg13g2_buf_16/A in $::env(CELL_LEF)"
  }
}

# each pin that a check_antennas report finds over a rule, with its worst ratio as a multiple of the limit
proc antenna_pins {report} {
  set pins [dict create]
  set channel [open $report]
  set pin ""
  set ratio ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
      if {$pin eq "" || $ratio eq "" || $limit <= 0} {
        close $channel
        error "unreadable violation in $report: $line"
      }
      set factor [expr {$ratio / $limit}]
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} {
        dict set pins $pin $factor
      }
    }
  }
  close $channel
  return $pins
}

# A pin that a diode round has left over a rule gets a gate large enough for its wire, with the antenna margin.
# On a long run of one layer the router can join the diodes through the layer above, where they relieve nothing.
# A buffer takes a larger size of its family, and any other cell gets a buffer at its pin.
proc enlarge_antenna_gates {pins margin_pct} {
  if {![info exists ::gate_areas]} {
    read_gate_areas
  }
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set changed {}
  dict for {name factor} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 $split-1]]
    if {$inst eq "NULL"} {
      error "antenna pin $name not found"
    }
    set master [[$inst getMaster] getName]
    set terminal [string range $name $split+1 end]
    if {![dict exists $::gate_areas $master/$terminal]} {
      error "no gate area for $master/$terminal"
    }
    set area [dict get $::gate_areas $master/$terminal]
    set needed [expr {$area * $factor / (1.0 - $margin_pct / 100.0)}]
    set size [lindex $sizes end]
    foreach candidate $sizes {
      if {[dict get $::gate_areas $candidate/A] >= $needed} {
        set size $candidate
        break
      }
    }
    if {$master in $sizes && $terminal eq "A" && $master ne [lindex $sizes end]} {
      if {[lsearch $sizes $size] <= [lsearch $sizes $master]} {
        set size [lindex $sizes [lsearch $sizes $master]+1]
      }
      puts [format "antenna: %s at %.2f times its limit, %s to %s" $name $factor $master $size]
      $inst swapMaster [[ord::get_db] findMaster $size]
      lappend changed $inst
    } elseif {[dict get $::gate_areas $size/A] <= $area || $master in $sizes} {
      # the largest gate at hand already takes the wire, which is left to the diodes
      puts [format "antenna: %s at %.2f times its limit, no larger gate" $name $factor]
    } else {
      set box [[$inst findITerm $terminal] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set buffer antenna_buffer_[incr ::antenna_buffers]
      puts [format "antenna: %s at %.2f times its limit, %s ahead of it" $name $factor $size]
      # insert_buffer appends a number to the names that it is given, so the cell is taken from what it returns
      set inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell $size -load_pins [get_pins $name] \
        -buffer_name $buffer -net_name ${buffer}_net -location $location]]
      if {$inserted eq "NULL"} {
        error "no buffer inserted at $name"
      }
      lappend changed $inserted
    }
  }

  if {![llength $changed]} {
    return 0
  }

  # only the changed cells move, and their nets are routed again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  return [llength $nets]
}
set antenna_buffers 0

# diodes need free sites, so fill goes out for each round and comes back before the router runs again
proc antenna_round {name stuck} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  if {[dict size $stuck]} {
    global_route -start_incremental
    set nets [enlarge_antenna_gates $stuck $::env(ANTENNA_MARGIN_PCT)]
    place_fill
    global_route -end_incremental
    puts "$name: [dict size $stuck] gates enlarged, $nets nets to route again"
  } else {
    place_fill
  }
  route_detailed $name
}

proc settle_antennas {name rounds} {
  set previous [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $::env(REPORTS)/${name}_antennas_$round.txt
    set nets [check_antennas -report_file $report]
    if {$nets == 0} {
      return 0
    }
    puts "$name: $nets nets over the antenna rules, repair round $round"
    set pins [antenna_pins $report]
    # pins that the round before left over a rule get larger gates too
    set stuck [dict filter $pins script {pin factor} {dict exists $previous $pin}]
    set previous $pins
    antenna_round ${name}_antennas_$round $stuck
  }
  return [check_antennas -report_file $::env(REPORTS)/${name}_antennas.txt]
}
