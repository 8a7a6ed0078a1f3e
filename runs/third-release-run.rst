==================
Third release run
==================

The run was made in two passes, each ``make signoff RECORD=1 THREADS=8`` in a
clean clone.

* First pass: a clone of commit 037da4d, from 16:12. While detailed routing
  ran, the clone was brought forward to commit d0e3cab, which changes only the
  ECO script: on a trial on the second release run's routed database, a
  placement estimate made ahead of the extracted wires had stopped the ECO
  round with EST-0104 (inconsistent parasitics state). Synthesis to detailed
  routing ran on 037da4d's scripts, the ECO rounds, views, sign-off and own
  checks on d0e3cab's. It ended at 19:52.
* Second pass: a clone of commit a6fc5dc, from 19:01, with the first pass's
  build copied in up to the routed database. a6fc5dc buffers SRAM outputs in
  the ECO's mend and takes the mend script out of the detailed routing stage's
  inputs, which never read it; the routing stage's input digest was rewritten
  for that list and the stage was not run again, so the ECO rounds started
  from the first pass's routed database. Commit 618f949, which adds only the
  goals row to the pending list, was pulled into the clone after the sign-off
  run had started. It ended at 21:12.

Changes from the second release run
===================================

* Synthesis keeps registers out of inferred tables' read ports (``-nordff``),
  and the dechirp holds only the upper seven bits of its last address, whose
  five low bits are always one (commit 92252d6). No register is listed under
  [[retimed]] any more. On the scan netlist of that commit
  ``signoff run --only rtl`` passed; with the table registers kept and only the
  last address listed, it stopped again with "nothing behind [[retimed]]
  changed in the random cycles (u_dechirp.load_done, u_dechirp.points_left[0],
  ...)".
