=====================================================
Fifth power attempt: unit gates and large leaf clones
=====================================================

This run lays out the RTL with unit gates for every unit of the core domain
and a request gate for each channel of the chip memory, on a clock tree whose
leaf gate clones each serve up to 64 registers within 600 um. It is the fifth
attempt at the power ratios. The release 1.0 run signs off but misses both
ratios (idle 16.9% and partial 57.1% of full load). The RTL and the scripts of
this run stay on the branch merged into the history at this record's commit
(commits 136260e to c650a5a), and main keeps those of release 1.0.

Cause of the partial ratio
==========================

The three-run power report of the release 1.0 run, regenerated with clock
power by gate depth (`release 1.0 power report <release-1.0-power.rst>`_),
shows where the partial run's 20.25 mW goes. Below the unit gates of the
channelizer and the tracker, the trees that feed their leaf gates (depth 1)
take 4.42 and 3.61 mW in the partial run, 98.7% and 89.4% of their full-load
power, because both unit gates stay open while one channel works: the
channelizer's for 95% of the partial run, since a sample comes every eight
cycles and its pipeline drains for 19, and the tracker's for 77%. The trees
below the leaf gates (depth 2) take only 34% and 45% of their full-load power
there. The release 1.0 tree cloned the channelizer's 62 leaf gates into 516
gates of at most 48 registers within 200 um, about seven registers each, so
the tree that runs in every cycle reached every group of registers.

In idle, the configuration registers (1.95 mW), the working banks (0.70 mW),
the chip memories (0.65 mW) and the link's core side (0.60 mW) hang on the
free-running network (depth 0), since they have no unit gate.

Trials at the tree and global route
===================================

Both changes were judged on the placement of this run's RTL before routing,
by the power estimate of the third root-gated trial: the sign-off power check
simulated the three bench runs on the tree stage's netlist, and their activity
was set in an OpenROAD session on the database with the typical corner's
Liberty and wires estimated from placement. The same estimate on the release
1.0 run's final database gives 57.7% and 17.3% against the sign-off check's
57.1% and 16.9%, so it reads the partial ratio about 0.6 points high.

.. list-table:: Power estimates (typical corner, standard cells)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Database
     - Full (mW)
     - Partial
     - Idle
     - Channelizer depth 1, full and partial (mW)
     - Tracker depth 1, full and partial (mW)
     - Clock gates
   * - Release 1.0 run, final
     - 36.90
     - 57.7%
     - 17.3%
     - 4.91, 4.84
     - 4.12, 3.69
     - 1,637
   * - Unit gates, clones of 48 within 200 um, after the tree
     - 34.83
     - 49.1%
     - 5.1%
     - 4.20, 4.14
     - 3.99, 3.57
     - 1,512
   * - Unit gates, clones of 64 within 600 um, after the tree
     - 29.81
     - 44.8%
     - 5.6%
     - 2.18, 2.17
     - 2.74, 2.46
     - 585
   * - Same, global route
     - 29.90
     - 44.7%
     - 5.5%
     - 2.18, 2.17
     - 2.76, 2.48
     - 585

The unit gates take the idle run from 6.37 to under 2 mW. With the smaller
clones the partial run still reads 49.1%, since the channelizer's and the
tracker's depth-1 trees are hardly smaller. With 64 registers within 600 um,
the most that a gated tree of one buffer level takes, the tree stage made 215
clones instead of 1,142, and those depth-1 trees take half the power. The
registers' gated trees reach further, but they run only while their leaf gate
is open. The first trial's global route was stopped once the second's estimate
was in.

Run
===

