===================================
Second root-gated clock tree trial
===================================

The root-gated tree places each unit gate, or a clone of it, at the spine of
every rib where the unit has sinks, so that the free-running network ends at
the unit gates' clock pins (`root-gated clock tree trial
<root-gated-clock-tree.rst>`_). The first trial read an insertion of 2.851 ns
at global routing against 2.7 ns. This second trial finds the causes, changes
the tree scripts for them and measures the tree on the RTL of commit 796854d.

The trial was built from commit 796854d with changed tree scripts, by
``make cts grt THREADS=4`` on the placement of a clean build of the same
commit, whose earlier stages were copied in unchanged. The tree meets the
insertion, skew, hold, overflow and enable limits, but this RTL misses setup
by 16.7 ns from placement on, and global routing with setup repair did not
complete. Its scripts were therefore not committed, and the flow's tree stays
as in the third release run.

Causes in the first trial
=========================

The latest register without a balancing buffer, at the channelizer's west tap
behind two gate levels, reached 2.700 ns. Every other branch is delayed up to
it, so it sets the insertion unless balancing overshoots.

The delayed branches came out 0.11 to 0.15 ns later than that register
because balancing measured its delay buffers before they were legalized. Each
chain of ``sg13g2_buf_2`` is inserted at its load pin, and a unit's chain sits
at the spine beside the rib's other buffers and gates. The detailed placement
after balancing spread a chain over 10 to 30 um, and each buffer then drove
that wire: on the peak unit's chain of ten buffers a stage went from 0.10 ns
to 0.11 to 0.15 ns. With the first trial's 711 delay buffers moved back onto
their load pins in its tree database, the latest register read 2.712 ns
instead of 2.823 ns, the figure of the stage's balance report (2.711 ns).

The gate level costs the unit gate and the buffer after it. The gate is a weak
driver, and its delay follows its load: 0.18 ns driving one delay buffer and
0.25 ns driving the rib's ``sg13g2_buf_16`` with 5 fF of wire, which then
drives up to six lines (0.21 ns at 232 fF). Neither stage can go, but the spine
buffer at each rib drove that rib's gates and free-running buffer as well as
the next spine buffer, so each path passed one ``sg13g2_buf_16`` per rib down
to its own, about 0.19 ns each.

Changes
=======

* A rib's unit gates and free-running buffer hang on the spine net that
  arrives at the rib. The spine buffer at the rib only drives on to the ribs
  below, and the last rib has none, so every path has one stage less.
* Balancing legalizes the placement before each measurement, in three passes.
* Balancing brings no branch beyond the port's latest register whose path holds
  no balancing buffer. A delayed branch that comes out more than 0.04 ns later
  than its target loses buffers from its chain again, through the resizer.

Everything else is as in the first trial. The stage cloned 1,322 leaf gates
(1,223 in the first trial) and added 2,125 buffers in gated trees (2,073), 84
trunk buffers and 62 taps for ``core_clk`` (75 and 57), 12 unit gate clones
(8), 241 tree buffers (274), 505 enable tree buffers (484) and
827 delay buffers (711). Global routing added 50 delay buffers and removed 11.

Global routing
==============

The first attempt at global routing stopped in its balancing with EST-0104
(inconsistent parasitics state). Its trim removed delay buffers through odb,
and with the removal moved to the resizer's ``remove_buffers`` the balancing
completed. The tree stage had run with the odb removal, which removed nothing
there, and was not run again. With the scripts above, global routing balanced
and then stopped in the first repair round. repair_timing found 287 ``func``
setup endpoints (worst -18.319 ns at ``tracker_enable``), and in its first
move routing failed with GRT-0229 (vertical edge usage 65535 against 2800).
A third run of the stage with the trim turned off balanced to 2.089 to
2.668 ns on its routed estimate (2.598 ns with the trim) and failed in the same
move, at the same routing edge, so the removed buffers do not cause the stop. A clean build of the same
commit with the third release run's tree also stopped in its first repair
round, with GRT-0116 (routing finished with congestion) after 161 setup and
122 hold buffers. The figures at global routing below are from a second run
of the stage with the setup repair left out of both rounds (design repair and
hold repair in both modes kept). The repository's stage script is unchanged.

The setup miss comes from the RTL. At placement ``core_clk`` already misses by
17.213 ns (TNS -353.7 ns), on paths of about 100 cells from
``u_packet_tracker.slot_channel`` to the tracker gate's enable register
``tracker_enable``, a leaf gate's enable and ``u_packet_tracker.reserve_chips_q``.

Figures
=======

Timing is at the slow corner, hold at the fast corner. Insertion and skew are
from ``make clock`` on each stage's database, which estimates wires from
placement.

.. list-table:: First and second root-gated trials
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First trial (1fa36f4)
     - Second trial (796854d)
     - Limit
   * - ``func`` setup after the tree
     - +0.002 ns
     - -16.751 ns (RTL path)
     - 0
   * - hold after the tree
     - +0.046 ns
     - +0.035 ns
     - 0
   * - ``func`` setup at global route
     - +0.019 ns
     - -18.340 ns (RTL path, no setup repair)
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
     - 2.823 ns
     - 2.626 ns
     - 2.7 ns
   * - skew after the tree
     - 0.490 ns
     - 0.497 ns
     - 0.6 ns
   * - insertion at global route
     - 2.851 ns
     - 2.682 ns
     - 2.7 ns
   * - skew at global route
     - 0.525 ns
     - 0.551 ns
     - 0.6 ns
   * - worst setup slack of a unit gate's enable, after the tree
     - +1.646 ns
     - +0.883 ns (``peak_gate``)
     - 0
   * - worst setup slack of a unit gate's enable, global route
     - +1.793 ns
     - +0.716 ns (``peak_gate``)
     - 0

The stage's balance report read 2.128 to 2.622 ns after the tree, 0.004 ns
from ``make clock``, where the first trial's differed by 0.11 ns. No chain was
trimmed there. At global routing the stage's own check, on its routed
estimate, read 2.668 ns and a skew of 0.579 ns before balancing, and 2.598 ns
and 0.509 ns at the end. Every SRAM clock pin came out ahead of its earliest
port register, by 0.16 to 0.27 ns in ``make clock`` at global routing. The
stage left one slew miss, ``u_chip_memory.bank[3]`` ``A_ADDR[6]`` at 0.42 ns
against 0.38 ns.

Insertion
=========

The latest register without a balancing buffer is still on the channelizer's
west side behind two gate levels (``make clock`` on the global route
database):

::

   stage                                                     out      delay
   port buffer and spine to the channelizer rib, 1.9 mm     0.634 ns  0.634 ns
   unit gate clone at the spine                             0.936 ns  0.302 ns
   rib buffer                                               1.149 ns  0.212 ns
   line repeater at x = 1,103 um, 1.0 mm                    1.420 ns  0.271 ns
   repeater added by repair at x = 686 um                   1.604 ns  0.184 ns
   tap root at x = 280 um                                   1.927 ns  0.323 ns
   tree buffer                                              2.080 ns  0.153 ns
   leaf gate clone                                          2.398 ns  0.318 ns
   leaf buffer to the registers                             2.609 ns  0.211 ns

The spine now reaches the channelizer's gate 0.136 ns earlier than in the
first trial. The gate clone lies 50 um from its rib buffer after
legalization, and its delay rose from 0.252 to 0.302 ns. The leaf clone, a
single-strength gate driving two leaf buffers, takes 0.318 ns at a slew of
0.233 ns.

The latest register at global routing, 2.682 ns, lies on the same rib behind
a delay buffer that the stage's balancing added on its routed estimate. That
estimate put the latest undelayed register at 2.559 ns, where ``make clock``
reads 2.610 ns, and the branches that it brought up to 2.559 to 2.598 ns read
up to 0.07 ns later on the placement estimate.

Power
=====

The method is the first trial's. The sign-off power check simulated the
bench runs ``+test=workload``, ``+test=partial`` and ``+test=idle`` on the
tree stage's netlist and stopped at extraction, since a database without
routed nets has no wires. Its activity was set on every pin in an OpenROAD
session on the global route database, with the typical corner's Liberty and
wires estimated from placement, and ``report_power`` gave each instance. 22
activity names matched no pin there (buffers that global routing removed),
and the pins that it added took propagated activity. The same RTL with the
third release run's tree was measured so on the tree database of the clean
build, with activity simulated on its own netlist. On the third release run's
final database this method reads the partial run at 23.406 mW, 4.7% above
sign-off's 22.346 mW. These are estimates and not sign-off figures.

.. list-table:: Standard-cell power on commit 796854d (estimates, typical corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Load (bench run)
     - Root-gated tree, cells
     - Of full load
     - Third release run's tree, cells
     - Of full load
   * - full (``+test=workload``)
     - 38.145 mW
     - 100%
     - 40.301 mW
     - 100%
   * - partial (``+test=partial``)
     - 21.986 mW
     - 57.6%
     - 23.965 mW
     - 59.5%
   * - idle (``+test=idle``)
     - 6.462 mW
     - 16.9%
     - 9.932 mW
     - 24.6%

Macros took 3.106, 0.272 and 0.006 mW in the three runs with either tree. The
limits are 15% for idle and 45% for partial load.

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
     - 0.909 mW
   * - ``core_clk`` taps, roots and tree buffers of the free-running taps
     - 111
     - 2.298 mW
   * - ``core_clk`` balancing delay buffers ahead of free-running branches
     - 223
     - 0.697 mW
   * - ``core_clk`` repeater added by repair
     - 1
     - 0.062 mW
   * - unit gates and their clones (clock pins)
     - 18
     - 0.031 mW
   * - clones of the leaf gates on ``core_clk`` (clock pins)
     - 389
     - 0.586 mW
   * - ``fabric_clk`` trunk, taps, roots and delay buffers
     - 55
     - 0.336 mW
   * - clones of the leaf gates on ``fabric_clk`` (clock pins)
     - 51
     - 0.039 mW
   * - clock network in all
     - 871
     - 4.958 mW
   * - ungated flops and latches
     - 223
     - 0.872 mW

The clock network is 13.0% of full load against a budget of 4% (1.53 mW),
and 0.85 mW more than in the first trial on the earlier RTL, mostly in the
free-running taps and leaf clones (389 clones on ``core_clk`` against 265).
By the units that they clock, the idle run's 6.46 mW lie in the configuration
registers (2.09 mW), the clock cells shared by several units (1.41 mW), the chip memories (0.77 mW), the link's core side (0.74 mW), the
working banks (0.65 mW) and the channelizer's port registers (0.60 mW), whose
root gate is open in every cycle after reset. The gated units take under
0.05 mW together.

What still feeds the free-running network are the units with no unit gate,
which hang their leaf clones on ``core_clk`` directly, and the delay buffers
that bring their branches up to the gated ones. It would end at the unit gates
with RTL changes such as:

* a request gate at the root of each channel's chip memory subtree (port
  registers and SRAM clock pin), opened by a chip write or read of that
  channel, which also keeps the chip memory branch at one gate level
* a configuration unit gate, opened by an inbound link word, a pending commit
  or a configuration update and held for the few cycles that they take, so
  that in idle only configuration packets open it
* a working bank gate opened by the dechirp's and the engine's accesses, and
  a gate on the link's core side opened by an inbound or outbound word, with
  the synchronizers left on ``core_clk``
* a channelizer port gate that closes while no sample is offered, with the
  phase counter behind ``bb_ready`` moved out of its subtree

The trunk, the ``fabric_clk`` tree, the unit gates' clock pins and the
ungated flops would then remain, 2.19 mW on these figures, of which 1.32 mW in
the clock network.

The partial run by unit and cell kind, against the third release run
(sign-off on its final database, and this method on the same database):

.. list-table:: Partial run by unit (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Third release run, sign-off
     - Third release run, estimate
     - 796854d, third release run's tree
     - 796854d, root-gated tree
   * - ``u_channelizer``
     - 7.117
     - 7.509
     - 7.604
     - 7.315
   * - ``u_packet_tracker``
     - 4.752
     - 4.857
     - 4.631
     - 4.490
   * - clock cells shared by several units
     - 3.095
     - 3.442
     - 3.683
     - 1.408
   * - ``u_transform_engine``
     - 2.098
     - 2.185
     - 2.115
     - 1.907
   * - ``u_config_regs``
     - 1.187
     - 1.206
     - 1.386
     - 2.070
   * - ``u_working_banks``
     - 1.122
     - 1.098
     - 1.127
     - 1.316
   * - ``u_peak_unit``
     - 0.890
     - 0.901
     - 1.106
     - 0.901
   * - ``u_dechirp``
     - 0.812
     - 0.836
     - 0.967
     - 0.973
   * - ``u_chip_memory``
     - 0.663
     - 0.733
     - 0.653
     - 0.832
   * - ``u_fabric_if`` and the rest
     - 0.610
     - 0.640
     - 0.964
     - 1.045
   * - total
     - 22.346
     - 23.406
     - 24.236
     - 22.257

.. list-table:: Partial run by cell kind (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cells
     - Third release run, sign-off
     - Third release run, estimate
     - 796854d, third release run's tree
     - 796854d, root-gated tree
   * - clock buffers
     - 11.368
     - 12.309
     - 12.948
     - 12.432
   * - clock gates
     - 3.742
     - 3.785
     - 3.786
     - 2.276
   * - flops and latches
     - 4.872
     - 4.870
     - 5.054
     - 5.032
   * - logic
     - 2.102
     - 2.186
     - 2.177
     - 2.245
   * - macros
     - 0.262
     - 0.256
     - 0.272
     - 0.272

A unit's figure holds its registers, the logic in their input cones and the
clock cells that clock only that unit. With the same tree and method, the
tracker's gating took the tracker from 4.857 to 4.631 mW (its clock gates
from 1.098 to 0.933 mW, its flops from 1.196 to 1.114 mW). The channelizer
went from 7.509 to 7.604 mW: with one channel open its slot skipping saved
nothing measurable, and its flops rose from 1.507 to 1.598 mW. The partial run
as a whole rose by 0.83 mW, and its ratio from 58.2% (sign-off) to 59.5%.

Not checked
===========

* Setup repair at global routing, detailed routing, extraction and sign-off.
  The power figures are estimates.
* The unit gate enables at global routing after setup repair, which would
  rebuild the enable paths that now miss.
* What in the setup repair of this RTL drives the routing edge's usage below
  zero (GRT-0229).
