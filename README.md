# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod of the final layout run (commit 13aa90f, late ECO database), Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The design on main is that of the final layout run
(runs/final-layout-run.rst; RTL of commit 5238e4c). The sync places the
down-chirps by the better least-squares fit of two placements a symbol
apart: the fine timing gives every sync window's start within its symbol,
each placement predicts the power share of six windows beside the strongest,
and windows on another tone count as silent, so neither a ratio of two
magnitudes nor the tone of one window, which a frame on another channel can
set, decides S0. The SF12 reservation reads a slot's next window correctly
up to 3N ahead. The tracker keeps the THRESHOLD and PAYLOAD_SYMBOLS of every
16-chip point for as long as a window ending there can be pending, on a unit
gate of their own, so a window takes its own last chip's values however many
commits apply while it waits. Every register is an `sg13g2_sdfrbpq_1` scan
flop. The flow keeps each SRAM on its own request gate and the driver's net
at every ECO buffer, for the RTL comparison, and ends the late ECO stage with
closing passes on slew and capacitance.

The final layout run (runs/final-layout-run.rst) laid out commit 13aa90f
from an empty build folder with `make late` at the Makefile's defaults (14
threads; flow of commit f1d1620), then `make close`, whose database
`6_close.odb` is streamed, written out as views and signed off. **Its whole
sign-off (`signoff run --record`) gives SIGNOFF FAIL on one item, the rtl
check's pending row**: 26 checks pass, setup (+0.134 ns) and hold (+0.061 ns) in both modes at every
corner, clocks, DRC, LVS, IR drop, routing, antennas, the electrical checks,
the 24 gate-level runs and the RTL comparison among them, but the rtl check
fails on its pending row, under which nothing failed any more, and size is
open. That row had been added after the same sign-off of the late ECO
database (SIGNOFF FAIL on rtl, with 844 registers unmatched or different,
and on one clock pin at 182.66 ps, which the closing stage buffers); it has
since been removed, and no whole sign-off has run without it. make clock
reads an insertion delay of 2.917 ns against at most 2.7 ns and a skew of
0.524 ns, and make power 46.9% of full load for one open channel against at
most 45%. `signoff/pending` and "Open items" below give each miss with the
run that measured it.

Release 1.0 (the commit tagged `v1.0`, design of commit 9388604,
runs/release-1.0.rst) was the first signed-off release. It has no unit gates
for the configuration registers, chip memories, working banks, link core side
and channelizer port registers, and misses both power ratios (idle 16.9% and
partial 57.1% of full load). The fifth power attempt
(runs/unit-gate-trial.rst) laid the unit gates out first, and failed sign-off
on crossings, fanout and clock slew, whose causes the power closing run
removes.

## Targets and measured results

