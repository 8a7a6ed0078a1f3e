===============================
Weipa-DEMOD integration notes
===============================

Weipa-DEMOD is a hard block on IHP SG13G2 that the chip places twice. Each
instance demodulates four uplink channels from the wideband sample stream and
has a separate fabric link to the host controller. The block has one supply, one
core clock and one fabric clock, and it keeps to Metal1 to Metal5 and TopMetal1,
leaving TopMetal2 to the chip.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - View
     - Content
     - State
   * - GDS
     - Full layout of ``weipa_demod``
     - not yet delivered
   * - LEF
     - Outline, pins, and obstructions on Metal1 to Metal5 and TopMetal1
     - not yet delivered
   * - Liberty, slow
     - 1.08 V, 125 C, port timing and clock insertion
     - not yet delivered
   * - Liberty, fast
     - 1.32 V, -40 C, for hold
     - not yet delivered
   * - Netlist
     - Verilog netlist with scan chains stitched
     - not yet delivered
   * - SPEF
     - Extracted parasitics of the routed block
     - not yet delivered
   * - SDC
     - Constraints of the modes ``func`` and ``shift``
     - not yet delivered
   * - Power report
     - Standard-cell power in the full, partial and idle runs
     - not yet delivered

The SRAM macros have Liberty models only at 1.32 V and -55 C for the fast
corner, so the fast block model combines them with standard cells at -40 C.


Outline and pins
================

The die is planned at about 1,893 x 2,840 um, taller than wide. That figure
comes from the plan's estimate of the cell area, and the outline is fixed at
RTL freeze from the measured area, as derived in the specification
(Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Edge
     - Pins
     - Layer and placement
   * - North
     - ``fab_in_*``, ``fab_out_*``
     - Metal4, under the host controller's side of the die
   * - North-east corner
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - Metal4, the clocks within 30 um of the corner
   * - West
     - ``bb_*``
     - Metal3, abutting the radio interface
   * - East
     - ``scan_*``
     - Metal3

An orientation that mirrors east and
west moves the sample pins to the east side, and the chip then has to recheck
its port paths.


Supply
======

The supply pins are the TopMetal1 vertical straps, ``VDD`` and ``VSS``, which
run the full height of the block. The chip connects to them from its TopMetal2
straps, which may cross the block anywhere. The SRAM supplies (``VDD!``,
``VDDARRAY!``) are joined to ``VDD`` inside the block, so the block needs one
supply.

The block keeps its static IR drop to at most 3% of each rail, measured
from its TopMetal1 pins. The drop of the chip's grid up to those pins adds to
it, so the chip must hold the drop of its own grid within the chip's share.


Clocks
======

Both clocks enter on the north edge within 30 um of the north-east corner,
beside the chip's clock generator. The ``core_clk`` tree inside the block is
planned at about 2.56 ns of insertion at the slow corner, and the Liberty model
will give the measured figure. The ``fabric_clk`` tree serves only the north
band and is short. The two clocks are asynchronous inside the block, and the
chip needs no relation between them. In scan shift both clocks run at 25 MHz in
phase.


Port timing
===========

Port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's paths must fit the delays below,
which are the time taken outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Direction
     - Delay outside
     - Remaining inside (period less delay and setup uncertainty)
   * - ``bb_i``, ``bb_q``, ``bb_valid``
     - in
     - 4.0 ns
     - 5.7 ns
   * - ``bb_ready``
     - out
     - 4.0 ns
     - 5.7 ns
   * - ``fab_in_data``, ``fab_in_valid``, ``fab_in_last``,
       ``fab_out_ready``
     - in
     - 9.0 ns
     - 10.4 ns
   * - ``fab_in_ready``, ``fab_out_data``, ``fab_out_valid``,
       ``fab_out_last``
     - out
     - 10.0 ns
     - 9.4 ns
   * - ``scan_in``
     - in, shift
     - 10.0 ns
     - 29.7 ns
   * - ``scan_out``
     - out, shift
     - 10.0 ns
     - 29.7 ns

Every port except ``fab_out_ready`` ends at a register placed beside its pin.
``fab_out_ready`` drives the enable of the outbound port registers directly.
``scan_mode`` and ``scan_enable`` are static in each mode.


Two instances
=============

Both instances use the same views. Each has a separate fabric link,
configuration and set of four channels, which the host sets to four of the
eight uplink carriers. Each instance's ``bb_ready`` is high one cycle in four,
in a phase set by the release of its core reset. The two releases can
differ by a cycle even when both resets rise on one edge, so the chip must
offer each sample to each instance with a separate ``bb_valid`` and hold it until
that instance takes it.


What the chip must provide
==========================

* Each reset held low for at least 8 ``core_clk`` cycles and 4 ``fabric_clk``
  cycles with both clocks running. Either reset may come alone.
* ``scan_mode`` and ``scan_enable`` tied low in mission mode.
* A host that starts a new packet after a fabric reset, which is the framing
  rule of the inbound link.
* A host that drops any outbound packet left open when either reset asserts,
  and that expects an inbound word accepted in the three ``fabric_clk``
  edges after a lone core reset to be lost.
* A host that waits for the COMMIT_REPLY before writing a channel that a
  pending commit will change.
* Port paths within the budgets above, and the supply within its IR share.

The packet formats, registers and ordering rules are given in the interface
document.


Not yet delivered
=================

At this revision no view has been built, and nothing above has been measured.
The outline, the clock insertion and the power figures are plan estimates. RTL
freeze has not been declared, the scan chains are not stitched, and the block
has not been signed off. Two scheduling limits of the present design are open,
and they affect the sustained input rate of the full-load configuration and of
the search of every spreading factor. They are listed in the design review as
W1 and W2.
