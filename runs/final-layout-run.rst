=================
Final layout run
=================

One layout of main from an empty build folder with ``make late`` at the
Makefile's defaults (14 threads), started at 06:37 on 2027-01-01 in a work
tree of commit 13aa90f, which moved on to the commits below as they landed;
the stages each ran on the scripts of the commit named with them.

Design changes before the layout
================================

Size. The synthesis of commit 9725f64 held 115,205 cells without buffers
and ties, 605 over the 114,600 of design 170d647. Its placement read the
strongest sync window's code from the eighty window codes through a second
80-to-1 select of eight bits with its index arithmetic. Commit 5238e4c keeps
that code in an eight-bit register of each slot beside the strongest's
magnitude, written in the same cycle; each window's code is written once,
when its result arrives, so the value read is the same. A trial that derived
the code from the strongest's 32-bit magnitude (the leading one and the
three bits below it) in place of the register synthesized to 122,524 cells
(115,041 buffers and ties aside) and was not kept.

Utilisation. The floorplan of commit 9725f64 filled 65.0% of the frozen core,
2,225,472 um2 of it in cells, 18,794 of them ``sg13g2_sdfrbp_1`` scan flops
of 68.9 um2. No register uses Q_N, and ``sg13g2_sdfrbpq_1``, the same scan
flop without it, takes 63.5 um2; commit 13aa90f makes every register one.
Its D pin's largest setup and hold at the slow corner are 0.782 and
0.145 ns (0.790 and 0.142 before), which leaves the largest bound of a
pointer's first stage at 8.473 ns.

Global routing. Commit f1d1620 lets a repair round after global routing that
the incremental router stops with GRT-0228 or GRT-0229 (the edge usage
underflow that ended the layout of commit 35cacfd) end on a fresh route.

Synthesis and floorplan
=======================

At the Makefile's defaults, commit 13aa90f::

   synthesis          121,972 cells in all; 114,489 without 20 buffers and 7,463 ties
   signoff --only size  logic_cells 1.1448e+05, synth_cells 1.2196e+05, registers 18,858
   floorplan          2,122,814 um2 of cells and 2,112,454 um2 of macros, 63.5% of the core

against 122,688 cells (115,205), 1.152e5 and 65.0% for commit 9725f64.

Function
========

On commit 13aa90f (RTL of commit 5238e4c), ``signoff run --only
lock,design,bench,mutants,coverage -j 6``: lock 2/2, design 14/14, bench 16/16,
coverage 7/7 (mutants: see below). ``make sync-beside``: sync_beside,
sync_beside_early and sync_beside_late pass.
The sign-off bench of commit 5238e4c drew mutant 21, which writes slot 2's
strongest-window registers on a stronger result of any slot, and no run
caught it (27 of 30 would be 26). The sync_beside_strong case (commits
ac19114 to 48ac3f6) sends SF5 frames on channels 1 and 3 that take slots 0
and 1, a frame on channel 0 that takes slot 2, and on channel 2 a frame of
four times its amplitude whose ninth sync result, the strongest of its slot
so far, arrives between channel 0's strongest and tenth. On the sign-off
check's own mutant build it fails under mutant 21 (channel 0's word 1
005001c7 for ffa001bc: S0 455 for 444, offset +5 for -6) and passes
without it. ``.ci/run`` on a clean clone of commit 48ac3f6 with an empty
HOME, beside the layout, passed in 68 min (exit 0)::

   N/A   lock          run outside the folder that holds the locked limits
   PASS  design        14 of 14 items
   PASS  coverage      lines 99.675%, branches 99.085%
   PASS  bench         16 of 16 items
   PASS  mutants       27 of 30 (90%), 17 of 20 control (85%)
   make check          8 chains of 2,357 and 2,358 flops
   early               sdc 21/21, exceptions 3/3, constrained 19/19
   make test-enables   670 of 670 clock gates
   make pointer-bound  bound 8.000 ns against at most 8.473 ns, 0 failures in both modes

The survivors are 6, 19 and 29 of all modules and 111, 113 and 115 of
control, which the README's open items give.

Layout
======

