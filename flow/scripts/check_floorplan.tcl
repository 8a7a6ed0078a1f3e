read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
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
  fail [format "utilisation %.1f%% is not within %.0f points of %.0f%%" $utilisation $utilisation_tolerance $utilisation_target]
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

if {[llength $failures]} {
  error "[llength $failures] floorplan targets missed"
}
puts "floorplan targets met"
