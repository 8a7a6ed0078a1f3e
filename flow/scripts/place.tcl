set input $::env(BUILD)/4_2_stitch.odb
source [file dirname [info script]]/load.tcl
set reports $::env(REPORTS)

# electrical repair, legal placement, then setup repair on ideal clocks
estimate_parasitics -placement

# the resizer leaves nets under case analysis alone, and scan_mode and scan_enable reach every clock gate and reset
unset_case_analysis [get_ports {scan_mode scan_enable}]
# every port that switches meets a buffer of its own, so that its load and drive do not hang on the logic
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports at the slow corner
tee -quiet -file $reports/place_area.txt {report_design_area}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
set channel [open $reports/place_slack.txt w]
foreach clock {core_clk fabric_clk} {
  set worst [[lindex [find_timing_paths -path_group $clock -corner slow -path_delay max] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
  }
  puts $channel [format "%-12s worst slack %8.3f ns  TNS %10.3f ns" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def
