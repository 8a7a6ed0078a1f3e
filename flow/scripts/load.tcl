set_thread_count $::env(THREADS)

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN)
}

# clock gates are placed by synthesis only
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# constraints and wire models
tee -variable sdc_messages [list read_sdc $::env(FUNC_SDC)]
if {[regexp {\[WARNING STA-[^\n]*} $sdc_messages line]} {
  error "constraint matches nothing: $line"
}
source $::env(PLATFORM)/setRC.tcl
source [file dirname [info script]]/layer_rc.tcl
