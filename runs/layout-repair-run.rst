=================
Layout repair run
=================

This run lays out and signs off the RTL, constraints and flow after seven
repairs (design review L1 to L7) to the design of the power closing run
(`power closing run <power-closing-run.rst>`_), with the locked limits that plan
31,000 cells. Its design is that of commit 7f22eb1. No ECO of the power
closing run's database could carry the changes to the tracker, the peak unit,
the chip path and the clock gates' test enables, so the whole flow ran again
from synthesis on an empty build folder.

Changes after the power closing run
===================================

* Tracker scheduling (commits 945d3cf, bd7e50a and a3d3a55). An entry fetched
  in the cycle in which an issue or a deadline drop lowers its count is left
  out of the check, and the pass restarts (L1). The search hint names the
  created entry with the earliest loss chip (L5). The SF11 and SF12 grids carry
  an offset fixed at each restart from the commit's applied sample count and
  CHIP_START (L2).
* Sync (commits dca0dc6 and 3974135). The window of greatest rise over the
  window one symbol earlier sets S0 (L3).
* Window parameters (commit 48cea00). THRESHOLD and PAYLOAD_SYMBOLS travel
  with the chips, and a window takes those of its last chip (L4).
* Test enables (commit 58a57db). Every clock gate's test enable follows
  ``scan_enable`` (L6).
* Constraints (commit af0531d). The core-launched Gray pointers are bounded
  by 8.0 ns (L7).
* Scan stitch (commit 511dc36 and e6a2fa4). The stitch takes scan flops of
  any drive, since timing-driven global placement resizes some, and a chain
  region whose fabric registers cannot end a segment exchanges one with
  another region. The power closing run's flow left one resized flop on no
  chain.

The repairs add about 8,500 cells at synthesis (99,870 against 91,388), most
of them in the tracker's sync history and the window parameters that travel
with the chips. The netlist then fills 57.9% of the frozen core at the
stitched database, against the 53% for which the outline was sized.

Run
===

