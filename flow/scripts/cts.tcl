set input $::env(BUILD)/4_place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/repair.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_fanout $::env(CTS_GATE_FANOUT)
set gate_spread $::env(CTS_GATE_SPREAD)
set gated_fanout $::env(CTS_GATED_FANOUT)
set gated_spread $::env(CTS_GATED_SPREAD)

# clock nets are routed on Metal4 and Metal5, and are estimated so once they are marked as clock nets
set_wire_rc -clock -layers {Metal4 Metal5}

# buffers that repair put on clock nets go, so that the tree starts from bare nets
set repeaters {}
foreach port {core_clk fabric_clk} {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend repeaters [[$iterm getInst] getName]
      }
    }
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}

# leaf gates are cloned until each drives close sinks of one depth, placed among them, so that a branch never
# mixes registers behind different numbers of gates. A clone that clocks registers drives a gated tree of its
# own, a buffer amid each group of at most eight registers, with one buffer after the gate where there are more
# than two groups. Unit gates, the clock_gate cells of the rtl on a port net (CTS_UNIT_GATES; synthesis names its
# leaf gates by number), are not cloned here but at the spine below, so that everything under a unit gate stops
# with it. An rtl gate below another gate is cloned as a leaf gate. In the third release run the unit gates were
# cloned down among their leaf gates as well, and the free-running tree that fed those 1,665 clones took 5.34 of
# the 8.47 mW of the idle run.
proc gate_level {gate} {
  set level 0
  set net [[$gate findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    incr level
    set net [[$driver findITerm CLK] getNet]
  }
  return $level
}

proc split_by_place {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [split_by_place [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
    [split_by_place [lrange $sorted $count end] [lrange $sizes $half end]]]
}

proc groups_of {items largest} {
  set count [llength $items]
  set parts [expr {($count + $largest - 1) / $largest}]
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$count / $parts + ($part < $count % $parts)}]
  }
  return [split_by_place $items $sizes]
}

# halves by count across the longer side until each group is small and compact enough
proc compact_groups {items largest limit} {
  if {[llength $items] <= 1 || ([llength $items] <= $largest && [spread $items] <= $limit)} {
    return [list $items]
  }
  set half [expr {[llength $items] / 2}]
  set parts [split_by_place $items [list $half [expr {[llength $items] - $half}]]]
  return [concat [compact_groups [lindex $parts 0] $largest $limit] [compact_groups [lindex $parts 1] $largest $limit]]
}

proc new_buffer {master name location input} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm X] connect $output
  return $output
}

# the gated tree below a gate that clocks registers: leaf buffers amid groups of at most eight registers within
# CTS_GATED_LEAF_SPREAD, and where there is more than one group, root buffers after the gate for up to eight
# leaves each, amid them. Grouped by count alone, a leaf buffer of the fifth power attempt drove eight config
# registers over 507 um, and their clock pins slewed 208.6 ps at the typical corner. A gate that drove two
# leaf buffers far apart itself slewed 2 ns on the global route.
proc gated_tree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [placed_sink $iterm]
    }
  }
  set name [$gate getName]_buffer
  set groups [compact_groups $items $::env(CTS_CLUSTER_SIZE) $::env(CTS_GATED_LEAF_SPREAD)]
  set leaf_groups [list $groups]
  set root_nets [list $net]
  if {[llength $groups] > 1} {
    set leaves [lmap group $groups {list $group {*}[centre $group]}]
    set leaf_groups {}
    set root_nets {}
    set root 0
    foreach part [groups_of $leaves $::env(CTS_CLUSTER_SIZE)] {
      set members [concat {*}[lmap leaf $part {lindex $leaf 0}]]
      set root_name [expr {[incr root] == 1 ? $name : "${name}_root_$root"}]
      lappend root_nets [new_buffer sg13g2_buf_8 $root_name [centre $members] $net]
      lappend leaf_groups [lmap leaf $part {lindex $leaf 0}]
    }
  }
  set leaf 0
  foreach root_net $root_nets part $leaf_groups {
    foreach group $part {
      set leaf_net [new_buffer sg13g2_buf_8 ${name}_leaf_[incr leaf] [centre $group] $root_net]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $leaf_net
      }
    }
  }
  return [expr {$leaf + ([lindex $root_nets 0] ne $net) * [llength $root_nets]}]
}

