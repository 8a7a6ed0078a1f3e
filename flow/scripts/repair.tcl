# Setup repair can string single-load buffers of its own (rebuffer*) on a side path: after the tree of the
# sync repair run's design, 40 of them in series within 33 by 23 um took u_packet_tracker.search_suspend[0] from
# 3.751 ns of setup slack to -0.770 ns, with 0.326 ns of hold slack at the fast corner without them. Chains of
# three or more such buffers, each the only load of the one before, that lie bunched (under 10 um of bounding box
# a buffer) keep their first buffer, which parts the load from the driver, and lose the others through the
# resizer; the removed count is returned. A chain spread along a long wire is a row of repeaters and stays. In
# that design's global routing stage, removing whole chains, the first buffer too, left -0.919 ns after the
# repair without buffering, against -0.079 ns before.

# the half perimeter of the buffers' places, in um
proc chain_span {names} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [$block getDbUnitsPerMicron]}]
}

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
    if {[llength $chain] >= 3 && [chain_span $chain] < 10.0 * [llength $chain]} {
      lappend cells {*}[lrange $chain 1 end]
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
