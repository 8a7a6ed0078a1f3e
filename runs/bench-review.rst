=================
Bench review run
=================

The bench was extended for the open findings S1, R1, R5, R10 and W2 of the
design review and for the eight survivors of the mutant check of the third
release run. The design was not changed. Every run below is on the RTL of
commit 1fa36f4.

Sign-off bench
==============

The sign-off bench holds at most twelve runs, so two of them go on to a second
case after both resets (``+then=NAME``), with the checks of that case's own
test. The crowded run takes the silence case and the maxrate run the sustained
case.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Case
     - Stimulus
     - Result
   * - silence
     - Workload configuration at thresholds 0 (channels 0 and 1) and 1
       (channels 2 and 3), 8,192 zero samples at one in 8 cycles
     - Pass. SLOT_STATUS 0, no detection, no tracker word, the model's
       status with TRANSFORMS 376
   * - sustained
     - Four channels, SF5 to SF8, on noise at one sample in 15 cycles over
       1,536 chips
     - Pass. MISSED_WINDOWS 0

``signoff run signoff/weipa_demod.toml --only lock,design,bench`` passes with
16 of 16 bench items in 25 s.

Mutants
=======

``signoff run signoff/weipa_demod.toml --only lock,design,bench,mutants``
before and after the extension:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bench of commit 1fa36f4)
     - After (bench of commit bab203f)
   * - all modules (26 of 30 needed)
     - 26 of 30
     - 26 of 30
   * - control logic (14 of 20 needed)
     - 16 of 20
     - 16 of 20

The check took 732 s before and 955 s after, on three and two threads. The
draw comes from the RTL, which did not change, so both runs drew the same
mutants. The new cases catch none of the eight survivors. Two of them change
only when a unit clock stops, which the sign-off bench cannot see because it
reaches no signal inside the design, and the unit gate checks of ``make
unit-gates`` catch both. Five cannot be told from the design at the ports by any
legal input, and one changes only the order of work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason it survives
   * - 7
     - Transform engine ``in_flight`` without reset
     - The register is a seven-stage shift of ``engine_read``, which is 0 in
       reset, and the engine's gate is held open in reset, so it is all
       zeros seven edges into any reset. A legal reset lasts at least 8
       ``core_clk`` cycles. Its pulses in those edges reach only the banks
       and the peak unit, which is held in reset.
   * - 12
     - Test enable of the channelizer's datapath gate inverted
     - In mission mode the datapath clock runs on after the 19-cycle hold.
       Every register behind it is loaded only on its own enable, so
       nothing changes at the ports. The unit gate check fails in all twelve
       runs, on a pulse 21 edges after the last accepted sample.
   * - 18
     - Bit 0 of the allocation value of ``slot_down_index``
     - The value is replaced by the first sync result with a magnitude above
       0, and a slot whose ten results are all 0 times out without reading
       it.
   * - 26
     - Bit 4 of ``scan_index`` stuck at 1 in its wrap
     - The scan runs over 64 positions instead of 40, of which 24 hold no
       entry, so a pass can end without an entry that it would have taken.
       Work is taken in another order and later. Neither the model nor the
       specification predicts the order, and the rates that the specification
       gives are met: on SF5 to SF8 at one sample in 14 and in 15 cycles it
       misses no window, like the design. At one in 10 and one in 12 it
       misses 53 windows against the design's 49.
   * - 99
     - The dechirp loads ``read_channel`` in every cycle
     - The job channel changes only when the tracker issues a job, which it
       does only when the dechirp is neither loading nor busy, and the chip
       memory reads the channel only with a read request.
   * - 103
     - ``flight_loaded != flight_tail`` left out of ``dechirp_loading``
     - The term covers the one cycle in which a job start held while the
       dechirp's gate opens has not yet made the dechirp busy. Every issue
       restarts the tracker's scan pass, which takes 40 cycles, so no second
       job can be issued in that cycle.
   * - 104
     - Channelizer ``issue_channel`` without reset
     - It is set to 0 by every accepted sample and read only while
       ``issue_active``, which is reset.
   * - 108
     - Tracker gate hold counter stuck counting down
     - The counter wraps and keeps the tracker's gate open, which changes
       nothing at the ports. The unit gate check fails in 11 of the twelve
       runs, on a pulse 257 or 258 edges after the tracker's last activity.
       The fft4096 run keeps the tracker busy throughout.