* Wires are estimated from placement on with the fitted layer capacitances
  (0.148, 0.161, 0.156 and 0.181 fF/um on Metal2 to Metal5, with the
  platform's resistances). With the platform's Metal5 value (0.086 fF/um),
  global routing had read the 1.7 mm net on the route stage's worst path at
  half of its extracted 0.45 pF.
* Each clone that clocks registers serves up to 48 of them within 200 um and
  drives a gated tree: a buffer after the gate and one amid each group of at
  most eight registers. 1,665 clones (6,140 before), 3,802 buffers in gated
  trees, 76 tree buffers below the roots (355 before).
* The enables and test enables of the clones are buffered in trees by place
  (453 buffers on 430 nets), in place of the resizer's chains.
* The ECO rounds buffer the driver of each net that is over a slew or
  capacitance limit on the extracted wires, or size a small buffer up to
  ``sg13g2_buf_16``, in place of repair_design, which judges a net by its own
  estimate. From the second pass on, SRAM outputs are buffered too.
* SRAM clock pins are led by 0.2 ns (0.1 before).
* The project's clock check leaves antenna diodes out of the sinks and reads
  the extracted wires of a routed database.

Trials that decided these
=========================

* Global routing on the placed database of this flow with a gated tree below
  every clone read insertion 2.650 ns and skew 0.459 ns; with trees only below
  gates on the free-running tree and clones of six registers elsewhere, it
  read 2.551 ns and 0.509 ns unrepaired, with 5,164 clones and a free-running
  tree 2.8 times larger. The first was kept.
* An ECO trial with the new mend on the second release run's routed database
  took func setup endpoints from 406 to 18, slew pins from 128 to 0 and
  capacitance pins from 107 to 0 (that database's ``eco.txt``).

Flow (first pass; the second shares it up to detailed routing)
==============================================================

::

   stage        func setup   func hold   shift setup   note
   cts          -0.004 ns    +0.047 ns   +7.620 ns     1665 clones, 3802 gated tree buffers, 453 enable tree buffers
   grt          +0.012 ns    +0.050 ns   +7.684 ns     insertion 2.643 ns, skew 0.433 ns, overflow 0, no electrical miss
   route        -0.386 ns    -0.006 ns   +7.834 ns     0 router violations, 0 antenna nets
   first pass, eco round 1: func setup endpoints 88, hold 3+3, capacitance pins 14; mend 11 nets
               eco round 2: func setup 0, hold 0, capacitance pins 4; mend 1 net
               final: setup +0.003 ns, hold +0.050 ns, 3 capacitance pins (SRAM outputs, skipped by the mend)
   second pass, eco round 1: as the first, mend 14 nets (12 buffers, 2 sizes)
               eco round 2: func setup endpoints 2, capacitance pins 1; mend 1 net
               final: setup +0.009 ns, hold +0.050 ns, no slew or capacitance pin over (flow's eco.txt)

Sign-off, first pass
====================

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners::

   PASS  design, size, bench, placement, structure, antenna, grid, equiv, crossings, macros, coverage,
         parasitics, corners, clocks, constrained, exceptions, sdc, power, routing, mutants, gatesim,
         ir, rtl, lvs, drc
   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
                      u_working_banks.bank[0].memory.memory/A_DOUT[1] 69.26 fF (at most 64),
                      u_chip_memory.bank[3].memory.macro/A_DOUT[43] 67.66 fF (at most 64)
   FAIL  slack        fail pending/*: nothing fails under the pending row weipa_demod:slack: remove the row
   FAIL  goals        fail die_width_um/min: 2127.8 (at least 2128.8)
                      fail die_height_um/min: 3182.8 (at least 3186.5)
   N/A   lock (the clone has no locked folder beside it), frozen, rebuilt, levels, faults;
         record: 15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=85101 placed_cells=101929 utilisation_pct=56.85 power_mw=41.089
            setup_slack_ns=0.1517 hold_slack_ns=0.0612 ir_drop_pct=0.090 drc_violations=0
            clock_latency_ns=2.220 clock_skew_ns=0.425 port_skew_ns=0.182 clock_slew_ps=67.9
   SIGNOFF FAIL weipa_demod (not signed off): 25 passed; failed: slack, goals; open: electrical

DRC took 67 minutes; LVS and DRC ran with the SRAMs as black boxes, and DRC
did not check density.

Own checks, first pass
======================

::

   make clock    core_clk: registers 2.125 to 2.573 ns, insertion 2.573 ns (limit 2.7), skew 0.499 ns
                 (limit 0.6); every SRAM clock pin ahead of its earliest port register (extracted wires)
   make shift    PASS 8 chains flushed over 1637 cycles
   make check    floorplan targets met
   make xcheck   6025 core and 3012 fabric edges sampled after reset, 0 unknown outputs; XCHECK PASS
   make gating   10839 of 11041 flops behind a clock gate, 98.17 % (limit 90 %)
   make power    load     total mW   macro mW   cells mW
                 full       41.089      3.141     37.947
                 partial    22.346      0.262     22.084
                 idle        8.474      0.006      8.468
                 FAIL idle/full standard-cell power is 22.3%, over the limit of 15%
                 FAIL partial/full standard-cell power is 58.2%, over the limit of 45%

Sign-off, second pass
=====================

The same whole run on the second pass's final database::

   PASS  design, size, bench, structure, antenna, placement, crossings, grid, equiv, coverage,
         parasitics, electrical, macros, slack, corners, clocks, constrained, exceptions, sdc,
         power, routing, mutants, gatesim, ir, rtl, lvs, drc
   FAIL  goals        fail die_width_um/min: 2127.8 (at least 2128.8)
                      fail die_height_um/min: 3182.8 (at least 3186.5)
   N/A   lock (the clone has no locked folder beside it), frozen, rebuilt, levels, faults;
         record: 15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=85101 placed_cells=101938 utilisation_pct=56.85 power_mw=41.089
            setup_slack_ns=0.1586 (func, slow) hold_slack_ns=0.0612 shift setup +7.857 ns
            ir_drop_pct=0.090 drc_violations=0 clock_latency_ns=2.220 clock_skew_ns=0.425
            port_skew_ns=0.182 clock_slew_ps=67.9
   SIGNOFF FAIL weipa_demod (not signed off): 27 passed; failed: goals

The goals row reached the clone's pending list after this run had started, so
the run judged goals without it. ``signoff run --only goals`` afterwards took
the row (OPEN), but alone it measures none of the goals' figures, so the
whole run was not repeated with the row and its verdict with it is not
known; OPEN is expected.

Own checks, second pass
=======================

::

   make clock    core_clk: registers 2.125 to 2.573 ns, insertion 2.573 ns, skew 0.499 ns; every SRAM
                 clock pin ahead of its earliest port register (extracted wires)
   make shift    PASS 8 chains flushed over 1637 cycles
   make check    floorplan targets met
   make xcheck   XCHECK PASS
   make gating   10839 of 11041 flops behind a clock gate, 98.17 %
   make power    load     total mW   macro mW   cells mW
                 full       41.089      3.141     37.949
                 partial    22.346      0.262     22.084
                 idle        8.474      0.006      8.468
                 FAIL idle/full standard-cell power is 22.3%, over the limit of 15%
                 FAIL partial/full standard-cell power is 58.2%, over the limit of 45%

``make signoff`` ended with status 2, from the sign-off verdict (goals) and
the power ratios.


Diagnosis and what followed
===========================

* Setup and hold are met in sign-off. The route stage's -0.386 ns (from
  -3.064 ns) came with the fitted wire estimates and the enable trees, and the
  ECO rounds closed the rest.
* The two capacitance misses were SRAM outputs, whose limit is 64 fF; the
  mend had skipped nets driven by a macro. The second pass buffers them at
  the pin.
* The die is 2,127.84 x 3,182.76 um against the frozen 2,128.80 x 3,186.54
  um, because the floorplan derives it from the synthesized area at 53% and
  1.5:1, and the netlist of commit 92252d6 is smaller by a few cells. It is
  listed as the pending goals row; the floorplan is to take the frozen outline
  as given, which needs a run from the floorplan on.
* Power attempt 2 (gated trees below the clones): full load fell from 53.87 to
  37.95 mW, idle from 15.25 to 8.47 mW and partial from 38.63 to 22.08 mW of
  standard-cell power, but both ratios are still missed. In the idle run the
  free-running tree (trunk, taps, roots and their buffers) takes 5.34 mW, the
  gates on it 1.21 mW, the ungated flops 0.94 mW and the delay buffers
  0.63 mW; the limit is 5.7 mW. In the partial run the logic (5.24 mW), flops
  (4.87 mW) and gates (3.74 mW) stay high because the channelizer filters the
  whole stream and the tracker's gate stays open whatever the number of open
  channels.
* The record check wrote 15 figures to ``runs/signoff.csv``; the committed
  file is the second pass's.

Mutant survivors
================

The mutant check passes with 26 of 30 and 16 of 20. The survivors are the same
in this run as in the second release run; none has a better test yet:

* over all modules: the transform engine's ``in_flight`` without reset, the
  channelizer unit gate's test enable inverted (its clock only keeps running),
  a constant bit of the tracker's ``slot_down_index`` and a stuck bit of its
  scan index (both reorder work without a change the model predicts);
* in control logic: the dechirp's ``accept`` stuck at 1 as the load enable of
  ``read_channel``, ``flight_loaded != flight_tail`` stuck at 0 in the
  tracker's ``dechirp_loading``, the channelizer's ``issue_channel`` without
  reset, and the tracker's gate hold counter stuck counting down (its gate
  only stays open longer).

Picture
=======

``runs/weipa_demod_routed.png`` is drawn by ``make image-routed`` from this
run's routed database (before the ECO rounds), which both passes share.