A clean clone of commit 136260e (the RTL of commit a05b37d brought back, and
the scripts that find unit gates by name) ran ``make views THREADS=10`` on an
empty build folder from 14:00, and was stopped during global routing once the
second trial's estimate was in. This run's clone took that build's stages up
to placement, whose inputs are its own, and ran ``make grt THREADS=10
CTS_GATED_SPREAD=600 CTS_GATED_FANOUT=64`` from 14:12. Commit ed15043 made
those limits the defaults. The clone was brought to commit 4e54185, which
holds it, and ``make views THREADS=10`` took the build on from the fill stage
at 14:50, keeping the earlier stages, whose inputs had the same content. At
16:30 the clone was brought to commit c650a5a, which adds the assertion
``link_cut_covered`` and the pending list's tool row. Synthesis ran again and
gave a netlist of the same SHA-256, so no later stage changed. The two parts
of ``make signoff RECORD=1`` then ran side by side from 16:31: ``signoff run
signoff/weipa_demod.toml --record``, and the own checks with the target's make
line, at THREADS=10.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          -0.480 ns    +0.047 ns   +7.481 ns     215 leaf gate clones, 14 unit gates
   grt          -0.006 ns    +0.050 ns   +6.397 ns     overflow 0; insertion 2.544 ns, skew 0.468 ns
   route        -0.414 ns    -0.069 ns   +6.184 ns     0 router violations, 0 antenna nets (extracted)
   eco round 1: func setup endpoints 35, hold 20 + 20, SRAM outputs over limit 7, early SRAM
                clock pins 0, port registers of late SRAM clock pins 32, slew pins 10,
                capacitance pins 22; one balancing buffer ahead of each of those 32
                registers (chip memory banks 0 and 2), 28 nets mended (11 buffers
                resized, 17 inserted), 222 hold buffers
   eco round 2: func setup endpoints 4, hold 7 + 7, SRAM outputs 0, port registers of late
                SRAM clock pins 1; one balancing buffer, 88 hold buffers
   final        -0.085 ns    +0.028 ns   +7.259 ns     on the flow's own extraction

After the tree the worst path ran through a chain of 45 single-load
``sg13g2_buf_1`` that the setup repair had strung into a tracker leaf gate's
enable, whose clone now sits earlier in the clock; global routing's repair
brought it to -0.006 ns. At global routing two chip memory clock pins came
0.003 and 0.025 ns after their earliest port register, which the ECO rounds'
new mend answered by delaying the port registers.

Mutants
=======

On this RTL the sign-off mutant check catches 25 of 30 mutants of the 'all'
draw, against a bar of 26, and 16 of 20 of the control draw (1 proved
equivalent, 1 set aside), against 14. Four of the five survivors of the 'all'
draw are those of the release 1.0 run under other numbers (bench review):
the engine's in-flight shift without reset (6), bit 0 of the allocation value
of ``slot_down_index`` (19), bit 4 of ``scan_index`` in its wrap (29), and a
clock gate's test enable (13), inverted at the channelizer's datapath gate in
the release 1.0 run and stuck at 1 at chip memory request gate 0 here. The
fifth is new:

* 21 inverts the open packet in the link gate's cut term (``discard_next``).
  The term is covered by the tracker word and reply terms whenever a packet
  is open (specification, Link gating), so the mutant only adds edges of the
  link gate while no packet is open, which every register below the gate
  ignores. In the twelve bench runs of a probe build, before the assertion
  below was added, a packet was open with the link otherwise quiet on no core
  edge, and with the mutant made by hand reset_fabric set the discard flag on
  the same 71 edges as the RTL and passed.

A new check of the reset sweeps was written for it first: the first outbound
word after each reset must start a packet. It fails reset_fabric on a copy
whose discard flag is held at 0 (81 of 96 resets followed by a word that
starts no packet), where the former bench skipped the words of a cut packet,
but it cannot fail on mutant 21.

The check's help says that a mutant which a proof shows to change no output
is replaced, which covers a power-saving enable whose extra loads nothing
uses, and that one still undecided after about a minute is a survivor. Each
proof runs under ``prlimit --cpu=20``, at patience 4 and also at patience 16
in a trial run, so the time-out is not multiplied by patience as the help says
of every tool's time-out. The proofs of 13 and 21 end at that limit with empty
logs. The branch's pending list (commit c650a5a) holds the item as a 'tool:'
row, and two own checks stand in for those proofs:

