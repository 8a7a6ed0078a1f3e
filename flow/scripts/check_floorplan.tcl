read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# a miss whose key stands in signoff/pending is open, not failed, as in sign-off; a pending key of this check
# whose item is met fails, so that the row is removed
set pending_keys {}
set pending [open signoff/pending]
foreach line [split [read $pending] \n] {
  if {[string trim $line] ne ""} {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
}
close $pending
set open_keys {}

proc fail {message {key ""}} {
  if {$key ne "" && $key in $::pending_keys} {
    lappend ::open_keys $key
    puts "OPEN $message (signoff/pending: $key)"
    return
  }
  lappend ::failures $message
  puts "FAIL $message"
}

# the die is the outline fixed at RTL freeze, 2,128.80 x 3,186.54 um, to the database unit
foreach {figure length frozen} [list width [$die dx] 2128.80 height [$die dy] 3186.54] {
  if {$length != round($frozen * $dbu)} {
    fail [format "die %s %.3f um is not the frozen %.2f um" $figure [expr {double($length) / $dbu}] $frozen]
  }
}
puts [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# utilisation of cells and macros over the core
set utilisation_target 53.0
set utilisation_tolerance 2.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "utilisation %.1f%%" $utilisation]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
  fail [format "utilisation %.1f%% is not within %.0f points of %.0f%%" $utilisation $utilisation_tolerance $utilisation_target] \
    utilisation
}

# macros: R0 or MX only, and no cell inside a halo (20 um, 40 um on the pin edge)
set halo [expr {round(20.0 * $dbu)}]
set pin_halo [expr {round(40.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    fail "macro [$inst getName] is placed $orientation"
  }
  set box [$inst getBBox]
  set south [expr {$orientation eq "R0" ? $pin_halo : $halo}]
  set north [expr {$orientation eq "MX" ? $pin_halo : $halo}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $north}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies in the halo of $name"
      }
    }
  }
}
puts "cells in halos: $intruders"
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in halos"
}

# pins by side; clocks within 30 um of the north-east corner
set corner_distance 30.0
set sides {
  bb_* west
  fab_* north
  scan_* east
  core_clk north
  fabric_clk north
  core_rst_n north
  fabric_rst_n north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name lies on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side none
  if {[$box xMin] == [$die xMin]} {set side west}
  if {[$box xMax] == [$die xMax]} {set side east}
  if {[$box yMin] == [$die yMin]} {set side south}
  if {[$box yMax] == [$die yMax]} {set side north}
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
    }
  }
  if {$expected eq ""} {
    fail "port $name has no planned side"
  } elseif {$side ne $expected} {
    fail "port $name lies on the $side edge, not $expected"
  }
  if {$name in {core_clk fabric_clk}} {
    set distance [expr {hypot([$die xMax] - $x, [$die yMax] - $y) / $dbu}]
    puts [format "%s %.1f um from the north-east corner" $name $distance]
    if {$distance > $corner_distance} {
      fail [format "%s lies %.1f um from the north-east corner" $name $distance]
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 5} {
        fail "port $name has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# signal routing on Metal1 to Metal5
set top [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal routing up to $top"
if {[$block getMaxRoutingLayer] > 5} {
  fail "signal routing reaches $top"
}

# scan chains, eight from scan_in[i] to scan_out[i] and within one flop of each other
set chain_target 8
if {$::env(SCAN_CHAINS) != $chain_target} {
  fail "the flow stitches $::env(SCAN_CHAINS) scan chains, not $chain_target"
}

# next stops of a chain net through buffers: scan inputs, lockup latches and scan outputs
proc chain_stops {net} {
  set stops {}
  if {$net eq "NULL"} {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend stops [list flop $inst]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend stops [list latch $inst]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend stops {*}[chain_stops [[$inst findITerm X] getNet]]
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set lengths {}
set on_chains 0
set port_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
for {set chain 0} {$chain < $port_count} {incr chain} {
  set stops [chain_stops [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {![llength $stops]} continue
  set length 0
  while {true} {
    if {![llength $stops]} {
      fail "scan chain $chain stops after $length flops"
      break
    }
    if {[llength $stops] > 1} {
      fail "scan chain $chain branches to [llength $stops] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $stops 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends at $target"
      }
      break
    }
    if {[info exists visited($target)]} {
      fail "scan chain $chain returns to [$target getName]"
      break
    }
    set visited($target) $chain
    if {$kind eq "flop"} {
      incr length
    }
    set stops [chain_stops [[$target findITerm Q] getNet]]
  }
  lappend lengths $length
  incr on_chains $length
}
puts "scan chains: [llength $lengths], lengths [join $lengths { }], $on_chains of $scan_flops scan flops"
if {[llength $lengths] != $chain_target} {
  fail "the database holds [llength $lengths] scan chains, not $chain_target"
}
if {$on_chains != $scan_flops} {
  fail "[expr {$scan_flops - $on_chains}] scan flops lie on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains differ by more than one flop: [join [lsort -integer $lengths] { }]"
}

foreach key {utilisation} {
  if {$key in $pending_keys && $key ni $open_keys} {
    fail "signoff/pending lists $key, which is met"
  }
}

if {[llength $failures]} {
  error "[llength $failures] floorplan and scan targets missed"
}
if {[llength $open_keys]} {
  puts "floorplan and scan targets met but [join $open_keys {, }], which signoff/pending lists"
} else {
  puts "floorplan and scan targets met"
}
