# The late ECO stage: rounds like the ECO stage's on its result, in which each weak driver on a failing setup path
# also gets a strong buffer (mend_late.tcl, mend_weak_drivers), since setup repair on routed nets only resizes gates.
# Its database, 6_late.odb, goes to the closing stage (eco_close.tcl).
set input $::env(BUILD)/6_final.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/mend.tcl
source [file dirname [info script]]/mend_late.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
limit_sram_outputs $::env(SRAM_CAP_MARGIN_PCT)
limit_cell_outputs $::env(CAP_MARGIN_PCT)

# the routed wires are extracted in a session of their own, which leaves this one's wires and patches intact
set extraction [file dirname [info script]]/parasitics.tcl
proc extract_apart {database directory} {
  set ::env(EXTRACT_DB) $database
  set ::env(SPEF_DIR) $directory
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $directory.log $::extraction > /dev/null
  unset ::env(EXTRACT_DB) ::env(SPEF_DIR)
  read_corners $directory
}

# what is left to mend, in both modes and at both corners
proc violations {} {
  set found [dict create]
  foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_constraints $sdc
    # the counts need a timed graph, or the timer crashes
    sta::worst_slack_cmd max
    dict set found "$mode setup endpoints" [sta::endpoint_violation_count max]
    dict set found "$mode hold endpoints" [sta::endpoint_violation_count min]
  }
  read_constraints $::env(FUNC_SDC)
  dict set found "SRAM outputs over limit" [llength [sram_output_violators]]
  dict set found "early SRAM clock pins" [llength [early_sram_clocks $::env(CLOCK_SKEW_TARGET_NS) $::env(CTS_DELAY_STEP)]]
  dict set found "port registers of late SRAM clock pins" [llength [late_sram_clocks $::env(SRAM_CLOCK_LEAD_NS) $::env(CTS_DELAY_STEP)]]
  dict set found "outputs near capacitance limit" [llength [near_capacitance_limit]]
  dict set found "early register branches" [llength [early_registers $::env(CLOCK_SKEW_TARGET_NS) $::env(CTS_DELAY_STEP)]]
  # sta::max_fanout_violation_count crashes in this release, so all three come from the report
  foreach check {slew capacitance fanout} {
    tee -quiet -variable text [list report_check_types -max_$check -violators]
    dict set found "$check pins" [regexp -all {\(VIOLATED\)} $text]
  }
  return $found
}

# each instance with its master, place and nets, to find what an edit touches
proc take_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  }
  return $snapshot
}

# new and resized cells are legalised around the others, which keep their places and wires
proc legalise_edits {snapshot} {
  set moved {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend moved $inst
      continue
    }
    lassign [dict get $snapshot $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $moved]
}

# nets whose pins changed or moved lose their wires, on the old nets of a changed cell too
proc unroute_touched {snapshot} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    if {![dict exists $snapshot $name]} {
      foreach net $nets {
        dict set touched $net 1
      }
      continue
    }
    lassign [dict get $snapshot $name] master x y orient old_nets
    set kept [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y] \
      && [$inst getOrient] eq $orient}]
    foreach net $nets old_net $old_nets {
      if {!$kept || $net ne $old_net} {
        dict set touched $net 1
        dict set touched $old_net 1
      }
    }
  }
  foreach name [dict keys $snapshot] {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex [dict get $snapshot $name] 4] {
        dict set touched $net 1
      }
    }
  }

  # the router left two clock trunk nets open where it had ripped up part of their wide wires, so nets with a
  # non-default rule are routed whole again
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  return $rewired
}

# fill, the incremental global route of the unrouted nets, detailed route and antenna rounds
proc route_edits {name} {
  place_fill
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/${name}_congestion.rpt
  route_detailed $name
  settle_antennas $name $::env(ANTENNA_ROUNDS)
  return "routing violations         [drt::detailed_route_num_drvs]"
}

# a round repairs on extracted wires, routes again and is extracted afresh, because the estimates of rerouted
# nets can still be off; each round's database is kept for the next extraction
set routed "routing violations         not routed again, nothing to mend"
set round_input $input
for {set round 1} {$round <= $::env(LATE_ECO_ROUNDS)} {incr round} {
  extract_apart $round_input $::env(BUILD)/late_rc_$round
  set found [violations]
  if {$round == 1} {
    set before $found
    write_slack $reports/late_slack_before.txt
  }
  puts "late round $round: $found"
  if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
    break
  }

  remove_fillers
  set snapshot [take_snapshot]
  global_route -start_incremental
  mend_sram_clocks $::env(CLOCK_SKEW_TARGET_NS) $::env(CTS_DELAY_STEP)
  mend_late_sram_clocks $::env(SRAM_CLOCK_LEAD_NS) $::env(CTS_DELAY_STEP)
  mend_early_registers $::env(CLOCK_SKEW_TARGET_NS) $::env(CTS_DELAY_STEP)
  mend_electrical
  mend_weak_drivers $::env(WEAK_DRIVER_DELAY_NS) $::env(WEAK_DRIVER_CAP_PF) $::env(WEAK_DRIVER_PATHS)
  repair_modes
  set moved [legalise_edits $snapshot]
  set rewired [unroute_touched $snapshot]
  puts "late: $moved new or resized cells, $rewired nets to route again"
  set routed [route_edits late_$round]
  if {$round < $::env(LATE_ECO_ROUNDS)} {
    set round_input $::env(BUILD)/6_5_late_$round.odb
    write_db $round_input
  }
}

# a round's rerouting and antenna diodes can leave an output over its slew or capacitance limit, which no
# later round would see: such pins, on a fresh extraction, are mended alone and only their nets routed again,
# until none is left or CLOSING_PASSES have run
set closing [list]
for {set pass 1} {$pass <= $::env(CLOSING_PASSES)} {incr pass} {
  set pass_input $::env(BUILD)/6_5_late_close_$pass.odb
  write_db $pass_input
  extract_apart $pass_input $::env(BUILD)/late_close_rc_$pass
  read_constraints $::env(FUNC_SDC)
  set left [llength [lsort -unique [concat [sram_output_violators] [near_capacitance_limit] [electrical_violators]]]]
  puts "late closing pass $pass: $left outputs over a slew or capacitance limit or near it"
  lappend closing $left
  if {$left == 0} {
    break
  }
  remove_fillers
  set snapshot [take_snapshot]
  global_route -start_incremental
  mend_electrical
  set moved [legalise_edits $snapshot]
  set rewired [unroute_touched $snapshot]
  puts "late closing pass $pass: $moved new or resized cells, $rewired nets to route again"
  set routed [route_edits late_close_$pass]
}

write_db $::env(BUILD)/6_late.odb
write_def $::env(BUILD)/6_late.def

# antennas before the extraction, which drops the router's patches and reads the lower layers short
set antennas [check_antennas -report_file $reports/late_antennas.txt]

# the final figures on extracted wires
extract_corners $::env(BUILD)/late_rc
read_corners $::env(BUILD)/late_rc
set after [violations]
# with no round run, the figures before are those after
if {![info exists before]} {
  set before $after
}
set channel [open $reports/late.txt w]
puts $channel [format "%-26s %8s %8s" "" before after]
dict for {key count} $before {
  puts $channel [format "%-26s %8d %8d" $key $count [dict get $after $key]]
}
puts $channel $routed
puts $channel "closing passes             [llength $closing] ([join $closing { then }] pins found)"
puts $channel "antenna nets               $antennas"
close $channel
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/late_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/late_hold.txt
write_slack $reports/late_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/late_electrical.txt
tee -quiet -file $reports/late_area.txt {report_design_area}
