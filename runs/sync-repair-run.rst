=================
Sync repair run
=================

This run repairs the design of the layout repair run (design commit 7f22eb1)
for a dropped sync window, for window values after two changes, and for the
partial power and the antenna net of that run's layout (design review X1 to
X4), and lays the repaired design out from synthesis. Its design is that of
commit a4ba3e8. Its first layout did not get past global routing; the second,
with the flow of commit 85d2f01, was routed, but its ECO stage and the
sign-off of its layout have not run, and neither has make power: its route
stage stopped in its second antenna round.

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
0.60, the Makefile's, was kept. The run at 0.60 gave::

   stage        func setup   func hold   shift setup   note
   place        -0.098 ns    -           -             stored placement of commit a4ba3e8; 60% utilisation
   cts          -0.022 ns    +0.045 ns   +5.954 ns     62%; 295 gate clones, 2,858 gated-tree buffers, 14 unit gates
   grt          -0.407 ns    -0.034 ns   +6.128 ns     overflow 0; insertion 2.654 ns, skew 0.601 ns;
                                                       worst a nand4_1 with a 0.116 pF wire to tracker_enable
   route        -            -           -             0 router violations after 6 iterations; antenna nets 75,
                                                       7 after round 1; round 2 stopped the stage (DPL-0033)

Detailed routing (``make final THREADS=10`` from 07:03, its route stage from
07:08) ended with no violations after six iterations at 08:03. The route
stage's first antenna round inserted 136 diodes and took the nets over the
rules from 75 to 7 with no router violations after its reroute. The second
round inserted 13 diodes, gave u_channelizer.chip_i[3] a buf_8 ahead of its
D pin and place23770 a buf_8 for its buf_1 (the stuck pins of round 1, at
1.13 and 1.40 times their limits), and then stopped the stage at 08:19:
check_placement after the legalisation of those two cells found one cell off
its sites (DPL-0006, then DPL-0033). The stage writes its database only at
its end, so no routed database of the current design was kept, and its
routed timing was not read. This is the first run of the gate enlargement
inside make; its cause was not found in this run.

Sign-off
========

Only the checks that need no layout ran. ``.ci/run`` on a clean clone of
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

* A routed database of the current design, its ECO stage, the GDS and the
  whole sign-off, so
  no sign-off setup, hold, DRC, LVS, antenna or IR figure of it, and no
  hand-off views.
* ``make power``: the partial ratio and the free-running network of the
  current design are not measured.
* ``make clock``, ``make shift`` and the other own checks on a routed
  database of the current design.
* ``signoff run --release``.