A worktree of the repair branch ran ``make final THREADS=10`` on an empty
build folder from 14:51 to 17:35, at commit c1c0beb. The commits after it up
to 7f22eb1 change no input of a flow stage (the make targets of new bench
runs, the floorplan check's pending rule, documents and the pending list), so
a clean clone of commit 7f22eb1 with the locked limits beside it was given
the same build folder, whose content digests matched, and ran only ``make gds``
of the flow. It then
ran ``signoff run signoff/weipa_demod.toml --record`` from 17:41 beside
``make views`` and the own checks of ``make signoff`` at THREADS=4.

Synthesis to the stitched placement took 8 minutes, the clock tree 9,
global routing 15, detailed routing with three antenna rounds 52 and the two
ECO rounds 81, of which each round's detailed routing and antenna repair took
most.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   place        +0.024 ns    -           -             99,870 cells at synthesis, 13,267 scan flops in 8 chains
   cts          +0.007 ns    +0.049 ns   +5.874 ns     283 leaf gate clones, 2,714 gated-tree buffers, 14 unit gates
   grt          -0.085 ns    +0.045 ns   +6.031 ns     overflow 0; insertion 2.639 ns, skew 0.409 ns
   route        -0.430 ns    -0.058 ns   +6.416 ns     0 router violations, 0 antenna nets (extracted)
   ECO          -0.077 ns    +0.029 ns   +6.416 ns     two rounds; 0 router violations, 1 antenna net
   eco round 1: func setup endpoints 22, hold 11 + 10, SRAM outputs over limit 4, port registers
                of late SRAM clock pins 32, outputs near the capacitance limit 8, slew pins 14,
                capacitance pins 7
   eco round 2: func setup endpoints 5, hold 22 + 22, outputs near the capacitance limit 1
   after:       func setup endpoints 6 on the flow's extraction, all else 0; antenna nets 1

The flow's setup figures read below sign-off's on its own extraction, as in
the earlier runs. Round 1 put a balancing buffer (``clock_delay_*``) ahead of
each of the 32 port registers of chip memory 2 that came after its SRAM clock
pin. One of them lies far from the trunk tap that feeds it, and its input wire
on Metal4 breaks the cumulative area rule (ratio 347.71 against 200 in
sign-off). The three diode rounds after ECO round 2 did not bring it within the
rule, and the ECO stage ends with it.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners, in the clean clone of commit 7f22eb1 with the locked limits beside
it::

   PASS  lock, design, bench, placement, structure, grid, crossings, macros, parasitics,
         electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, gatesim,
         routing, power, mutants, equiv, ir, rtl, lvs, drc, goals
   OPEN  size      cells: 92369 cells (at most 46500), buffers and ties aside; 31000 planned
   OPEN  antenna   core_clk_trunk_41_net on Metal4 at clock_delay_44032542/A (ratio 347.71,
                   at most 200.00)
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written, not compared
   figures: synth_cells=99862 placed_cells=117814 utilisation_pct=60.16 setup_slack_ns=0.191
            hold_slack_ns=0.062 power_mw=33.064 ir_drop_pct=0.103 drc_violations=0
            clock_latency_ns=2.224 clock_skew_ns=0.469 port_skew_ns=0.177 clock_slew_ps=88.5
            wire_length_um=6434500 exceptions=17 lines 99.34%, branches 98.85%,
            mutants 27 of 30 and 17 of 20
   SIGNOFF OPEN weipa_demod (not signed off): 27 passed; open: size, antenna

The block is not signed off. Setup (+0.191 ns) and hold (+0.062 ns) pass in
both modes at all corners, and so do crossings, electrical, clocks, the
gate-level runs, the RTL comparison, LVS, IR drop and DRC (77 minutes). The
exceptions check counts 17 exceptions against 15 in the power closing run,
the two new maximum delays of the core-launched pointer bounds among them. The
size check fails with the restored limit, and the antenna check on the one
net that the ECO stage left, both as items of the pending list. The layout
has 117,814 placed cells against 106,562 in the power closing run, and 6.43 m
of wire.

Own checks
==========

The own checks of ``make signoff`` ran beside the sign-off on the final
database::

   make clock    core_clk: registers 2.112 to 2.607 ns, SRAM clock pins 2.155 to 2.409 ns,
                 insertion 2.607 ns (limit 2.7), skew 0.495 ns (limit 0.6): pass
                 every SRAM clock pin ahead of its earliest port register (extracted wires)
                 worst unit gate enable setup slack +2.318 ns (u_channelizer.unit_gate)
   make shift    PASS 8 chains flushed over 1915 cycles
   make check    8 chains of 1,658 and 1,659 flops, 13,267 of 13,267 scan flops; core_clk 5.8 um
                 and fabric_clk 12.0 um from the corner; utilisation 57.9% open (pending list)
   make xcheck   XCHECK PASS
   make gating   13161 of 13267 flops behind a clock gate, 99.20 % (limit 90 %)
   make test-enables   675 of 675 clock gates take their test enable from scan_enable
   make pointer-bound  8 core-launched bits in each mode, bound 8.000 ns (at most 8.468),
                       worst path 0.545 ns: pass
   make power    idle/full 5.5% (limit 15%), partial/full 45.9% (limit 45%): FAIL
   make service  FIGURE service_missed_windows 0, BENCH PASS
   make sf12-pair        d = 400 passes, d = 460 fails (listed miss, design review V2)
   make sf12-search, threshold-late, pending-search, pending-slot, sf12-grid, search-order
                 BENCH PASS each
   make unit-gates       12 runs pass, with the checks of the 14 unit gates

Power
=====

``make power`` ran the sign-off power check on the final database in the three
bench runs, and ``make power-report`` summed them by unit, cell kind and gate
depth (`three-run power report of this run <layout-repair-run-power.rst>`_,
generated)::

   load     bench run         length ns   total mW   macro mW   cells mW
   full     test=workload       1149034     33.064      1.937     31.127
   partial  test=partial        1107477     14.385      0.104     14.282
   idle     test=idle            253554      1.731      0.006      1.725
   idle/full 5.5% (limit 15%), partial/full 45.9% (limit 45%)

The partial ratio is missed, against 43.9% of 29.481 mW in the power closing
run. The repairs raise the partial run by 1.33 mW and the full run by 1.65 mW.
In the partial run the tracker takes 3.679 mW against 3.048 (its sync history
and the window value table), the channelizer 4.707 against 4.177 (it takes the
THRESHOLD and PAYLOAD_SYMBOLS of all four channels with every sample), and the
dechirp and chip memory 0.26 mW more between them. The free-running network
takes 1.484 mW in the idle run, 4.8% of full load against the budget of 4%.
Nothing was changed for power in this run.

Not run
=======

* An ECO for the antenna net; the database stands as the ECO stage left it.
* ``signoff run --release``.
* Cases for design review N1 and N2 and for mutant 106.