Runs outside CI
===============

These run on a Verilator build of the sign-off bench with the kit's SRAM
models and the unit gate checks, which takes 23 s on three threads. Wall times
are for the run alone.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Result
     - Wall time
   * - ``make unit-gates``
     - Pass on all twelve runs of the sign-off bench
     - 15 s
   * - ``make sf12-pair``
     - d = 400 passes, with MISSED_WINDOWS 2 as the model predicts. d = 460
       fails on MISSED_WINDOWS 1 against the model's 0, with both packets
       complete. The stream of the d = 460 case cut at chip 52,700 passes
       with MISSED_WINDOWS 0, so the window lost ends after that chip, which
       fits the search window of channel 1 that ends at 52,736, 308 chips
       after that channel's last data window.
     - 23 s and 22 s
   * - ``make service``
     - Fails. FIGURE service_missed_windows 72. All 43 words of the model
       arrive, the 40 symbols of the SF5 packet among them, so all 72 lost
       windows are search windows. No unit clock pulses late.
     - 31 s

Checks seen to fail
===================

Each new check was run once on an input that it must reject:

* the silence case on a copy of the design whose peak unit counts a zero
  magnitude: 10 detections, 8 sync timeouts, SLOT_STATUS 05
* the sustained stream at one sample in 12 cycles: MISSED_WINDOWS 49
* ``make unit-gates`` on copies with mutant 12 and with mutant 108: 12 of 12
  runs fail on the channelizer datapath clock, and 11 of 12 on the tracker
  clock

Bench with CHIP_START and the chained cases
===========================================

The testbench was brought to the sixth channel register, and the deadline,
wrap and restart cases were chained after reset_core, reset_fabric and
config_change. Every run below is on the RTL of commit 63c4696.

``signoff run signoff/weipa_demod.toml --only lock,design,bench,coverage,mutants -j 3``
on the bench of commit 27ca342 passes all checks, with 16 of 16 bench items
(41 s of runs in all, over the 40 s that the sign-off tool advises), 99.44%
of lines, 99.10% of branches, 26 of 30 mutants over all modules and 16 of 20
in control logic. The check took 1,018 s for mutants on three threads.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason it survives
   * - 7
     - Transform engine ``in_flight`` without reset
     - As before: all zeros seven edges into any legal reset.
   * - 13
     - Test enable of the channelizer's datapath gate inverted
     - As mutant 12 before: only the unit clock changes, which ``make
       unit-gates`` checks.
   * - 19
     - Bit 0 of the allocation value of ``slot_down_index``
     - As mutant 18 before: replaced by the first sync result above 0.
   * - 23
     - Bit 1 of the SF12 reservation distance stuck at 0 in ``distance <
       slot_reserve``
     - Not analysed, and no test written for it. It changes the distance
       by two chips at most, which moves a held-back job by up to two chips
       and is seen at the ports only if a window is then lost.
   * - 94
     - The data term of ``result_window`` stuck at 1
     - Not analysed, and no test written for it.
   * - 103
     - ``flight_loaded != flight_tail`` left out of ``dechirp_loading``
     - As before: no second job can be issued in that cycle.
   * - 104
     - Channelizer ``issue_channel`` without reset
     - As before: set by every accepted sample before it is read.
   * - 111
     - ``history_write`` stuck at 0 for one history entry (SF7 code,
       entry 5)
     - Not analysed, and no test written for it. The runs that search SF7
       may not use that entry.
