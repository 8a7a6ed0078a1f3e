source [file dirname [info script]]/clock_nets.tcl

# a database of its own is read at the slow corner alone
if {[info exists ::env(CHECK_DB)]} {
  set_thread_count $::env(THREADS)
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM)/setRC.tcl
  source [file dirname [info script]]/layer_rc.tcl
  # a routed database is read with its extracted wires, others with estimates from placement
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  }
}

set insertion_limit 2.7
set skew_limit 0.6
set block [ord::get_db_block]
if {![info exists clock_check_name]} {
  set clock_check_name clock_check
}
set clock_report [open $::env(REPORTS)/$clock_check_name.txt w]
set clock_failures {}

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# core_clk sinks by kind, late arrivals with the derate
set kinds [dict create]
set arrival [dict create]
foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind "SRAM clock pins"
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    set kind "clock gates"
  } elseif {[$master getName] eq "sg13g2_dllrq_1"} {
    set kind "lockup latches"
  } else {
    set kind "registers"
  }
  set value [late_arrival $iterm]
  dict lappend kinds $kind $value
  dict set arrival [$inst getName]/[[$iterm getMTerm] getName] $value
}
set all {}
set ends {}
dict for {kind values} $kinds {
  set values [lsort -real $values]
  puts $clock_report [format "%-16s %6d  arrival %6.3f to %6.3f ns" $kind [llength $values] [lindex $values 0] [lindex $values end]]
  lappend all {*}$values
  if {$kind ne "clock gates"} {
    lappend ends {*}$values
  }
}
set all [lsort -real $all]
set ends [lsort -real $ends]

# a clock gate leads its registers by its own delay, so skew counts the pins where the clock ends
set insertion [lindex $all end]
set skew [expr {[lindex $ends end] - [lindex $ends 0]}]
puts $clock_report [format "insertion delay  %6.3f ns  (limit %.1f)" $insertion $insertion_limit]
puts $clock_report [format "skew             %6.3f ns  (limit %.1f), registers, latches and SRAM clock pins" $skew $skew_limit]
if {$insertion > $insertion_limit} {
  lappend clock_failures [format "core_clk insertion delay %.3f ns is over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend clock_failures [format "core_clk skew %.3f ns is over %.1f ns" $skew $skew_limit]
}

# no SRAM clock pin later than its port registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ports [lsort -real [lmap register [sram_port_registers $inst] {dict get $arrival [$register getName]/CLK}]]
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $arrival $name]} continue
    set lead [expr {[lindex $ports 0] - [dict get $arrival $name]}]
    puts $clock_report [format "%-52s %6.3f ns, %3d port registers %6.3f to %6.3f ns" \
      $name [dict get $arrival $name] [llength $ports] [lindex $ports 0] [lindex $ports end]]
    if {$lead < 0} {
      lappend clock_failures [format "%s arrives %.3f ns after its earliest port register" $name [expr {-$lead}]]
    }
  }
}

# setup slack of each unit gate's enable, its clones included, since the gates sit near the root and see the
# clock early
set enables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {_clone_[0-9]+$} $name {} gate
  if {![string match *_gate.gate_cell $gate] && ![string match *.unit_gate.gate_cell $gate]} continue
  dict lappend enables $gate [get_property [get_pins [$inst getName]/GATE] slack_max]
}
set worst_enable {}
dict for {gate slacks} $enables {
  set slack [lindex [lsort -real $slacks] 0]
  puts $clock_report [format "unit gate %-36s %4d cells, enable setup slack %7.3f ns" $gate [llength $slacks] $slack]
  if {$worst_enable eq "" || $slack < [lindex $worst_enable 1]} {
    set worst_enable [list $gate $slack]
  }
}
if {$worst_enable eq ""} {
  lappend clock_failures "no unit gate found"
} else {
  puts $clock_report [format "worst unit gate enable setup slack %7.3f ns (%s)" [lindex $worst_enable 1] [lindex $worst_enable 0]]
}

foreach failure $clock_failures {
  puts $clock_report "FAIL $failure"
}
close $clock_report
if {[info exists ::env(CHECK_DB)] && [llength $clock_failures]} {
  error "[llength $clock_failures] clock tree targets missed"
}
