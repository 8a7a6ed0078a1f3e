===============
Release 1.0 run
===============

``make signoff RECORD=1 THREADS=7`` in a clean clone of commit 9388604 with an
empty build folder and the locked limits beside the clone, so that the lock
check runs, from 09:08 to 13:30 (sign-off ended at 13:07, and the own checks after it). It is the second closing run of the RTL after
the design review's findings, on the root-gated clock tree, and the run behind
release 1.0. Against the first closing run (`closing run <closing-run.rst>`_,
commit e3edbb4) only the ECO stage changed (commit 360cf66), and the pending
list lost the SRAM output's row (commit 9388604):

- The SRAM views give their outputs' capacitance limit (64 fF) on the output
  bus. OpenSTA does not carry a bus's limit down to the bit pins, so the
  flow's timer judged SRAM outputs against no limit at all, and the first
  closing run left ``u_chip_memory.bank[3].memory.macro/A_DOUT[28]`` at
  64.76 fF on the flow's extraction (64.54 fF on sign-off's: both extractions
  give the net 61.91 fF of wire, and sign-off read 0.22 fF less pin load). The
  ECO rounds now judge each SRAM output pin against its bus's limit less 5%
  on the net's load at the slow corner, and the mend buffers it at the pin.
- The ECO rounds give each SRAM clock pin that leads the latest register on
  ``core_clk`` by more than 0.55 ns (the specification's 0.6 ns less room for
  the rerouting) balancing buffers of ``CTS_DELAY_STEP``, as many as bring it
  within that and no more than keep it ahead of its earliest port register.

Every stage before the ECO rounds has the same inputs as in the first
closing run. The synthesized netlist and the routed database
(``6_3_route.odb``) came out with the same SHA-256 as that run's, at the same
thread count.

A preview of the same ECO stage ran first, in a clone of commit 360cf66 whose
build folder held copies of the first closing run's stages up to detailed
routing: its final database and DEF have the same SHA-256 as this run's. Its
sign-off passed every check but one item of electrical, which failed only
because the pending list still held the SRAM output's row with nothing
failing under it (sign-off fails such a row); that is why commit 9388604
took the row out before this run.

Flow
====

::

   stage        func setup   func hold   shift setup   note
   cts          -0.009 ns    +0.050 ns   +6.622 ns     as in the first closing run
   grt          -0.001 ns    +0.050 ns   +6.668 ns     overflow 0; as in the first closing run
   route        -0.643 ns    -0.052 ns   +6.525 ns     0 router violations, 0 antenna nets (extracted)
   eco round 1: func setup endpoints 70, hold 27 + 27, SRAM outputs over limit 4, early SRAM
                clock pins 2, slew pins 10, capacitance pins 19; one balancing buffer ahead of
                each of u_chip_memory.bank[0] and bank[1] A_CLK (1.824 and 1.805 ns, latest
                register 2.421 ns), 27 nets mended (12 buffers resized, 15 inserted),
                141 hold buffers
   eco round 2: func setup endpoints 23, hold 7 + 7, SRAM outputs 0, early SRAM clock pins 0,
                slew pins 2, capacitance pins 1; 105 hold buffers
   final        -0.182 ns    +0.043 ns   +6.538 ns     24 setup endpoints on the flow's own extraction

The flow's final setup reads 0.25 ns below sign-off's, as in the first
closing run (-0.179 against +0.073 ns). The flow's report leaves 26 pins
over the fanout limit of 8 (unit gate enable buffers, a trunk buffer and
placement buffers among them, against 25 in the first closing run).
Sign-off's electrical check passes, and notes that it counts antenna diodes
as capacitance and not as fanout; which of those loads are diodes was not
traced.

Sign-off
========

``signoff run signoff/weipa_demod.toml --record`` whole, both modes, all
corners::

   PASS  lock, design, size, bench, placement, structure, antenna, crossings, equiv, grid,
         coverage, macros, parasitics, electrical, slack, corners, clocks, constrained,
         exceptions, sdc, routing, power, lvs, ir, gatesim, mutants, rtl, drc, goals
   N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
   figures: synth_cells=90188 placed_cells=106940 utilisation_pct=57.26 die_area_um2=6783506
            setup_slack_ns=0.0699 hold_slack_ns=0.0654 power_mw=38.591 ir_drop_pct=0.115
            drc_violations=0 clock_latency_ns=2.124 clock_skew_ns=0.384 port_skew_ns=0.191
            clock_slew_ps=72.2 wire_length_um=5907093 mutants 86.7% and 80.0%,
            lines 99.45%, branches 99.00%
   SIGNOFF PASS weipa_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off ran from 11:54 to 13:07 beside another sign-off run (below); DRC
