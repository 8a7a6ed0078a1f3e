yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set reports $::env(REPORTS)
set liberty [lindex $::env(SLOW_LIBS) 0]

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# kit cells and memories as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}

# elaborate
read_slang -j $::env(THREADS) --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, module by module. Registers stay out of the read ports of inferred tables (-nordff): merged
# into them, the sine tables' base and product registers moved back across the fold muxes to the table entries,
# and the RTL comparison could not match them (second release run).
synth -top $design -nordff -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# keep register names for equivalence and reports
yosys rename -wire {t:$_*DFF*}

# leaf clock gates, told apart from the unit gates of the rtl. The chip memory gets none, so that its
# registers stay one gate deep below its request gates on the far branch of the tree.
setattr -set unit_gate 1 t:sg13g2_slgcp_1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) * chip_memory* %d \
  packet_tracker* %d

# the tracker's unit gate is open in most cycles of one open channel, and its 3-bit entry counts, 120 flops
# without a gate of their own, were clocked in all of them, so it gates groups of three as well
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(TRACKER_CLOCK_GATE_MIN_FLOPS) packet_tracker*

# flops, then logic mapped for delay; the target leaves about 2 ns of the core period to flops, wires and skew
dfflibmap -liberty $liberty {*}$dont_use
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script [file normalize [file dirname [info script]]/abc.script] -liberty $liberty {*}$dont_use \
  -constr $constraints -D $::env(ABC_DELAY_PS)

setundef -zero
splitnets
opt_clean -purge

tee -o $reports/synth_stat_hier.txt stat -liberty $liberty -top $design

# flatten and give the leaf clock gates their test enable. It is scan_enable, as for the unit gates, so that the
# gates open for shift and follow their enables in capture, where the enable logic is tested.
flatten
opt_clean -purge
yosys cd $design
set gates [tee -q -s result.string select -list t:sg13g2_slgcp_1 a:unit_gate %d]
foreach gate [split [string trim $gates] "\n"] {
  connect -port [string range $gate [string length $design/] end] SCE scan_enable
}
yosys cd ..
opt_clean -purge

# one tie cell for each constant pin, so that scan_out keeps nets of its own for the chains
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat -liberty $liberty

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
