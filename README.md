# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod of the layout repair run (design 7f22eb1), Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The design on main is that of the sync repair run (runs/sync-repair-run.rst):
the layout repair run's design with the repairs of design review X1 to X4. The
sync places S0 from the first window of the run of sync windows that share the
strongest window's down-chirp tone, so one dropped sync window no longer moves
it, and the SF12 reservation reads a slot's next window correctly up to 3N
ahead. A search job carries the THRESHOLD and PAYLOAD_SYMBOLS of its window's
last chip from its issue to its result, and each channel keeps four value sets
for the wait before the issue. The channelizer and the tracker load fewer
registers on every edge, and the antenna rounds enlarge a gate that diodes
leave over a rule.

**The current design has no stored routed layout and is not signed off.** Its
second layout run (runs/sync-repair-run.rst, flow of commit 85d2f01) cleared
global routing with no overflow after 9 iterations and detailed routing with
no router violations, and its first antenna round took the nets over the rules
from 75 to 7, but the second round stopped the route stage before it wrote its
database: after the gate enlargement's legalisation, check_placement found one
cell off its sites (DPL-0006, DPL-0033). The routed timing, the ECO rounds,
the GDS, the whole sign-off, make power and make clock are therefore not known
for it. The sign-off checks that need no layout pass on it (design, bench,
coverage at 99.58% of lines and 99.06% of branches, mutants 26 of 30 and 17
of 20), and the size check is open (96,730 synthesized cells, buffers and ties
aside, against at most 46,500 for the 31,000 planned by the locked limits).

