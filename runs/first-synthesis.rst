===============
First synthesis
===============

Run ``make synth`` at commit 02fa0f1 (Yosys with read_slang, ABC mapped for
delay against the slow-corner library, leaf clock gates from enabled
registers, SRAMs as black boxes). The synthesis took 55 s.

.. code-block:: text

   86316 1.21E+06 cells
   10966 sg13g2_df...
     357 sg13g2_slgcp_1
    5450 sg13g2_tiehi
    1500 sg13g2_tielo
   Chip area for module '\weipa_demod': 1206246.081600
     of which used for sequential elements: 537211.180800 (44.54%)

The count by unit, from the hierarchical statistics, against the plan:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - channelizer
     - 18,732
     - 7,000
   * - packet_tracker
     - 15,608
     - 3,000
   * - transform_engine
     - 12,332
     - 7,200 with bank control
   * - peak_unit
     - 11,591
     - 2,000
   * - dechirp
     - 6,234
     - 2,800
   * - config_regs
     - 2,529
     - 1,800 with the fabric interface
   * - working_banks
     - 1,715
     - in the engine's figure
   * - chip_memory
     - 1,669
     - 800
   * - fabric_if with both FIFOs
     - 1,514
     - in the configuration's figure

Without tie cells the design holds 79,339 cells, about 2.8 times the
planned 28,200 at synthesis. Every flop of the kit has a reset pin, so
each flop without a reset takes a tie cell. The flops number 10,971 against
6,300 planned. The largest differences are the peak unit, which squares four
16-bit values a cycle and keeps 736 flops of detection history, and the
tracker, whose eight slots, 32 search entries, output queue and counters are
all flops.

``BUTTERFLIES`` stays 1. Value 2 adds about 9,000 cells and the design is
already far above the planned size.

Not done: no attempt to reduce the size yet. The placed count against the
requirements' "about 31,000 placed cells" stays open in the pending list.
