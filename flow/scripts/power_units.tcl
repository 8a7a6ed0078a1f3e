source [file dirname [info script]]/clock_nets.tcl

read_db $::env(POWER_DB)
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# a register or macro belongs to the top-level instance named before the first dot
proc unit_of_name {inst} {
  set name [plain_name $inst]
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 $dot-1]}]
}

proc physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}}]
}

# clock cells: the drivers of every net of both clock networks
set kind [dict create]
set unit [dict create]
foreach port {core_clk fabric_clk} {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set cell [[$driver getMaster] getName]
    dict set kind [$driver getName] [expr {$cell eq "sg13g2_slgcp_1" ? "clock gate" : "clock buffer"}]
  }
}

# registers, latches, macros and physical cells
set seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $kind $name]} {
    lappend seeds $inst
  } elseif {[$master isBlock]} {
    dict set kind $name macro
    dict set unit $name [unit_of_name $inst]
    lappend seeds $inst
  } elseif {[$master isSequential]} {
    dict set kind $name "flop or latch"
    dict set unit $name [unit_of_name $inst]
    lappend seeds $inst
  } elseif {[physical $master]} {
    dict set kind $name physical
    dict set unit $name top
  }
}

# clock cells by the units of the sinks below them
set below [dict create]
set logic_sinks 0
proc sink_units {net} {
  global below logic_sinks
  set key [$net getName]
  if {[dict exists $below $key]} {
    return [dict get $below $key]
  }
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst] || ([$master getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [branch_output $iterm]
      if {$output ne "NULL"} {
        lappend units {*}[sink_units $output]
      }
    } elseif {![physical $master]} {
      if {![$master isSequential] && ![$master isBlock]} {
        incr logic_sinks
      }
      lappend units [unit_of_name $inst]
    }
  }
  set units [lsort -unique $units]
  dict set below $key $units
  return $units
}

set sinkless 0
dict for {name what} $kind {
  if {$what ni {"clock buffer" "clock gate"}} continue
  set inst [$block findInst $name]
  set output [expr {$what eq "clock gate" ? [[$inst findITerm GCLK] getNet] : [repeater_net $inst 1]}]
  set units [expr {$output eq "NULL" ? {} : [sink_units $output]}]
  if {![llength $units]} {
    incr sinkless
    dict set unit $name top
  } elseif {[llength $units] == 1} {
    dict set unit $name [lindex $units 0]
  } else {
    dict set unit $name "shared clock"
  }
}

# logic goes to the unit of the nearest register, latch, macro or clock gate input it reaches, counted in
# cells; a tie goes to the sink first in the database. A shared clock gate's enable logic goes to the top level.
set pending {}
foreach inst $seeds {
  set name [$inst getName]
  if {[dict get $kind $name] eq "clock buffer"} continue
  set owner [dict get $unit $name]
  if {$owner eq "shared clock"} {
    set owner top
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] $owner]
    }
  }
}
while {[llength $pending]} {
  set next {}
  foreach item $pending {
    lassign $item net owner
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set name [$driver getName]
    if {[dict exists $kind $name]} continue
    dict set kind $name logic
    dict set unit $name $owner
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [list [$iterm getNet] $owner]
      }
    }
  }
  set pending $next
}

# the free-running network: the repeaters reached from a clock port through repeaters alone, and the
# clock gates, flops and latches whose clock pin they drive. Below it, each clock cell, flop, latch and macro
# is given the number of clock gates between its clock input and the port.
set free [dict create]
set depth [dict create]
foreach port {core_clk fabric_clk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[physical $master] || [dict exists $depth [$inst getName]]} continue
      if {[is_repeater $inst]} {
        lappend pending [list [repeater_net $inst 1] $level]
      } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
      }
      dict set depth [$inst getName] $level
      if {$level == 0 && ![$master isBlock]} {
        dict set free [$inst getName] 1
      }
    }
  }
}

# logic that reaches none of them drives output ports only, and goes to the top level
set unreached 0
set table [open $::env(POWER_UNITS) w]
puts $table "instance\tcell\tunit\tkind\tnetwork\tdepth"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind $name]} {
    incr unreached
    dict set kind $name logic
    dict set unit $name top
  }
  set network [expr {[dict exists $free $name] ? "free-running" : "-"}]
  set level [expr {[dict exists $depth $name] ? [dict get $depth $name] : "-"}]
  puts $table [join [list [plain_name $inst] [[$inst getMaster] getName] [dict get $unit $name] [dict get $kind $name] \
    $network $level] \t]
}
close $table

set counts [dict create]
dict for {name what} $kind {
  dict incr counts "$what, [dict get $unit $name]"
}
foreach key [lsort [dict keys $counts]] {
  puts [format "%-48s %7d" $key [dict get $counts $key]]
}
puts "[dict size $kind] instances, $unreached unreached logic cells, $sinkless clock cells without sinks,\
  $logic_sinks logic cells on clock nets"
puts "[dict size $free] instances on the free-running network"
