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
     - File in ``build/weipa_demod/views/``
   * - GDS
     - Full layout of ``weipa_demod``, streamed with KLayout
     - ``weipa_demod.gds``
   * - LEF
     - Outline, pins, and obstructions on Metal1 to Metal5 and TopMetal1
     - ``weipa_demod.lef``
   * - Liberty, slow
     - 1.08 V, 125 C, port timing and clock insertion
     - ``weipa_demod_slow.lib``
   * - Liberty, fast
     - 1.32 V, -40 C, for hold
     - ``weipa_demod_fast.lib``
   * - Netlist
     - Verilog netlist with scan chains stitched, without and with physical
       cells
     - ``weipa_demod.v``, ``weipa_demod_physical.v``
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner
     - ``weipa_demod_slow.spef``, ``weipa_demod_fast.spef``
   * - SDC
     - Constraints of the modes ``func`` and ``shift``
     - ``weipa_demod_func.sdc``, ``weipa_demod_shift.sdc``
   * - Power report
     - Standard-cell power in the full, partial and idle runs, by unit and
       cell kind
     - ``build/weipa_demod/power/power_report.rst``

``make views`` writes them from the final database, each Liberty model in a
session with only its corner loaded and from the constraints without their
input driving cell, and ``make power`` and ``make power-report`` write the
power report. The views come from the second layout of the sync repair run
(design commit a4ba3e8, flow of commit dffbe80, the late ECO stage's
database), whose power report is kept in the project as that run's three-run
power report. The current design (commit 170d647, the last repair run) has a
layout of its own, but no views were written from it, so the views lack the
repairs of design review X2, X5 and X6.

The SRAM macros have Liberty models only at 1.32 V and -55 C for the fast
corner, so the fast block model combines them with standard cells at -40 C.


Outline and pins
================

The die is 2,128.80 x 3,186.54 um, taller than wide, fixed at RTL freeze. The
floorplan takes it as given, and the floorplan check holds it to the database
unit (fourth release run).

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Edge
     - Pins
     - Layer and placement
   * - North
     - ``fab_in_*``, ``fab_out_*``
     - Metal2, under the host controller's side of the die
   * - North-east corner
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - Metal2, the clocks within 30 um of the corner
   * - West
     - ``bb_*``
     - Metal3, between the chip memories and the banks, abutting the radio
       interface
   * - East
     - ``scan_*``
     - Metal3, above the banks

The layers are those of the floorplan run. An orientation that mirrors east and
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
beside the chip's clock generator. The ``core_clk`` insertion delay inside the
block is 2.706 ns to its latest register on the extracted wires of the sync
repair run's second layout (make clock), against a limit of 2.7 ns
(specification, Clock tree), and the slow Liberty model gives the figure of
the extracted layout. The SRAM clock pins arrive from 2.206 ns, ahead of
their port registers, and the skew over registers, latches and SRAM clock
pins is 0.503 ns. The ``fabric_clk`` tree serves only the north
band and is short. The two clocks are asynchronous inside the block, and the
chip needs no relation between them. In scan shift both clocks run at 25 MHz in
phase.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous, and each
is released inside the block through a two-flop synchronizer of its own
clock. Each must be held low for at least 8 ``core_clk`` cycles and 4
``fabric_clk`` cycles with both clocks running. The path from each reset pin
to its synchronizers is held within 10 ns inside the block, so the chip needs
no timing on the reset nets beyond that length.

Either reset may come alone. A lone core reset clears the configuration, the
counters, the slots and the output queue, drops ``bb_ready`` at once, and
loses the link words in flight, including an inbound word accepted in the
three ``fabric_clk`` edges after it. A lone fabric reset clears the link only:
words in both FIFOs are lost, the core keeps its configuration and keeps
demodulating, and tracker words wait in the output queue until the link is
released. The specification gives the cycle-level behaviour (Resets).


Port timing
===========

The port budgets, the driver and the load assumed at the ports are given in the
interface document (Port timing). The chip's paths must fit the delays given
there as the time outside the block. Port budgets are counted from the mean
clock arrival at the block's port registers, not from the clock pin.


Two instances
=============

Both instances use the same views. Each has a separate fabric link,
configuration and set of four channels, which the host sets to four of the
eight uplink carriers. Each instance's ``bb_ready`` is high one cycle in four,
in a phase set by the release of its core reset. The two releases can
differ by a cycle even when both resets rise on one edge, so the chip must
offer each sample to each instance with a separate ``bb_valid`` and hold it until
that instance takes it.


What sign-off does not cover
============================

DRC and LVS read the SRAM macros as black boxes: their layout is the kit's and
is not checked again inside the block, and LVS compares only their pins. DRC
does not check metal and active density, since the block holds filler cells
but no metal or active fill. The chip's fill must bring the block's area
within the kit's density rules.
The static IR drop is the block's own share, from its TopMetal1 pins. Gate-level
simulation uses the kit's SRAM models, and the power figures come from runs
without cell delays, so glitch power is left out.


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
* A host that waits for the COMMIT_REPLY before it commits again or writes a
  channel of the pending commit. A packet sent earlier is rejected and counted
  in REJECTED_PACKETS.
* Port paths within the budgets of the interface document, and the supply
  within its IR share.

The packet formats, registers and ordering rules are given in the interface
document.


Open items
==========

The views come from the second layout of the sync repair run (design commit
a4ba3e8), and the block is not signed off: sign-off gives it SIGNOFF FAIL (26 checks pass; rtl and antenna fail; size is open). Setup
(+0.068 ns) and hold (+0.063 ns) pass in both modes and all corners, and so
do LVS, IR drop and DRC with no violation; the antenna check failed only on
the pending row of an earlier net, since removed, and passes run alone. The rtl check (the final netlist
against the RTL) fails on 7 registers and the chip memory SRAMs' clock
inputs, with 836 registers unmatched, while the comparison with the
synthesized netlist passes; the size check (96,730 synthesized cells, buffers
and ties aside, against at most 46,500) is open. One open channel draws 45.1%
of full load against 45%, and idle 5.2% against 15%. The project's own
targets that it misses are the size, the utilization of the frozen core
(58.3% against 53%), the partial power ratio, the free-running clock
network's budget (4.6% of full load in idle, against 4%), the insertion delay
(2.706 ns against 2.7 ns by make clock), a window's values past three changes
during its wait (design review X2, mended in the RTL after this layout), and
one bench run in which the RTL
differs from the model, an SF12 search window lost 308 chips after the
channel's own SF12 data window (design
review V2). The project's pending list gives each open item with its figure.
