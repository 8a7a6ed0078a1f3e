set input $::env(BUILD)/3_pdn.odb
source [file dirname [info script]]/load.tcl

# cells first, then the pins toward their cells, then cells again
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# legal, so that the halo and early sign-off checks see real sites
detailed_placement
check_placement

write_db $::env(BUILD)/4_1_gplace.odb