# the enables and scan enables of the gate clones, in trees of buffers amid groups of at most eight pins, level by
# level up to the net's driver, and with a buffer beside the driver for fewer pins that lie far apart. Left to
# repair_design, the enable of the tracker's 1,000 clones ran through a chain of eight single-strength buffers, 1.4 ns
# of slew at its end, and missed setup by 0.683 ns (second release run). Without a buffer for spread pins, a nor2_1
# drove six enables of the tracker's leaf clones through 1.5 ns of slew and missed setup by 0.733 ns after the tree.
# With that buffer amid the pins, a nand4_1 drove 0.05 pF of wire to the buffer of three tracker leaf clones, which
# the setup repair at global routing could neither size nor split (-0.43 ns), and the unit gates' buffers stood
# together on the spine at the channelizer rib, where the global route overflowed.
proc enable_tree {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" \
        && [[$iterm getMTerm] getName] in {GATE SCE}} {
      lappend items [placed_sink $iterm]
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set level 0
  while {[llength $items] > $::env(CTS_CLUSTER_SIZE) \
      || ($level == 0 && [llength $items] > 1 && [spread $items] > $::env(CTS_GATE_SPREAD))} {
    set next {}
    foreach group [groups_of $items $::env(CTS_CLUSTER_SIZE)] {
      set name gate_enable_[incr ::enable_buffers]
      set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set location [centre $group]
      if {[llength $items] <= $::env(CTS_CLUSTER_SIZE) && $driver ne "NULL"} {
        set master sg13g2_buf_8
        set location [lrange [placed_sink $driver] 1 2]
      }
      set output [new_buffer $master $name $location $net]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      lappend next [list [[ord::get_db_block] findInst $name] {*}$location]
    }
    set items [lmap item $next {list [[lindex $item 0] findITerm A] {*}[lrange $item 1 2]}]
    incr level
  }
}

proc placed_sink {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread {group} {
  set xs [lsort -integer [lmap item $group {lindex $item 1}]]
  set ys [lsort -integer [lmap item $group {lindex $item 2}]]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

proc centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
  return [list $x $y]
}

# depth of a sink: the number of gates between it and the registers it clocks. SRAM clock pins count as -1, so
# that they get roots of their own.
set depth [dict create]
proc sink_depth {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [dict get $::depth [$inst getName]]
  }
  if {[[$inst getMaster] isBlock]} {
    return -1
  }
  return 0
}

proc unit_gate_name {name} {
  foreach pattern $::env(CTS_UNIT_GATES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $inst [gate_level $inst]]
  }
}
set clones 0
set gate_buffers 0
set gated_buffers 0
set units [dict create]
foreach pair [lsort -integer -decreasing -index 1 $gates] {
  lassign $pair gate level
  set by_depth [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_depth [sink_depth $iterm] [placed_sink $iterm]
    }
  }
  set deepest [tcl::mathfunc::max -1 {*}[dict keys $by_depth]]
  if {$level == 0 && [unit_gate_name [$gate getName]]} {
    dict set units [$gate getName] [expr {max($deepest, 0) + 1}]
    dict set depth [$gate getName] [expr {max($deepest, 0) + 1}]
    continue
  }
  set first 1
  set gated {}
  dict for {sink_level sinks} $by_depth {
    set tree [expr {$sink_level == 0}]
    if {$tree} {
      set groups [compact_groups $sinks $gated_fanout $gated_spread]
    } else {
      set groups [compact_groups $sinks $gate_fanout $gate_spread]
    }
    foreach group $groups {
      if {$first} {
        set target $gate
        set first 0
      } else {
        set target [odb::dbInst_create $block $gate_master "[$gate getName]_clone_[incr clones]"]
        foreach pin {GATE SCE CLK} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$target getName]_clock"]
        [$target findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      $target setLocation {*}[centre $group]
      $target setPlacementStatus PLACED
      dict set depth [$target getName] [expr {$sink_level + 1}]

      # the gate is a weak driver, so a group of gates gets a buffer after it, and a group of registers its tree
      if {$tree} {
        lappend gated $target
      } elseif {$sink_level > 0} {
        set name [$target getName]_buffer
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$target findITerm GCLK] getNet] getName]] -buffer_name $name \
          -net_name ${name}_clock -location [lmap value [centre $group] {expr {double($value) / $dbu}}]
        incr gate_buffers
      }
    }
  }
  # the gated trees once every group has its gate, since the first group's gate holds all sinks until then
  foreach target $gated {
    incr gated_buffers [gated_tree $target]
  }
}
puts "$clones clock gate clones, $gate_buffers buffers after gates of gates, $gated_buffers buffers in gated trees, [dict size $units] unit gates: [dict keys $units]"


