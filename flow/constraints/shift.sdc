# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: the tester drives both clocks in phase with the test controls high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# sample interface
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.0 [get_ports {bb_i[*] bb_q[*] bb_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bb_i[*] bb_q[*] bb_valid}]
set_output_delay {*}$core_outside -max 4.0 [get_ports bb_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports bb_ready]

# fabric link
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 9.0 [get_ports {fab_in_data[*] fab_in_valid fab_in_last fab_out_ready}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {fab_in_data[*] fab_in_valid fab_in_last fab_out_ready}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {fab_in_ready fab_out_data[*] fab_out_valid fab_out_last}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {fab_in_ready fab_out_data[*] fab_out_valid fab_out_last}]

# scan ports
set_input_delay {*}$core_outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# resets: the tester holds both port resets released for the whole shift, since an asserted reset would
# clear the chains. They are constants in this mode, which leaves their scan-mode bypass of the reset
# synchronizers (used by the tester between patterns, with the clocks stopped) untimed in both modes.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# link fifos
# the pointer bounds of func, which the functional periods set; a gray pointer changes one bit per word, and
# its bound keeps a bit that changes a launch period after another from reaching its first stage before it
set_max_delay 8.0 -ignore_clock_latency -to [get_pins {u_fabric_if.outbound_fifo.write_pointer_sync.first_stage*/D u_fabric_if.inbound_fifo.read_pointer_sync.first_stage*/D}]
set_max_delay 10.0 -ignore_clock_latency -to [get_pins {u_fabric_if.inbound_fifo.write_pointer_sync.first_stage*/D u_fabric_if.outbound_fifo.read_pointer_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_fabric_if.*_fifo.*_pointer_sync.first_stage*/D}]

# fifo words, the in-packet flag among them, are read only after their write pointer has crossed its
# synchronizer, so they have settled for at least one reader period. Each bound runs from a fifo's
# words to the functional inputs of the reader's registers alone, so that paths inside the writer's clock (a
# word's hold loop, the chains through the words) keep their single-cycle timing.
proc fifo_reader_inputs {clock} {
  return [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter {lib_pin_name == D}]
}
foreach {fifo reader} {inbound_fifo core_clk outbound_fifo fabric_clk} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_fabric_if.${fifo}.entries*] -to [fifo_reader_inputs $reader]
  set_false_path -hold -from [get_cells u_fabric_if.${fifo}.entries*] -to [fifo_reader_inputs $reader]
}
