# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The fourth release run, `make signoff RECORD=1` from a clean clone of commit
1fa36f4 with the locked limits beside it, ends in **SIGNOFF PASS**: the whole
sign-off in both modes and all corners passes, the lock, the frozen outline,
setup and hold, DRC, LVS, IR drop, gate-level simulation, equivalence and the
RTL comparison included. That run is on the RTL frozen at commit 08df102 with
one change (commit 92252d6, the dechirp's last address). The project's own
targets are not all met there: both power ratios are missed (idle 21.9%
and partial 58.8% of full load), and the block holds 101,899 placed
cells against an estimate of about 31,000.

The RTL has changed since that run for the design review's findings (tracker
gating and pending-window counts, first-window flags, the deadline test, link
reset order, commit rules, CHIP_START, disabled channel slots). Those changes
pass the bench bit-exact but have not been routed in detail. A first placement
of them missed setup by 16.7 ns in the tracker's SF12 reservation, which has
since been pipelined. Global routing of the pipelined RTL (commit 8123f60)
reads setup -0.006 ns on one endpoint, hold +0.050 ns, overflow 0, insertion
2.651 ns and skew 0.504 ns. Both power ratios stay missed on
estimates of those changes (partial 59.5% and idle 24.6% on the clock tree
stage with the current tree, idle 16.9% with the unit gates at the roots of
their subtrees). The second root-gated tree record in runs/ gives the cause:
the configuration registers, chip memories, working banks and the link's core
side have no unit gate, so a free-running network still spans the die. Those
units and the channelizer's port registers have unit gates in the RTL since
commit 1918205, whose synthesis puts 99.06% of the flops behind a gate that can
close (91,357 cells). That RTL has not been placed, and its power is not
measured yet.

## Targets and measured results

Each figure names the run behind it; the records in [runs/](runs/index.rst)
give the tool lines.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass, with chained cases | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | gatesim passes | fourth release run, sign-off (frozen RTL) | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (FIGURE service_missed_windows) | make service | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.45%, 99.00% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | CI bench | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.259 ns func, +7.762 ns shift | fourth release run, sign-off | met (frozen RTL) |
| Hold, all modes and corners | >= 0 | +0.060 ns | fourth release run, sign-off | met (frozen RTL) |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.539 ns, skew 0.497 ns, every SRAM clock pin ahead of its port registers; sign-off latency 2.187 ns, skew 0.361 ns, port skew 0.145 ns, clock-pin slew 94.4 ps | fourth release run (make clock and sign-off) | met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | fourth release run, sign-off goals | met |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | fourth release run, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | fourth release run, sign-off | met |
| Full scan | 8 balanced chains | 1,374 to 1,375 flops, 2 lockup latches | first clock tree and global route | met; shift flush passes |
| Flops behind clock gates | >= 90% | 98.17% | fourth release run, make gating | met |
| Placed cells | about 31,000 (requirements estimate) | 101,899; by unit in the specification (Size against the plan) | fourth release run, sign-off | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 21.9% and 58.8% (full load 38.07 mW standard cells) | fourth release run, make power | missed |
| Static IR drop | <= 3% per rail | 0.084% | fourth release run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | fourth release run, sign-off | met |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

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
and their ratios), and the long bench runs with the unit gate checks (`make
service`, `make sf12-pair`, `make sf12-search` and `make unit-gates`). It takes hours and is not part of CI. `make image` draws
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
