===========================
Root-gated clock tree trial
===========================

The third release run's clock tree clones every clock gate, the unit gates
included, down to groups of 48 registers or six gates and places each clone
amid its sinks. The distribution above those 1,665 clones runs in every cycle,
and in the idle run the free-running part took 5.34 of the 8.47 mW of
standard-cell power (`third release run <third-release-run.rst>`_). This
trial returns the unit gates to the roots of their subtrees, so that the
free-running network ends at their clock pins.

The trial was built from commit 1fa36f4 with changed tree scripts, by
``make grt THREADS=3`` in a clean build folder. It met setup, hold and
overflow at global route but missed the insertion limit, so its scripts were
not committed, and the flow's tree stays as in the third release run.

Tree
====

A unit gate is a clock gate on a clock port's net with gates below it:
``channelizer_gate``, ``dechirp_gate``, ``engine_gate``, ``peak_gate``,
``tracker_gate`` and the channelizer's ``unit_gate``. Leaf gates are cloned as
before. The unit gates are not cloned among their sinks. Instead, at the
spine buffer of every rib where a unit has sinks, the unit gate or a clone of
it is placed and drives an ``sg13g2_buf_16``, which starts that unit's own
lines of repeaters to its taps on the rib. A second buffer at the same spine
buffer starts the lines of the free-running taps, which serve the registers,
leaf gates and SRAM clock pins that hang on ``core_clk`` with no unit gate.
Below the taps the trees are built as before. Other changes in the trial:

* the lines of taps beyond one repeater step start at the rib buffer itself;
* SRAM clock pins get a root on the end of their tap's line, not below a tap
  buffer, so that they can lead their port registers;
* a leaf clone with one or two groups of eight registers drives its leaf
  buffers itself, without a buffer after the gate;
* balancing delay buffers of a unit gate's branch go after the gate, so that
  they stop with it;
* the clock gate enable trees add a buffer amid fewer than eight pins when
  the pins are more than 200 um apart;
* each input of a unit gate's enable is taken from the strongest buffer of
  its tree instead of a leaf of it;
* the trunk's double-width rule is assigned before balancing.

The six unit gates came out as 14 instances at the four ribs (y = 2,907,
2,128, 1,244 and 435 um). The stage cloned 1,223 leaf gates (1,665 clones of
all gates in the third release run) and added 2,073 buffers in gated trees
(3,802), 75 trunk buffers and 57 taps for ``core_clk``, 274 tree buffers (76),
484 enable tree buffers (453) and 711 delay buffers. Global routing added 67
delay buffers.

Figures
=======

Timing is at the slow corner, hold at the fast corner. Insertion and skew are
from ``make clock`` on each stage's database, which estimates wires from
placement.

.. list-table:: Third release run against the root-gated trial
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Third release run
     - Root-gated trial
     - Limit
   * - ``func`` setup after the tree
     - -0.004 ns
     - +0.002 ns
     - 0
   * - hold after the tree
     - +0.047 ns
     - +0.046 ns
     - 0
   * - ``func`` setup at global route
     - +0.012 ns
     - +0.019 ns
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
     - 2.530 ns (balance report)
     - 2.823 ns
     - 2.7 ns
   * - insertion at global route
     - 2.643 ns
     - 2.851 ns
     - 2.7 ns
   * - skew at global route
     - 0.433 ns
     - 0.525 ns
     - 0.6 ns
   * - worst setup slack of a unit gate's enable, after the tree
     - \-
     - +1.646 ns (``peak_gate``)
     - 0
   * - worst setup slack of a unit gate's enable, global route
     - \-
     - +1.793 ns (``peak_gate``)
     - 0
   * - free-running network in the idle run
     - 5.34 mW and more (sign-off, final database)
     - 4.11 mW, 11.2% of full load (estimate at global route)
     - 4% of full load
   * - idle / full standard-cell power
     - 22.3% (sign-off)
     - 15.0% (estimate at global route)
     - 15%
   * - partial / full standard-cell power
     - 58.2% (sign-off)
     - 57.6% (estimate at global route)
     - 45%

The global route stage's own check, on its routed estimate, read an
insertion of 2.900 ns and a skew of 0.585 ns. Every SRAM clock pin came out
ahead of its earliest port register; in ``make clock`` the chip memory clock
pins arrived at 2.381 to 2.472 ns and their port registers at 2.594 to
2.703 ns, with one gate level at most on that branch.

Insertion
=========

