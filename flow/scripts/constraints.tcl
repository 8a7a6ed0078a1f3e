# read_sdc adds to the constraints in force, so a mode read after another keeps the other's case analysis
# and exceptions. Both modes carry the same exceptions, and only the shift mode holds the resets, so their
# case analysis goes before each read.
proc read_constraints {file} {
  unset_case_analysis [get_ports {core_rst_n fabric_rst_n}]
  tee -variable messages [list read_sdc $file]
  if {[regexp {\[WARNING STA-[^\n]*} $messages line]} {
    error "constraint matches nothing: $line"
  }
}

# worst and total slack, setup at the slow corner and hold at the fast one, in each mode
proc write_slack {file} {
  set channel [open $file w]
  foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_constraints $sdc
    foreach {check corner limit} {setup slow max hold fast min} {
      puts $channel [format "%-5s %-5s %-4s worst slack %8.3f ns  TNS %10.3f ns" $mode $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner $limit]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $limit]]]
    }
  }
  read_constraints $::env(FUNC_SDC)
  close $channel
}