Stage times on 2027-01-01 (14 threads, the sign-off bench and CI beside it
for part of the time): synthesis to placement 06:37 to 06:52, clock tree to
07:02, global route to 07:58, detailed route to 09:08, ECO stage to 10:17,
late ECO stage to 11:15.
On the flow's figures::

   stage          func setup             hold       note
   placement      +0.012 ns              -          66% of the core
   cts            +0.002 ns              +0.046 ns  68%; registers 2.441 to 2.913 ns
   grt, first     -7.841 ns              -0.392 ns  before repair; insertion 3.414 ns, skew 0.970 ns
   grt            -2.124 ns (TNS -95.5)  -0.235 ns  after two repair rounds (the second round ended at
                                                    +0.001 ns) and a fresh route; insertion 2.836 ns,
                                                    skew 0.770 ns; 69%
   route          -2.476 ns (TNS -310.5) -0.178 ns  0 violations after 7 iterations; 1 antenna net
   eco            -0.582 ns (TNS -3.7)   +0.036 ns  two rounds; 22 setup endpoints, no slew, capacitance
                                                    or antenna miss, 0 routing violations
   late           -0.051 ns (TNS -0.118) +0.037 ns  one round (32 weak drivers buffered or resized) and
                                                    two closing passes (1, then 0 outputs); 3 setup
                                                    endpoints, 0 routing violations, 0 antenna nets

No repair round of the global route stage stopped on GRT-0228. The fresh
route at the end of that stage, which replaces the incremental routes, is
what took setup from +0.001 ns to -2.124 ns: its worst path runs from
``u_packet_tracker.sequence_slot[2]`` through three ``sg13g2_buf_1`` of the
placement's repair on 0.22 to 0.31 pF each (1.2 to 1.5 ns a stage) to
``sync_value[11]``, whose clock arrives 0.84 ns before the launching
register's. After the ECO stage the worst path is
``u_packet_tracker.dechirp_job_start_chip[4]`` to ``flight_threshold[84]``,
with two ``sg13g2_o21ai_1`` each on about 0.16 pF (2.05 and 0.92 ns), which
the late ECO stage's weak-driver mend buffers.

The three endpoints left after the late ECO stage on the flow's extraction
are ``u_packet_tracker.missed_gap[5]`` and ``missed_gap[4]`` from
``u_config_regs.active_enable[2]`` (-0.051 and -0.024 ns) and the enable of
tracker clock gate ``_180497_`` from ``u_packet_tracker.slot_channel[0]``
(-0.043 ns).

Own checks
==========

On the late ECO database and the flow's extraction (``make -k -j4
THREADS=3`` with the variables of ``make signoff``, then ``make
power-report``)::

   make clock          registers 2.399 to 2.917 ns, SRAM clock pins 2.393 to 2.797 ns;
                       insertion 2.917 ns (limit 2.7): FAIL; skew 0.523 ns (limit 0.6)
   make shift          PASS, 8 chains flushed over 2,614 cycles
   make check          pass (stitched database)
   make xcheck         XCHECK PASS
   make gating         18,752 of 18,858 flops behind a clock gate, 99.44% (limit 90%)
   make test-enables   1,231 of 1,231 clock gates from scan_enable through buffers
   make pointer-bound  8 core-launched bits in each mode, bound 8.000 ns (at most 8.473 ns),
                       worst core-launched delay 0.531 ns: pass
   make power          full 33.114 mW (cells 31.178), partial 14.730 (14.627), idle 1.787 (1.782);
                       idle/full 5.7% (limit 15%), partial/full 46.9% (limit 45%): FAIL
   make power-report   free-running clock network 1.595 mW in idle, 5.1% of full load (budget 4%),
                       its 108 clock buffers and inverters 1.135 mW

The power report is final-layout-run-power.rst (generated by ``make
power-report``). The tracker keeps 79.1% of its full-load power in the
partial run (4.838 of 6.114 mW) and the channelizer 47.2% (3.779 of 8.003
mW). The long bench runs of ``make signoff`` (service, sf12-pair and the
rest) were not run on this layout; they run on the RTL, which the sign-off
bench and ``make sync-beside`` ran on commit 48ac3f6.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record -j 10`` in the layout's work
tree on its late ECO database, from 11:27 (a first start at 11:16 was
stopped once its slack and electrical checks had failed only on the pending
rows of setup and capacitance, which nothing failed under any more, and the
rows were removed in commit 484070b)::

   PASS  design 14/14, placement 3/3, bench 16/16, structure 7/7, grid 7/7, antenna 1/1,
         equiv 6/6, crossings 7/7, macros 11/11, coverage 7/7, parasitics 3/3,
         electrical 19/19, corners 12/12, slack 36/36, constrained 19/19, exceptions 3/3,
         sdc 21/21, power 4/4, lvs 11/11, ir 2/2, routing 6/6, gatesim 24/24, mutants 2/2,
         drc 3/3, goals 8/8
   FAIL  clocks  14 of 16: slew/func and slew/shift at typ_1p20V_25C, 182.66 ps (at most 150),
                 u_peak_unit.peak_magnitude[6]$_DFFE_PN0P_/CLK; 1 of 18861 pins over
   FAIL  rtl     5 of 6: 844 of 18920 registers' next states differ from the RTL
   OPEN  size    1.1448e+05 cells (at most 46500)
   figures: setup_slack_ns 0.134, hold_slack_ns 0.061, cell_area_um2 2.4775e+06,
            wire_length_um 9.3809e+06, power_mw 33.114, timed_endpoints 92579
   SIGNOFF FAIL weipa_demod (not signed off): 25 passed; failed: rtl, clocks; open: size

