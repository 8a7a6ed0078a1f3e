set input $::env(BUILD)/1_synth.v
source [file dirname [info script]]/load.tcl

# logic depth before placement: ideal clocks and no wires, so a path over the period here cannot close later
set_wire_rc -signal -resistance 0 -capacitance 0

# nothing is placed, so unbuffered high fanout nets (resets, gate enables) read as slews of many ns; read
# the other endpoints
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS)/synth_timing.txt
report_worst_slack -max -digits 3 >> $::env(REPORTS)/synth_timing.txt
