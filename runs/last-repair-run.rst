=================
Last repair run
=================

This run repairs the design of the sync repair run (design commit a4ba3e8)
for a same-SF frame on the neighbouring channel, for window values after any
number of commits, and for the rtl check, the partial power and the clock
insertion of that run's second layout (design review X2, X3, X5 and X6), and
lays the repaired design out from synthesis. Its design is that of commit
170d647.

Changes after the sync repair run
=================================

* Sync (commits b53f000, 64a4de0, 4b8ee57). The run of sync windows keeps a
  lead, which a later window of the run more than 9/4 as strong replaces, and
  each window is marked by how it follows the result before it. S0 is placed
  from the window before the lead, on the first symbol boundary at or after
  its start (X5).
* Window values (commits 3fa11bf, bb9403d, 170d647). The tracker keeps the
  THRESHOLD and PAYLOAD_SYMBOLS of the chip that ends on every 16-chip point
  for as long as a window ending there can be pending, 31 sets of 42 bits a
  channel, in place of four value sets (X2). The sets sit below a unit gate
  of their own, ``point_gate``, open only on the edge that writes a point.
  A first form put a gate per channel inside the tracker, below its unit
  gate; its clock tree stage (flow of commit f10b549) made 808 gate clones
  and 181 buffers after gates of gates and put the latest register at
  2.915 ns, and it was stopped.
* Tracker gating (commit 9630e92). Synthesis gates groups of three flops in
  the tracker (``TRACKER_CLOCK_GATE_MIN_FLOPS``), which takes its 3-bit
  entry and slot counts, 120 flops on the clock tree database of commit
  a4ba3e8, off its unit clock (X3).
* Clock tree (commit 9630e92). A unit gate keeps its own cell at the rib of
  its SRAM clock pins, so each chip memory SRAM hangs on the request gate of
  the RTL and not on a clone (X6).
* ECO buffers (commit 87abbb7). The mends of the ECO and late ECO stages
  insert their buffers with ``-load_pins``, so the driver keeps its net. With
  ``-net`` the new net went on the driver's side, and a flop that synthesis
  had merged with another register, such as
  ``u_packet_tracker.dechirp_job_tag[13]``, which drives the net
  ``dechirp_job_channel[1]``, lost the net by whose name the rtl check pairs
  the merged register (X6).
* Sign-off bench (commit f2f4a93). The fft4096 chain also runs sync_drop, so
  the gate-level runs include a dropped SF12 sync window; the chains also run
  sync_neighbour, sync_neighbour_two, values_pending_four and values_commits.

Cases before and after
======================

Each case fails on the RTL before its repair and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Before (commit 419ff0f)
     - After
   * - ``make sync-neighbour`` (sync_neighbour, sync_neighbour_two)
     - channel 1's PACKET_START with S0 887 for 951, and 815 for 943
     - S0 951 and 943, SYMBOL words as sent (commit 64a4de0)
   * - ``make values-commits``
     - a fourth SYMBOL word where PACKET_END is due (six for three),
       TRANSFORMS 50 for 53
     - PACKET_START and three SYMBOL words (commit bb9403d, and 170d647)
   * - ``make values-pending-four``
     - a fourth SYMBOL word where PACKET_END is due, TRANSFORMS 45 for 48
     - passes (commit bb9403d, and 170d647)

The model's sync sweep still serves all 32,652 runs and drops of clean
frames. Its new neighbour sweep serves 864 of 864 two-channel SF6 frames, and
17,267 of 17,280 with one sync window dropped; the 13 misses, with channel 1
from chip 318 and the first window wholly inside its down-chirps dropped, are
stated in the specification (Sync). On the model before the repair the
neighbour sweep served 640 of 864.

The rtl check of the sign-off, run alone (``signoff run --only rtl``) on
databases of commit a4ba3e8 built by the flow of commit 9630e92, passes on
the scan-replaced netlist, on the placed database and on the clock tree
database (7 of 7 items each, 561 s for the first).

