===================
Fourth release run
===================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 1fa36f4, with
the locked limits beside the clone so that the lock check runs, from 22:11 to
01:48. It is the first run on the frozen outline: the floorplan takes the die
of 2,128.80 x 3,186.54 um as given instead of deriving it from the synthesized
area, which had made the third release run's die 0.96 um narrower and 3.78 um
lower. The RTL and every other script are those of the third release run's
second pass (commit a6fc5dc).

The whole sign-off passes: SIGNOFF PASS, 29 checks passed and five not
applicable. The goals now include the locked die-area goal.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          +0.078 ns    +0.045 ns   +7.611 ns     1687 clones, 3817 gated tree buffers, 457 enable tree buffers
   grt          +0.008 ns    +0.050 ns   +7.644 ns     register arrivals 2.262 to 2.680 ns (balance report), overflow 0
   route        -0.615 ns    -0.007 ns   +7.744 ns     0 router violations, 0 antenna nets
   eco round 1: func setup endpoints 180, hold 3+3, slew pins 4, capacitance pins 24; mend 26 nets
               (11 buffers resized, 15 inserted); 11 nets over the antenna rules, repaired in two rounds
   eco round 2: every count 0 but the 20 fanout pins of antenna diodes
   final        +0.033 ns    +0.050 ns   +7.744 ns     (flow's final_slack.txt)

Synthesis to GDS took 2 h 9 min, detailed routing 48 min of it and the ECO
rounds 53 min.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners::

   PASS  lock, design, size, bench, structure, placement, antenna, crossings, equiv, coverage, grid,
         parasitics, electrical, slack, corners, macros, exceptions, constrained, clocks, sdc, power,
         routing, ir, mutants, gatesim, lvs, rtl, drc, goals
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
   figures: synth_cells=85101 placed_cells=101899 utilisation_pct=56.76 die_area_um2=6783506
            setup_slack_ns=0.2586 hold_slack_ns=0.0597 power_mw=41.218 ir_drop_pct=0.084
            drc_violations=0 clock_latency_ns=2.187 clock_skew_ns=0.361 port_skew_ns=0.145
            clock_slew_ps=94.4 mutants 86.7% and 80.0%, lines 99.90%, branches 99.67%
   SIGNOFF PASS weipa_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 69 minutes. LVS and DRC ran with the SRAMs as black boxes, and DRC
did not check density.

Own checks
==========

::

   make clock    core_clk: registers 2.162 to 2.539 ns, insertion 2.539 ns (limit 2.7), skew 0.497 ns
                 (limit 0.6); every SRAM clock pin ahead of its earliest port register (extracted wires)
   make shift    PASS 8 chains flushed over 1637 cycles
   make check    die 2128.80 x 3186.54 um, utilisation 53.7%; floorplan targets met
   make xcheck   6025 core and 3012 fabric edges sampled after reset, 0 unknown outputs; XCHECK PASS
   make gating   10839 of 11041 flops behind a clock gate, 98.17 % (limit 90 %)
   make power    load     bench run       length ns   total mW   macro mW   cells mW
                 full     test=workload     1146674     41.218      3.144     38.073
                 partial  test=partial      1145837     22.653      0.263     22.390
                 idle     test=idle          251094      8.352      0.006      8.347
                 idle/full 21.9% (limit 15%), partial/full 58.8% (limit 45%): FAIL

The power runs use the typical corner and activity from the bench without cell
delays, so glitch power is left out. The ratios are those of the third release
run within 0.6 points, since the tree and RTL are the same. ``make signoff``
therefore ends with an error on the power check alone.

Against the third release run
=============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third release run
     - Fourth release run
   * - Die
     - 2,127.84 x 3,182.76 um
     - 2,128.80 x 3,186.54 um
   * - Placed cells, utilization
     - 101,938, 56.85%
     - 101,899, 56.76%
   * - Setup, func, slow corner
     - +0.159 ns
     - +0.259 ns
   * - Hold
     - +0.061 ns
     - +0.060 ns
   * - Clock latency, skew, port skew
     - 2.220, 0.425, 0.182 ns
     - 2.187, 0.361, 0.145 ns
   * - Wire length
     - 5.605 m
     - 5.492 m
   * - Power, workload run
     - 41.09 mW
     - 41.22 mW
   * - Verdict
     - FAIL (goals)
     - PASS

What this run does not cover
============================

The run is on the frozen RTL with its one change (commit 92252d6). The RTL
changes made since for the design review's findings (tracker gating and
scheduling, first-window flags, deadline, link reset, commits, CHIP_START,
channelizer slot skipping) are not in it. On those changes the tracker's SF12
reservation first did not fit the clock period (``make synth-timing`` read
29.9 ns of logic into ``reserve_chips_q``, and the clock tree stage of a build
of commit 63c4696 read -16.7 ns). It has been pipelined since (commit
ec854e3), and no layout of the changed RTL has been routed. Both power ratios
are missed, as the own power check shows, and the placed count is more than
three times the requirements' estimate.

Picture
=======

``runs/weipa_demod_routed.png`` is drawn by ``make image-routed`` from this
run's routed database (before the ECO rounds).