# each clock runs on a spine from its port down the east side of the core, with a rib along the middle of every
# band between macro rows. Taps on a rib serve the sinks of their stretch of the band with one root for each depth,
# so that a path runs straight from the corner to its region, and the shallower trees can be delayed as a whole.
# Each unit gate is cloned at the spine buffer of every rib where it has sinks and drives lines of its own along
# the rib, so that the free-running network ends at the unit gates' clock pins.
proc add_buffer {master name location net} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm X] connect $output
  return $output
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# ribs
set core [$block getCoreArea]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set rib_ys {}
set band_bottom [$core yMin]
foreach row [lsort -integer -index 0 $macro_rows] {
  if {[lindex $row 0] > $band_bottom} {
    lappend rib_ys [expr {($band_bottom + [lindex $row 0]) / 2}]
  }
  set band_bottom [expr {max($band_bottom, [lindex $row 1])}]
}
if {[$core yMax] > $band_bottom} {
  lappend rib_ys [expr {($band_bottom + [$core yMax]) / 2}]
}

set trunk_step [expr {round($::env(CTS_TRUNK_STEP) * $dbu)}]
set network_step [expr {round(25 * $dbu)}]
set tap_pitch [expr {round($::env(CTS_TAP_PITCH) * $dbu)}]
set roots {}
set unit_clones 0
set fan_buffers 0
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set spine_x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20 * $dbu)}]

  # the free-running sinks of the port and the sinks of each unit gate, each to the nearest rib and along it to
  # a tap by distance from the spine. An SRAM clock pin goes to the tap amid its port registers.
  set networks [list {} $port_net]
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $units $name]} {
      lappend networks $name [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
  set taps [dict create]
  foreach {network net} $networks {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $units [[$iterm getInst] getName]]} continue
      set item [placed_sink $iterm]
      lassign $item - x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [centre [lmap register [sram_port_registers [$iterm getInst]] {placed_sink [$register findITerm CLK]}]] x y
      }
      set index [expr {max(0, ($spine_x - $x) / $tap_pitch)}]
      dict lappend taps [list [nearest $y $rib_ys] $index $network] $item
    }
  }

  # spine, then at each rib a buffer for the free-running taps and a clone of each unit gate that has sinks there,
  # with a strong buffer after it. From each of those, one line of repeaters runs to every tap of its network on
  # the rib, so that no stretch of a path to a far tap also drives the taps on its way. The spine net that arrives
  # at a rib carries the next spine buffer, the free-running buffer and the unit gates, and a rib holds at most
  # seven taps at the default pitch.
  set trunk_count 0
  set tap_count 0
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  set spine_net [add_buffer sg13g2_buf_16 ${port}_trunk_0 [list $spine_x $y] $port_net]
  # a unit gate keeps its own cell at the rib of its SRAM clock pins, since the RTL comparison pairs a macro's
  # clock input with the gate of the RTL by name and takes a clone's latch for a register without a partner
  set home_ribs [dict create]
  dict for {key items} $taps {
    foreach item $items {
      if {[[[[lindex $item 0] getInst] getMaster] isBlock] && ![dict exists $home_ribs [lindex $key 2]]} {
        dict set home_ribs [lindex $key 2] [lindex $key 0]
      }
    }
  }
  set placed_units {}
  set ribs [lsort -integer -decreasing -unique [lmap key [dict keys $taps] {lindex $key 0}]]
  foreach rib $ribs {
    while {$y - $rib > $trunk_step} {
      set y [expr {$y - $trunk_step}]
      set spine_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $spine_x $y] $spine_net]
    }

    # the rib takes the spine net that arrives there, and its own spine buffer only drives on. Hung on that
    # buffer, as in the first root-gated trial, every path of the rib had a stage more, about 0.19 ns.
    set feed $spine_net
    if {$rib != [lindex $ribs end]} {
      set y $rib
      set spine_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $spine_x $y] $spine_net]
    }

    # beyond the fanout limit, the networks with the fewest gate levels and the nearest taps hang on fan
    # buffers at the spine, since the stage that those add is what balancing would add to them anyway. Networks
    # are looked up exactly, because as a glob pattern a name like request\[0\] matches no name at all.
    set rib_keys [lsearch -all -inline -exact -index 0 [dict keys $taps] $rib]
    set ranked {}
    foreach network [lsort -unique [lmap key $rib_keys {lindex $key 2}]] {
      set levels [expr {$network ne ""}]
      set reach 0
      foreach key [lsearch -all -inline -exact -index 2 $rib_keys $network] {
        foreach item [dict get $taps $key] {
          set levels [expr {max($levels, ($network ne "") + [sink_depth [lindex $item 0]])}]
        }
        set reach [expr {max($reach, [lindex $key 1])}]
      }
      lappend ranked [list $network $levels $reach]
    }
    set ranked [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]
    set limit $::env(CTS_CLUSTER_SIZE)
    set spare [expr {$limit - ($rib != [lindex $ribs end])}]
    set fanned 0
    while {[llength $ranked] - $fanned + ($fanned + $limit - 1) / $limit > $spare} {
      incr fanned
    }
    set feeds [dict create]
    foreach entry $ranked {
      dict set feeds [lindex $entry 0] $feed
    }
    for {set first 0} {$first < $fanned} {incr first $limit} {
      set fan_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $spine_x $rib] $feed]
      foreach entry [lrange $ranked $first [expr {min($first + $limit, $fanned) - 1}]] {
        dict set feeds [lindex $entry 0] $fan_net
      }
      incr fan_buffers
    }

    # each network starts a step further along the rib, so that the gates, the rib and line buffers and the
    # balancing chains of a rib do not pile up at one spot of the spine. Piled up there at the channelizer rib,
    # with the clock nets on Metal4 and Metal5 alone, they overflowed the global route's vertical capacity.
    set slot 0
    foreach network [lsort -unique [dict keys $feeds]] {
      set feed [dict get $feeds $network]
      set start_x [expr {$spine_x - $network_step * $slot}]
      incr slot
      if {$network eq ""} {
        set rib_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $start_x $rib] $feed]
      } else {
        set unit [$block findInst $network]
        if {[dict exists $home_ribs $network] ? $rib != [dict get $home_ribs $network] : $network in $placed_units} {
          set gate [odb::dbInst_create $block $gate_master "${network}_clone_[incr unit_clones]"]
          foreach pin {GATE SCE} {
            [$gate findITerm $pin] connect [[$unit findITerm $pin] getNet]
          }
          [$gate findITerm GCLK] connect [odb::dbNet_create $block "[$gate getName]_clock"]
        } else {
          set gate $unit
          lappend placed_units $network
          [$gate findITerm CLK] disconnect
        }
        [$gate findITerm CLK] connect $feed
        $gate setLocation $start_x $rib
        $gate setPlacementStatus PLACED
        set rib_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $start_x $rib] \
          [[$gate findITerm GCLK] getNet]]
      }

      # the lines of the far taps, those beyond one repeater step and the farthest, start at the rib buffer
      # itself, which saves a stage on the latest paths
      set keys [lsort -integer -index 1 [lsearch -all -inline -exact -index 2 $rib_keys $network]]
      foreach key $keys {
        set sinks [dict get $taps $key]
        set tap_x [lindex [centre $sinks] 0]
        set line_x $start_x
        if {$key eq [lindex $keys end] || $start_x - $tap_x > $trunk_step} {
          set line_net $rib_net
        } else {
          set line_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $line_x $rib] $rib_net]
        }
        while {$line_x - $tap_x > $trunk_step} {
          set line_x [expr {$line_x - $trunk_step}]
          set line_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $line_x $rib] $line_net]
        }

        # a far tap within one step of the rib buffer gets a line buffer of its own when the rib buffer also
        # starts other lines. Its roots hung on the rib buffer, which then drove nine pins (fifth power attempt).
        if {$line_net eq $rib_net && [llength $keys] > 1} {
          set line_net [add_buffer sg13g2_buf_16 ${port}_trunk_[incr trunk_count] [list $line_x $rib] $rib_net]
        }
        incr tap_count

        # the deepest sinks of a tap, the latest, hang on the end of its line in up to eight groups, each with a
        # root amid it, and so do its SRAM clock pins, which must lead their port registers. The other depths
        # have a root each below a tap buffer.
        set by_depth [dict create]
        foreach item $sinks {
          dict lappend by_depth [sink_depth [lindex $item 0]] $item
        }
        set depths [lsort -integer -decreasing [dict keys $by_depth]]
        set deepest [dict get $by_depth [lindex $depths 0]]
        set direct [lsearch -all -inline -exact [lrange $depths 1 end] -1]
        set shallow [lsearch -all -inline -exact -not [lrange $depths 1 end] -1]
        set slots [expr {$::env(CTS_CLUSTER_SIZE) - [llength $direct] - ([llength $shallow] > 0)}]
        set largest [expr {max($::env(CTS_CLUSTER_SIZE), ([llength $deepest] + $slots - 1) / $slots)}]
        set groups [lmap group [groups_of $deepest $largest] {list [lindex $depths 0] $group $line_net}]
        foreach sink_level $direct {
          lappend groups [list $sink_level [dict get $by_depth $sink_level] $line_net]
        }
        if {[llength $shallow]} {
          set tap_net [add_buffer sg13g2_buf_8 ${port}_tap_$tap_count [list $tap_x $rib] $line_net]
          foreach sink_level $shallow {
            lappend groups [list $sink_level [dict get $by_depth $sink_level] $tap_net]
          }
        }
        # free-running roots that drive their sinks directly are half strength, because they run in every cycle
        set root_count 0
        foreach entry $groups {
          lassign $entry sink_level items driver
          set name ${port}_tap_${tap_count}_root_[incr root_count]
          set master sg13g2_buf_16
          if {$network eq "" && [llength $items] <= $::env(CTS_CLUSTER_SIZE)} {
            set master sg13g2_buf_8
          }
          set root_net [add_buffer $master $name [centre $items] $driver]
          foreach item $items {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $root_net
          }
          lappend roots [list $port $sink_level [$block findInst $name] $root_net]
        }
      }
    }
  }
  puts "$port: [expr {$trunk_count + 1}] trunk buffers, $tap_count taps, [llength $roots] roots so far, $unit_clones unit gate clones\
    and $fan_buffers fan buffers so far"
}

