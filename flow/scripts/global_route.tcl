set input $::env(BUILD)/5_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/clock_nets.tcl
set reports $::env(REPORTS)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Metal1 keeps the rails and the cell pins, so routing starts on Metal2. The adjustments leave Metal2 and
# Metal3 room for pin access and the detailed router, which is most of the run at this size on this kit.
# Clock nets stay on Metal4 and Metal5, whose resistance per um is a quarter of Metal2's and under half of Metal3's.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose -allow_congestion

# Clock nets held to Metal4 and Metal5 can find those full where the tracker's column passes the working banks,
# and then detour: at a placement density of 0.66, one gated-tree net of 400 um took a route past x = 1,080 um
# and clocked 32 registers at 4.263 ns, against 2.707 ns after the tree. A clock net whose route is more than
# twice its bounding box and 200 um is routed as a signal net, on Metal2 to Metal5, and the design is routed
# again, up to twice. These routes may end with overflow; the fresh route that gives the guides may not.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {abs($width - $height)}]
  }
  return $length
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set detour_report [open $reports/grt_clock_detours.txt w]
foreach pass {1 2} {
  set detoured {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
    set box [pin_box $net]
    set routed [guide_length $net]
    if {$routed > 2 * $box + 200 * $dbu} {
      lappend detoured $net
      puts $detour_report [format "pass %d  %-48s box %8.1f um  route %8.1f um" $pass [$net getName] \
        [expr {double($box) / $dbu}] [expr {double($routed) / $dbu}]]
    }
  }
  puts $detour_report "pass $pass: [llength $detoured] clock nets routed as signal nets"
  if {![llength $detoured]} break
  foreach net $detoured {
    $net setSigType SIGNAL
  }
  global_route -congestion_report_file $reports/grt_congestion_$pass.rpt -verbose -allow_congestion
}
close $detour_report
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

# rerouted repairs can take new detours, so a second round follows
foreach round {1 2} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_mode scan_enable}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_mode scan_enable}]
  repair_modes
  reroute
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
