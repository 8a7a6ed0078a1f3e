# Weipa-DEMOD

Weipa-DEMOD is the four-channel chirp demodulator of the gateway baseband chip's
uplink, hardened as one block (`weipa_demod`) on IHP SG13G2 at 100 MHz. It takes a
12-bit I/Q stream at up to one sample every four cycles, splits it into four
125 ksps channels, searches each for preambles at spreading factors 5 to 12 with
an in-place transform engine of 32 to 4,096 points, and sends one 32-bit word per
demodulated symbol over a 50 MHz fabric link that also carries its configuration.
It holds eight SRAM macros, and the chip places it twice.

<img src="runs/weipa_demod_routed.png" width="220" alt="routed weipa_demod, Metal4 in blue and Metal5 in brown over the supply grid: chip memory rows at the south, bank rows above, the channelizer at the west edge">

The design on main is that of the power closing run
(runs/power-closing-run.rst): unit gates for every unit of the core domain and
a request gate for each channel of the chip memory, which end the free-running
clock network at the unit gates. Its figures come from that run, in a clean
clone of commit a5cb097: `make gds`, then
`signoff run signoff/weipa_demod.toml --record` beside `make views` and the
own checks of `make signoff`, on a build folder whose stages up to detailed
routing were made by the same commits' flow. The locked limits plan 31,000
cells, and with them the sign-off size check fails on the synthesized netlist
of this design (84,500 cells, buffers and ties aside, against at most 46,500). That
item stands in `signoff/pending`, so sign-off gives **SIGNOFF OPEN**. Only the
size check was run with these limits, and every other check passed in the
power closing run. Setup (+0.176 ns) and hold (+0.062 ns) pass in both modes and all
corners, both power ratios are met (idle 5.4% and partial 43.9% of full
load, `make power`), and `make clock` gives an insertion of 2.510 ns and a
skew of 0.566 ns on extracted wires. The project's own targets that are still
missed are the placed cell count (106,562 against an estimate of about
31,000), the free-running clock network's budget in idle, one scan flop that
the stitch of that run's flow leaves off the chains, and two bench runs
that the model passes and the RTL fails (a threshold raised while a detecting
window's job is in flight, and an SF12 search window 308 chips after the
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
| Symbol words bit-exact to the model | all runs | 12 of 12 bench runs pass, with chained cases | CI bench (sign-off bench) | met on RTL |
| Same on the final netlist | all runs, random starts | 24 of 24 gate-level items pass, the chained cases included | power closing run, sign-off | met |
| Missed windows, full-load workload | 0 | 0 | CI bench | met on RTL |
| Missed windows, SF5 to SF12 on four channels at 1 Msps | 0 | 0 (FIGURE service_missed_windows) | power closing run, make service | met on RTL |
| 4,096-point transform | < 25,000 cycles | 24,583 | CI bench (fft4096, SF12 case) | met on RTL |
| Coverage, lines and branches | >= 90% | 99.45%, 99.01% | CI bench | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | CI bench (sign-off mutant check on the merge of this design, commit fa6da95) | met |
| Core clock, setup at slow corner | 100 MHz, 300 ps, OCV | +0.176 ns func | power closing run, sign-off | met |
| Hold, all modes and corners | >= 0 | +0.062 ns | power closing run, sign-off | met |
| Clock insertion and skew | <= 2.7 ns, <= 0.6 ns | own check on extracted wires: insertion 2.510 ns, skew 0.566 ns (registers 1.944 to 2.510 ns, SRAM clock pins from 1.999 ns), every SRAM clock pin ahead of its port registers; sign-off clock checks pass (latency 2.180 ns, skew 0.539 ns, port skew 0.318 ns, clock-pin slew 65.3 ps) | power closing run (make clock and sign-off) | met |
| Unit gate enables | setup met | worst +2.991 ns (bank_gate) | power closing run, make clock | met |
| Outline | 1.5:1 at 53%, fixed at freeze | 2,128.80 x 3,186.54 um, as frozen | power closing run, sign-off goals | met |
| Clock ports near the north-east corner | within 30 um | 5.8 and 12.0 um | power closing run, floorplan check | met |
| Signal layers and routing | Metal1 to Metal5 | Metal2 to Metal5, no violation, open or short | power closing run, sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits, the SRAM outputs' 64 fF included | power closing run, sign-off | met |
| Full scan | 8 balanced chains | flush passes over 1,672 cycles; one scan flop on no chain in the stitched database of that run's flow | power closing run, make shift | missed |
| Scan chains | 8, within one flop, every scan flop on one | 8 chains of 1,415 and 1,416 flops, 11,325 of 11,325 scan flops | make check on the stitched database of the current flow | met |
| Flops behind clock gates | >= 90% | 99.06% | power closing run, make gating | met |
| Placed cells | about 31,000 (requirements estimate) | 106,562; by unit in the specification (Size against the plan, release 1.0 run) | power closing run, sign-off | missed |
| Synthesized cells, buffers and ties aside | at most 46,500, 1.5 times the 31,000 planned (sign-off size check) | 84,500 (91,388 in all) | sign-off size check on the synthesized netlist of main's flow | missed |
| Idle and partial power | <= 15% and <= 45% of full load | 5.4% and 43.9% (full load 29.481 mW standard cells) | power closing run, make power | met |
| Free-running clock network in idle | <= 4% of full load | 1.386 mW, 4.7% of full load | power closing run, make power-report | missed |
| Static IR drop | <= 3% per rail | 0.116% | power closing run, sign-off | met |
| DRC and LVS | clean | 0 violations; LVS matches (SRAMs as black boxes, density not checked) | power closing run, sign-off | met |

Every item of the sign-off tool that is not met stands in `signoff/pending`
with its reason, and so do the project's own misses.

## Open items

What the power closing run does not meet, each with its figure, run and cause:

- Placed cells: 106,562 against about 31,000 (power closing run). Every unit
  is larger than the plan, the tracker, channelizer and peak unit most
  (specification, Size against the plan); nothing was cut to move the count.
  The sign-off size check fails on it, with 84,500 synthesized cells (buffers
  and ties aside) against at most 46,500.
- The free-running clock network takes 1.386 mW in the idle run, 4.7% of full
  load against a budget of 4% (power closing run, make power-report): 0.932 mW
  in the 95 buffers of the spine and ribs, 0.395 mW in the 106 ungated flops
  and 0.059 mW in the clock pins of the unit gates and their clones. The idle
  ratio itself (5.4%) is well within its limit.
- The peak unit compares a search result with the threshold in force when
  the result arrives, not with the threshold of the window's last chip as
  the model and the specification do: `make threshold-late` fails (design
  review V1).
- A channel's own SF12 search window that ends 308 chips after its last SF12
  data window is lost while that job holds the engine, which the model does
  not reproduce: `make sf12-pair` fails on d = 460 with one missed window
  (design review V2).
- In the stitched database of the power closing run's flow, one scan flop
  (`u_config_regs.word_data[11]`, which timing-driven global placement
  resizes to `sg13g2_sdfrbp_2`) lies on no chain, and `make shift`, which
  flushes the chains alone, does not see it. The current stitch takes every
  scan flop, and a new layout is needed for it; that run's final database
  was not checked.
- DRC and LVS read the SRAMs as black boxes, and DRC does not check density.
- When the SF12 reservation releases several held windows at once, a search
  window can go before a data window of the same channel. The specification
  now states this order (design review V3), which the model shares.

## Hand-off views

`make views` writes the views of the power closing run's final database into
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
| Three-run power report | `runs/power-closing-run-power.rst` (generated by `make power-report`) |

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
stitching, the floorplan and scan check on the stitched database, and the
tool's early check on the globally placed database. `make grt`, `make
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