* ``make unit-gates`` fails in 12 of 12 runs on a copy whose request gate 0 has
  its test enable at 1 ("chip memory channel 0 clock pulsed 2 edges after its
  last activity").
* The assertion ``link_cut_covered`` (``discard_next`` implies ``word_next`` or
  ``reply_next``) holds in all twelve runs of the sign-off bench on the RTL,
  and fails reset_fabric on a copy with the open packet inverted in the cut
  term.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners, in the clone of commit c650a5a, from 16:31 to 17:29::

   PASS  lock, design, size, bench, placement, structure, antenna, grid, macros, parasitics,
         slack, corners, coverage, constrained, exceptions, sdc, power, routing, equiv,
         gatesim, ir, rtl, lvs, drc, goals
   FAIL  crossings (4 of 7), electrical (13 of 19), clocks (14 of 16)
   OPEN  mutants (1 of 2: all 25 of 30 against 26; control 16 of 20)
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written, not compared
   figures: synth_cells=91349 placed_cells=106143 utilisation_pct=56.68 die_area_um2=6783506
            setup_slack_ns=0.146 hold_slack_ns=0.058 power_mw=30.863 ir_drop_pct=0.113
            drc_violations=0 clock_latency_ns=2.241 clock_skew_ns=0.467 port_skew_ns=0.185
            clock_slew_ps=208.6 wire_length_um=5778210 lines 99.45%, branches 99.01%
   SIGNOFF FAIL weipa_demod: 25 passed; failed: crossings, clocks, electrical; open: mutants

Setup and hold pass in both modes at all corners (+0.146 ns and +0.058 ns),
and DRC (58 minutes), LVS, IR drop, the gate-level runs and the RTL comparison
pass. The layout has 106,143 placed cells against 106,940 in the release 1.0
run, and 5.778 m of wire against 5.907 m.

Three checks fail on this layout and its RTL, each with a cause that the next
attempt has to remove:

* Crossings (4 of 7). The link gate's cut term (``discard_next``) takes the
  fabric port reset from ``data_next`` of its two-flop synchronizer in the
  core domain, which for two stages is the first stage itself, so
  ``u_fabric_if.fabric_reset_sync.first_stage`` feeds ``link_enable`` as well
  as the next stage. The check fails that synchronizer under both
  ``core_rst_n`` entries. The same RTL keeps the top bit of each FIFO write
  pointer once, under its binary name (``write_binary[3]``), as synthesis does
  for the read pointers, and those two crossings have no ``[[crossing]]``
  entry yet. The first is a fault of the RTL. Since the cut term is covered by
  the tracker word and reply terms whenever it is high (``link_cut_covered``),
  it can be left out, or taken from the synchronizer's output.
* Electrical, fanout (6 items, one fault): ``core_clk_trunk_80`` and
  ``core_clk_trunk_86`` drive 9 pins against 8. Each is a line buffer of a
  rib that drives the roots of one tap directly and the next line buffer:
  ``core_clk_trunk_80`` drives the eight roots of tap 63, and
  ``core_clk_trunk_86`` five roots of tap 68 and three balancing buffers. With
  the 14 unit gates a tap can have eight roots, one for each depth and
  network, and its line buffer then drives nine pins.
* Clocks, slew (2 items): 5 of 11,327 clock pins exceed 150 ps at the
  typical corner, the worst 208.6 ps at
  ``u_config_regs.write_remaining[2]``, below a leaf gate clone of the
  configuration registers. That clone drives one ``sg13g2_buf_8`` whose net
  holds 15 loads (its registers and the router's antenna diodes) spread over
  507 um. The gated tree groups a clone's registers by count alone, so with
  clones of up to 600 um a group of eight can span most of that.

The mutant check stands open on the tool row of this run's pending list (25
of 30 in the 'all' draw, below).

Own checks
==========

The own checks of ``make signoff`` ran beside sign-off from 16:31 to 16:56::

   make clock    core_clk: registers 2.091 to 2.590 ns, SRAM clock pins 2.128 to 2.350 ns,
                 insertion 2.590 ns (limit 2.7), skew 0.499 ns (limit 0.6): pass
                 every SRAM clock pin ahead of its earliest port register (extracted wires)
                 worst unit gate enable setup slack +2.161 ns (u_chip_memory.output_gate)
   make shift    PASS 8 chains flushed over 1672 cycles
   make check    floorplan targets met
   make xcheck   XCHECK PASS
   make gating   11219 of 11325 flops behind a clock gate, 99.06 % (limit 90 %)
   make power    idle/full 5.2% (limit 15%), partial/full 44.2% (limit 45%): pass
   make service  FIGURE service_missed_windows 0, BENCH PASS
   make sf12-pair        d = 400 passes, d = 460 fails (listed miss, design review V2)
   make sf12-search      BENCH PASS
   make threshold-late   BENCH FAIL (listed miss, design review V1)
   make unit-gates       12 runs pass, with the checks of the 14 unit gates

The worst unit gate enable has 2.16 ns of slack, so the gates at the roots of
their subtrees meet setup with room. The chip memory clock pins lead their
earliest port registers by 0.03 to 0.14 ns after the ECO rounds' mend.

Power
=====

``make power`` ran the sign-off power check on the final database in the three
bench runs, and ``make power-report`` summed them by unit, cell kind and gate
depth (`three-run power report of this run <unit-gate-trial-power.rst>`_,
generated)::

   load     bench run         length ns   total mW   macro mW   cells mW
   full     test=workload       1149034     30.863      1.951     28.912
   partial  test=partial        1107477     12.888      0.104     12.784
   idle     test=idle            253554      1.516      0.006      1.510
   idle/full 5.2% (limit 15%), partial/full 44.2% (limit 45%)

Both ratios are met on this layout, against 16.9% and 57.1% of 35.458 mW in
the release 1.0 run. Full-load standard-cell power fell by 6.5 mW and the
macros' by 1.2 mW, since the working banks' SRAM clocks now stop with their
unit gate. The estimate at global routing (44.7% and 5.5%) read both ratios
about half a point high, as on the release 1.0 database.

.. list-table:: Against the release 1.0 run (standard cells, mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Release 1.0, full
     - Release 1.0, partial
     - This run, full
     - This run, partial
   * - Channelizer, depth 1
     - 4.474
     - 4.415
     - 1.959
     - 1.950
   * - Tracker, depth 1
     - 4.030
     - 3.605
     - 2.722
     - 2.446
   * - Configuration registers
     - 2.273
     - 1.943
     - 1.639
     - 0.433
   * - Clock buffers and inverters
     - 13.959
     - 10.980
     - 9.278
     - 5.444
   * - Clock gates
     - 2.843
     - 2.205
     - 1.021
     - 0.652
   * - All standard cells
     - 35.458
     - 20.251
     - 28.912
     - 12.784

The margin on the partial ratio is 0.8 points. The channelizer's depth-1 tree
still runs in 99.5% of the partial run's cycles, and the tracker's in 89.9%,
and they take 4.40 of its 12.78 mW. The free-running network takes 1.311 mW in
the idle run, 4.5% of full load against the specification's budget of 4%:
0.852 mW in 84 buffers of the spine and ribs, 0.398 mW in 106 ungated flops
and 0.061 mW in the clock pins of 45 unit gates and clones.

What the next attempt needs
===========================

* The link gate's cut term must not read the first stage of the fabric reset
  synchronizer. It is covered by the tracker word and reply terms whenever it
  is high, so it can be left out, or taken from the synchronizer's output one
  edge later. Mutant 21 lies in that term. The two ``write_binary[3]``
  crossings need entries like those of the read pointers.
* A tap with eight roots needs a buffer of its own below the line buffer, so
  that no line buffer drives more than eight pins.
* The gated tree of a large clone must group its registers by place as well
  as by count, with a second buffer level where more than eight groups result,
  so that clock slew stays within 150 ps.
* The partial ratio has 0.8 points of margin, and the free-running network is
  0.5 points over its budget. The channelizer's depth-1 tree, which runs
  whenever a sample is in its pipeline, is the largest part left.

Not run
=======

* The equivalence proofs of mutants 13 and 21 with a longer limit, since the
  limit is the sign-off tool's.
* The layout was not repaired by ECO for the fanout and slew failures, since
  the crossing fault needs an RTL change and a new layout in any case.
* Only the worst slew pin and the two fanout pins were traced, on the final
  database.
