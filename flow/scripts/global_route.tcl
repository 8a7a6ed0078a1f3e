set input $::env(BUILD)/5_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_nets.tcl
set reports $::env(REPORTS)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Metal1 keeps the rails and the cell pins, so routing starts on Metal2. The adjustments leave Metal2 and
# Metal3 room for pin access and the detailed router, which is most of the run at this size on this kit.
# Clock nets stay on Metal4 and Metal5, whose resistance per um is a quarter of Metal2's and under half of Metal3's.
# Vertical room is scarce in the tracker's column beside the working banks, where its gated-tree nets run up and
# down on Metal4: with 0.65 on Metal2 and 0.15 on Metal4, the sync repair run's design overflowed there at a
# density of 0.60, and at 0.66 some of those nets took routes of three to ten times their bounding box (one past
# x = 1,080 um, clocking 32 registers at 4.263 ns against 2.707 ns after the tree). Metal4 keeps all its tracks,
# which carry few pins, and Metal2 gives signals a tenth more of its own.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# clock nets whose route is more than twice their bounding box and 200 um, as a report
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
  }
  return $length
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc report_clock_detours {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
    set box [pin_box $net]
    set routed [guide_length $net]
    if {$routed > 2 * $box + 200 * $dbu} {
      incr count
      puts $channel [format "%-48s box %8.1f um  route %8.1f um" [$net getName] \
        [expr {double($box) / $dbu}] [expr {double($routed) / $dbu}]]
    }
  }
  puts $channel "$count clock nets with a route over twice their bounding box and 200 um"
  close $channel
}
report_clock_detours $reports/grt_clock_detours.txt
estimate_parasitics -global_routing
write_slack $reports/grt_slack_unrepaired.txt
set clock_check_name grt_clock_unrepaired
source [file dirname [info script]]/check_clock.tcl

# the routes pass the macro rows at their ends, so nets and clock branches between bands come out far longer
# than placement estimated. The clocks are balanced again and the design repaired on the routed wires.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc reroute {} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/grt_congestion_repaired.rpt
  estimate_parasitics -global_routing
}

# a legalisation first, because buffer insertion asks the detailed placer for legal sites
global_route -start_incremental
detailed_placement
balance_clocks $reports/grt_balance.txt route_clock_delay_ {reroute; global_route -start_incremental}
reroute

# The incremental router can stop a round on an edge usage of 65535, an underflow of its usage counts
# (GRT-0228 or GRT-0229; OpenROAD issues 2633 and 10254): in the layout of commit 35cacfd it ended the stage in
# the first round. Such a round keeps the repairs made so far, the placement is legalised and the design routed
# afresh, and the next round goes on from there; each such stop is written to grt_fallback.txt. Any other error
# stops the stage.
proc fresh_route {reason} {
  puts "incremental global route stopped, routing afresh: $reason"
  set channel [open $::env(REPORTS)/grt_fallback.txt a]
  puts $channel $reason
  close $channel
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS)/grt_congestion_fallback.rpt
  estimate_parasitics -global_routing
}
file delete $reports/grt_fallback.txt

# rerouted repairs can take new detours, so a second round follows
foreach round {1 2} {
  if {[catch {
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_mode scan_enable}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_mode scan_enable}]
    repair_modes
    reroute
  } message options]} {
    if {![regexp {GRT-022[89]} $message]} {
      return -options $options $message
    }
    set_case_analysis 0 [get_ports {scan_mode scan_enable}]
    read_constraints $::env(FUNC_SDC)
    fresh_route "round $round: $message"
  }
}
check_placement -verbose

# the incremental reroutes leave some clock branches with detours (latest register 2.746 ns, against 2.510 ns
# on a fresh route of the same placement), so the guides come from a fresh route
global_route -congestion_report_file $reports/grt_congestion_final.rpt
estimate_parasitics -global_routing

# reports, setup at the slow corner and hold at the fast one
tee -quiet -file $reports/grt_area.txt {report_design_area}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold.txt
write_slack $reports/grt_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_unit_enables $reports/grt_unit_enables.txt

write_db $::env(BUILD)/6_1_grt.odb
write_guides $::env(BUILD)/6_1_grt.guide

# the clock figures with routed wires; the clock target checks them on its own database
set clock_check_name grt_clock
source [file dirname [info script]]/check_clock.tcl
