set input $::env(BUILD)/1_2_scan.odb
source [file dirname [info script]]/load.tcl

# every endpoint constrained, every register clocked
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} {
  error "timing setup is not clean"
}

# outline from 53% utilisation of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78

# the die is the outline fixed at RTL freeze, taken as given; the margin keeps
# pins and cells apart and is a whole number of sites and rows
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length pitch what} [list $core_width $site_width sites $core_height $row_height rows] {
  set count [expr {$length / $pitch}]
  if {abs($count - round($count)) > 1e-6} {
    error "core length $length um is not a whole number of $what"
  }
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# signals stay below the supply layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set channel [open $::env(REPORTS)/floorplan.txt w]
puts $channel [format "cell area      %10.0f um2" $cell_area]
puts $channel [format "macro area     %10.0f um2" $macro_area]
puts $channel [format "core           %8.2f x %8.2f um" $core_width $core_height]
puts $channel [format "die            %8.2f x %8.2f um" $die_width $die_height]
puts $channel [format "utilisation    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by kind, in name order
set chip_memories {}
set banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_* {lappend chip_memories $inst}
    RM_IHPSG13_2P_* {lappend banks $inst}
    default {error "no place planned for macro [$inst getName]"}
  }
}
if {[llength $chip_memories] != 4 || [llength $banks] != 4} {
  error "expected four chip memories and four banks"
}

# halos, wider on the pin edge
set halo 20.0
set pin_halo 40.0

# bands from south to north; the channelizer band and the north band share what is left as 350 to 250
set memory_channel 180.0
set bank_channel 250.0
set memory_height [expr {[[[lindex $chip_memories 0] getMaster] getHeight] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set logic_height [expr {$core_height - 2 * $memory_height - 2 * $bank_height - $memory_channel - $bank_channel}]
if {$logic_height < 300} {
  error "the core is too short for the macro bands"
}
set channelizer_band [expr {$logic_height * 350.0 / 600.0}]
puts $channel [format "channelizer band %8.2f um, north band %8.2f um" $channelizer_band [expr {$logic_height - $channelizer_band}]]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# a pair of macros side by side, centred, halos touching between them
proc place_pair {pair y orientation} {
  upvar core_width core_width margin_x margin_x margin_y margin_y halo halo
  upvar site_width site_width row_height row_height dbu dbu
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] / double($dbu)}]
  set left [snap [expr {$margin_x + ($core_width - 2 * $width - 2 * $halo) / 2}] $margin_x $site_width]
  set right [snap [expr {$left + $width + 2 * $halo}] $margin_x $site_width]
  set y [snap $y $margin_y $row_height]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $left $y] -orientation $orientation
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $right $y] -orientation $orientation
}

# chip memories at the south edge facing the memory channel
set y $margin_y
place_pair [lrange $chip_memories 0 1] $y MX
set y [expr {$y + $memory_height + $memory_channel}]
place_pair [lrange $chip_memories 2 3] $y R0

# working banks facing the bank channel
set y [expr {$y + $memory_height + $channelizer_band}]
place_pair [lrange $banks 0 1] $y MX
set y [expr {$y + $bank_height + $bank_channel}]
place_pair [lrange $banks 2 3] $y R0

# macro legality
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] is placed [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# halos as hard blockages; pins lie on the south edge at R0 and on the north edge at MX
foreach inst $macros {
  set box [$inst getBBox]
  set south [expr {round($halo * $dbu)}]
  set north $south
  if {[$inst getOrient] eq "R0"} {
    set south [expr {round($pin_halo * $dbu)}]
  } else {
    set north [expr {round($pin_halo * $dbu)}]
  }
  set side [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $side, [$core xMin])}] [expr {max([$box yMin] - $south, [$core yMin])}] \
    [expr {min([$box xMax] + $side, [$core xMax])}] [expr {min([$box yMax] + $north, [$core yMax])}]
}

# rows under the macros and their halos; the kit needs no taps, so rows are only cut
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 60

# clocks and resets on the north edge at the north-east corner, beside the clock generator
set corner_offset 6.0
foreach port {core_clk fabric_clk core_rst_n fabric_rst_n} {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$die_width - $corner_offset}] $die_height] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  set corner_offset [expr {$corner_offset + 6.0}]
}

source [file dirname [info script]]/pins.tcl

close $channel
write_db $::env(BUILD)/2_floorplan.odb