# the unit gates' enables take each input from the strongest buffer of its tree instead of a leaf. The gates'
# clocks arrive about 2 ns ahead of the registers, and at the end of the placement's chain of single-strength
# reset buffers the reset reached the tracker's gate 0.74 ns before its clock.
foreach name [dict keys $units] {
  set driver [net_driver [[[$block findInst $name] findITerm GATE] getNet]]
  if {$driver eq "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set source [net_driver $net]
    while {$source ne "NULL" && [[$source getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      set net [repeater_net $source 0]
      set source [net_driver $net]
    }
    if {$net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

set enable_buffers 0
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    foreach pin {GATE SCE} {
      dict set enable_nets [[$inst findITerm $pin] getNet] 1
    }
  }
}
foreach net [dict keys $enable_nets] {
  enable_tree $net
}
puts "$enable_buffers buffers in the trees of [dict size $enable_nets] clock gate enable nets"

detailed_placement

# trees below the depth roots, built here rather than by clock_tree_synthesis, whose binary trees ran ten levels
# deep under the kit's fanout limit of 8. Sinks go in groups of at most eight by place, with a buffer amid each
# group, level by level up to the root.
proc build_tree {root_net} {
  set items {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [placed_sink $iterm]
    }
  }
  set level 0
  while {[llength $items] > $::env(CTS_CLUSTER_SIZE)} {
    set next {}
    foreach group [groups_of $items $::env(CTS_CLUSTER_SIZE)] {
      set name [regsub {_net$} [$root_net getName] {}]_tree_[incr ::tree_buffers]
      set buffer [odb::dbInst_create [ord::get_db_block] \
        [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]] $name]
      $buffer setLocation {*}[centre $group]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root_net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] {*}[centre $group]]
    }
    set items $next
    incr level
  }
}

