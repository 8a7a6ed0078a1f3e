# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The block is **not signed off**. The RTL is frozen at commit 08df102, with one
change since (commit 92252d6, the dechirp's last address, for the RTL
comparison). `make signoff RECORD=1` ran on the third release run (second
pass at commit a6fc5dc): the whole sign-off in both modes passes every check
but the goals (the lock was not applicable in that clone, which has no locked
folder beside it), setup and hold included, with DRC, LVS, IR drop, gate-level
simulation, equivalence, the RTL comparison and the electrical limits. The
goals miss because the die came out 1.0 um narrower and 3.7 um lower than the
frozen outline. The design is about three times its planned size, and both
power ratios are missed (idle 22.3% and partial 58.2% of full load).

## Targets and measured results

Each figure names the run behind it; the records in [runs/](runs/index.rst)
give the tool lines.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | gatesim passes | third release run, sign-off | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.90%, 99.67% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | CI bench | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.159 ns func, +7.857 ns shift | third release run, sign-off | met |
| Hold, all modes and corners | >= 0 | +0.061 ns | third release run, sign-off | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.573 ns, skew 0.499 ns, every SRAM clock pin ahead of its port registers; sign-off latency 2.220 ns, skew 0.425 ns, port skew 0.182 ns, clock-pin slew 67.9 ps | third release run (make clock and sign-off) | met |
| Outline | 1.5:1 at 53%, fixed at freeze | frozen 2,128.80 x 3,186.54 um; built 2,127.84 x 3,182.76 um | third release run, sign-off goals | missed |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | third release run, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | third release run, sign-off | met |
| Full scan | 8 balanced chains | 1,374 to 1,375 flops, 2 lockup latches | first clock tree and global route | met; shift flush passes |
| Flops behind clock gates | >= 90% | 98.17% | third release run, make gating | met |
| Placed cells | about 31,000 | 101,938 | third release run, sign-off | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 22.3% and 58.2% (full load 37.95 mW standard cells; second release run 28.3% and 71.7%) | third release run, make power | missed |
| Static IR drop | <= 3% per rail | 0.090% | third release run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | third release run, sign-off | met |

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