took 74 minutes of it. Electrical passes on all 19 items, the SRAM outputs
within their 64 fF among them. LVS and DRC ran with the SRAMs as black boxes,
DRC did not check density, and the kit's extra DRC rules were not run, since
the block has over 10,000 cells. The 24 gate-level items are the twelve bench
runs, the chained cases among them, on the synthesized and on the final
netlist. The RTL comparison rests on random cycles for 121 of 36,505 compare
points (channelizer partial sums), as in the first closing run.

The mutant check catches 26 of 30 over all modules and 16 of 20 in control
logic. The eight survivors are the mutants whose reasons the bench review
gives (runs/bench-review.rst, by the same change under an earlier number):
7 (the transform engine's ``in_flight`` without reset), 13 (the channelizer
datapath gate's test enable inverted, which ``make unit-gates`` catches), 19
(bit 0 of the allocation value of ``slot_down_index``), 28 (bit 4 of
``scan_index`` stuck at 1 in its wrap), 94 (the data term of
``result_window`` stuck at 1), 99 (the dechirp loading ``read_channel`` in
every cycle), 102 (``flight_loaded != flight_tail`` stuck at 0 in
``dechirp_loading``) and 104 (the channelizer's ``issue_channel`` without
reset).

Release check
=============

``signoff run signoff/weipa_demod.toml --release --out build/signoff-release``
ran from 11:59 to 12:39 in the preview's clone, brought to commit 9388604
before it, on the preview's build. That build's synthesized netlist, final
database and DEF have the same SHA-256 as this run's, and its GDS differs from
this run's only in 1,412 bytes, all inside the date fields of the library and
cell header records (a script compared the two files record by record)::

   SIGNOFF PASS weipa_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

It lists the same notes as the run above: the eight mutant survivors, the
SRAMs as black boxes in DRC and LVS, density not checked, the kit's extra DRC
rules not run, activity from runs without cell delays (no glitch power), the
crossing notes (shift mode not searched, Gray coding and data stability left
to the bench, ``scan_mode`` listed with a reason and not verified), the
resets timed by ``set_max_delay`` alone, and the RTL comparison's 121 points
on random cycles. Its record check compared 17 figures with the committed
runs/signoff.csv of the first closing run and passed.

Own checks
==========

::

   make clock    core_clk: registers 2.030 to 2.436 ns, SRAM clock pins 1.909 to 2.081 ns,
                 insertion 2.436 ns (limit 2.7), skew 0.527 ns (limit 0.6): pass
                 every SRAM clock pin ahead of its earliest port register (extracted wires)
                 worst unit gate enable setup slack +1.766 ns (tracker_gate, 3 cells)
   make shift    PASS 8 chains flushed over 1671 cycles
   make check    die 2128.80 x 3186.54 um, utilisation 53.9%; floorplan targets met
   make xcheck   XCHECK PASS, 6,025 core and 3,012 fabric edges, 0 unknown outputs
   make gating   11092 of 11315 flops behind a clock gate, 98.03 % (limit 90 %)
   make power    full 35.458, partial 20.251, idle 5.994 mW of standard cells:
                 idle/full 16.9% (limit 15%), partial/full 57.1% (limit 45%): FAIL
   make power-report   the three-run power report (runs/release-1.0-power.rst, generated),
                       equal to the check's figures; free-running network 5.473 mW in idle,
                       15.4% of full load against a budget of 4%
   make service  FIGURE service_missed_windows 0, BENCH PASS (33 s)
   make sf12-pair        d = 400 passes; d = 460 fails, MISSED_WINDOWS 1 against 0
                         (listed miss, design review V2)
   make sf12-search      BENCH PASS
   make threshold-late   BENCH FAIL: DETECTIONS 0 against 1, TRANSFORMS 27 against 25, none of
                         the five words (listed miss, design review V1)
   make unit-gates       12 runs pass

``make signoff`` ran these after its sign-off, in that order, and ended with
``signoff 0`` and ``checks 2``, so the target fails on the own checks that
are listed misses: the power ratios, sf12-pair and threshold-late. The
``make power-report`` line above comes from running it again afterwards with
the run's name, which only fills in the report's heading. The power figures
are those of the first closing run to within 5 uW, since its ECO rounds
differ only by the two balancing buffers, three more mend buffers and their
hold repair; the causes of both misses are the same (specification, Power):
the free-running network that feeds the units without a unit gate, and in
the partial run the channelizer's and tracker's trees, which run while one
channel is open.

Picture
=======

``runs/weipa_demod_routed.png`` is drawn by ``flow/scripts/image.py`` (as
``make image-routed`` does) from the routed database before the ECO rounds,
which is the same as the first closing run's.
