=================
Power closing run
=================

This run lays out and signs off the RTL with unit gates for every unit of the
core domain and a request gate for each channel of the chip memory, on the
clock tree of the fifth power attempt (`fifth power attempt
<unit-gate-trial.rst>`_) with the fixes that its sign-off called for. It is the
sixth attempt at the power ratios. Its design is that of commit a5cb097, which
main takes at this record's merge.

Changes after the fifth attempt
===============================

* RTL (commit c403303). The link gate's activity has no term of its own for a
  packet cut by a fabric reset. That term read the first stage of the fabric
  reset synchronizer, which may feed only the second stage. The tracker word
  and reply terms hold the gate open at the edge that sets the discard flag,
  and the assertion ``link_cut_covered`` checks this in every bench run. The
  crossing list names the FIFO write pointers' top bits, which synthesis keeps
  under their binary names.
* Clock tree (commits 5d920eb and 8d2a004). A gated tree groups its registers
  by place within 250 um as well as by count, and has a root buffer after the
  gate wherever there is more than one group. A far tap within one repeater
  step of its rib buffer gets a line buffer of its own.
* Global route (commit aed6743). The guides and the stage's reports come from
  a fresh route after the repair rounds.
* ECO (commits 438d67c and a5cb097). Standard-cell outputs within 3% of their
  capacitance limit are mended, and registers that lead the latest register by
  more than 0.55 ns get balancing buffers ahead of the highest branch whose
  registers are all early.
* Bench (commit 04fe2cd). The held_pair case after the backpressure run.

Run
===

A worktree of branch power6 ran ``make grt THREADS=10`` on an empty build
folder from 18:19, at commit 5d920eb. Two clock tree faults showed at global
routing and were mended before routing (below), and the stages from the tree
ran again at commits 8d2a004 and aed6743. ``make final THREADS=10`` then took
the build through detailed routing and the ECO rounds, and a clean clone of the
branch ran ``make gds views`` and the two parts of ``make signoff RECORD=1``
side by side: ``signoff run signoff/weipa_demod.toml --record`` and the own
checks with the target's make line, at THREADS=4. That first sign-off failed
on one output's capacitance and make clock on skew (below). The ECO stage ran
again from the routed database of the same build, copied, at commit a5cb097
from 21:43, and a clean clone of that commit with the locked limits beside it
ran ``make gds``, ``signoff run signoff/weipa_demod.toml --record`` from 22:46
and, beside it, ``make views`` and the own checks at THREADS=4. Every stage
before the ECO rounds has the inputs of the first sign-off's build.

Clock tree at global routing
============================

On the first tree of this RTL (commit 5d920eb), ``make grt`` reported an
insertion of 3.547 ns and a skew of 1.431 ns. A gate clone whose registers fell
into two leaf groups far apart drove both leaf buffers itself, slewed 2.0 ns,
and its registers arrived at 3.34 ns. With a root buffer after the gate for
more than one group (commit 8d2a004) the tree stage gave 2.146 to 2.598 ns, but
global routing still reported 2.746 ns and 0.709 ns. A fresh global route of
the same database gave 2.510 ns and 0.497 ns, since the incremental reroutes of
the balancing and repair rounds had left clock branches with detours. Commit
aed6743 routes afresh after the repair rounds, and global routing then
reported 2.510 ns and 0.497 ns, with no overflow.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          -0.403 ns    +0.046 ns   +7.134 ns     230 leaf gate clones, 2,324 gated-tree buffers, 14 unit gates
   grt          -0.146 ns    -0.077 ns   +6.281 ns     overflow 0; insertion 2.510 ns, skew 0.497 ns (fresh route)
   route        -0.463 ns    -0.103 ns   +6.136 ns     0 router violations, 0 antenna nets (extracted)
   first ECO    +0.014 ns    +0.041 ns   +6.660 ns     two rounds, at commit 22671d9
   ECO          +0.001 ns    +0.043 ns   +6.702 ns     two rounds, at commit a5cb097
   eco round 1: func setup endpoints 34, hold 37 + 37, SRAM outputs over limit 4, early SRAM
                clock pins 2, port registers of late SRAM clock pins 32, outputs near the
                capacitance limit 23, early register branches 1, slew pins 12, capacitance
                pins 17; 220 new or resized cells, 511 nets routed again
   eco round 2: outputs near the capacitance limit 3, capacitance pins 1, all else 0;
                51 new or resized cells, 342 nets routed again
   after:       early register branches 1 (within 0.65 ns of the latest register), all else 0

The early register branch of round 1 is the peak unit's network, whose
registers arrived at 1.850 to 2.017 ns against 2.487 ns for the latest
register; one buffer after the peak gate took it within the target. After
round 2 the branch below that buffer reads 1.944 to 2.111 ns, still more than
0.55 ns ahead of the latest register but less than 0.65 ns.

First sign-off
==============