Each figure names the run behind it; the records in [runs/](runs/index.rst)
give the tool lines.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Symbol words bit-exact to the model | all runs | 16 of 16 sign-off bench runs pass, with chained cases, every case of the repairs among them (sync_drop, sync_short, sync_neighbour, sync_neighbour_two, sync_interleave, sync_beside, sync_beside_early, sync_beside_late, sync_beside_strong, values_twice_payload, values_twice_threshold, values_pending, values_pending_four, values_commits, pending_search, search_order, pending_slot, threshold_late, pending_pair) | `.ci/run` on a clean clone of commit 48ac3f6, sign-off bench | met on RTL |
| One dropped sync window | S0 and offset as with none | model sync sweep: 2,724 frames, each with every one of its ten sync windows dropped, 32,652 runs and drops served (smallest margin 0.088 of a full window's squared power); sync_drop passes in the sign-off bench and make sync-drop | sync placement run, model tests, sign-off bench and make sync-drop | met on RTL |
| A same-SF frame on the neighbouring channel | S0 and offset as without it | make sync-neighbour passes (S0 951 and 943); model neighbour sweep: 864 of 864 two-channel SF6 frames, 17,280 of 17,280 with one sync window dropped | sync placement run, model tests and make sync-neighbour | met on RTL |
| Frames of the same strength on the other channels | S0 on the first data symbol, with or without one dropped sync window | make sync-beside passes (sync_beside, sync_beside_early with channel 2's S0 1,749, sync_beside_late with channel 3's S0 413, and sync_beside_strong with channel 0's S0 444 in slot 2 beside a frame of 16 times its power); model channel sweep: 2,400 of 2,400 frames on four adjacent channels, 24,000 of 24,000 with one sync window dropped; a probe of the sweep over more runs: 21,600 of 21,600 frames, and with one sync window dropped a few runs a symbol off (3 of 216,000, see Open items) | sync placement run, model tests, make sync-beside and sign-off bench | met on RTL without a dropped window; with one sync window dropped, 3 of the probe's 216,000 runs a symbol off |
| Window values of the last chip | under any legal commits | changes during the job and during the wait before the issue, any number: make values-twice, make values-pending, make values-pending-four and make values-commits (four commits, each after the reply of the one before) pass | last repair run | met on RTL |
| Same on the final netlist | all runs, random starts | 24 of 24 gate-level runs, 12 on the synthesized and 12 on the late ECO netlist, each from four starts | final layout run, sign-off of its late ECO database (gatesim) | met |
| Missed windows, full-load workload | 0 | 0 | last repair run, sign-off bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (make service); make sf12-grid passes | last repair run, make service and make sf12-grid | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | last repair run, sign-off bench (fft4096) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.67%, 99.09% | `.ci/run` on a clean clone of commit 48ac3f6, sign-off coverage | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | `.ci/run` on a clean clone of commit 48ac3f6, sign-off mutant check | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.134 ns in both modes at every corner (sign-off slack check, 36 of 36 items); -0.050 ns on the flow's own extraction | final layout run, sign-off of its late ECO database | met |
| Hold, all modes and corners | >= 0 | +0.061 ns (sign-off slack check) | final layout run, sign-off of its late ECO database | met |
| Core-launched Gray pointers | bound that leaves the skew limit and the capture aperture within a core period | 8.0 ns (at most 8.473 ns allowed), make pointer-bound in CI on the placed database and on the final database, worst core-launched routed path 0.531 ns | CI; final layout run, make pointer-bound on its late ECO database | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | insertion 2.917 ns, skew 0.523 ns (make clock on the flow's extraction of the late ECO database); best insertion 2.706 ns, on the sync repair run's second layout (design a4ba3e8) | final layout run, make clock | insertion missed, skew met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | sync repair run, floorplan | met |
| Starting utilization of the current netlist | 53% (the outline's sizing at freeze), within 2 points | 63.5% of the frozen core at the floorplan (64.6% for design 170d647) | final layout run, floorplan report | missed |
| Signal layers and routing | Metal1 to Metal5, no overflow | global route overflow 0; detailed route 0 violations after 7 iterations, and 0 after each ECO round, the late ECO stage and the closing stage; sign-off routing passes | final layout run, sign-off of its late ECO database | met |
| Antenna rules | every net within the kit's ratios | sign-off antenna check passes; the flow's check: 0 nets after the ECO, late ECO and closing stages | final layout run, sign-off of its late ECO database | met |
| Full scan | 8 balanced chains | 8 chains of 2,357 and 2,358 flops holding 18,858 of 18,858 scan flops on the stitched database; make shift flushes all 8 over 2,614 cycles on the late ECO netlist | final layout run, make check (CI) and make shift | met |
| Clock gate test enables | open in shift, following their enables in capture | 1,231 of 1,231 clock gates of the late ECO database take it from scan_enable through buffers alone | final layout run, make test-enables on its database | met |
| Flops behind clock gates | >= 90% | 99.44% (18,752 of 18,858) on the late ECO database | final layout run, make gating on its database | met |
| Synthesized cells, buffers and ties aside | at most 46,500, 1.5 times the 31,000 planned (sign-off size check) | 1.1448e5 (121,972 in all; 114,600 for design 170d647) | final layout run, signoff --only size on its synthesis | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 5.7% and 46.9% (1.782, 14.627 and 31.178 mW of standard cells) | final layout run, make power (the sign-off power check's three runs on its late ECO database) | partial missed by 1.9 points |
| Free-running clock network in idle | <= 4% of full load, and at most the 1.386 mW of the power closing run | 1.595 mW (5.1%), 108 clock buffers and inverters taking 1.135 mW of it | final layout run, make power-report (runs/final-layout-run-power.rst) | missed |
| Static IR drop, DRC and LVS | <= 3% per rail; clean | IR drop 0.075% (VDD) and 0.083% (VSS); DRC passes (862 KLayout rules); LVS clean | final layout run, sign-off of its late ECO database | met |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

## Open items

What the current design does not meet or has not shown, each with its figure,
run and cause:

- Sign-off: the whole sign-off of the final layout run's closing-stage
  database passes 26 checks (mutants and DRC among them) and fails only on
  the rtl check's pending row, under which nothing failed, with size open; the row was removed after that run, and
  no whole sign-off has run without it. On the late ECO database before the
  closing stage, the same sign-off failed on one register clock pin
  (u_peak_unit.peak_magnitude[6], 182.66 ps against 150 ps), which the
  closing stage buffers, and its rtl check found 6 registers different from
  the RTL and 838 unmatched, the signature of design review X6; why that
  check passes on the closing stage's database, which differs by one clock
  buffer, was not found.
- Power: on the final layout run's layout one open channel takes 46.9% of
  full load against at most 45% (14.627 of 31.178 mW; the tracker keeps
  79.1% of its full-load power in the partial run, against 76.5% on design
  170d647, and the channelizer 47.2%), and the free-running clock network
  1.595 mW in idle, 5.1% of full load, against the budget of 4% and the
  1.386 mW of the power closing run (runs/final-layout-run-power.rst).
- Clock insertion: make clock reads 2.917 ns against 2.7 ns on the final
  layout run's layout, with a skew of 0.523 ns (within 0.6 ns). The
  registers already arrive at 2.441 to 2.913 ns at the clock tree stage,
  through the unit gates, leaf gates and their fan buffers under the kit's
  fanout limit of 8. Three mends of the latest branch, tried on an earlier
  tree, each read later (runs/last-repair-run.rst), and the best figure is
  the 2.706 ns of the sync repair run's second layout.
- Size: 1.1448e5 synthesized cells (buffers and ties aside, signoff --only
  size on commit 13aa90f) against at most 46,500, and 121,972 in all; every
  unit is larger than the plan, the tracker, channelizer and peak unit most,
  and the window values kept by point add 5,232 flops (specification, Size
  against the plan). By the synthesis report's count of 114,489 it is within
  the 114,600 of design 170d647 (final layout run).
- Utilization: the floorplan of commit 13aa90f fills 63.5% of the frozen
  core, with `sg13g2_sdfrbpq_1` scan flops (64.6% for design 170d647),
  against the 53% for which the outline was sized at RTL freeze (final
  layout run).
- Frames on all four channels beyond the model's channel sweep: a probe of
  the same sweep over runs 600 to 5,999 (outside the project's tests) placed
  S0 on the first data symbol for all 21,600 frames and a symbol off for 3 of
  their 216,000 runs with one sync window dropped: one frame whose
  down-chirps reach only the tenth sync window, with the ninth or the tenth
  dropped, and one whose eighth window, over its last up-chirp, shows its
  down-chirp tone at 0.84 of the strongest through the other channels, with
  the seventh dropped (runs/sync-placement-run.rst).
- A channel's own SF12 search window that ends 308 chips after its last SF12
  data window is lost while that job holds the engine, which the model does
  not reproduce: `make sf12-pair` fails on d = 460 with one missed window
  (design review V2).
- Design review N2 is open: a chip of a channel's old run can enter its new
  run when a disable and an enable commit apply within a few cycles. It has
  no run.
- Mutant survivors 6, 19 and 29 (all modules) and 111, 113 and 115
  (control: `flight_loaded != flight_tail`, the write condition of a sync
  window's magnitude, and the channelizer's `issue_channel` without reset)
  are not caught by the sign-off bench (`.ci/run` on a clean clone of commit
  48ac3f6: 27 of 30 and 17 of 20). runs/sync-repair-run.rst gives what is
  known of 6, 19, 29 (there 28: the scan wraps at 64 entries instead of 40)
  and 111 (there 112). Mutant 113 inverts the write condition of the first
  sync window's magnitude in slot 4 alone, so that window takes the
  magnitude of each later result instead of its own. The first window enters
  the placement only when p_a is 2, and in none of the 95 such results of
  the model's sync sweep does the changed magnitude move the placement. The
  sync_short case, added for it, fails when the same condition is inverted
  for every window and slot (S0 386 for 354, on a hand-made mutant), but not
  on mutant 113 (runs/sync-placement-run.rst). Mutant 115 leaves the
  channelizer's `issue_channel` unreset; it is read only while `issue_active`,
  which is reset, and every accepted sample writes it on the edge that sets
  `issue_active`, so no legal reset sequence shows it (the bench review
  record reached the same for this register). Survivor 21 of the same draw
  on commit 5238e4c (slot 2's strongest-window registers written on any
  slot's stronger result) is caught by the sync_beside_strong case, whose
  frame on channel 0 takes slot 2 (S0 455 for 444 under the mutant).
- DRC and LVS read the SRAMs as black boxes, and DRC does not check density.
- When the SF12 reservation releases several held windows at once, a search
  window can go before a data window of the same channel. The specification
  states this order (design review V3), which the model shares.

## Hand-off views

`make views` writes the views of the final database into
`build/weipa_demod/views/`; they are build results and are not committed, and
`make signoff` from a clean clone rebuilds them. They were last made in the
final layout run from its closing stage's database (commit 13aa90f), each
timing view in a session with its corner alone. Integration notes are in `doc/integration.rst`.

| View | File |
|---|---|
| GDS | `weipa_demod.gds` |
| Abstract LEF | `weipa_demod.lef` |
| Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C) | `weipa_demod_slow.lib`, `weipa_demod_fast.lib` |
| Netlist, without and with physical cells | `weipa_demod.v`, `weipa_demod_physical.v` |
| SPEF, each corner | `weipa_demod_slow.spef`, `weipa_demod_fast.spef` |
| SDC, each mode | `weipa_demod_func.sdc`, `weipa_demod_shift.sdc` |
| Three-run power report | `runs/final-layout-run-power.rst`, of the final layout run's late ECO database (generated by `flow/scripts/power_report.py`) |

## Tools

The build needs the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make, plus the
IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow platform files in
`$FLOW_HOME`. Only SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off tool's lock, design, bench, mutant and coverage checks, the flow
through global placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply) and scan
stitching, the floorplan and scan check on the stitched database, the
tool's early check on the globally placed database, and the test-enable and
pointer-bound checks. `make grt`, `make
route`, `make final` and `make late` build through global routing, detailed
routing, the ECO rounds and the late ECO round (in which each weak driver on a
failing setup path also gets a strong buffer, since setup repair on routed nets
only resizes gates), followed by up to `CLOSING_PASSES` (two) passes that
extract the routed wires again and mend each output over or near its slew or
capacitance limit. `make close` then gives each register clock pin that
slews past `CLOCK_PIN_SLEW_NS` (0.18 ns at the slow corner, for sign-off's
150 ps at the typical one) a buffer of its own; its database, `6_close.odb`,
is the one that is streamed, written out as views and signed off. The flow runs with `THREADS` (14) threads, and its results
repeat at a fixed count. `make gds` streams the GDS and `make views` writes the hand-off
views (GDS, abstract LEF, Liberty at the slow and the fast corner, netlists,
SPEF per corner and SDC per mode) into `build/weipa_demod/views/`. `make
signoff` builds all of it from a clean checkout, runs the whole sign-off and
then the project's own checks: `make clock` (insertion and skew over all
`core_clk` sinks), `make shift` (a pattern flushed through every scan chain in
Icarus), `make check` (floorplan, pins and macros, and on the stitched
database eight scan chains within one flop of each other that hold every scan
flop, with `SCAN_CHAINS` at 8), `make xcheck` (a
four-state start in Icarus in which no control output is unknown after reset),
`make gating` (flops behind clock gates), `make power` (the three power runs
and their ratios), `make power-report` (those runs by unit, cell kind and clock gate depth, written
to `build/weipa_demod/power/power_report.rst`), `make test-enables` (every clock gate's test
enable driven from `scan_enable`), `make pointer-bound` (the bound of each
core-launched Gray pointer bit against the core period less skew and
aperture), and the long bench runs with the unit gate checks (`make service`,
`make sf12-pair`, `make sf12-search`, `make threshold-late`, `make
pending-search`, `make pending-slot`, `make sf12-grid`, `make search-order`,
`make sync-drop`, `make sync-neighbour`, `make sync-beside`, `make
sync-interleave` and `make unit-gates`). `make values-twice`, `make
values-pending` and `make pending-pair` run cases that CI also runs in the
sign-off bench's chains, and `make values-pending-four` and `make
values-commits` make four changes of PAYLOAD_SYMBOLS while the detecting
window waits. It takes hours and is not part of CI. `make image` draws
the picture above (`make image-routed` the routed one). `make signoff RECORD=1`
also writes the sign-off run's figures to `runs/signoff.csv`, against which the
record check of later runs compares; a release run is made so. The build folder is `build/`. `python3 model/make_cases.py` regenerates the bench's
cases in `tests/cases/`, and `python3 model/test_model.py` checks the model (it passes on commit 48ac3f6).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `weipa_demod` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected words |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
