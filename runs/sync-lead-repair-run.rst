====================
Sync lead repair run
====================

This run repairs the sync lead of the last repair run's design for frames on
the other channels, removes the load enable of the tracker's missed-window
status registers, adds closing passes on slew and capacitance to the late ECO
stage, and lays out the design of commit 3cf1194 from synthesis. The design
with the repaired sync lead (commit 2af54db) was laid out from synthesis
after it, and its layout had gone through detailed routing when the session
ended.

Changes after the last repair run
=================================

* Sync lead (commit 2af54db). A window of the run takes the lead only when it
  is more than 9/4 as strong as the strongest result of the run since the
  lead, where it was compared with the lead alone. The two windows wholly
  inside the down-chirps differ by a few percent, so when the first stayed
  just under 9/4 of the lead the second could pass it, w was then wholly
  inside the down-chirps and S0 came a symbol late. Each slot keeps the
  strongest result of its run (``slot_run_peak``, 32 bits).
* Missed-window status (commit 3cf1194). The status registers of missed
  windows load in every cycle. Their load enable was the OR of every miss
  source, the enable of a tracker leaf gate (``_181649_``) whose clones ended
  the worst setup path of the reporter's run of commit 7c8e7a6 (-0.851 ns).
  With no source asserted they load the zeros they hold, so the change is
  equivalent.
* Closing passes (commit 1e4d691). After its repair rounds, the late ECO
  stage extracts the routed wires again and mends every output over or near
  its slew or capacitance limit, and routes only those nets again, up to
  ``CLOSING_PASSES`` times (two by default). The reporter's run ended with
  one output at 312.8 fF against 300 fF after the last round.
* Threads (commit 1e4d691). The Makefile runs the flow with 14 threads by
  default.

Cases before and after
======================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Before (RTL and model of commit 1e4d691)
     - After (commit 2af54db)
   * - ``make sync-beside`` (sync_beside)
     - channel 2's PACKET_START with S0 494 for 462 (word 1 ffd001ee for
       ffd001ce) and SYMBOL 7, 6, 6, 8, 13, 10, 0
     - passes; S0 462 and SYMBOL 11, 7, 6, 6, 8, 13, 10
   * - model channel sweep (600 runs, 2,400 frames)
     - 5 frames and 45 of 24,000 one-drop runs a symbol off
     - 1 frame and 16 one-drop runs a symbol off (test fails, misses listed
       in the specification, Sync)

Channel 2 of sync_beside detects with E_det 288, and its sync windows 8 to 10
read 18,323,621, 41,071,225 and 41,253,460 on the model. Window 9 is 2.241
times window 8 and window 10 2.251 times, so before the repair the lead went
to window 10. The sync sweep still serves 32,652 of 32,652 runs and drops
(margins 0.711 and 0.894 of the strongest about 13/16), and the neighbour
sweep 864 of 864 frames and 17,267 of 17,280 with a drop, as before. No other
case's expected words changed. ``signoff run --only lock,design,bench`` passes
on commit 2af54db (bench 16 of 16 items, 144 s), with sync_beside chained
into the reset_fabric run.

Two other rules were measured on the sync results of the channel sweep
and the two model sweeps and not kept. One placed the down-chirps by fitting
the ideal overlap of each window with them to the magnitudes of the run; the
channelizer's attenuation near the band edges moves the magnitudes too far
from that shape, and 194 of the sync sweep's 2,724 frames failed. One used the
start of each window within its symbol, known from the tone, to tell the
windows wholly inside the down-chirps from the others; it failed 83 frames of
the sync sweep for the same reason.

Layout of commit 3cf1194
========================

The layout was started from an empty build folder with ``make late`` at the
Makefile's defaults (flow of commit 1e4d691, 14 threads, two ECO rounds). On
the flow's own figures::

   stage        func setup   func hold   shift setup   note
   synthesis    -            -           -             122,055 cells; 64.6% of the core at the floorplan
   place        -0.001 ns    -           -             cell area 2,197,079 um2
   cts          -0.011 ns    +0.038 ns   +6.512 ns
   grt          -2.182 ns    -0.194 ns   +6.336 ns     after two repair rounds (first route -1.657 ns);
                                                       insertion 3.096 ns, skew 0.759 ns
   route        -3.171 ns    -0.167 ns   +5.963 ns     0 router violations after 7 iterations; antenna nets
                                                       164, 18 after round 1, 0 after round 2 (one gate
                                                       enlarged); TNS -174.6 ns; 70% utilisation
   eco          -0.472 ns    -0.046 ns   +5.935 ns     two rounds: 440 failing setup endpoints and 215 hold
                                                       before, 92 and 37 after (TNS -12.974 ns); slew and
                                                       capacitance pins 44 and 66 before, 0 and 0 after;
                                                       0 router violations, antenna nets 0

The worst path at the route stage ran from ``u_peak_unit.pick_magnitude[1]``
to the enable of a peak unit gate clone (``_190531__clone_564``) through weak
drivers on long wires (the flop's own output on 0.468 pF, an a21oi_2 on
0.467 pF), which the ECO rounds buffered. After them the worst path runs from
``u_packet_tracker.issued_channel[0]`` to the window value
``flight_threshold[50]`` (-0.472 ns), and 108 outputs drive more than the
fanout limit of the flow's repair, most of them gate enable buffers.

The late ECO stage had run for a few minutes when it was stopped, to leave
the machine to the layout of commit 2af54db, so the closing passes did not
run and no sign-off check ran on this layout. The ECO stage alone took over
four hours, beside the layout below and a CI run.

Layout of commit 2af54db
========================

Started from an empty build folder with ``make late`` at the Makefile's
defaults (flow of commit 1e4d691). It was stopped at the start of the ECO
stage when the session's time ran out; ``make late`` in the same build folder
goes on from the ECO stage::

   stage        func setup   func hold   shift setup   note
   synthesis    -            -           -             122,605 cells; 64.9% of the core at the floorplan
   place        -0.057 ns    -           -             core_clk on ideal clocks
   cts          +0.001 ns    +0.044 ns   +7.019 ns
   grt          -0.930 ns    -0.157 ns   +7.023 ns     after two repair rounds (first route -2.795 ns,
                                                       insertion 3.436 ns, skew 0.891 ns); insertion
                                                       2.985 ns, skew 0.905 ns
   route        -1.452 ns    -0.245 ns   +6.998 ns     0 router violations after 7 iterations; antenna nets
                                                       152, 15 after round 1, 1 after round 2 (one gate
                                                       enlarged), 0 after round 3; TNS -159.4 ns; 70%
                                                       utilisation

Unchecked
=========

* No sign-off check ran on either layout beyond the bench of commit 2af54db,
  and make clock and make power were not run. The clock insertion (2.985 ns
  against 2.7 ns) and skew (0.905 ns against 0.6 ns) above are the flow's
  figures after global routing.
* The closing passes of the late ECO stage have not run on a layout.