set tree_buffers 0
foreach root $roots {
  build_tree [lindex $root 3]
}
puts "$tree_buffers tree buffers"
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_BUFFER_DISTANCE)

# the repair picks the smallest buffers for long clock wires, which then slew badly
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
foreach port {core_clk fabric_clk} {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $driver swapMaster $buffer_8
    }
  }
}
detailed_placement

proc mark_clock_nets {} {
  foreach port {core_clk fabric_clk} {
    foreach net [clock_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
      $net setSigType CLOCK
    }
  }
}
mark_clock_nets

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# the spines and ribs at double width and spacing
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk {}
foreach port {core_clk fabric_clk} {
  lappend trunk [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]]} {
      lappend trunk [[$inst findITerm X] getNet]
    }
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk] trunk nets at double width and spacing"
estimate_parasitics -placement

# balance from the leaves up, on the trunk's final wires
balance_clocks $reports/cts_balance.txt clock_delay_ {detailed_placement; estimate_parasitics -placement}
mark_clock_nets
detailed_placement

# gate clones share their enables, so those nets need buffering again
unset_case_analysis [get_ports {scan_mode scan_enable}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
detailed_placement
estimate_parasitics -placement

# functional repair, then repair in shift mode, where both clocks run in phase and the chains get their hold repair
repair_modes
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports, setup at the slow corner and hold at the fast one
tee -quiet -file $reports/cts_area.txt {report_design_area}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold.txt
write_slack $reports/cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_unit_enables $reports/cts_unit_enables.txt

write_db $::env(BUILD)/5_cts.odb
