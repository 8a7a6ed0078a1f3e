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

Parity case and the last three survivors
========================================

The parity case was written for mutant 111, and the reset_both run goes on to
it after both resets (``+then=partial +then_case=parity``). Channel 2 searches
SF7 alone at one sample in 4 cycles, with one SF7 packet of two symbols. The
fifth full window of its preamble comes on odd parity, half a window before
that of even parity, and the threshold is raised above the signal from 32 to
105 chips after that odd window, so the even window that ends 64 chips after
it is below the floor both where it is generated and where its result
arrives. A history that misses an odd window therefore detects nothing. The
design was not changed, and every run below is on the RTL of commit 63c4696.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``+test=partial +case=parity`` alone
     - Pass. All five words, DETECTIONS 1, TRANSFORMS 25. 14,400 samples,
       66,936 core cycles, 0.7 s of wall time
   * - The reset_both run with the parity case
     - Pass, 1.6 s of wall time
   * - The same two on a copy of the RTL with mutant 111 (``selected`` of
       SF7 history entry 5 with ``history_write`` at 0)
     - Fail. DETECTIONS 0, TRANSFORMS 27 against 25, none of the five words

The wall times are from a Verilator build of the sign-off bench with the
kit's SRAM models.

The case showed a difference between the RTL and the model. The peak unit
compares a search result with the THRESHOLD that stands when the result
arrives, while the model takes the threshold that came with the window's last
chip, as Configuration changes in the specification gives for all window
parameters. A first version of the case raised the threshold 13 chips after
the odd window, before its result, and the RTL then detected nothing while the
model detected the packet. That version stays as the threshold_late case,
which ``make threshold-late`` runs outside CI and ``make signoff`` runs among
its own checks. It fails on the RTL with DETECTIONS 0, TRANSFORMS 27 against
25 and none of the five words (1 s). The RTL was not changed, and the
difference stands as an open finding. ``make unit-gates`` passes on all twelve
runs of the sign-off bench with the parity case.

Mutant 94 sets the data term of ``result_window`` to 1, so a result is taken
for its slot whatever its kind and the slot's phase. No legal input was
found that reaches it, for these reasons. A sync result cannot arrive for a slot in the data phase, which begins
only once all ten sync windows are resolved, and a data job is issued only in
the data phase. A kill marks the slot's jobs in flight as discarded. A search
job carries slot field 0, so a search result matches slot 0 when that slot
holds the same channel and SF. The pair is suspended from the detection until
the slot's last data window is generated or the slot is freed, and every window of the pair that is
pending or in flight at the detection is discarded. The first search window
after the suspension therefore ends at least one chip after the last data
window and is issued after it. Results leave in issue order, at least one
transform (87 cycles at SF5) apart. The slot is freed a few cycles after its
last data result, or after one cycle for each kill that goes first, so the
search result finds slot 0 free.

Mutant 23 clears bit 1 of a slot's distance only in the comparison that picks
the nearest SF12 slot window, and the distance taken is the true one. The
reservation then changes only when a slot of higher number has a next window
exactly one chip after that of a slot of lower number and its distance is 2
or 3 modulo 4, and it then reserves one chip more. Two SF12 windows one chip
apart cannot both be served (Residual SF12 limit), and a job that the extra
chip admits must still hold the engine past the chip that follows the first
window's ready point for that window to be lost. Two trials were run on
scratch cases outside the repository: SF12 packets on channels 1 and 0 whose
data windows end one chip apart at one sample in 8 cycles, with the packet of
channel 1 detected first so that its slot 0 holds the earlier windows, and
channel 2 searching SF7 on grid points nine chips before each of those
windows, or SF5 on grid points two chips before them. An SF7 job of 594
cycles or an SF5 job of 130 cycles is then admitted by the mutant alone. The
design and a copy with the mutant gave the same words, MISSED_WINDOWS (47 and
992) and TRANSFORMS (876 and 2,562) in each trial. A test would need runs of
about 25 s and a job start placed to the cycle, which the model does not
predict, so none was added.

Sign-off check
--------------

``signoff run signoff/weipa_demod.toml --only lock,design,bench,coverage,mutants -j 3
--out build/signoff-mutants-2`` on the bench of this record passes all checks,
with 16 of 16 bench items (88 s), 99.44% of lines, 99.10% of branches, 26 of
30 mutants over all modules and 17 of 20 in control logic. The check took
763 s for mutants on three threads. The draw is the same as before, mutant 111
is caught by the reset_both run, and seven survive.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason it survives
   * - 7
     - Transform engine ``in_flight`` without reset
     - All zeros seven edges into any legal reset, which lasts at least 8
       ``core_clk`` cycles.
   * - 13
     - Test enable of the channelizer's datapath gate inverted
     - Only the unit clock changes, which ``make unit-gates`` checks.
   * - 19
     - Bit 0 of the allocation value of ``slot_down_index``
     - Replaced by the first sync result above 0, and a slot whose ten sync
       results are all 0 times out without reading it.
   * - 23
     - Bit 1 of the SF12 reservation distance stuck at 0 in ``distance <
       slot_reserve``
     - One chip more is reserved, only for two SF12 slot windows one chip
       apart, of which one is lost in any case. No change was seen in two
       trials built for it.
   * - 94
     - The data term of ``result_window`` stuck at 1
     - No legal input was found that brings a result whose kind does not
       match its slot's phase, or a search result to a live slot 0 of its
       pair.
   * - 103
     - ``flight_loaded != flight_tail`` left out of ``dechirp_loading``
     - No second job can be issued in that cycle.
   * - 104
     - Channelizer ``issue_channel`` without reset
     - Set by every accepted sample before it is read.
