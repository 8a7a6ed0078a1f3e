===================
Second release run
===================

``make signoff THREADS=6`` ran in a clean clone at commit 9fdfb67 and went
through every stage without a stop: synthesis to the views from 09:42 to 12:34,
the whole sign-off run from 12:34 to 13:34, then the project's own checks and
the three power runs until 13:56. A rerun of the first release run's commit (6397975,
``make signoff THREADS=8``, clean clone) ran beside it and gave the first
release run's sign-off figures to the last digit (shift setup -1.0468 ns,
clock-pin slew 165.76 ps), so the flow repeats at a fixed thread count.

Changes from the first release run
==================================

* ``shift`` holds both port resets at 1, because the tester keeps them released
  while the chains shift. The reset's scan-mode path around its synchronizer
  is then timed in neither mode.
* The FIFO word bounds run from each FIFO's words to the functional inputs of
  the reader clock's registers only, in both modes, so that no exception lies
  inside one clock.
* The flow clears the resets' case analysis before each mode is read, and both
  modes carry the same exceptions, so the flow's shift reports no longer keep
  func's exceptions.
* ``buffer_ports`` at placement (64 input and 44 output buffers).
* Clock gate clones drive at most six sinks, registers within 50 um (eight
  within 60 um before): 6,140 clones.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          +0.041 ns    +0.045 ns   +7.517 ns     6140 clock gate clones, 1038 buffers after gates
   grt          +0.009 ns    +0.050 ns   +7.408 ns     insertion 2.369 ns, skew 0.386 ns, overflow 0
   route        -3.064 ns    -0.040 ns   +7.666 ns     0 router violations after the antenna rounds
   eco round 1: func setup endpoints 406, func hold 7, shift hold 5, slew pins 128, capacitance pins 107, fanout pins 19
   eco round 2: func setup endpoints 246, func hold 0, shift hold 0, slew pins 14, capacitance pins 63, fanout pins 4

Sign-off
========

``signoff run signoff/weipa_demod.toml`` whole, both modes, all corners:

::

   PASS  design, size, bench, placement, antenna, grid, coverage, parasitics, macros, corners,
         constrained, exceptions, sdc, routing, mutants, power, goals
   PASS  (but for a pending row left from the first release run) structure, equiv, clocks, lvs, ir, gatesim, drc
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.68322 ns (at least 0), core_reset_sync.release_sync.data_out$_DFF_PN0_/Q
                      to tracker_gate.gate_cell_clone_5463/GATE; 17 of 29487 endpoints miss, by 10.35 ns in all
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_transform_engine.difference_imag[14]$_DFFE_PN0P_/D 3.132 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 60 pins over; worst place16699/X 380.4 fF (at most 300)
                      fail slew/func/typ_1p20V_25C: 1 pins over; worst u_chip_memory.bank[1].memory.macro/A_ADDR[8] 0.4787 ns (at most 0.476)
   OPEN  crossings    fail other/core_rst_n: core_rst_n, fabric_rst_n: matches no crossing that an earlier entry has not taken
   OPEN  rtl          fail registers: 158 of 11189 registers' next states differ from the RTL: u_channelizer.mixer_table.cosine_base[0], ...
   OPEN  record       error run: runs/signoff.csv has no row for weipa_demod: run once with --record, and commit it
   figures: synth_cells=84947 placed_cells=104612 utilisation_pct=57.87 cell_area_um2=1.7483e+06 power_mw=57.014
            setup_slack_ns=-0.68322 hold_slack_ns=0.060022 ir_drop_pct=0.0755 drc_violations=0
            clock_latency_ns=2.031 clock_skew_ns=0.432 port_skew_ns=0.141 clock_slew_ps=135.18
   SIGNOFF FAIL weipa_demod (not signed off)

DRC and LVS ran on the GDS of this run with the SRAMs as black boxes; DRC did
not check density.

Own checks on the final database
================================

::

   make shift    PASS 8 chains flushed over 1644 cycles
   make check    floorplan targets met (core_clk 5.8 um, fabric_clk 12.0 um from the north-east corner)
   make xcheck   6025 core and 3012 fabric edges sampled after reset, 0 unknown outputs; XCHECK PASS
   make gating   10899 of 11101 flops behind a clock gate, 98.18 % (limit 90 %)
   make clock    FAIL core_clk skew 1.804 ns is over 0.6 ns (registers 0.542 to 2.347 ns, insertion 2.347 ns)
                 FAIL u_chip_memory.bank\[1\].memory.macro/A_CLK arrives 0.036 ns after its earliest port register
                 FAIL u_chip_memory.bank\[3\].memory.macro/A_CLK arrives 0.035 ns after its earliest port register
   make power    load     total mW   macro mW   cells mW
                 full       57.014      3.142     53.873
                 partial    38.889      0.262     38.627
                 idle       15.258      0.006     15.252
                 FAIL idle/full standard-cell power is 28.3%, over the limit of 15%
                 FAIL partial/full standard-cell power is 71.7%, over the limit of 45%

Diagnosis and what followed
===========================

* Shift setup, the unbuffered ports, the clock-pin slew (135.2 ps against 150)
  and the FIFO exception inside one clock are gone.
* The func setup miss is the synchronized core reset into the enables of the
  tracker's gate clones, whose number grew with clones of six sinks. The ECO
  rounds did not close it. Not fixed in this run.
* crossings: the shift-mode entry for the resets matched nothing once the
  resets were constants in shift. The entry was removed, and
  ``signoff run --only crossings`` on this run's database then passed.
* rtl: synthesis moves the three sine tables' base and product registers
  (``direct_entry`` in the netlist) and replaces the five low bits of the
  dechirp's last address, which are always 1, by constants. Listed under
  [[retimed]], ``signoff run --only rtl`` on the same netlist stopped with
  "nothing behind [[retimed]] changed in the random cycles
  (u_channelizer.operand_cosine[0], ...)": the check's random runs do not move
  what the tables feed. It stays open.
* The project's clock check reads registers at 0.54 ns on the final database,
  where it estimates the routed clock nets from placement; sign-off's clock
  check on the extracted database passed. The rerun of the first release
  run's commit shows the same (skew 1.576 ns). Not diagnosed yet.
* Power: idle and partial ratios are still missed; the free-running
  distribution above the gate clones runs in every cycle.

Picture
=======

``runs/weipa_demod_routed.png`` is drawn by ``make image-routed`` from this
run's routed database (before the ECO rounds): Metal4 in blue and Metal5 in
brown over the supply grid.
