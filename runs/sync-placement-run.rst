==================
Sync placement run
==================

This run replaces the sync lead of the sync lead repair run's design with a
placement of the down-chirps by the better least-squares fit of two
placements a symbol apart (commit 35cacfd), adds the sync_short case (commit
dae14e4), splits the placement's sums into four stages for timing (commit
9725f64), and lays out the designs of commits 35cacfd and 9725f64 from
synthesis.

Changes after the sync lead repair run
======================================

* Sync placement (commit 35cacfd; specification, Sync). The fine timing from
  u and the strongest window's tone gives every sync window's start within
  its symbol, so the first window wholly inside the down-chirps is p_a or
  p_a + 2 beside the strongest. Each placement gives the six windows p_a - 1
  to p_a + 4 their expected power shares, and the sign of D, the difference
  of the two squared errors with the strongest taken as full and windows
  outside its run as silent, chooses one; w is the window before it. The
  lead rule before it chose the lead from the rise of one window over the
  strongest result of the run since the lead (9/4) and from the tone of the
  window before it, both of which a frame on another channel sets.
* Tracker (commit 35cacfd). Each slot keeps the magnitude of each sync
  window's result in four significant bits (an exponent and three bits, 8
  bits a window), which windows have a result, and the first and last windows
  of the strongest window's run, in place of the lead, its magnitude, the
  run's peak, the marks and the 13/16 test. After the offset, the sequencer
  reads the strongest window's sigma, then adds D over the six windows and
  sets w before the base and first-chip steps. In commit 35cacfd a window's
  read and its term were a cycle apart; since commit 9725f64 the first cycle
  registers p_a, the step i and the strongest's code, and each window is
  read, weighed, multiplied and added a cycle apart (ten cycles in all).

Cases before and after
======================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Before (RTL and model of commit d88a75e)
     - After (commit 35cacfd)
   * - ``make sync-beside`` (sync_beside_early: SF7 frames on channels 1
       and 2 at +31 and -31 bins)
     - channel 2's PACKET_START with S0 1,621 for 1,749 (word 1 fe100655 for
       fe1006d5), SYMBOL 55, 39, 81, 52
     - passes; S0 1,749 and SYMBOL 39, 81, 52, 40
   * - ``make sync-beside`` (sync_beside_late: SF5 frames on channels 2 and
       3 at +7 and +4 bins)
     - channel 3's PACKET_START with S0 445 for 413 (word 1 004001bd for
       0040019d), SYMBOL 16, 20, 20, 28, 25
     - passes; S0 413 and SYMBOL 24, 16, 20, 20, 28
   * - ``make sync-beside`` (sync_beside)
     - passes
     - passes
   * - model channel sweep (600 runs, 2,400 frames)
     - 1 frame and 16 of 24,000 one-drop runs a symbol off
     - all 2,400 frames and 24,000 one-drop runs on the first data symbol
   * - model neighbour sweep (864 frames)
     - 864 frames, 17,267 of 17,280 one-drop runs
     - 864 frames, 17,280 of 17,280 one-drop runs
   * - model sync sweep (2,724 frames)
     - 32,652 of 32,652 runs and drops
     - 32,652 of 32,652 runs and drops, smallest margin 0.088 of a full
       window's squared power

The "before" column of the two new cases comes from ``make sync-beside`` on a
work tree of commit d88a75e with the new case folders and Makefile target
copied in. Both cases fail there on word 1 of the second channel's
PACKET_START and on the MISSED_WINDOWS status word, whose value follows from
the late or early data windows. On commit 35cacfd no other case's files
changed when ``python3 model/make_cases.py`` regenerated them.
``signoff run --only lock,design,bench`` passes on the working tree of
commit 35cacfd (bench 16 of 16 items, 71 s), with the two new cases chained
into the reset_fabric run. Of the long bench runs (every make target listed in
the README), all pass except ``make sf12-pair`` on d = 460, which fails with
MISSED_WINDOWS 1 as listed before the change (design review V2); the commit
message of 35cacfd says that every target passes, which is wrong on that one.

``python3 model/test_model.py`` passes on commit 35cacfd: test_sync now also
checks the placement weights against the shares they stand for and ideal
frames at SF5 and SF7 for every first window 3 to 10, every start within the
half symbol and every window dropped; test_neighbour_sweep also fails on a
missed drop.

Mutants
=======

``signoff run --only lock,design,bench,mutants,coverage`` on the working tree
of commit 35cacfd passed (coverage 7 of 7 items, mutants 2 of 2 items in 1,042
s), with one new control survivor, 113: the write condition
``result_down_index == 4'(k + 1)`` of ``slot_window_code`` inverted. A
hand-made mutant that inverts that condition in the source, for every slot and
window, passed every case of the bench too, since in each the windows of the
strongest's run near the strongest have magnitudes close to the last
result's. The sync_short case (an SF5 frame of six up-chirps at +7 bins from
chip 97.8, from the sync sweep, chained into the fft4096 bench run after
sync_edge) fails on that hand-made mutant (word 1 00700182 for 00700162, S0
386 for 354) and passes on the RTL. The sign-off run with it (bench 16 of 16,
coverage 7 of 7, mutants 2 of 2 in 892 s) still lists 113: in the netlist that
the check mutates, the inverted condition is that of the first window of slot
4 alone. The first window enters the placement only when p_a is 2, which 95
of the sync sweep's results reach; with the first window taking each later
result's magnitude, none of them moves its placement, so no bench case was
found for it and it stays listed.

