# The closing stage: a register clock pin that slews past its limit on the late ECO stage's extracted wires gets a
# buffer of its own beside it. In the layout of commit 13aa90f one leaf net reached one of its four registers over
# a detour (957 um of route in a 233 um box), and sign-off read 182.66 ps at that clock pin at the typical corner,
# against at most 150 ps, while its three neighbours read 95 ps. Sign-off's limit is at the typical corner, which
# the flow does not load: at the slow corner that pin read 247 ps and every other register pin at most 168 ps.
set input $::env(BUILD)/6_late.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/parasitics.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_corners $::env(BUILD)/late_rc

# register, latch and SRAM clock pins over the limit at the slow corner
set limit $::env(CLOCK_PIN_SLEW_NS)
set pins {}
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK */GATE_N}] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    lappend pins [list [sta::sta_to_db_pin $pin] $slew $pin]
  }
}

set channel [open $reports/close.txt w]
puts $channel [format "clock pins over %.3f ns at the slow corner: %d" $limit [llength $pins]]
foreach entry $pins {
  lassign $entry iterm slew
  puts $channel [format "  %-60s %.3f ns" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew]
}

if {[llength $pins]} {
  remove_fillers
  global_route -start_incremental

  # each pin's buffer goes beside it; only the new cells move
  set touched {}
  set index 0
  foreach entry $pins {
    set iterm [lindex $entry 0]
    lappend touched [[$iterm getNet] getName]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set name clock_pin_[incr index]
    # the resizer appends a number to both names, so the nets are taken from the buffer it returns
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lindex $entry 2] -buffer_name $name \
      -net_name ${name}_net -location $location]
    foreach buffer_iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$buffer_iterm getNet] ne "NULL" && [[$buffer_iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$buffer_iterm getNet] getName]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match clock_pin_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the new nets, the old ones and, as in the ECO stages, every net with a non-default rule are routed whole
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend touched [$net getName]
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "touched net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  place_fill
  global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt
  route_detailed close
  settle_antennas close $::env(ANTENNA_ROUNDS)
  puts $channel "routing violations   [drt::detailed_route_num_drvs]"
}

write_db $::env(BUILD)/6_close.odb
write_def $::env(BUILD)/6_close.def

set antennas [check_antennas -report_file $reports/close_antennas.txt]
puts $channel "antenna nets         $antennas"

# the figures on a fresh extraction
extract_corners $::env(BUILD)/close_rc
read_corners $::env(BUILD)/close_rc
set worst 0.0
foreach entry $pins {
  set slew [get_property [lindex $entry 2] slew_max]
  set worst [expr {max($worst, $slew)}]
}
puts $channel [format "worst slew at those pins after the stage: %.3f ns" $worst]
close $channel
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/close_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/close_hold.txt
write_slack $reports/close_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/close_electrical.txt
