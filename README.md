# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The design on main is that of the layout repair run
(runs/layout-repair-run.rst): the power closing run's design with seven
repairs (design review L1 to L7). A pending window is issued once, the SF11
and SF12 grids of the channels stay 512 chips apart whatever their chip counts,
the sync sets S0 from the window of greatest rise, a window is judged by the
THRESHOLD and PAYLOAD_SYMBOLS of its last chip, a search window with an earlier
loss chip goes first, every clock gate's test enable follows `scan_enable`,
and the core-launched Gray pointers are bounded by 8.0 ns. Its figures come
from that run, in a clean clone of commit 7f22eb1 with the locked limits
beside it: `make gds`, then `signoff run signoff/weipa_demod.toml --record`
beside `make views` and the own checks of `make signoff`, on the build folder
that the same design's flow made from an empty folder. The locked limits plan
31,000 cells. Its verdict is **SIGNOFF OPEN**, so the block is not signed off.
Sign-off passes 27 checks and leaves two open, both on the pending
list: the size check (92,369 synthesized cells, buffers and ties aside, against
at most 46,500 for the 31,000 planned) and the antenna check (one clock net on
Metal4 at a ratio of 347.71 against 200). Setup (+0.191 ns) and hold
(+0.062 ns) pass in both modes and all corners, DRC and LVS are clean, and
`make clock` gives an insertion of 2.607 ns and a skew of 0.495 ns on
extracted wires. The project's own targets that are missed are the placed
cell count (117,814 against about 31,000), the utilization of the frozen core
(57.9% against 53%), the partial power ratio (45.9% against 45%; idle 5.5%),
the free-running clock network's budget in idle, and one bench run that the
model passes and the RTL fails (an SF12 search window 308 chips after the
channel's own SF12 data window). Each stands in `signoff/pending` with its
figure and cause, and under "Open items" below.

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
|---|---|---|---|---|
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass, with chained cases (the repairs' cases sync_edge, payload_late and threshold_sync among them) | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | 24 of 24 gate-level items pass, the chained cases included | layout repair run, sign-off | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (FIGURE service_missed_windows); SF12 grids of channels with unequal chip counts: 0 (make sf12-grid) | layout repair run, make service and make sf12-grid | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.34%, 98.85% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | layout repair run, sign-off mutant check | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.191 ns func | layout repair run, sign-off | met |
| Hold, all modes and corners | >= 0 | +0.062 ns | layout repair run, sign-off | met |
| Core-launched Gray pointers | bound that leaves the skew limit and the capture aperture within a core period | 8.0 ns (at most 8.468 ns allowed); met in sign-off's timing, worst path 0.545 ns | layout repair run, make pointer-bound and sign-off | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.607 ns, skew 0.495 ns, every SRAM clock pin ahead of its port registers; sign-off clock checks pass (latency 2.224 ns, skew 0.469 ns, port skew 0.177 ns, clock-pin slew 88.5 ps) | layout repair run (make clock and sign-off) | met |
| Unit gate enables | setup met | worst +2.318 ns (channelizer unit gate) | layout repair run, make clock | met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | layout repair run, sign-off goals | met |
| Starting utilization of the current netlist | 53% (the outline's sizing at freeze), within 2 points | 57.9% of the frozen core at the stitched database | layout repair run, make check | missed |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | layout repair run, floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | layout repair run, sign-off | met |
| Antenna rules | every net within the kit's ratios | one net over: core_clk_trunk_41_net on Metal4, ratio 347.71 against 200 | layout repair run, sign-off antenna | missed |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits, the SRAM outputs' 64 fF included | layout repair run, sign-off | met |
| Full scan | 8 balanced chains | 8 chains of 1,658 and 1,659 flops holding all 13,267 scan flops; flush passes over 1,915 cycles | layout repair run, make check and make shift | met |
| Clock gate test enables | open in shift, following their enables in capture | 675 of 675 gate cells driven from scan_enable | layout repair run, make test-enables | met |
| Flops behind clock gates | >= 90% | 99.20% (13,161 of 13,267) | layout repair run, make gating | met |
| Placed cells | about 31,000 (requirements estimate) | 117,814; by unit in the specification (Size against the plan, release 1.0 run) | layout repair run, sign-off | missed |
| Synthesized cells, buffers and ties aside | at most 46,500, 1.5 times the 31,000 planned (sign-off size check) | 92,369 (99,862 in all) | layout repair run, sign-off size check | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 5.5% and 45.9% (full load 31.127 mW standard cells) | layout repair run, make power | partial missed |
| Free-running clock network in idle | <= 4% of full load | 1.484 mW, 4.8% of full load | layout repair run, make power-report | missed |
| Static IR drop | <= 3% per rail | 0.103% | layout repair run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | layout repair run, sign-off | met |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

## Open items

What the layout repair run does not meet, each with its figure, run and cause:

- Antenna: one net breaks the Metal4 cumulative area rule
  (`core_clk_trunk_41_net` at `clock_delay_44032542/A`, ratio 347.71 against
  200, sign-off antenna check). It feeds a balancing buffer that the first ECO
  round put ahead of a chip memory port register far from its trunk tap, and
  the diode rounds after the last ECO round did not bring it within the rule.
  A further ECO on the final database must split the wire with a buffer or a
  Metal5 jumper; none was run.
- Size: 117,814 placed cells against about 31,000, and the sign-off size
  check fails with 92,369 synthesized cells (buffers and ties aside) against
  at most 46,500. Every unit is larger than the plan, the tracker, channelizer
  and peak unit most (specification, Size against the plan), and the repairs
  added about 7,800 cells; nothing was cut to move the count.
- Utilization: the repaired netlist fills 57.9% of the frozen core at the
  stitched database, against the 53% for which the outline was sized at RTL
  freeze. The outline stays as frozen, and `make check` reports the item open.
- Power: one open channel draws 45.9% of full load against at most 45%
  (make power; idle 5.5% against 15%). The repairs raised the partial run by
  1.33 mW, in the tracker's sync history and window value table and in the
  channelizer, which takes the THRESHOLD and PAYLOAD_SYMBOLS of all four
  channels with every sample. The free-running clock network takes 1.484 mW in
  the idle run, 4.8% of full load against a budget of 4%.
- A channel's own SF12 search window that ends 308 chips after its last SF12
  data window is lost while that job holds the engine, which the model does
  not reproduce: `make sf12-pair` fails on d = 460 with one missed window
  (design review V2).
- Design review N1 and N2 are open: a single dropped sync window can move S0
  a symbol late, and a chip of a channel's old run can enter its new run when
  a disable and an enable commit apply within a few cycles. Neither has a run.
- Mutant 106 (the `flight_loaded != flight_tail` term of `dechirp_loading`
  held at 0) survives. A sequence by which it could change the outbound words
  was found by reading (a RELEASE that kills the only other candidate in the
  issue cycle of a held start), but no case reaches it yet.
- DRC and LVS read the SRAMs as black boxes, and DRC does not check density.
- When the SF12 reservation releases several held windows at once, a search
  window can go before a data window of the same channel. The specification
  states this order (design review V3), which the model shares.

## Hand-off views

`make views` writes the views of the layout repair run's final database into
`build/weipa_demod/views/`; they are build results and are not committed, and
`make signoff` from a clean clone rebuilds them. Integration notes are in `doc/integration.rst`.

| View | File |
|---|---|
| GDS | `weipa_demod.gds` |
| Abstract LEF | `weipa_demod.lef` |
| Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C) | `weipa_demod_slow.lib`, `weipa_demod_fast.lib` |
| Netlist, without and with physical cells | `weipa_demod.v`, `weipa_demod_physical.v` |
| SPEF, each corner | `weipa_demod_slow.spef`, `weipa_demod_fast.spef` |
| SDC, each mode | `weipa_demod_func.sdc`, `weipa_demod_shift.sdc` |
| Three-run power report | `runs/layout-repair-run-power.rst` (generated by `make power-report`) |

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
route` and `make final` build through global routing, detailed routing and the
ECO rounds, `make gds` streams the GDS and `make views` writes the hand-off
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
pending-search`, `make pending-slot`, `make sf12-grid`, `make search-order`
and `make unit-gates`). It takes hours and is not part of CI. `make image` draws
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
