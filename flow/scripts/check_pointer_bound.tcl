set input $::env(POINTER_DB)
source [file dirname [info script]]/load.tcl

# a routed database is read with its extracted wires, others with estimates from placement
if {[info exists ::env(POINTER_SPEF)] && $::env(POINTER_SPEF) ne ""} {
  read_spef -corner slow $::env(POINTER_SPEF)
} else {
  estimate_parasitics -placement
}

set mode $::env(POINTER_MODE)
set skew $::env(POINTER_SKEW_NS)
set launch_clock core_clk
set liberty [lindex $::env(SLOW_LIBS) 0]

# the largest setup and hold time of a cell's D pin anywhere in its tables
proc d_pin_limits {liberty cell} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    set start [string first "cell (\"$cell\")" $text]
  }
  if {$start < 0} {
    error "$cell is not in $liberty"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp -indices {pin \("?D"?\) \{} $body pin_start]} {
    error "$cell has no pin D in $liberty"
  }
  set pin_end [string first "\n    pin (" $body [lindex $pin_start 1]]
  set pin [string range $body [lindex $pin_start 0] [expr {$pin_end < 0 ? "end" : $pin_end}]]

  set limits [dict create setup_rising {} hold_rising {}]
  foreach group [lrange [split [string map {"timing () \{" \x01} $pin] \x01] 1 end] {
    if {![regexp {timing_type : (\w+);} $group -> type] || ![dict exists $limits $type]} continue
    foreach {-> values} [regexp -all -inline {values \(([^;]*)\);} $group] {
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values] {
        dict lappend limits $type $number
      }
    }
  }
  foreach type {setup_rising hold_rising} {
    if {![llength [dict get $limits $type]]} {
      error "no $type table for $cell/D in $liberty"
    }
  }
  return [list [tcl::mathfunc::max {*}[dict get $limits setup_rising]] \
    [tcl::mathfunc::max {*}[dict get $limits hold_rising]]]
}

set period [get_property [get_clocks $launch_clock] period]
set pins [get_pins {u_fabric_if.*_fifo.*_pointer_sync.first_stage*/D}]
if {![llength $pins]} {
  error "no first stage of a pointer synchronizer found in $input"
}

# each first stage with the bound that the timer applies to it, from the clock that launches its bit
set rows {}
set failures {}
set core_bits 0
set worst_bound 0.0
set cells {}
foreach pin $pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ni $cells} {
    lappend cells $cell
  }
  set timed 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach end [find_timing_paths -from $clock -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
      incr timed
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      if {![$end is_path_delay]} {
        lappend failures "$name from $clock_name has no maximum delay"
        lappend rows [list $name $clock_name - $arrival - -]
        continue
      }
      set setup [expr {[$end margin] * 1e9}]
      set bound [expr {[$end data_required_time] * 1e9 + $setup}]
      lappend rows [list $name $clock_name $bound $arrival $setup [expr {[$end slack] * 1e9}]]
      if {$clock_name eq $launch_clock} {
        incr core_bits
        set worst_bound [expr {max($worst_bound, $bound)}]
        lappend core_bounds [list $name $cell $bound]
      }
    }
  }
  if {!$timed} {
    lappend failures "$name is not timed from any clock"
  }
}
if {!$core_bits} {
  error "no pointer bit launched by $launch_clock found in $input"
}

# the margin that a core-launched bit's bound must leave within the core period
set limits_report {}
foreach entry $core_bounds {
  lassign $entry name cell bound
  if {![dict exists $limits_report $cell]} {
    lassign [d_pin_limits $liberty $cell] setup hold
    dict set limits_report $cell [list $setup $hold [expr {$period - $skew - $setup - $hold}]]
  }
  set limit [lindex [dict get $limits_report $cell] 2]
  if {$bound > $limit + 1e-6} {
    lappend failures [format "%s bound %.3f ns, more than %.3f ns" $name $bound $limit]
  }
}

# report
set report [open $::env(REPORTS)/pointer_bound_$mode.txt w]
puts $report "database  $input"
puts $report "mode  $mode"
puts $report [format "%s period %.3f ns, skew limit %.3f ns" $launch_clock $period $skew]
dict for {cell values} $limits_report {
  lassign $values setup hold limit
  puts $report [format "%s/D largest setup %.3f ns, largest hold %.3f ns, slow corner; largest bound %.3f ns" \
    $cell $setup $hold $limit]
}
puts $report ""
puts $report [format "%-72s %-10s %8s %8s %8s %8s" "first stage" "launch" "bound" "delay" "setup" "slack"]
foreach row [lsort -index 0 $rows] {
  lassign $row name clock bound arrival setup slack
  set numbers {}
  foreach value [list $bound $arrival $setup $slack] {
    if {$value eq "-"} {
      lappend numbers -
    } else {
      lappend numbers [format "%.3f" $value]
    }
  }
  puts $report [format "%-72s %-10s %8s %8s %8s %8s" [string map {\\ {}} $name] $clock {*}$numbers]
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts [format "%s: %d pointer bits launched by %s, largest bound %.3f ns; %d failures" \
  $mode $core_bits $launch_clock $worst_bound [llength $failures]]
if {[llength $failures]} {
  error "[llength $failures] pointer bounds fail (list in $::env(REPORTS)/pointer_bound_$mode.txt)"
}