The first sign-off of this layout, on the ECO stage of commit 22671d9, passed
every check but one: electrical failed on ``place20103/X``, an
``sg13g2_buf_1`` at 300.7 fF against its 300 fF at the slow corner, in both
modes. The flow's ``report_check_types`` passed that pin, while the timer's
own net capacitance on the same extracted wires gave 300.8 fF, and a second
buffer at 300.4 fF. Its DRC was stopped once the fix was under way, and the
rest passed: mutants 26 of 30 and 17 of 20, LVS, IR drop, the gate-level runs
and the RTL comparison among them. Beside it, ``make clock`` failed on skew
(0.627 ns against 0.6 ns, insertion 2.475 ns): routing had taken the peak
unit's registers to 1.848 ns. ``make power`` met both ratios (idle 5.4%,
partial 43.9%). Commits 438d67c and a5cb097 answer both faults in the ECO
rounds. With its margin at 0, the new capacitance check lists both buffers on
that database, and at 3% nine outputs. The early register check lists the
branch after the peak gate.

Own checks
==========

The own checks of ``make signoff`` ran beside the final sign-off::

   make clock    core_clk: registers 1.944 to 2.510 ns, SRAM clock pins 1.999 to 2.337 ns,
                 insertion 2.510 ns (limit 2.7), skew 0.566 ns (limit 0.6): pass
                 every SRAM clock pin ahead of its earliest port register (extracted wires)
                 worst unit gate enable setup slack +2.991 ns (bank_gate)
   make shift    PASS 8 chains flushed over 1672 cycles
   make check    floorplan targets met; core_clk 5.8 um and fabric_clk 12.0 um from the corner
   make xcheck   XCHECK PASS
   make gating   11219 of 11325 flops behind a clock gate, 99.06 % (limit 90 %)
   make power    idle/full 5.4% (limit 15%), partial/full 43.9% (limit 45%): pass
   make service  FIGURE service_missed_windows 0, BENCH PASS
   make sf12-pair        d = 400 passes, d = 460 fails (listed miss, design review V2)
   make sf12-search      BENCH PASS
   make threshold-late   BENCH FAIL (listed miss, design review V1)
   make unit-gates       12 runs pass, with the checks of the 14 unit gates

Power
=====

``make power`` ran the sign-off power check on the final database in the three
bench runs, and ``make power-report`` summed them by unit, cell kind and gate
depth (`three-run power report of this run <power-closing-run-power.rst>`_,
generated)::

   load     bench run         length ns   total mW   macro mW   cells mW
   full     test=workload       1149034     31.431      1.951     29.481
   partial  test=partial        1107477     13.056      0.104     12.951
   idle     test=idle            253554      1.597      0.006      1.592
   idle/full 5.4% (limit 15%), partial/full 43.9% (limit 45%)

Both ratios are met, against 16.9% and 57.1% of 35.458 mW in the release 1.0
run and 5.2% and 44.2% of 28.912 mW in the fifth power attempt. Full-load
standard-cell power is 0.57 mW above the fifth attempt's, with 2,324
gated-tree buffers against 1,699 (not broken down further). The estimate at global routing
read 44.6% and 5.7%.

The free-running network takes 1.386 mW in the idle run, 4.7% of full load
against the budget of 4%: 0.932 mW in 95 buffers of the spine and ribs, 0.395
mW in the 106 ungated flops and 0.059 mW in the clock pins of 44 unit gates and
clones. The trees below the channelizer's and the tracker's unit gates and
above their leaf gates take 1.883 and 2.462 mW of the partial run's 12.951 mW,
99.7% and 89.9% of their full-load power, since those unit gates stay open
while one channel works. They are the largest part of the partial run left.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners, in the clean clone of commit a5cb097 with the locked limits beside
it, from 22:46 to 23:38::

   PASS  lock, design, size, bench, structure, placement, antenna, crossings, grid, macros,
         coverage, parasitics, electrical, slack, corners, clocks, constrained, exceptions,
         sdc, power, gatesim, equiv, routing, mutants, ir, rtl, lvs, drc, goals
   N/A   rebuilt, frozen, levels, faults; record: 15 figures written, not compared
   figures: synth_cells=91388 placed_cells=106562 utilisation_pct=56.86 die_area_um2=6783506
            setup_slack_ns=0.176 hold_slack_ns=0.062 power_mw=31.431 ir_drop_pct=0.116
            drc_violations=0 clock_latency_ns=2.180 clock_skew_ns=0.539 port_skew_ns=0.318
            clock_slew_ps=65.3 wire_length_um=5749105 lines 99.45%, branches 99.01%
            mutants 26 of 30 and 17 of 20
   SIGNOFF PASS weipa_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes: setup (+0.176 ns) and hold (+0.062 ns) in both modes at
all corners, crossings (7 of 7), electrical (19 of 19), clocks (16 of 16),
DRC (53 minutes), LVS, IR drop, the gate-level runs, the RTL comparison,
mutants and the goals among them. The layout has 106,562 placed cells against
106,143 in the fifth power attempt and 106,940 in the release 1.0 run, and
5.749 m of wire. The three faults of the fifth attempt are gone: the fabric
reset synchronizer's first stage feeds only its second stage, no clock net
drives more than eight pins, and the worst clock-pin slew is 65.3 ps against
208.6 ps.

Not run
=======

* The first sign-off's DRC, which was stopped once its one failure was known.
* ``signoff run --release`` on this layout.
* The early register check after the last ECO round still finds the branch
  after the peak gate 0.55 to 0.65 ns ahead of the latest register. make
  clock's skew (0.566 ns) is within its limit, and no third round was run.