Clock insertion
===============

Three mends of the insertion delay were tried on the clock tree database of
commit a4ba3e8, on placement estimates, and none was kept:

* Resizing each buffer on the paths of the clock pins after 2.65 ns to the
  next size up, where the summed arrival of those pins dropped, read 2.638 ns
  for the latest unbalanced register before a new estimate and 2.746 ns after
  legalisation and a fresh estimate (2.720 ns before the mend).
* Removing balancing buffers ahead of late pins took the pins after 2.60 ns
  from 4,308 to 521 but the latest register from 2.720 to 2.753 ns, since the
  nets above carried the loads of the removed buffers.
* A clock wire repair distance of 1,600 um in place of 1,200 um
  (``CTS_BUFFER_DISTANCE``) gave a latest register of 2.763 ns after
  balancing, against 2.720 ns.

Layout
======

The layout of commit 170d647 was started from an empty build folder with
``make grt THREADS=14`` at 23:59 (flow of commit f10b549); the route stage
followed from 02:01 and ended at 03:41, and the ECO and late ECO stages ran
with ``make late THREADS=14 ECO_ROUNDS=0`` from 03:47 (flow of commit
2186192), so that the late ECO stage's one round, which also buffers weak
drivers, is the only repair round on the routed wires, to leave time for the
checks after it. On the flow's own figures::

   stage        func setup   func hold   shift setup   note
   synthesis    -            -           -             122,082 cells (114,600 without buffers and ties),
                                                       1.83 mm2; 64.6% of the core at the floorplan
   place        +0.008 ns    -           -
   cts          -0.076 ns    +0.046 ns   +6.644 ns     656 gate clones, 4,594 gated-tree buffers, 15 unit gates;
                                                       balancing ceiling 3.077 ns
   grt, first   -7.261 ns    -0.325 ns   +6.016 ns     overflow 0; insertion 3.530 ns, skew 0.920 ns
   grt          -2.930 ns    -0.132 ns   +6.552 ns     after balancing, two repair rounds and a fresh route;
                                                       insertion 2.929 ns, skew 0.825 ns
   route        -4.087 ns    -0.213 ns   +6.852 ns     0 router violations after 7 iterations (65,522 after the
                                                       first); antenna nets 151, 18 after round 1 (241 diodes),
                                                       4 after round 2 (59 diodes, one gate enlarged), 1 after
                                                       round 3 (4 diodes); TNS -188.5 ns; 70% utilisation
   eco          -4.087 ns    -0.213 ns   +6.852 ns     no round (ECO_ROUNDS=0): 513 failing setup endpoints, 194
                                                       hold, 17 SRAM outputs over their limit, 79 slew, 37
                                                       capacitance and 106 fanout pins on extracted wires
   late         -1.019 ns    -0.172 ns   +6.852 ns     one round: 74 nets over a slew or capacitance limit mended,
                                                       220 weak drivers buffered or resized, 398 hold buffers;
                                                       60 failing setup endpoints (TNS -15.067 ns), 143 hold;
                                                       0 router violations, antenna nets 0; 70% utilisation

The late round left setup at -1.019 ns on the enable of a tracker leaf gate
clone (``_181649__clone_303``, from ``u_packet_tracker.result_preamble``) and
-0.736 ns on the window value lookup from ``u_packet_tracker.issued_end`` to
``flight_threshold``, and hold at -0.172 ns, on the flow's extraction. No
second round was run.

Checks on the late ECO database
===============================

Run on ``6_late.odb`` and its extraction (``late_rc``), each with the
project's script called directly, since ``make`` would have rebuilt the ECO
stage for the Makefile's default of two rounds::

   make clock       insertion 3.367 ns (limit 2.7), skew 0.825 ns (limit 0.6): FAIL
                    registers 2.542 to 3.367 ns, SRAM clock pins 2.841 to 3.245 ns, each ahead
                    of its port registers
   test-enables     1253 of 1253 clock gates take their test enable from scan_enable
   gating           18375 of 18481 flops behind a clock gate, 99.43 % (limit 90 %)