The last layout that was routed and run through sign-off is that of the layout
repair run (runs/layout-repair-run.rst, design commit 7f22eb1), which predates these
repairs: **SIGNOFF OPEN**, with setup +0.191 ns, hold +0.062 ns, DRC 0, LVS
clean, and the size and antenna checks open. Its figures are marked "layout
repair run" in the table below and describe that design, not the current one.
Each miss stands in `signoff/pending` with its figure and cause, and under
"Open items" below.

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
| Symbol words bit-exact to the model | all runs | 12 of 12 sign-off bench runs pass, with chained cases (sync_drop aside, every case of the repairs among them: values_twice_payload, values_twice_threshold, values_pending, pending_search, search_order, pending_slot, threshold_late, pending_pair) | sync repair run, sign-off bench (CI) | met on RTL |
| One dropped sync window | S0 and offset as with none | model sync sweep: 2,724 frames, each with every one of its ten sync windows dropped, 32,652 runs and drops served; make sync-drop passes | sync repair run, model tests and make sync-drop | met on RTL |
| Window values of the last chip | under any legal commits | changes during the job: met (make values-twice); during the wait before the issue: up to three changes (make values-pending passes, make values-pending-four fails) | sync repair run | missed past three changes |
| Same on the final netlist | all runs, random starts | not run on the current design; 24 of 24 gate-level items on layout repair run (design 7f22eb1) | layout repair run (design 7f22eb1), sign-off | not run |
| Missed windows, full-load workload | 0 | 0 | sync repair run, sign-off bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | make service and make sf12-grid not rerun on the current design; 0 and 0 on layout repair run (design 7f22eb1) | layout repair run (design 7f22eb1) | not run |
| 4,096-point transform | < 25,000 cycles | 24,583 | sync repair run, sign-off bench (fft4096) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.58%, 99.06% | sync repair run, sign-off coverage (CI) | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | sync repair run, sign-off mutant check (CI) | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | current design: -0.022 ns after the clock tree, -0.407 ns at global routing, no routed figure (the route stage stopped in its antenna rounds); +0.191 ns on layout repair run (design 7f22eb1) | sync repair run, second layout (make route); layout repair run (design 7f22eb1) | not signed off |
| Hold, all modes and corners | >= 0 | current design: +0.045 ns after the clock tree, -0.034 ns at global routing before the ECO rounds, no routed figure; +0.062 ns on layout repair run (design 7f22eb1) | sync repair run, second layout (make route); layout repair run (design 7f22eb1) | not signed off |
| Core-launched Gray pointers | bound that leaves the skew limit and the capture aperture within a core period | 8.0 ns (at most 8.468 ns allowed), make pointer-bound in CI on the placed database; worst routed path 0.545 ns on layout repair run (design 7f22eb1) | CI, layout repair run (design 7f22eb1) | met before routing |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | current design: 2.654 ns and 0.601 ns on global routes (the stage's own check; make clock not run on a routed database); insertion 2.607 ns and skew 0.495 ns on layout repair run (design 7f22eb1) | sync repair run, second layout (make grt); layout repair run (design 7f22eb1), make clock | not known |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | sync repair run, floorplan | met |
| Starting utilization of the current netlist | 53% (the outline's sizing at freeze), within 2 points | 58.3% of the frozen core at the stitched database (60% placed, 62% after the clock tree) | sync repair run, floorplan report | missed |
| Signal layers and routing | Metal1 to Metal5, no overflow | global route overflow 0 after 9 iterations; detailed route 0 violations before the antenna rounds, whose second round stopped the stage (DPL-0033) | sync repair run, second layout (make grt, make route) | not finished |
| Antenna rules | every net within the kit's ratios | current design: 75 nets over the rules after detailed routing and 7 after the first antenna round (the flow's check); the second round stopped the stage (DPL-0033), and sign-off's check has not run; one net over (ratio 347.71 against 200) on layout repair run (design 7f22eb1) | sync repair run, second layout (make route); layout repair run (design 7f22eb1), sign-off antenna | not known |
| Full scan | 8 balanced chains | 8 chains of 1,772 and 1,773 flops holding 14,178 of 14,178 scan flops on the stitched database | sync repair run, make check (CI) | met |
| Clock gate test enables | open in shift, following their enables in capture | 412 of 412 clock gates of the synthesized netlist take it from scan_enable | sync repair run, make test-enables (CI) | met before the tree |
| Flops behind clock gates | >= 90% | 99.24% (13,925 of 14,031) at placement | sync repair run, make gating | met |
| Synthesized cells, buffers and ties aside | at most 46,500, 1.5 times the 31,000 planned (sign-off size check) | 96,730 (104,220 in all) | sync repair run, sign-off size check | missed |
| Idle and partial power | <= 15% and <= 45% of full load | not measured on the current design; 5.5% and 45.9% on layout repair run (design 7f22eb1) | layout repair run (design 7f22eb1), make power | not known |
| Free-running clock network in idle | <= 4% of full load, and at most the 1.386 mW of the power closing run | not measured on the current design; 1.484 mW (4.8%) on layout repair run (design 7f22eb1) | layout repair run (design 7f22eb1), make power-report | not known |
| Static IR drop, DRC and LVS | <= 3% per rail; clean | not run on the current design; 0.103%, DRC 0, LVS clean on layout repair run (design 7f22eb1) | layout repair run (design 7f22eb1), sign-off | not known |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

## Open items

What the current design does not meet or has not shown, each with its figure,
run and cause:

- Layout: the second layout run of the current design reached detailed
  routing with no overflow and no router violations, but the second antenna
  round stopped the route stage (check_placement after the gate enlargement's
  legalisation: DPL-0006, one cell off its sites; DPL-0033), so no routed
  database was written, and the ECO rounds, the GDS, the whole sign-off, make
  power and make clock have not run on it.
- Power: the partial ratio (45.9% against 45% on the layout repair run) and
  the free-running clock network (1.484 mW there, against the 1.386 mW of the
  power closing run and the budget of 4% of full load) are not measured on
  the current design. Its channelizer and tracker changes and the buf_8 tap
  roots target both; the tap roots alone gave 1.417 mW against 1.545 mW by
  an OpenROAD estimate on the layout repair run's placement, whose idle run
  gave 1.484 mW.
- Antenna: in the route stage of the current design, the first antenna round
  took the nets over the rules from 75 to 7; the second, the first to enlarge
  gates inside make, enlarged two and then stopped the stage on a
  legalisation check (DPL-0033), and sign-off's antenna check has not read a
  layout of it. On a copy of the layout
  repair run's final database one round mended its one net but left four
  others on Metal5 after a fresh detailed route of the clock trunks.
- Window values: a search window that waits behind other jobs takes its own
  last chip's values only while at most three changes of its channel's values
  fall in the wait, since each channel keeps four value sets; make
  values-pending-four, with four changes, fails (design review X2).
- Size: 96,730 synthesized cells (buffers and ties aside) against at most
  46,500, and 104,220 in all; every unit is larger than the plan, the tracker,
  channelizer and peak unit most (specification, Size against the plan).
- Utilization: the stitched database fills 58.3% of the frozen core, against
  the 53% for which the outline was sized at RTL freeze.
- A channel's own SF12 search window that ends 308 chips after its last SF12
  data window is lost while that job holds the engine, which the model does
  not reproduce: `make sf12-pair` fails on d = 460 with one missed window
  (design review V2).
- Design review N2 is open: a chip of a channel's old run can enter its new
  run when a disable and an enable commit apply within a few cycles. It has
  no run.
- Mutant survivors 6, 13, 19 and 28 (all modules) and 109, 111 and 113
  (control) are not caught by the sign-off bench; runs/sync-repair-run.rst
  gives what is known of each.
- DRC and LVS read the SRAMs as black boxes, and DRC does not check density.
- When the SF12 reservation releases several held windows at once, a search
  window can go before a data window of the same channel. The specification
  states this order (design review V3), which the model shares.

## Hand-off views

`make views` writes the views of the final database into
`build/weipa_demod/views/`; they are build results and are not committed, and
`make signoff` from a clean clone rebuilds them. None has been made for the
current design, which has no stored routed layout. Integration notes are in `doc/integration.rst`.

| View | File |
|---|---|
| GDS | `weipa_demod.gds` |
| Abstract LEF | `weipa_demod.lef` |
| Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C) | `weipa_demod_slow.lib`, `weipa_demod_fast.lib` |
| Netlist, without and with physical cells | `weipa_demod.v`, `weipa_demod_physical.v` |
| SPEF, each corner | `weipa_demod_slow.spef`, `weipa_demod_fast.spef` |
| SDC, each mode | `weipa_demod_func.sdc`, `weipa_demod_shift.sdc` |
| Three-run power report | `runs/layout-repair-run-power.rst`, of the layout repair run's design (generated by `make power-report`) |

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
only resizes gates), `make gds` streams the GDS and `make views` writes the hand-off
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
`make sync-drop` and `make unit-gates`). `make values-twice`, `make
values-pending` and `make pending-pair` run cases that CI also runs in the
sign-off bench's chains, and `make values-pending-four` runs the listed miss of
the window values. It takes hours and is not part of CI. `make image` draws
the picture above (`make image-routed` the routed one). `make signoff RECORD=1`
also writes the sign-off run's figures to `runs/signoff.csv`, against which the
record check of later runs compares; a release run is made so. The build folder is `build/`. `python3 model/make_cases.py` regenerates the bench's
cases in `tests/cases/`, and `python3 model/test_model.py` checks the model.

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
