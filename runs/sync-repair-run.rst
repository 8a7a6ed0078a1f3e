=================
Sync repair run
=================

This run repairs the design of the layout repair run (design commit 7f22eb1)
for a dropped sync window, for window values after two changes, and for the
partial power and the antenna net of that run's layout (design review X1 to
X4), and lays the repaired design out from synthesis. Its design is that of
commit a4ba3e8. Its first layout did not get past global routing; the second,
with the flow of commits 85d2f01 to dffbe80, was routed, repaired by the ECO
and late ECO stages and run through the whole sign-off: SIGNOFF FAIL (26 checks pass; rtl and antenna fail; size is open).

Changes after the layout repair run
===================================

* Sync (commit 71d84bd). The slot keeps the run of sync windows that share
  one down-chirp tone, (bin + j N/2) mod N within a bin, and the strongest
  window. The first window of the strongest window's run places the boundary,
  on the nearest symbol boundary when it is as strong as a window wholly
  inside the down-chirps (16 m_w >= 13 m_max) and on the first boundary at
  or after its start otherwise. A dropped window neither breaks nor extends
  the run. The sync timeout judges the strongest magnitude (X1, N1, N6).
* SF12 reservation (commit 71d84bd). A slot's distance is taken from 16 bits
  of the counts and saturates at 8,191 chips (X1).
* Window values (commits 71d84bd and a4ba3e8). Each channel keeps four value
  sets. A job takes its window's values by the window's end in the cycle
  after its issue and carries them to its result, and the tenth sync window
  takes its floor in the cycle after its generation (X2).
* Power (commits 41cb4a3, 689c432, eefb499, 83c3cfa and f7e91a1). The
  channelizer takes a channel's FREQUENCY, SF mask, THRESHOLD and
  PAYLOAD_SYMBOLS only with a sample taken while the channel is enabled, and
  loads its chip flags and port registers only when they change. The tracker
  loads the head window's THRESHOLD only when it changes, and the pending
  counts and suspensions of a channel's entries and the states of the slots
  as groups on enables taken from registered state, so that 39 of its 4,623
  flops stay behind its unit gate alone, against 324 of 3,859 (X3).
* Clock tree (commit 8b4cea6). The free-running tap roots that drive at most
  CTS_CLUSTER_SIZE sinks are buf_8, not buf_16. Re-running the clock tree
  stage of the layout repair run's placement with this change and summing
  the free-running network's power in OpenROAD with only the clocks
  toggling gave 1.417 mW against 1.545 mW for the same method on that run's
  tree (its idle power run gave 1.484 mW).
* Antenna rounds (commits 099f181 and 7edac6d). A pin that the previous diode
  round left over a rule gets a larger buffer, or a buffer of its own, in the
  same round, and its nets are routed again. The ECO stage counts the final
  antennas before its extraction, which drops the router's patches. On a copy
  of the layout repair run's final database, one such round took
  core_clk_trunk_41_net from a ratio of 347.71 to 2.33, but a fresh detailed
  route of the clock trunks left four other clock nets over the rules on
  Metal5 and cost about 90 ps of hold. That trial ran outside make, and no
  layout of the current design reached the antenna rounds.

Cases added: sync_drop, values_twice_payload, values_twice_threshold,
values_pending and values_pending_four (X1, X2), pending_pair (for a
surviving mutant). Each of the first four fails on commit 7f22eb1 and passes
on commit 71d84bd and later; values_pending_four fails on the current design
as the four-set limit says and stays a listed miss.

Flow
====

The first attempt (commit 8b4cea6, ``make final THREADS=10`` from an empty
build folder at 22:08) placed with a worst slack of -0.606 ns (TNS -31.7 ns),
on the lookup of the tenth sync window's floor fanning out to eight slots,
the finish comparisons and the lookup at the issue. Commit a4ba3e8 registers
those lookups and comparisons, and its run (``make grt THREADS=10``, from
22:43) gave::

   stage        func setup   func hold   shift setup   note
   synthesis    -            -           -             104,231 cells, 1.491 mm2; 58.3% of the core stitched
   place        -0.098 ns    -           -             TNS -0.120 ns; 60% utilisation
   cts          -0.770 ns    +0.045 ns   +5.954 ns     62%; worst search_suspend from config active_enable
   grt          -            -           -             GRT-0116: overflow 117 after 148 iterations