Rules measured before the choice
================================

The sync results of the three sweeps were collected from the model of commit
d88a75e (sync sweep, neighbour sweep, and the channel sweep over runs 0 to
2,999 instead of 0 to 599) and each rule was judged on them with every window
dropped in turn. A placement by the greatest pair of windows at the known
parity, scored by the lesser of the pair less the greater of its outer
neighbours, failed 224 of 12,000 channel sweep frames. The least-squares
choice over all placements of the known parity passed every frame and drop
but 3 of 120,000 channel sweep drops, as did the two-placement form kept,
with magnitudes in four significant bits and weights in sixteenths. With
magnitudes in three significant bits it lost 4 of the sync sweep's drops,
without the energy term 695 of them, and with weights in eighths 2.

The same sweep over runs 3,000 to 5,999, collected after the rule was chosen,
gives 12,000 of 12,000 frames and 120,000 of 120,000 one-drop runs. The 3
one-drop runs missed over runs 0 to 2,999 are outside the test's 600: two of
run 1273, channel 2, whose down-chirps reach only the tenth sync window and
whose ninth or tenth window is dropped, and one of run 2336, channel 1,
whose eighth window, over its last up-chirp, reads 0.84 of the strongest on
the frame's own tone through the other channels, with the seventh dropped.

Size
====

At the Makefile's defaults, the synthesis of commit 9725f64 holds 122,688
cells in all, 115,205 without the 20 buffers and 7,463 ties by the synthesis
report, and ``signoff run --only size`` reads 1.152e5 (figure synth_cells
1.2268e5); its floorplan fills 65.0% of the core (2,225,472 um2 of cells).
Its tracker holds 49,432 cells, 9,418 flops and 411 clock gates, against
49,504, 9,362 and 326 for a synthesis of commit 2af54db made the same way in
this run: each window's eight bits take a gate of their own, and the four
stages of the sums add 68 flops. Commit 35cacfd synthesized to 122,560 cells
(1.1507e5 by the size check, tracker 49,355) and 64.9%. A trial that read
the strongest window's code through the port of the other windows, in place
of a second read port, synthesized to 122,627 cells and was not kept. The
listed figures of design 170d647 (114,600 and 64.6%) are not met.

Layout of commit 35cacfd
========================

Started at 07:36 from an empty build folder with ``make late`` at the
Makefile's defaults (flow of commit 1e4d691, 14 threads); it stopped in the
global route stage at 08:38. On the flow's figures::

   stage        func setup   func hold   shift setup   note
   synthesis    -            -           -             122,560 cells; 64.9% of the core at the floorplan
   stitch       -            -           -             8 chains of 2,340 and 2,341 flops, 18,726 of 18,726
   cts          -0.853 ns    +0.048 ns   +7.024 ns     worst u_chip_memory.channel[3].value[1] to the
                                                       enable of tracker gate _181836_, through a nand3_1
                                                       on 0.150 pF (1.602 ns)
   grt          -7.292 ns    -0.269 ns   +6.718 ns     first route, before repair; insertion 3.190 ns,
                                                       skew 0.881 ns

The first repair round after global routing started from -2.435 ns at
``u_packet_tracker.score_total[17]`` (399 endpoints), the sum of the
placement, whose cycle held the weights' squares, both products and the
sum; the round then stopped on ``[ERROR GRT-0228] Horizontal edge usage
exceeds the maximum allowed. (218, 131) usage=65535 limit=3400`` in the
incremental global route. Public reports of this error describe an
underflow of the edge usage in incremental routing during repair
(OpenROAD issues 2633 and 10254); nothing in the flow was changed for it.
Commit 9725f64 splits the sums into four stages, and the layout below
replaces this one.

The checks that CI runs on a placed database passed on this layout's
databases, run by hand with the flow's Makefile targets: make check on the
stitched database (8 chains, 18,726 scan flops; utilisation 66.8% listed),
``signoff run --early`` on the global placement (constrained 19/19, sdc
21/21, exceptions 3/3), make test-enables on the synthesized netlist (669 of
669 clock gates) and make pointer-bound on the global placement (8.000 ns
bound, 0 failures in both modes).

Layout of commit 9725f64
========================

Started at 08:38 from an empty build folder with ``make late`` at the
Makefile's defaults (flow of commit 1e4d691, 14 threads).
The machine that held its build folder was replaced before the session's
next look at it, so no stage report of this layout survives and the stage
it reached is not known. The final layout run (final-layout-run.rst) lays out the
design that followed from an empty build folder in its place.
