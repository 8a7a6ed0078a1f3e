===========
Closing run
===========

``make signoff RECORD=1 THREADS=7`` in a clean clone of commit db15868, with
the locked limits beside the clone so that the lock check runs, from 04:38 to
07:59, when its sign-off ended. It is the first release run of the RTL after the design review's
findings (the tracker's pending counts and SF12 reservation, first-window
flags, the deadline test, link reset order, commit rules, CHIP_START and the
channelizer's slot skipping), and the first with the root-gated clock tree of
the third root-gated trial (`third root-gated clock tree trial
<root-gated-clock-tree-3.rst>`_). Before its ECO stage began, the clone was
brought to commit e3edbb4, which changes only the ECO script (a setup repair
that stops on a rebuffering error is repeated without buffering), so every
earlier stage has the same inputs at both commits. The later commits change
documents, records and the own checks' reports only.

The verdict is SIGNOFF FAIL on one check: electrical, where the chip memory
output ``u_chip_memory.bank[3].memory.macro/A_DOUT[28]`` drives 64.54 fF at
the slow corner in both modes against the SRAM's limit of 64 fF. The other 28
checks pass, the lock, setup, hold, DRC, LVS, IR drop, the gate-level runs,
the RTL comparison, mutants and the goals among them, and five are not
applicable. The flow's own extraction read that net under the limit, so the
ECO rounds, which buffer an SRAM output at its pin when it is over, left it.
A margin on SRAM outputs in that mend, or a scripted ECO round on the final
database, is the fix. Neither has been run, and the item stands in the
pending list.

A second run of the same RTL with the fourth release run's spine tree
(commit d727219, below) was made beside it.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          -0.009 ns    +0.050 ns   +6.622 ns     make clock: insertion 2.557 ns, skew 0.565 ns
   grt          -0.001 ns    +0.050 ns   +6.668 ns     overflow 0; make clock: insertion 2.557 ns, skew 0.548 ns
   route        -0.643 ns    -0.052 ns   +6.525 ns     0 router violations, 0 antenna nets (extracted)
   eco round 1: func setup endpoints 70, hold 27 + 27, slew pins 10, capacitance pins 19
   eco round 2: func setup endpoints 23, hold 20 + 20, slew pins 2, capacitance pins 1; 127 hold buffers
   final        -0.179 ns    +0.045 ns   +6.538 ns     24 setup endpoints on the flow's own extraction

Synthesis to GDS took 2 h 18 min, detailed routing 42 min of it and the ECO
rounds 64 min, on a machine shared with the second run and a trial. The 25
fanout pins left after the ECO rounds are antenna diodes, which sign-off
counts as capacitance and not as fanout. The flow's final slack reads
0.25 ns below sign-off's on its own extraction, as in the fourth release run
(+0.033 against +0.259 ns).

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners::

   PASS  lock, design, size, bench, placement, structure, grid, antenna, crossings, equiv, coverage,
         macros, parasitics, slack, corners, exceptions, clocks, constrained, sdc, routing, power,
         ir, mutants, lvs, gatesim, rtl, drc, goals
   FAIL  electrical   17 of 19 items passed
         capacitance/func/slow_1p08V_125C: u_chip_memory.bank[3].memory.macro/A_DOUT[28] 64.54 fF (at most 64)
         capacitance/shift/slow_1p08V_125C: the same pin
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
   figures: synth_cells=90188 placed_cells=106959 utilisation_pct=57.26 die_area_um2=6783506
            setup_slack_ns=0.0725 hold_slack_ns=0.0613 power_mw=38.590 ir_drop_pct=0.115
            drc_violations=0 clock_latency_ns=2.129 clock_skew_ns=0.384 port_skew_ns=0.191
            clock_slew_ps=72.2 wire_length_um=5907256 mutants 86.7% and 80.0%,
            lines 99.45%, branches 99.00%
   SIGNOFF FAIL weipa_demod: 28 passed; failed: electrical; not applicable: frozen, rebuilt,
         levels, faults, record

DRC took 60 minutes. LVS and DRC ran with the SRAMs as black boxes, and DRC
did not check density. The 24 gate-level items are the twelve bench runs, the
chained cases among them (sustained, restart, commit_pending, deadline, wrap,
parity and silence), on the synthesized and on the final netlist, each from
three random starts and from all ones. A run of the parasitics and slack
checks alone on the final database, made while the clone went on to its
views, read the same setup and hold.

Own checks
==========

::

   make clock    core_clk: registers 2.031 to 2.437 ns, SRAM clock pins 1.808 to 2.103 ns,
                 insertion 2.437 ns (limit 2.7), skew 0.628 ns (limit 0.6): FAIL
                 every SRAM clock pin ahead of its earliest port register (extracted wires)
                 worst unit gate enable setup slack +1.777 ns (tracker_gate, 3 cells)
   make shift    PASS 8 chains flushed over 1671 cycles
   make check    die 2128.80 x 3186.54 um, utilisation 53.9%, 0 cells in halos, clock ports 5.8 and
                 12.0 um from the corner; floorplan targets met
   make gating   11092 of 11315 flops behind a clock gate, 98.03 % (limit 90 %)
   make power    idle/full 16.9% (limit 15%), partial/full 57.1% (limit 45%): FAIL (below)
   make power-report   the three-run power report, 35.456, 20.247 and 5.989 mW of standard cells
                       by instance, equal to the check's figures

These ran in the closing run's clone on its final database while its sign-off
went on, with the same commands that ``make signoff`` uses afterwards. The
checks that read only the RTL (``make xcheck``, ``make service``, ``make
sf12-pair``, ``make sf12-search``, ``make threshold-late`` and ``make
unit-gates``) are listed under the second run, which has the same RTL.
``make signoff`` then ran all the own checks itself after the sign-off, and
they gave the same results: make clock fails on the skew, make power on both
ratios, make sf12-pair on d = 460 and make threshold-late as listed misses,
while shift, check, xcheck, gating, service (0 missed windows), sf12-search
and unit-gates (12 runs) pass. The views of ``make views`` were written
before the sign-off, in the build folder.

The skew miss comes from the SRAM clock pins, which the tree brings ahead of
their port registers. The registers alone span 0.406 ns. The chip memory
clock pins of banks 0 and 1 lead their earliest port registers by 0.206 and
0.230 ns, and the earliest of them (1.808 ns) sets the skew. At global
routing, on the placement estimate, the same pins read 2.030 and 2.017 ns
and the skew 0.548 ns. The extraction brought those pins about 0.2 ns
earlier and the latest register only 0.12 ns earlier. The sign-off clock
checks pass (below).

Power
=====

``make power`` ran the sign-off power check on the final database in the
three bench runs, and ``make power-report`` summed them by unit and by cell
kind (`three-run power report <closing-run-power.rst>`_, generated).

::

   load     bench run         length ns   total mW   macro mW   cells mW
   full     test=workload       1149034     38.590      3.133     35.456
   partial  test=partial        1107477     20.526      0.278     20.247
   idle     test=idle            253554      5.995      0.006      5.989
   idle/full 16.9% (limit 15%), partial/full 57.1% (limit 45%): FAIL

Both ratios are missed, less widely than in the fourth release run (21.9% and
58.8% of 38.07 mW). The root-gated tree stops the clock cells below a closed
unit gate: the dechirp, the engine, the peak unit and the tracker take
0.034 mW together in idle. The free-running network (the buffers that a clock
port reaches through buffers alone, and the gates, flops and latches they
clock) takes 5.468 mW in idle, 15.4% of full load against a budget of 4%:
3.959 mW in 391 buffers, 0.636 mW in the clock pins of 440 gates and
0.874 mW in 224 ungated flops and latches. It feeds the units that have no
unit gate, which hold most of the idle run: the configuration registers
(1.961 mW), the shared clock cells (1.399 mW), the working banks (0.655 mW),
the chip memories (0.643 mW), the link's core side (0.616 mW) and the
channelizer's port registers, in ``u_channelizer`` (0.488 mW). In the partial
run the channelizer (6.641 mW) and the tracker (4.196 mW) hold more than half
of the 20.25 mW, since their clock trees run while one channel is open.

The RTL with unit gates for those units (commit a05b37d) passes the bench
bit-exact and reached global routing with this tree (third root-gated
trial), but its power was not measured, and on it the sign-off mutant check
catches 25 of 30 against 26: three survivors only hold a gate open, which no
port shows. It is not in this run.

Second run: the same RTL with the spine tree
============================================

``make signoff THREADS=8`` in a clean clone of commit 72738ae, with the locked
limits beside it, from 03:21. Its ECO stage stopped in the second round with
RSZ-0074 (a rebuffering move found a global route that reached one of a net's
three pins), and the stage was run again on commit d727219, which is commit
72738ae with the ECO change above and the xcheck change; the earlier stages
were kept, since their inputs are the same. The sign-off was then run by
``signoff run signoff/weipa_demod.toml --record -j 4`` in that clone.

::

   stage        func setup   func hold   shift setup   note
   cts          -0.063 ns    +0.048 ns   +6.623 ns
   grt          -0.006 ns    +0.050 ns   +6.727 ns     overflow 0
   route        -0.595 ns    -0.017 ns   +6.854 ns     0 router violations (extracted)
   eco round 1: func setup endpoints 197, hold 3 + 3, slew pins 18, capacitance pins 22
   eco round 2: func setup endpoints 20; repair stopped with RSZ-0074, repeated without buffering,
               18 endpoints left; 68 hold buffers
   final        -0.120 ns    +0.051 ns   +6.854 ns     13 setup endpoints on the flow's own extraction

Sign-off passed every check but one: SIGNOFF FAIL, 28 passed, with setup
+0.160 ns and hold +0.061 ns. The RTL comparison failed: 739 of 11,354
registers' next states differ from the RTL in the final netlist (the first
named are ``u_config_regs.commit_reply_pending`` and
``u_config_regs.read_address``), while the gate-level runs on the same netlist
passed all 24 items. The second round's repair had stopped inside a move and
was then repeated, so the likely cause is a netlist that the stopped move
left half changed. It was not traced further. The retry was taken out of the
ECO script again (commit 84d3de7), so that a repair that stops stops the
stage. The closing run did not take that path: its ECO log holds no stopped
repair.