The power runs are the sign-off power check's (``signoff run --only power``
with each of the three bench runs, as ``make power`` calls it) and the report
is written by ``flow/scripts/power_units.tcl`` and
``flow/scripts/power_report.py`` (runs/last-repair-run-power.rst)::

   load     bench run         cells mW
   full     test=workload       31.626
   partial  test=partial        14.297     45.2% of full (limit 45%): FAIL
   idle     test=idle            1.834      5.8% of full (limit 15%)
   free-running network in idle  1.620 mW, 5.1% of full (budget 4%, and 1.386 mW of the
                                 power closing run): missed

The tracker keeps 76.5% of its full-load power in the partial run, and the
part of its clock network between its unit gate and its leaf gates 89.3%
(3.427 of 3.839 mW, 1,455 cells against 758 on the sync repair run's
layout). The free-running network has 111 clock buffers and inverters
(1.148 mW) against 99 (0.980 mW).

Sign-off checks run alone
-------------------------

The whole sign-off was not run on this layout: after the late ECO stage
(04:49) there was no time in the session for it. These checks ran alone on
the late ECO database (``signoff run signoff/weipa_demod.toml --only ...``,
each with its own output folder)::

   timing   FAIL slack       setup -0.709 ns (30 of 38,995 endpoints, u_packet_tracker.result_preamble
                             to the enable of _181649__clone_303), hold -0.118 ns (89 endpoints,
                             u_channelizer.mixed_i[13] to mixed_i[9]/SCD), output hold -0.028 ns at
                             scan_out[7], in both modes
            FAIL electrical  slew at 35 pins, worst ANTENNA_1611/A 3.976 ns against 2.507 ns;
                             capacitance at 6 pins, worst u_peak_unit.capture_data[35] 383.5 fF
                             against 300 fF (slow corner)
            PASS parasitics, corners, clocks, exceptions, constrained, sdc
   rtl      FAIL pending     registers and macro inputs equal to the RTL (58,038 compare points, 122
                             on 20,000 random cycles); failed only on the two pending rows of the
                             sync repair run's rtl items, which then went (1,097 s); run again
                             without them: PASS, 7 of 7 items (1,002 s)

The gate-level check (``--only gatesim``) had not finished when the session
ended. By then every run of the synthesized netlist had passed from its three
random starts and from all ones, the fft4096 chain with sync_drop among them
(a dropped SF12 sync window, 630 to 711 s a run), and on the late ECO
database's netlist the workload, partial and idle runs had passed from all
four starts, and the fft4096 chain with sync_drop had passed from two random
starts (1,622 and 1,623 s). Its other two starts and the other eight bench
runs on that netlist were still running or not started.

The rtl check's two differences on the sync repair run's layout are gone on
this one: each chip memory SRAM hangs on its own request gate, and every
merged flop keeps the net by whose name the check pairs its register.

The clock tree is deeper than the sync repair run's: the latest unbalanced
register of the clock tree stage is a channelizer register at 2.994 ns
(late derate), behind a leaf gate clone that drives two gated-tree roots
(0.415 ns) where the sync repair run's drove one (0.188 ns). The window
values and the tracker's larger area put the floorplan at 64.6% of the core
against 58.3%, and the gate clones went from 295 to 656. The worst path after
global routing ends at ``u_packet_tracker.sync_rise``, the lead comparison of
the sync: an a22oi_1 on 0.261 pF (2.50 ns) and a nor4_2 on 0.236 pF (2.36 ns)
on the slot magnitude mux, the weak drivers on long wires that the late ECO
stage buffers.

The rtl check (``signoff run --only rtl``) passes on this layout's clock tree
database (58,038 compare points, 122 of them on random cycles).
