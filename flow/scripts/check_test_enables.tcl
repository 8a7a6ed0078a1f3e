source [file dirname [info script]]/clock_nets.tcl

set input $::env(TEST_ENABLE_NETLIST)
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set expected "port scan_enable"

# the port or cell that drives a net, through buffers alone
proc enable_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return "port [$port getName]"
        }
      }
      return "undriven net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "a chain of more than 64 buffers"
}

# every clock gate cell and the source of its test enable
set gates 0
set buffered 0
set offenders {}
set sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_lgcp_1"} {
    incr gates
    lappend offenders "[$inst getName]  $master, which has no test enable"
    dict incr sources "no test enable"
    continue
  }
  if {$master ne "sg13g2_slgcp_1"} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  set source [enable_source $net]
  dict incr sources $source
  if {$source ne $expected} {
    lappend offenders "[$inst getName]  SCE from $source"
  } elseif {$net ne "NULL" && [net_driver $net] ne "NULL"} {
    incr buffered
  }
}
if {$gates == 0} {
  error "no clock gate cells found in $input"
}

# report
set report [open $::env(REPORTS)/test_enables.txt w]
puts $report "netlist  $input"
puts $report [format "%-40s %6d" "clock gates" $gates]
puts $report [format "%-40s %6d" "test enable from scan_enable" [expr {$gates - [llength $offenders]}]]
puts $report [format "%-40s %6d" "of them through buffers" $buffered]
puts $report ""
puts $report "test enable sources"
foreach source [lsort [dict keys $sources]] {
  puts $report [format "  %-38s %6d" $source [dict get $sources $source]]
}
puts $report ""
puts $report "offenders"
foreach line [lsort $offenders] {
  puts $report "  [string map {\\ {}} $line]"
}
close $report

foreach line [lrange [lsort $offenders] 0 19] {
  puts "offender: [string map {\\ {}} $line]"
}
puts [format "%d of %d clock gates take their test enable from scan_enable, %d through buffers; offenders %d" \
  [expr {$gates - [llength $offenders]}] $gates $buffered [llength $offenders]]
if {[llength $offenders]} {
  error "[llength $offenders] clock gates take their test enable from elsewhere than scan_enable (list in $::env(REPORTS)/test_enables.txt)"
}