Global routing at PLACE_DENSITY 0.60 did not clear its overflow: after five
congestion iterations it stood at 2,058 (Metal2 937, Metal4 1,098), most of
it in one area of about 600 by 400 um (x 800 to 1,400 um, y 2,200 to
2,600 um) whose nets belong to the tracker and the transform engine, and
after 148 iterations at 117 (Metal2 25, Metal4 80). The layout repair run
reached no overflow after seven. The repaired netlist is 5.2% larger
(1.491 mm2 against 1.417), and the placement fills 60% of the core against
58%, at the same density target, which leaves the placer no room to spread
the tracker. A placement at PLACE_DENSITY 0.66 (``make grt PLACE_DENSITY=0.66 THREADS=8``
in a worktree of commit f95d8b8, whose RTL and flow are those of a4ba3e8,
from the stored synthesis and floorplan, at 00:04) judged this at global
routing::

   stage        func setup   func hold   note
   place        +0.002 ns    -           60% utilisation, routability congestion 1.117
   cts          -0.055 ns    +0.050 ns   shift setup +6.758 ns
   grt, first   -6.360 ns    -1.217 ns   overflow 0 after the first global route, before the
                                         stage's clock balancing and repair; core_clk insertion
                                         4.263 ns and skew 2.042 ns (arrivals 2.186 to 3.775 ns)

The overflow clears at the higher density, and the clock tree stage's timing
improves, but after global routing the clock reads 1.46 ns later than the
layout repair run's 2.804 ns at the same point. The stage's clock balancing
and its two repair rounds had not ended after 70 minutes and were stopped, so
its repaired figures are not known, and PLACE_DENSITY stays at 0.60 in the
Makefile.

Second layout run
=================

The flow changes of commits c2daf92 to 85d2f01 (RTL unchanged since a4ba3e8)
were judged on the stored placements of both densities, each from the
clock tree stage in a worktree of its own at THREADS=7 (``make grt``, then
``make final THREADS=10`` at density 0.60, which stopped in the route
stage), while reading the paths, the
congestion report and the routes of the clock nets:

* Rebuffer chains. The clock tree stage's -0.770 ns at density 0.60 was not
  the logic of search_suspend: setup repair had strung 40 single-load
  ``rebuffer*`` cells within 33 by 23 um on its side input, 4.5 ns of
  delay. Without them the path had +3.751 ns of setup slack and +0.326 ns of
  hold slack at the fast corner (a session on the stage's database). Timing
  repair in both modes is now one procedure (``flow/scripts/repair.tcl``):
  after it, a chain of three or more such cells that lies bunched (under
  10 um of bounding box a cell) keeps its first cell, which parts the load
  from the driver, and loses the rest, and both modes are repaired once more
  without new buffering. The first form, which removed whole chains, left
  -0.919 ns after that repair at global routing against -0.079 ns before,
  and was replaced. With the final form the clock tree stage reads -0.022 ns
  (116 cells removed).
* Global routing. In the first layout's route at 0.60 the overflow sat in a
  strip about 15 um tall at x 1,800 to 2,070 um, y 1,764 um, in the
  tracker's column beside working bank 1, where up to 38 nets crossed a cell
  of 15 vertical tracks, 10 of them gated-tree clock nets, which are held to
  Metal4 and Metal5. In its trial at 0.66 the route was clear, but 24 clock
  nets, most of them gated-tree nets of the tracker, took routes of three to
  ten times their bounding box; one, of 400 um, went past x = 1,080 um and
  clocked 32 registers at 4.263 ns. Two other cures were tried and dropped:
  nets set to signal nets after a first route were clock nets again after
  the next one, and all clock nets on Metal2 to Metal5 put 3,935 registers
  past 2.8 ns (a trial on the earlier tree at 0.66). The fix gives vertical
  room where it is short: Metal4 keeps all its tracks (adjustment 0.0, from
  0.15) and Metal2 gives signals a tenth more (0.55, from 0.65). The first
  global route then ends with no overflow after 9 iterations in 2 minutes at
  both densities, against 148 iterations and overflow 117 at 0.60, and
  leaves 3 clock nets over twice their bounding box (report
  ``grt_clock_detours.txt``).

At density 0.66 the stage's first repair round ended at -1.799 ns on the
enable of a tracker clock gate whose gated net had detoured, so density
0.60, the Makefile's, was kept.

At density 0.60 the run gave, from the stored placement of commit a4ba3e8
(``make grt THREADS=7`` with the flow of commit 85d2f01; then the route stage
and the ECO stage by ``make final THREADS=14`` with the flow of commit
bd1cad9 from the stored global route, and the late ECO stage by ``make late
THREADS=14`` with the flow of commit dffbe80), on the flow's own extraction
after routing::

   stage        func setup   func hold   shift setup   note
   place        -0.098 ns    -           -             stored placement of commit a4ba3e8; 60% utilisation
   cts          -0.022 ns    +0.045 ns   +5.954 ns     62%; 295 gate clones, 2,858 gated-tree buffers, 14 unit gates
   grt          -0.407 ns    -0.034 ns   +6.128 ns     overflow 0; insertion 2.654 ns, skew 0.601 ns;
                                                       worst a nand4_1 with a 0.116 pF wire to tracker_enable
   route        -1.145 ns    -0.193 ns   +6.275 ns     0 router violations after 6 iterations; antenna nets 75,
                                                       7 after round 1 (136 diodes), 0 after round 2 (13 diodes,
                                                       two gates enlarged); TNS -82.651 ns; shift hold -0.044 ns
   eco          -0.410 ns    -0.021 ns   +6.275 ns     two rounds: 36 and 2 nets over a slew or capacitance
                                                       limit mended, 265 and 56 hold buffers, 17 SRAM port
                                                       registers balanced; 50 failing setup endpoints; antenna 0
   late         -0.207 ns    +0.036 ns   +6.275 ns     11 weak drivers buffered, 249 hold buffers; 3 failing
                                                       setup endpoints (TNS -0.588 ns); antenna nets 0; 62%

The first run of the route stage (flow of commit 85d2f01) had stopped in its
second antenna round: check_placement after the gate enlargement's
legalisation found one cell off its sites (DPL-0006, DPL-0033). The cause,
read in a session on that run's stored fill database, was the buffer that
the enlargement put ahead of u_channelizer.chip_i[3]/D: insert_buffer appends
a number to the name it is given, so the lookup by that name found nothing,
and the buffer was locked with the unchanged cells instead of being
legalised. Commit bd1cad9 takes the cell from insert_buffer's return value;
in the same session the insertion then legalised and check_placement passed,
and in the rerun the round ended with no router violations and no net over
the antenna rules.

Detailed routing (09:47 to 10:28, both antenna rounds included) again
reported 14,680 violations after its first iteration and none after its
sixth. The routed worst paths were weak gates on long wires: a nand4_1
driving 0.141 pF (2.04 ns) into tracker_enable (-1.145 ns) and an inv_1
driving 0.319 pF (1.37 ns) into the enable of clock gate _154447_
(-1.002 ns). The ECO stage's setup repair on extracted wires only resized
gates: its buffering failed on every routed net (RSZ-0075, makeBufferedNet
failed), so the two rounds (10:33 to 12:09) left -0.410 ns. The late ECO
stage (``flow/scripts/eco_late.tcl``, commit dffbe80) runs one more round on
that result in which every output on the 500 worst failing setup paths whose
stage takes over 0.5 ns into over 40 fF first gets a buf_8 beside it (or a
small buffer becomes a buf_16); on the route stage's database this picks 52
drivers, on the ECO stage's 11. The late round (12:15 to 13:10) left three
endpoints, the enables of clock gate _154528_ and two of its clones: a path of
about 40 gates of the tracker from u_packet_tracker.grid_channel[0]
(clocked at 2.347 ns) into gates clocked at 1.688 ns, -0.207 ns on the
flow's extraction. Sign-off's slack check, on its own extraction, passes
(below).

Sign-off
========

``signoff run signoff/weipa_demod.toml --record -j 10`` whole, both modes,
all corners, in a clean clone of commit dffbe80 with the locked limits beside
it, on the late ECO stage's database and its GDS (``make gds views``), from
13:16::

   PASS  lock, design, bench, structure, placement, grid, crossings, coverage, macros,
         parasitics, electrical, slack, corners, clocks, exceptions, constrained, sdc, power,
         lvs, ir, routing, equiv, gatesim, mutants, drc, goals
   OPEN  size      cells: 96730 cells (at most 46500), buffers and ties aside; 31000 planned
   FAIL  antenna   pending/nets: nothing fails under the pending row weipa_demod:antenna:nets:
                   remove the row
   FAIL  rtl       registers: 843 of 14218 registers' next states differ from the RTL
                   (u_transform_engine.twiddle_table.phase_held[0] to [2], dechirp_job_channel,
                   u_packet_tracker.issued_channel and 838 more); macros: 4 of 2408 macro
                   inputs differ (u_chip_memory.bank[0] to [3] A_CLK)
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written, not compared
   figures: synth_cells=104223 placed_cells=124380 utilisation_pct=62.0 setup_slack_ns=0.068
            hold_slack_ns=0.063 power_mw=33.099 ir_drop_pct=0.114 drc_violations=0
            clock_latency_ns=2.335 clock_skew_ns=0.460 port_skew_ns=0.148 clock_slew_ps=82.9
            wire_length_um=6843815 exceptions=17
   SIGNOFF FAIL weipa_demod (not signed off): 26 passed; failed: rtl, antenna; open: size
   (83 min 56 s in all; the DRC check took 5,022 s of it beside the others)

The block is not signed off. Setup and hold pass in both modes at all
corners on sign-off's extraction, where the flow's own extraction read
-0.207 ns of setup at three clock gate enables; the two extractions were not
compared further. The antenna check found no net over a rule and failed only
because the pending row of the layout repair run's net was still listed;
with the row removed (commit 33a5c7a), ``signoff run --only antenna`` on the
same database gives PASS. The rtl check fails: 7 registers
(u_transform_engine.twiddle_table.phase_held[0] to [2],
u_transform_engine.phase_step, dechirp_job_channel,
u_packet_tracker.issued_channel, u_packet_tracker.issued_end) have a next
state different from the RTL's, 836 registers are not matched, most of them
in the tracker, and the A_CLK inputs of the four chip memory
SRAMs differ; the clock tree drives those from clones of the chip memory
request gates, which the check lists among 36 registers of the final
netlist without a partner, and it lists 54 registers of the RTL without one.
The equiv check (final netlist against the synthesized one) and the 24
gate-level runs pass. The transform engine's RTL and the synthesis script
are those of the layout repair run, whose design passed this check. Read in
the synthesized netlist: synthesis merged registers of equal next state that
the sync repair added, so one flop (instance
u_packet_tracker.issued_channel[0]) drives dechirp_job_channel[0] and
another (u_packet_tracker.dechirp_job_tag[13]) drives
dechirp_job_channel[1], and the check lists dechirp_job_channel[1] both as
only in the RTL and as only in the final netlist. Whether that is the whole
cause was not found in this run; ``signoff/pending`` lists both items. The
mutant check numbers the survivors 6, 13, 19, 28, 110, 112 and 113 in this
draw (105 set aside by rule and redrawn); 110 and 112 are the request gate
reset term and ``flight_loaded != flight_tail`` of the table below, there
numbered 109 and 111.

Own checks
----------

Beside the sign-off, on the same database and the flow's extraction
(``make -k clock shift check xcheck gating test-enables pointer-bound`` with
the late ECO stage's database and SPEF, ``make power``, ``make
power-report``, and the long bench runs of ``make signoff``)::

   make clock        core_clk: registers 2.203 to 2.706 ns, SRAM clock pins 2.206 to 2.569 ns;
                     insertion 2.706 ns (limit 2.7): FAIL; skew 0.503 ns (limit 0.6);
                     every SRAM clock pin ahead of its earliest port register;
                     worst unit gate enable setup slack +2.925 ns (u_channelizer.unit_gate)
   make shift        PASS, 8 chains flushed over 2,029 cycles
   make check        pass (stitched database)
   make xcheck       XCHECK PASS: 6,025 core and 3,012 fabric edges after reset, 0 unknown outputs
   make gating       14,072 of 14,178 flops behind a clock gate, 99.25% (limit 90%)
   make test-enables 724 of 724 clock gates take their test enable from scan_enable through buffers
   make pointer-bound  8 core-launched bits in each mode, bound 8.000 ns, worst delay 0.514 ns: pass
   make power        full 33.099 mW (cells 31.163), partial 14.159 (14.056), idle 1.626 (1.621);
                     idle/full 5.2% (limit 15%), partial/full 45.1% (limit 45%): FAIL
   make power-report free-running clock network 1.447 mW in idle, 4.6% of full load (budget 4%)
   make service      MISSED_WINDOWS 0, BENCH PASS
   make sf12-pair    d = 400 BENCH PASS; d = 460 BENCH FAIL (MISSED_WINDOWS register reads 1), listed
   make sf12-search, threshold-late, pending-search, pending-slot, sf12-grid, search-order,
   sync-drop         BENCH PASS each
   make unit-gates   12 runs, none fails

The power report is ``runs/sync-repair-run-power.rst`` (generated by ``make
power-report``). The tracker keeps 77.4% of its full-load power in the
partial run (3.802 of 4.911 mW) and the channelizer 48.3% (4.408 of 9.132
mW); the free-running network's 99 clock buffers and inverters take
0.980 mW of its 1.447 mW.

Before the layout
-----------------

The checks that need no layout ran first. ``.ci/run`` on a clean clone of
commit 8d901d5 with an empty HOME (``signoff run signoff/weipa_demod.toml
--only lock,design,bench,mutants,coverage``, then the flow through global
placement and scan stitching with make check, the early check, make
test-enables and make pointer-bound) passed in 29 min 28 s on a loaded
machine, exit 0::

   N/A   lock         run outside the folder that holds the locked limits
   PASS  design       14 of 14 items
   PASS  bench        16 of 16 items, 71 s
   PASS  coverage     lines 99.58%, branches 99.06%
   PASS  mutants      26 of 30 (86.7%), 17 of 20 control (85%), 883 s
   make check        8 chains of 1,772 and 1,773 flops, 14,178 of 14,178 scan flops;
                     utilisation open (pending list)
   make test-enables 412 of 412 clock gates take their test enable from scan_enable
   make pointer-bound  8 core-launched bits in each mode, bound 8.000 ns: pass

and ``signoff run ... --only size`` on the synthesized netlist of commit
a4ba3e8: 96,730 cells without buffers and ties (104,220 in all) against at
most 46,500, open on the pending list.

Mutants 27, 90 and 94 survived the first runs of this RTL's draw, and the
pending_pair, restart_pending and sync_holdoff cases catch them (TRANSFORMS
49 for 53; MISSED_WINDOWS 1 for 0 and TRANSFORMS 37 for 36; TRANSFORMS 19 for
20). The survivors left:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - What is known
   * - 6
     - Transform engine ``in_flight`` without reset
     - All zeros seven edges into any legal reset, which lasts at least 8
       ``core_clk`` cycles (bench review record).
   * - 13
     - The test enable at pin SCE of ``config_gate.gate_cell`` stuck at 1
     - Only the unit clock changes, which ``make unit-gates`` checks.
   * - 19
     - Bit 0 of the allocation value of ``slot_down_index``
     - Replaced by the first sync result above 0, and a slot without one
       times out without reading it.
   * - 28
     - The scan wraps at 64 entries instead of 40
     - Only the start of a job moves, by up to 24 cycles. Job-start traces of
       the pending_slot, held_pair, pending_search, sustained and service
       cases with and without it differ in start times and order but in no
       output, and a sweep of loads found no case that shows it.
   * - 109
     - The reset term of chip memory channel 0's request gate enable stuck
       at 1
     - By reading, only that channel's memory clock runs on; no case shows
       it.
   * - 111
     - ``flight_loaded != flight_tail`` of ``dechirp_loading`` stuck at 0
     - A RELEASE that kills the only other candidate in the issue cycle of a
       held start may show it (found by reading); no case reaches it.
   * - 113
     - The channelizer's ``issue_channel`` without reset
     - Not analysed.

Not run
=======

* ``signoff run --release``.
* A comparison of the flow's extraction with sign-off's on the three paths
  that differ in sign.
* A search for the cause of the rtl check's failure beyond the reading above.