It took 75 minutes. IR drop is 0.075% on VDD and 0.083% on VSS. The record
(runs/signoff.csv) was written by this run. The rtl check's points list 6
registers that differ (``u_transform_engine.twiddle_table.phase_held[0]`` to
``[2]``, ``u_transform_engine.phase_step``, ``u_packet_tracker.issued_channel``
and ``issued_end``), 838 unmatched (flight_threshold 128, search_count 96,
flight_start 96, flight_payload 40 and others), 115 undecided in the
channelizer and 60 only in one netlist, among them
``u_packet_tracker.issued_channel[0]`` and ``issued_end[5]`` only in the final
netlist. That is the signature of design review X6; the cause on this layout
was not found in this run.

Closing stage
=============

In the late ECO database the leaf net ``_189443__buffer_leaf_3_net`` reaches
three of its registers at 95 ps (typical corner) and the fourth,
``u_peak_unit.peak_magnitude[6]``, at 204 ps over a detour (957.6 um of
global route in a 232.6 um box at the global route stage; 0.198 pF and 1,145
ohm extracted). At the slow corner that pin reads 247 ps and every other
register pin at most 168 ps. The closing stage (``make close``, commit
cb670ec and the two mends after it, which take the names that
``insert_buffer`` numbers) gives each register, latch or SRAM clock pin over
0.18 ns at the slow corner an ``sg13g2_buf_4`` of its own beside it. It ran
with ``OPENROAD`` set to a wrapper that keeps the tool's output, after its
first two runs had stopped on those names::

   clock pins over 0.180 ns at the slow corner: 1 (peak_magnitude[6]/CLK, 0.247 ns)
   routing violations 0, antenna nets 0
   worst slew at those pins after the stage: 0.039 ns
   func setup -0.050 ns (TNS -0.103), hold +0.044 ns on the flow's extraction

On the closing stage's database, ``signoff run --only
clocks,slack,electrical -j 12`` passes clocks on every item but the pending
row of the slew miss, under which nothing failed any more (the row was then
removed in commit 133f143), slack 36 of 36 (setup +0.134 ns, hold +0.061 ns)
and electrical 19 of 19.

Long bench runs
===============

``make -k`` of the long bench runs of ``make signoff`` on commit 2409712 (RTL of
commit 5238e4c, sign-off bench of commit 48ac3f6): service, sf12_pair400,
sf12_search18, threshold_late, pending_search, pending_slot, sf12_grid,
search_order, sync_drop, sync_neighbour, sync_neighbour_two, sync_beside,
sync_beside_early, sync_beside_late, sync_beside_strong, sync_interleave,
values_pending_four and values_commits give BENCH PASS, and make unit-gates
finds no failure in its 12 runs. sf12_pair460 gives BENCH FAIL, the listed
miss of design review V2, so make exits 2.

On the closing stage's database, ``make views`` wrote the hand-off views
(12:52 to 12:57, each timing view in a session with its corner alone), and
``make clock`` reads registers at 2.399 to 2.917 ns, an insertion delay of
2.917 ns (limit 2.7: FAIL) and a skew of 0.524 ns (limit 0.6).

Sign-off of the closing stage's database
========================================

``signoff run signoff/weipa_demod.toml --record -j 12`` in the layout's work
tree on 6_close.odb, from 12:53, with the pending rows of commit 133f143.
Up to 13:52::

   PASS  electrical 19/19, parasitics 3/3, slack 36/36, corners 12/12, exceptions 3/3,
         constrained 19/19, clocks 16/16, sdc 21/21, lvs 11/11, power 4/4, ir 2/2,
         routing 6/6, macros 11/11, gatesim 24/24, and the checks before them
   FAIL  rtl   7 of 8: pending/registers: nothing fails under the pending row
               weipa_demod:rtl:registers: remove the row

Then ``PASS  mutants 2/2`` and ``PASS  drc 3/3``, and at 14:08::

   SIGNOFF FAIL weipa_demod (not signed off): 26 passed; failed: rtl; open: size;
   not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv. The rtl check finds every register and macro input equal to the RTL on this
database; the row, written after the sign-off of the late ECO database, was
removed in the next commit. No whole sign-off has run without it.
