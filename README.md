# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The closing run, `make signoff RECORD=1 THREADS=7` from a clean clone of commit
e3edbb4 (started at db15868, which differs only in the ECO script) with the
locked limits beside it, is the first full layout of the RTL after the design
review's findings and the first with the root-gated clock tree. Its verdict is
**SIGNOFF FAIL** on one item: an SRAM output (`u_chip_memory.bank[3]`
`A_DOUT[28]`) drives 64.54 fF on sign-off's extraction against its limit of
64 fF, which the flow's own extraction read under the limit. The other 28 checks pass, setup (+0.073 ns) and hold (+0.061 ns) in both modes and all corners, DRC, LVS, IR drop, gate-level simulation, the RTL comparison, mutants and the goals among them. The
project's own targets are not all met: both power ratios are missed (idle
16.9% and partial 57.1% of full load), the own clock check reads a skew of
0.628 ns against 0.6 ns, and the block holds 106,959 placed cells against an
estimate of about 31,000. No release has been made: release 1.0 needs a
closing run that signs off, and the last run that did is the fourth release
run (commit 1fa36f4, frozen RTL), whose record is kept in runs/.

The closing run's record (runs/closing-run.rst) also holds a second run of
the same RTL on the fourth release run's spine tree. It met setup and hold
at sign-off but failed the RTL comparison after an ECO repair that had
stopped inside a move was repeated, and that retry has been taken out of the
flow again.

Unit gates for the configuration registers, chip memories, working banks,
link core side and channelizer port registers, which would end the
free-running clock network at the unit gates, pass the bench bit-exact and
reached global routing (commit a05b37d, third root-gated trial). They are not
in the flow's RTL, since on them the sign-off mutant check catches 25 of 30
against 26: three mutants only hold a gate open, which no port shows.

## Targets and measured results

Each figure names the run behind it; the records in [runs/](runs/index.rst)
give the tool lines.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass, with chained cases | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | 24 of 24 gate-level items pass, the chained cases included | closing run, sign-off | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (FIGURE service_missed_windows) | make service, second run of the closing run's record | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.45%, 99.00% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | CI bench | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.073 ns func | closing run, sign-off | met |
| Hold, all modes and corners | >= 0 | +0.061 ns | closing run, sign-off | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.437 ns, skew 0.628 ns (registers alone 0.406 ns, SRAM clock pins from 1.808 ns), every SRAM clock pin ahead of its port registers; sign-off clock checks pass (latency 2.129 ns, skew 0.384 ns, port skew 0.191 ns, clock-pin slew 72.2 ps) | closing run (make clock and sign-off) | skew missed by 28 ps |
| Unit gate enables | setup met | worst +1.777 ns (tracker_gate) | closing run, make clock | met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | closing run, sign-off goals | met |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | closing run, floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | closing run, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | one SRAM output at 64.54 fF against 64 fF, both modes | closing run, sign-off | missed |
| Full scan | 8 balanced chains | flush passes over 1,671 cycles | closing run, make shift | met |
| Flops behind clock gates | >= 90% | 98.03% | closing run, make gating | met |
| Placed cells | about 31,000 (requirements estimate) | 106,959; by unit in the specification (Size against the plan) | closing run, sign-off | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 16.9% and 57.1% (full load 35.46 mW standard cells) | closing run, make power | missed |
| Static IR drop | <= 3% per rail | 0.115% | closing run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | closing run, sign-off | met |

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
and their ratios), `make power-report` (those runs by unit and cell kind, written
to `build/weipa_demod/power/power_report.rst`), and the long bench runs with the unit gate checks (`make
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