The latest register without a delay buffer on its path sits at the
channelizer's west tap, behind two gate levels. Its path at global route
(``make clock`` on the trial's database):

::

   stage                                                     out      delay
   port buffer and spine to the channelizer rib, 1.9 mm     0.769 ns  0.769 ns
   unit gate clone at the spine                             1.022 ns  0.253 ns
   rib buffer                                               1.232 ns  0.210 ns
   line repeater at x = 1,087 um, 1.0 mm                    1.496 ns  0.264 ns
   repeater added by repair at x = 697 um                   1.674 ns  0.178 ns
   tap root at x = 263 um                                   2.012 ns  0.338 ns
   tree buffer                                              2.171 ns  0.159 ns
   leaf gate clone                                          2.486 ns  0.315 ns
   leaf buffer to the registers                             2.699 ns  0.213 ns

That path alone reaches 2.700 ns. The latest register overall arrived at
2.851 ns, on the peak unit, behind eleven balancing delay buffers, so the
delayed branches came out 0.15 ns beyond the latest undelayed path. Global
routing balances the tree on its routed estimate and ``make clock`` reads the
placement estimate. After the tree, where both use the placement estimate,
the gap was still 0.11 ns (2.711 ns in the stage's balance report, 2.823 ns
in ``make clock``); its cause was not found.

Against the third release run, the unit gate and the rib buffer after it
(0.46 ns) sit on every unit path, where a unit clone among the leaf gates and
its buffer had taken about 0.35 ns. A unit's tap now holds the leaf clones
themselves, up to six times as many sinks as the unit clones it held before,
so the far taps need a tree level below their roots.

Earlier trials of the tree stage on the same placement, each judged by
``make clock`` on its database:

::

   unit gates at the ribs, one line per tap          insertion 2.892 ns, latest undelayed 2.813 ns,
                                                     setup -0.717 ns (a nor2_1 driving six leaf clone
                                                     enables), unit gate enable +0.738 ns (the reset
                                                     through seven single-strength buffers)
   farthest line from the rib buffer, SRAM roots     insertion 2.787 ns, latest undelayed 2.725 ns,
   on the line end, leaf clones without a buffer     setup -0.733 ns, unit gate enable +2.589 ns
   for two groups, enables from the reset's
   strongest buffer
   all far lines from the rib buffer, trunk rule     insertion 2.823 ns, skew 0.490 ns, setup +0.002 ns
   before balancing, enable buffers amid spread      (the trial above)
   pins

A second balancing pass that brings no branch beyond the first pass's latest
arrival changed nothing on this trial: the tree stage and global routing
balanced exactly as before (711 and 67 delay buffers, 2.281 to 2.711 ns and
2.315 to 2.900 ns in their balance reports), so the gap does not come from
the second pass following a branch that the first overshot.

Unit gate enables
=================

A unit gate's clock arrives 0.28 to 1.4 ns after the port, about 1.5 to
2.5 ns ahead of the registers, and its enable register is clocked with them.
In the first trial the reset, which each unit gate's enable ORs in, reached
the tracker's gate through seven single-strength buffers of the placement's
reset tree, and the slack was +0.738 ns. Taking it from the tree's
``sg13g2_buf_16`` raised the worst unit gate enable to +1.646 ns after the
tree and +1.793 ns at global route. The worst path is now the peak unit's:
the reset reaches the ``nand2b_1`` that forms the enable through one buffer
that repair added, and that gate drives 0.22 pF, the wire to the enable buffer
amid the peak unit's three gates along the spine, in 2.04 ns. No enable
register was moved.

Power
=====

The sign-off power check cannot run on a global route database: its
extraction found no routed net and it stopped. The activity that it had
simulated (``activity.tcl`` of each run, bench runs ``+test=idle``,
``+test=workload`` and ``+test=partial``) was set on every pin in an OpenROAD
session on the trial's global route database, with the typical corner's
Liberty and wires estimated from placement, and ``report_power`` summed each
group and each instance of the free-running network. These are estimates and
not sign-off figures.

.. list-table:: Standard-cell power of the trial (estimates at global route, typical corner)
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Load (bench run)
     - Total
     - Macros
     - Cells
     - Of full load
   * - full (``+test=workload``)
     - 39.941 mW
     - 3.118 mW
     - 36.823 mW
     - 100%
   * - partial (``+test=partial``)
     - 21.449 mW
     - 0.256 mW
     - 21.193 mW
     - 57.6%
   * - idle (``+test=idle``)
     - 5.526 mW
     - 0.006 mW
     - 5.521 mW
     - 15.0%

In the idle run, everything reachable from a clock port through buffers
alone, and the cells clocked from it, came to:

.. list-table:: Free-running network in the idle run by cell kind (estimate at global route)
   :header-rows: 1
   :widths: 58 14 14

   * - Cells
     - Count
     - Power
   * - ``core_clk`` trunk: spine, rib buffers and lines
     - 24
     - 0.923 mW
   * - ``core_clk`` taps, roots and tree buffers of the free-running taps
     - 97
     - 1.888 mW
   * - ``core_clk`` balancing delay buffers ahead of free-running branches
     - 193
     - 0.598 mW
   * - unit gates and their clones (clock pins)
     - 14
     - 0.024 mW
   * - clones of the leaf gates on ``core_clk`` (clock pins)
     - 265
     - 0.399 mW
   * - ``fabric_clk`` trunk, taps, roots and delay buffers
     - 36
     - 0.245 mW
   * - clones of the leaf gates on ``fabric_clk`` (clock pins)
     - 41
     - 0.031 mW
   * - clock network in all
     - 670
     - 4.107 mW
   * - ungated flops and latches
     - 203
     - 0.807 mW

The clock network is 11.2% of full load against a budget of 4% (1.47 mW).
In the third release run's idle run, on its final database, the free-running
tree took 5.34 mW, the gates on it 1.21 mW, the ungated flops 0.94 mW and the
delay buffers 0.63 mW. The unit gates now cost little. What is left is the
network that still reaches every clone of the leaf gates on ``core_clk`` (the
chip memories' among them) and the 178 registers with no gate across the die:
97 buffers below the free-running taps, and 193 delay buffers that bring those
early branches up to the unit branches, which come one gate and one buffer
later. The ``channelizer_gate`` is open in every cycle after reset, so its
subtree also runs in idle although it counts as gated here.

Not checked
===========

* Detailed routing, extraction and sign-off of the trial; its power figures
  are estimates at global route.
* Whether the balancing gap between the routed and the placement estimate
  closes when the tree is balanced on the placement estimate at global route.
* The shift mode's clock figures beyond setup and hold slack.
