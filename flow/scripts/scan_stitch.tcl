set input $::env(BUILD)/4_1_gplace.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set upstream [$inst findITerm $pin]
      if {$upstream ne "NULL"} {
        set net [$upstream getNet]
        break
      }
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a synchronizer's stages may feed only the next stage, and a fifo word is timed by the crossing
# exceptions alone, so no chain ends on either
proc cannot_end_chain {inst} {
  return [expr {[string match *first_stage* [$inst getName]] || [string match *next_stages* [$inst getName]] \
    || [string match *_fifo.entries* [$inst getName]]}]
}

proc settle_end {registers} {
  set last [expr {[llength $registers] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![cannot_end_chain [lindex $registers $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "no register of a chain segment can end it"
  }
  set register [lindex $registers $index]
  return [linsert [lreplace $registers $index $index] end $register]
}

# scan registers of any drive with their clock domain and place, since timing-driven global placement resizes some
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend registers [list $inst [clock_port [$inst findITerm CLK]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $registers]
if {$total < $chain_count} {
  error "only $total scan registers"
}

# chain regions of equal count, by halving the set across its longer side
proc extent {registers} {
  set xs [lsort -integer [lmap register $registers {lindex $register 2}]]
  set ys [lsort -integer [lmap register $registers {lindex $register 3}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc bisect {registers sizes} {
  if {[llength $sizes] == 1} {
    return [list $registers]
  }
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  lassign [extent $registers] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $registers]
  return [concat [bisect [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
    [bisect [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# a serpentine along the longer side; strips about sqrt(3 A / N) wide give the shortest such path through
# evenly spread points, and an even number of them ends the chain on the side where it starts
proc serpentine {registers} {
  lassign [extent $registers] width height
  set count [llength $registers]
  set pitch [expr {sqrt(3.0 * max($width, 1) * max($height, 1) / $count)}]
  if {$width >= $height} {
    lassign {3 2} across along
    set span $height
  } else {
    lassign {2 3} across along
    set span $width
  }
  set strips [expr {max(2, 2 * round($span / $pitch / 2.0))}]
  set sorted [lsort -integer -index $across $registers]
  set order {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set size [expr {$count / $strips + ($strip < $count % $strips)}]
    set row [lsort -integer -index $along [lrange $sorted $start [expr {$start + $size - 1}]]]
    if {$strip % 2 == 0} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr start $size
  }
  return $order
}

set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set regions [lsort -command {apply {{a b} {
  set ya [tcl::mathop::+ {*}[lmap register $a {lindex $register 3}]]
  set yb [tcl::mathop::+ {*}[lmap register $b {lindex $register 3}]]
  expr {$ya / [llength $a] - $yb / [llength $b]}
}}} [bisect $registers $sizes]]

# a region whose fabric registers are all synchronizer stages or fifo words takes one that can end a segment
# from a region with two or more, and gives one of its own in exchange, so the counts stay balanced
proc can_end_fabric {region} {
  set found {}
  foreach member $region {
    lassign $member inst clock
    if {$clock eq "fabric_clk" && ![cannot_end_chain $inst]} {
      lappend found $member
    }
  }
  return $found
}

for {set index 0} {$index < [llength $regions]} {incr index} {
  set region [lindex $regions $index]
  set fabric [lsearch -all -inline -index 1 $region fabric_clk]
  if {![llength $fabric] || [llength [can_end_fabric $region]]} continue
  set donor -1
  for {set other 0} {$other < [llength $regions]} {incr other} {
    if {[llength [can_end_fabric [lindex $regions $other]]] >= 2} {
      set donor $other
      break
    }
  }
  if {$donor < 0} {
    error "no region can give a fabric register that ends a segment"
  }
  set given [lindex [can_end_fabric [lindex $regions $donor]] 0]
  set taken [lindex $fabric 0]
  set donor_region [lindex $regions $donor]
  lset donor_region [lsearch -exact $donor_region $given] $taken
  lset regions $donor $donor_region
  lset region [lsearch -exact $region $taken] $given
  lset regions $index $region
  puts "region $index takes [[lindex $given 0] getName] from region $donor for [[lindex $taken 0] getName]"
}

set chains {}
foreach region $regions {
  set order [serpentine $region]

  # fabric registers first, then a lockup latch, then the core registers, so that every chain ends in the core
  # domain whose mean clock arrival times the scan ports
  set core {}
  set fabric {}
  foreach member $order {
    lassign $member inst clock
    switch $clock {
      core_clk {lappend core $inst}
      fabric_clk {lappend fabric $inst}
      default {error "[$inst getName] is clocked from $clock"}
    }
  }
  if {[llength $core]} {
    set core [settle_end $core]
  }
  if {[llength $fabric]} {
    set fabric [settle_end $fabric]
  }
  lappend chains [list $core $fabric]
}

# tie-low cells on the scan outputs go, the chain ends take their place
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
      error "[$bterm getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  return [list $x $y]
}

set report [open $::env(REPORTS)/scan_chains.txt w]
set summary [open $::env(BUILD)/scan_chains.txt w]
set chain 0
foreach pair $chains {
  lassign $pair core fabric
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  # port buffers
  set buffer [add_cell sg13g2_buf_2 scan_in_buffer_$chain {*}[port_location [$port_in getName]]]
  [$buffer findITerm A] connect [$port_in getNet]
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$buffer findITerm X] connect $previous

  set lockups 0
  set wire 0
  set position [port_location [$port_in getName]]
  foreach segment [list $fabric $core] {
    if {![llength $segment]} continue

    # the fabric tree is far shorter than the core tree, so a lockup latch open while the fabric clock is low
    # hands the value over a half cycle late and the core register cannot take it early
    if {$segment eq $core && [llength $fabric]} {
      set last_fabric [lindex $fabric end]
      set location [$last_fabric getLocation]
      set latch [add_cell sg13g2_dllrq_1 scan_lockup_$chain {*}$location]
      set tie [add_cell sg13g2_tiehi scan_lockup_tie_$chain {*}$location]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block scan_lockup_reset_$chain]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous [odb::dbNet_create $block scan_lockup_out_$chain]
      [$latch findITerm Q] connect $previous
      incr lockups
    }

    foreach inst $segment {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      lassign [$inst getLocation] x y
      set wire [expr {$wire + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      set position [list $x $y]
    }
  }

  set buffer [add_cell sg13g2_buf_2 scan_out_buffer_$chain {*}[port_location [$port_out getName]]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [$port_out getNet]

  set length [expr {[llength $core] + [llength $fabric]}]
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "chain %d  %5d flops (%d core_clk, %d fabric_clk)  %d lockup  %8.0f um  %s ... %s" \
    $chain $length [llength $core] [llength $fabric] $lockups [expr {double($wire) / $dbu}] \
    [[lindex [concat $fabric $core] 0] getName] [[lindex [concat $fabric $core] end] getName]]
  puts $summary "$chain $length"
  incr chain
}
close $summary
close $report

# chain balance
set lengths {}
foreach pair $chains {
  lappend lengths [expr {[llength [lindex $pair 0]] + [llength [lindex $pair 1]]}]
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "chains are not balanced: $lengths"
}

detailed_placement
check_placement

write_db $::env(BUILD)/4_2_stitch.odb
