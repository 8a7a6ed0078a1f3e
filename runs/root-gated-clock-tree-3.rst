==================================
Third root-gated clock tree trial
==================================

The root-gated tree places each unit gate, or a clone of it, on the spine net
that arrives at every rib where the unit has sinks, so that the free-running
network ends at the unit gates' clock pins (`second root-gated clock tree
trial <root-gated-clock-tree-2.rst>`_). The second trial met the insertion
and skew limits, but its RTL missed setup by 16.7 ns and global routing with
setup repair never completed. This trial builds the same tree on the RTL with
the pipelined SF12 reservation, finds why its global routing still stopped,
and measures the tree with setup repair on.

The trial was built by ``make cts grt THREADS=3`` on the placement of the
clean build of commit 8123f60 (`global route of the changed RTL
<changed-rtl-global-route.rst>`_), whose earlier stages were copied in
unchanged. Its RTL and the scripts up to placement are those of commit
72738ae. The second trial's scripts were applied as they stood, run once, and
then changed as described below. The figures come from the second run, with
the scripts of commit c573b34.

First run
=========

With the second trial's scripts, the tree stage ended at ``func`` setup
-0.360 ns, on paths through a chain of 24 single-load ``sg13g2_buf_1`` that
the setup repair had strung into the tracker's slot logic, and global routing
stopped after its second repair round with
GRT-0116 (routing finished with congestion). The overflow was one track of
vertical capacity (usage 18 against 17) in two gcells at x = 2,102 to
2,117 um and y = 2,110 to 2,124 um, on the spine at the channelizer rib. Setup
repair at global routing had stalled at -0.431 ns on the enable of the leaf
gate ``_132152_``, one of three clones of a tracker leaf gate.

Both involve the rule that buffers a clock gate enable net whose pins are
fewer than eight but more than 200 um apart, with the buffer amid the pins.

* The enable of ``_132152_`` and its clones is formed by ``_131086_``, an
  ``sg13g2_nand4_1``, the only size of that cell in the kit. With the buffer
  amid the three clones, the gate drove that buffer alone over 0.05 pF of
  wire, at a slew of 0.86 to 0.91 ns. The resizer can neither size the gate
  nor split a net with one load, so it stopped there. The third release run's
  tree has no such buffer, and on it the same clone was also the worst
  endpoint at global routing, at -0.006 ns.
* The clones of each unit gate lie on the spine at the four ribs, so the
  buffer of each unit gate's enable stood on the spine between them. Six
  enable nets (``gate_enable_482``, ``497`` and ``499`` to ``502``) passed
  through the overflowing gcells, beside the channelizer rib, where every
  network of the rib started from the same spot: the unit gate clones, their
  ``sg13g2_buf_16`` rib buffers, the line buffers of the near taps and about
  25 balancing buffers, on clock nets that are routed on Metal4 and Metal5
  only.

Changes
=======

* A group of at most eight gate enables that lie far apart gets one
  ``sg13g2_buf_8`` beside the net's driver instead of an ``sg13g2_buf_4``
  amid the pins. The driver then sees a short wire, and the resizer can still
  split the buffer's net.
* The networks of a rib start 25 um apart along it, the free-running one at
  the spine and each unit gate clone further west. The rib buffer, the line
  buffers and the balancing chain of each network follow its start.

Everything else is as in the second trial. Both changes went into one run,
so which of them removed the overflow is not known. The chain of
``sg13g2_buf_1`` did not recur after the tree, where the worst paths now end
at the enables of ``_132152_`` and its clones.

Figures
=======

Timing is at the slow corner, hold at the fast corner. Insertion and skew are
from ``make clock`` on each stage's database, which estimates wires from
placement. No database was extracted.

.. list-table:: Second and third root-gated trials
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Second trial (796854d)
     - Third trial (72738ae)
     - Limit
   * - ``func`` setup after the tree
     - -16.751 ns (RTL path)
     - -0.009 ns
     - 0
   * - hold after the tree
     - +0.035 ns
     - +0.050 ns
     - 0
   * - ``func`` setup at global route
     - -18.340 ns (no setup repair)
     - -0.001 ns
     - 0
   * - hold at global route
     - +0.050 ns
     - +0.050 ns
     - 0
   * - global routing overflow
     - 0
     - 0
     - 0
   * - insertion after the tree
     - 2.626 ns
     - 2.557 ns
     - 2.7 ns
   * - skew after the tree
     - 0.497 ns
     - 0.565 ns
     - 0.6 ns
   * - insertion at global route
     - 2.682 ns
     - 2.557 ns
     - 2.7 ns
   * - skew at global route
     - 0.551 ns
     - 0.548 ns
     - 0.6 ns
   * - worst setup slack of a unit gate's enable, after the tree
     - +0.883 ns
     - +0.450 ns (``tracker_gate``)
     - 0
   * - worst setup slack of a unit gate's enable, global route
     - +0.716 ns
     - +1.825 ns
     - 0

The ``func`` setup miss at global routing is 1 ps on one endpoint, the
enable of ``_132152_``; the clean build with the third release run's tree
read -0.006 ns at the same stage. The shift mode read +6.668 ns of setup and
+0.050 ns of hold. The worst unit gate enable after the tree is the reset's
path into ``tracker_gate``. It passes two ``sg13g2_buf_2`` of the placement's
reset tree that each drive about 0.4 pF at a slew of 1.2 ns, and the enable
buffer beside the driver then drives the 0.42 pF of the three clones along
the spine, which reach the gate at a slew of 1.54 ns on the placement
estimate and 0.70 ns on the routed one.

The stage's balance report read 1.991 to 2.557 ns after the tree. At global
routing the stage's own check, on its routed estimate, read an insertion of
2.606 ns and a skew of 0.689 ns before balancing, and 2.449 ns and 0.528 ns
at the end. On that estimate the latest register without a balancing buffer
came at 2.394 ns, 0.23 ns earlier than on the placement estimate, so
balancing removed 43 of the tree stage's delay buffers and added 59.
Every SRAM clock pin came out ahead of its earliest port register, by 0.16 to
0.24 ns in ``make clock`` at global routing.

.. list-table:: Run times (THREADS=3, another 8-thread run on the machine)
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Wall time
   * - tree stage
     - 8.5 min
   * - global route stage
     - 14.8 min
   * - ``make clock``, each database
     - 25 to 27 s

Cells
=====

The placement holds 99,868 cells, the tree stage's database 105,923 and the
global route database 106,250.

.. list-table:: Cells that the tree stage added
   :header-rows: 1
   :widths: 50 14

   * - Cells
     - Count
   * - leaf gate clones
     - 1,267
   * - buffers in gated trees (29 after a gate, 2,081 amid registers)
     - 2,110
   * - unit gate clones
     - 11
   * - trunk buffers (74 ``core_clk``, 6 ``fabric_clk``)
     - 80
   * - tap buffers
     - 33
   * - tap roots
     - 195
   * - tree buffers below the roots
     - 273
   * - clock gate enable buffers
     - 502
   * - balancing buffers (16 of them ahead of SRAM clock pins)
     - 734
   * - hold buffers
     - 814
   * - other repair buffers
     - 36
   * - in all
     - 6,055

Global routing added 59 balancing buffers, 130 hold buffers and 181 repair
buffers, and removed 43 balancing buffers.

Power
=====

The method is the second trial's. The sign-off power check simulated the
bench runs ``+test=idle``, ``+test=partial`` and ``+test=workload`` on the
tree stage's netlist (one at a time, three threads, 3 to 4.5 min each) and
stopped at extraction, since a database without routed nets has no wires.
Its activity was set on every pin in an OpenROAD session on the global route
database, with the typical corner's Liberty and wires estimated from
placement, and ``report_power`` gave each instance. 90 activity names matched
no pin there (buffers that global routing removed), and the pins that it
added took propagated activity. These are estimates and not sign-off figures.

.. list-table:: Standard-cell power (estimates at global route, typical corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Load (bench run)
     - Second trial, cells
     - Of full load
     - Third trial, cells
     - Of full load
   * - full (``+test=workload``)
     - 38.145 mW
     - 100%
     - 36.845 mW
     - 100%
   * - partial (``+test=partial``)
     - 21.986 mW
     - 57.6%
     - 21.282 mW
     - 57.8%
   * - idle (``+test=idle``)
     - 6.462 mW
     - 16.9%
     - 6.366 mW
     - 17.3%

Macros took 3.106, 0.271 and 0.006 mW in the three runs. The limits are 15%
for idle and 45% for partial load, so both ratios still miss.

.. list-table:: Third trial by cell kind (mW)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Cells
     - Idle
     - Partial
     - Full
   * - clock buffers
     - 4.701
     - 11.892
     - 15.038
   * - clock gates
     - 0.649
     - 2.216
     - 2.877
   * - flops and latches
     - 0.994
     - 5.031
     - 11.835
   * - logic
     - 0.021
     - 2.142
     - 7.095
   * - macros
     - 0.006
     - 0.271
     - 3.106

.. list-table:: Third trial by unit (mW)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Idle
     - Partial
     - Full
   * - ``u_channelizer``
     - 0.555
     - 7.094
     - 11.421
   * - ``u_transform_engine``
     - 0.007
     - 1.863
     - 7.002
   * - ``u_packet_tracker``
     - 0.012
     - 4.282
     - 5.344
   * - ``u_working_banks``
     - 0.678
     - 1.324
     - 5.237
   * - ``u_peak_unit``
     - 0.010
     - 0.815
     - 2.634
   * - ``u_config_regs``
     - 1.991
     - 1.974
     - 2.279
   * - ``u_dechirp``
     - 0.005
     - 0.889
     - 2.069
   * - clock cells shared by several units
     - 1.561
     - 1.561
     - 1.572
   * - ``u_fabric_if``
     - 0.640
     - 0.617
     - 1.045
   * - ``u_chip_memory``
     - 0.710
     - 0.768
     - 0.916
   * - the rest (top level, synchronizers)
     - 0.202
     - 0.366
     - 0.429
   * - total
     - 6.371
     - 21.553
     - 39.951

A unit's figure holds its registers and macros, the logic in their input
cones and the clock cells that clock only that unit.

In the idle run, everything reachable from a clock port through buffers
alone, and the cells clocked from it, came to:

.. list-table:: Free-running network in the idle run by cell kind (estimate at global route)
   :header-rows: 1
   :widths: 58 14 14

   * - Cells
     - Count
     - Power
   * - ``core_clk`` trunk: spine, rib buffers and lines
     - 23
     - 0.906 mW
   * - ``core_clk`` taps, roots and tree buffers of the free-running taps
     - 125
     - 2.381 mW
   * - ``core_clk`` balancing buffers ahead of free-running branches
     - 196
     - 0.615 mW
   * - ``core_clk`` repeater added by repair
     - 1
     - 0.058 mW
   * - unit gates and their clones (clock pins)
     - 17
     - 0.029 mW
   * - clones of the leaf gates on ``core_clk`` (clock pins)
     - 383
     - 0.576 mW
   * - ``fabric_clk`` trunk, taps, roots and balancing buffers
     - 46
     - 0.309 mW
   * - clones of the leaf gates on ``fabric_clk`` (clock pins)
     - 40
     - 0.030 mW
   * - clock network in all
     - 831
     - 4.904 mW
   * - ungated flops and latches
     - 224
     - 0.873 mW

The clock network is 13.3% of full load against a budget of 4% (1.47 mW),
as in the second trial (13.0%). The idle run's 6.37 mW lie in the
configuration registers, the shared clock cells, the chip memories, the
working banks, the link's core side and the channelizer's port registers.
On this RTL those have no unit gate, or in the port registers' case one that
never closes after reset. The dechirp, the engine, the peak unit
and the tracker take 0.034 mW together.

RTL with the further unit gates
===============================

The same scripts were run on the RTL with unit gates for the configuration
registers (``config_gate``), the link's core side (``link_gate``), the
working banks (``bank_gate``), a request gate for each channel of the chip
memory and an output gate for its shared registers, and a closing gate for
the channelizer's port registers (``channelizer_gate``), merged into this
branch at commit 04e378b. Synthesis leaves the chip memory without leaf
gates, so its registers and SRAM clock pins hang one gate deep below the
request gates. The tree stage takes a unit gate to be a ``clock_gate`` cell
of the RTL on a clock port's net (``CTS_UNIT_GATES``, by default
``*.gate_cell``) and found the 14 unit gates of that RTL. The build was
clean, by ``make grt THREADS=3`` from synthesis in a folder of its own.

Two faults of the scripts showed on this RTL and were mended:

* The tree stage looked up a rib's networks by ``lsearch``, which matches
  glob patterns. A generated name such as
  ``u_chip_memory.request\[3\].gate.gate_cell`` does not match itself as a
  pattern, so the four request gates got no taps. Their registers and SRAM
  clock pins stayed on the gates' outputs behind the resizer's buffers, the
  latest register without a balancing buffer came at 3.234 ns, balancing
  added 2,068 buffers, the registers arrived at 2.814 to 3.208 ns, and three
  chip memory clock pins came 0.23 to 0.26 ns after their earliest port
  registers. The lookups are now exact (commit 30a13f6).
* Hold repair after the tree put an ``sg13g2_dlygate4sd3_1`` on every direct
  register path of the chip memories, and the search for a macro's port
  registers passed only buffers and inverters. The clock check of the global
  route stage then found no port register for the chip memories and stopped.
  The search now passes the delay cells too (commit 62dd099).

.. list-table:: Tree stage on the RTL with the further unit gates (scripts of commit 62dd099)
   :header-rows: 1
   :widths: 50 20

   * - Figure
     - After the tree
   * - unit gates, their clones, fan buffers
     - 14, 16, 2
   * - leaf gate clones
     - 1,142
   * - balancing buffers
     - 727
   * - cells, placement and after the tree
     - 100,895 and 106,736
   * - balance report, register and SRAM clock pins
     - 2.129 to 2.577 ns
   * - ``func`` setup
     - +0.001 ns
   * - hold
     - +0.049 ns
   * - shift setup and hold
     - +7.452 ns, +0.049 ns
   * - worst setup slack of a unit gate's enable
     - +0.142 ns (``u_chip_memory.output_gate``)

Global routing then completed (36 min for both stages on a loaded machine).

.. list-table:: RTL with the further unit gates, scripts of commit 62dd099
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - After the tree
     - At global route
     - Limit
   * - ``func`` setup
     - +0.001 ns
     - +0.001 ns
     - 0
   * - hold
     - +0.049 ns
     - +0.050 ns
     - 0
   * - shift setup
     - +7.452 ns
     - +6.838 ns
     - 0
   * - global routing overflow
     - \-
     - 0
     - 0
   * - insertion (``make clock``)
     - 2.577 ns
     - 2.577 ns
     - 2.7 ns
   * - skew (``make clock``)
     - 0.449 ns
     - 0.542 ns
     - 0.6 ns
   * - worst setup slack of a unit gate's enable
     - +0.142 ns
     - +0.049 ns
     - 0
   * - chip memory clock pins after their earliest port register
     - banks 0 and 2, 0.013 and 0.010 ns
     - banks 0 and 2, 0.013 and 0.078 ns
     - none

``make clock`` therefore fails on both databases of this RTL. The global
route stage also left two fanout misses on the spine (``core_clk_trunk_81``
and ``core_clk_trunk_87`` drive nine pins, limit eight).

In the stage's balance report two chip memory clock pins came 0.010 and
0.014 ns after their earliest port register (banks 2 and 0), where the
other SRAM clock pins led theirs by 0.04 to 0.21 ns. The worst unit gate
enable is the reset's path into the chip memory's output gate, through
single-strength buffers of the placement's reset tree and an
``sg13g2_nand2b_1`` that drives 0.146 pF to the gate at the spine.

Not checked
===========

* Detailed routing, extraction and sign-off of the trial. Insertion and skew
  are read on the placement estimate, not on extracted wires.
* The scripts of commit 5675c75, which find the unit gates by name, were not
  run on this RTL.
* The power of the tree on the RTL with the further unit gates.
* The cause of the two fanout misses on the spine of the RTL with the
  further unit gates.
* Why two chip memory clock pins came after their port registers on this
  RTL. Their paths were not traced in the mended run. In the first run the
  clock pin of bank 0 took its root from a tap on the rib at 1,244 um, which
  lies amid its port registers, and its clock then ran about 800 um down to
  the pin through the resizer's buffers, while the registers, with no leaf
  gate on this RTL, stand at the same gate depth as the pin.
* The clock check of commit 62dd099 on the tree stage's database of the
  first RTL. On its global route database it reads as the check of commit
  c573b34 (2.557 ns, 0.548 ns, every SRAM clock pin ahead).
