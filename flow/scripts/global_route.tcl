set input $::env(BUILD)/5_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/clock_nets.tcl
set reports $::env(REPORTS)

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

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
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
