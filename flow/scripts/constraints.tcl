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

# setup repair can string single-load buffers of its own (rebuffer*) on a side path: after the tree of the
# sync repair run's design, 40 of them in series took u_packet_tracker.search_suspend[0] from 3.751 ns of setup
# slack to -0.770 ns, with 0.326 ns of hold slack at the fast corner without them. Chains of three or more such
# buffers, each the only load of the one before, are removed through the resizer, and the removed count is returned.
proc rebuffer_chain_cells {} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set cells {}
  dict for {name following} $next {
    if {[dict exists $has_previous $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend cells {*}$chain
    }
  }
  return $cells
}

proc remove_rebuffer_chains {} {
  set cells [rebuffer_chain_cells]
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $cells]} {
    remove_buffers {*}$cells
  }
  puts "rebuffer chains: [llength $cells] cells removed"
  return [llength $cells]
}

# setup and hold repair in the functional mode, then in the shift mode, where both clocks run in phase and the
# chains get their hold repair. Rebuffer chains found after it go, and both modes are repaired once more without
# new buffering for setup, which is what builds them.
proc repair_modes {} {
  foreach pass {first second} {
    set setup_options [expr {$pass eq "first" ? {} : {-skip_buffering}}]
    foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
      read_constraints $sdc
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 {*}$setup_options
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
    }
    read_constraints $::env(FUNC_SDC)
    if {$pass eq "second" || ![remove_rebuffer_chains]} break
  }
}
