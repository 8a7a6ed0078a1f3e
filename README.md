# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

Release 1.0 is the commit tagged `v1.0`, which adds this statement and the
run's records to commit 9388604, whose design, flow and constraints it keeps.
Its figures come from the release 1.0 run
(runs/release-1.0.rst): `make signoff RECORD=1 THREADS=7` from an empty
build folder in a clean clone of commit 9388604, with the locked limits beside
the clone, and its verdict is **SIGNOFF PASS**: every sign-off check passes,
setup (+0.070 ns) and hold (+0.065 ns) in both modes and all corners, the
SRAM outputs' capacitance, DRC, LVS, IR drop, gate-level simulation, the RTL
comparison, mutants and the goals among them. `signoff run
signoff/weipa_demod.toml --release` gave SIGNOFF PASS (30 checks passed,
nothing open) on the preview build of the same ECO stage, whose final
database has the same SHA-256 as the release 1.0 run's (runs/release-1.0.rst,
Release check).
The project's own targets are not all met: both power ratios are missed
(idle 16.9% and partial 57.1% of full load), the block holds 106,940
placed cells against an estimate of about 31,000, and two bench runs that
the model passes fail on the RTL (a threshold raised while a detecting
window's job is in flight, and an SF12 search window 308 chips after the
channel's own SF12 data window). Each stands in `signoff/pending` with its
figure and cause, and under "Open items" below.

The release 1.0 run differs from the first closing run (runs/closing-run.rst,
commit e3edbb4, SIGNOFF FAIL on one SRAM output at 64.54 fF against 64 fF)
only in its ECO rounds: they now judge each SRAM output against its view's
limit, which the flow's timer did not read from the views' output bus, and
delay SRAM clock pins that lead the latest register by more than 0.55 ns,
which brought the own clock check's skew from 0.628 ns to 0.527 ns.

Unit gates for the configuration registers, chip memories, working banks,
link core side and channelizer port registers, which would end the
free-running clock network at the unit gates, pass the bench bit-exact and
reached global routing (commit a05b37d, third root-gated trial). They are not
in the release, since on them the sign-off mutant check catches 25 of 30
against 26: three mutants only hold a gate open, which no port shows.

## Targets and measured results

Each figure names the run behind it; the records in [runs/](runs/index.rst)
give the tool lines.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass, with chained cases | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | 24 of 24 gate-level items pass, the chained cases included | release 1.0 run, sign-off | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (FIGURE service_missed_windows) | release 1.0 run, make service | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.45%, 99.00% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | sign-off mutant check (1.6d) on commit 97e4676 | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.070 ns func | release 1.0 run, sign-off | met |
| Hold, all modes and corners | >= 0 | +0.065 ns | release 1.0 run, sign-off | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.436 ns, skew 0.527 ns (registers alone 0.406 ns, SRAM clock pins from 1.909 ns), every SRAM clock pin ahead of its port registers; sign-off clock checks pass (latency 2.124 ns, skew 0.384 ns, port skew 0.191 ns, clock-pin slew 72.2 ps) | release 1.0 run (make clock and sign-off) | met |
| Unit gate enables | setup met | worst +1.766 ns (tracker_gate) | release 1.0 run, make clock | met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | release 1.0 run, sign-off goals | met |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | release 1.0 run, floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | release 1.0 run, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits, the SRAM outputs' 64 fF included | release 1.0 run, sign-off | met |
| Full scan | 8 balanced chains | flush passes over 1,671 cycles | release 1.0 run, make shift | met |
| Flops behind clock gates | >= 90% | 98.03% | release 1.0 run, make gating | met |
| Placed cells | about 31,000 (requirements estimate) | 106,940; by unit in the specification (Size against the plan) | release 1.0 run, sign-off | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 16.9% and 57.1% (full load 35.46 mW standard cells) | release 1.0 run, make power | missed |
| Static IR drop | <= 3% per rail | 0.115% | release 1.0 run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | release 1.0 run, sign-off | met |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

## Open items

What release 1.0 does not meet, each with its figure, run and cause:

- Idle and partial power: 16.9% and 57.1% of full load against 15% and
  45% (release 1.0 run, make power). The configuration registers, chip
  memories, working banks, link core side and channelizer port registers
  hang on the free-running clock network, which alone takes about 15% of
  full load in idle, and in the partial run the channelizer's and the
  tracker's trees run while one channel is open. Four attempts are recorded
  (specification, Power; runs/closing-run.rst). The unit gates that would
  stop that network (commit a05b37d) wait on tests that catch a gate held
  open.
- Placed cells: 106,940 against about 31,000 (release 1.0 run). Every unit
  is larger than the plan, the tracker, channelizer and peak unit most
  (specification, Size against the plan); nothing was cut to move the count.
- The peak unit compares a search result with the threshold in force when
  the result arrives, not with the threshold of the window's last chip as
  the model and the specification do: `make threshold-late` fails (design
  review V1).
- A channel's own SF12 search window that ends 308 chips after its last SF12
  data window is lost while that job holds the engine, which the model does
  not reproduce: `make sf12-pair` fails on d = 460 with one missed window
  (design review V2).
- DRC and LVS read the SRAMs as black boxes, and DRC does not check density.

## Hand-off views

`make views` writes the views of release 1.0 from the release 1.0 run's final
database into `build/weipa_demod/views/`; they are build results and are not
committed, and `make signoff` from a clean clone of the release commit
rebuilds them. Integration notes are in `doc/integration.rst`.

| View | File |
|---|---|
| GDS | `weipa_demod.gds` |
| Abstract LEF | `weipa_demod.lef` |
| Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C) | `weipa_demod_slow.lib`, `weipa_demod_fast.lib` |
| Netlist, without and with physical cells | `weipa_demod.v`, `weipa_demod_physical.v` |
| SPEF, each corner | `weipa_demod_slow.spef`, `weipa_demod_fast.spef` |
| SDC, each mode | `weipa_demod_func.sdc`, `weipa_demod_shift.sdc` |
| Three-run power report | `runs/release-1.0-power.rst` (generated by `make power-report`) |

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
that matches nothing, an illegal macro or an unconnected supply), the floorplan
check and the tool's early check on the placed database. `make grt`, `make
route` and `make final` build through global routing, detailed routing and the
ECO rounds, `make gds` streams the GDS and `make views` writes the hand-off
views (GDS, abstract LEF, Liberty at the slow and the fast corner, netlists,
SPEF per corner and SDC per mode) into `build/weipa_demod/views/`. `make
signoff` builds all of it from a clean checkout, runs the whole sign-off and
then the project's own checks: `make clock` (insertion and skew over all
`core_clk` sinks), `make shift` (a pattern flushed through every scan chain in
Icarus), `make check` (floorplan, pins, macros, chains), `make xcheck` (a
four-state start in Icarus in which no control output is unknown after reset),
`make gating` (flops behind clock gates), `make power` (the three power runs
and their ratios), `make power-report` (those runs by unit and cell kind, written
to `build/weipa_demod/power/power_report.rst`), and the long bench runs with the unit gate checks (`make
service`, `make sf12-pair`, `make sf12-search`, `make threshold-late` and `make unit-gates`). It takes hours and is not part of CI. `make image` draws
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