Own checks of the second run, in its clone::

   make clock    insertion 2.611 ns (limit 2.7), skew 0.612 ns (limit 0.6): FAIL
   make shift    PASS 8 chains flushed over 1671 cycles
   make xcheck   XCHECK PASS
   make gating   11092 of 11315 flops behind a clock gate, 98.03 %
   make power    full 38.171, partial 22.508, idle 9.066 mW of standard cells:
                 idle/full 23.8%, partial/full 59.0%: FAIL
   make service  FIGURE service_missed_windows 0, BENCH PASS
   make sf12-pair        d = 400 passes, d = 460 fails (listed miss, design review V2)
   make sf12-search      BENCH PASS
   make threshold-late   BENCH FAIL (listed miss, design review V1)
   make unit-gates       12 runs pass

Both runs have the same RTL, so the bench runs outside CI hold for the
closing run too. On that RTL the root-gated tree takes 2.7 mW less at full
load than the spine tree, and the idle ratio falls from 23.8% to 16.9%.

Against the fourth release run
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth release run (frozen RTL, spine tree)
     - Closing run (root-gated tree)
   * - Synthesized and placed cells, utilization
     - 85,101, 101,899, 56.76%
     - 90,188, 106,959, 57.26%
   * - Setup, func, slow corner
     - +0.259 ns
     - +0.073 ns
   * - Hold
     - +0.060 ns
     - +0.061 ns
   * - Sign-off clock latency, skew, port skew
     - 2.187, 0.361, 0.145 ns
     - 2.129, 0.384, 0.191 ns
   * - ``make clock`` insertion and skew, extracted
     - 2.539, 0.497 ns
     - 2.437, 0.628 ns
   * - Wire length
     - 5.492 m
     - 5.907 m
   * - Power, workload run (all cells)
     - 41.22 mW
     - 38.59 mW
   * - Idle and partial ratios
     - 21.9%, 58.8%
     - 16.9%, 57.1%
   * - Verdict
     - PASS
     - FAIL (electrical, one SRAM output)

Picture
=======

``runs/weipa_demod_routed.png`` is drawn by ``flow/scripts/image.py`` (as
``make image-routed`` does) from this run's routed database, before the ECO
rounds.
