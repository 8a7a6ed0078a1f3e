set_thread_count $::env(THREADS)
set views $::env(BUILD)/views
set design $::env(DESIGN)

switch $::env(VIEW) {
  abstract {
    read_db $::env(BUILD)/6_close.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # the logic alone for simulation and timing, and every cell with its supplies for layout comparison
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v

    source [file dirname [info script]]/parasitics.tcl
    extract_corners $views
    foreach {corner scale} $corner_capacitance {
      file rename -force $views/$corner.spef $views/${design}_$corner.spef
    }
  }
  timing {
    # one corner in the session, since with both loaded a generated view mixes their clock latencies
    set corner $::env(VIEW_CORNER)
    foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
      read_liberty $lib
    }
    read_db $::env(BUILD)/6_close.odb
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    # the constraints without their input driving cell: write_timing_model would count the
    # driver on the clock port into every arc, and the chip's own clock driver comes on top
    set source [open $::env(FUNC_SDC)]
    set undriven $views/${design}_${corner}_undriven.sdc
    set sink [open $undriven w]
    foreach line [split [read $source] \n] {
      if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sink $line
      }
    }
    close $source
    close $sink
    read_sdc $undriven
    file delete $undriven
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  constraints {
    # each mode in a session of its own, because a second read_sdc adds to the first
    set mode $::env(VIEW_MODE)
    foreach lib $::env(SLOW_LIBS) {
      read_liberty $lib
    }
    read_db $::env(BUILD)/6_close.odb
    read_spef $views/${design}_slow.spef
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }
}
