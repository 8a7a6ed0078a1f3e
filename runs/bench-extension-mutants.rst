====================================
Mutant run after the bench extension
====================================

The first mutant run caught 17 of 30 mutants over all modules. The bench was
extended with tests of behaviour that the specification states: register reads
kept in flight during the streams, the order of a reply behind tracker words
after long back-pressure, commit replacement, resets landing while the dechirp,
engine and tracker are busy, an SF12 detection case and a crowded case (a silent
stream searched at threshold 0, all eight slots busy with an overflow, an SF7
packet beside SF5 packets, sync maxima exactly at and one below the threshold,
releases in the data phase). The design was not changed.

``signoff run signoff/weipa_demod.toml --only lock,design,bench,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 234 s
   figures: bench_missed_windows=0 bench_fft4096_cycles=24583

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - This run
   * - all modules (85% needed)
     - 17 of 30
     - 26 of 30
   * - control logic (70% needed)
     - below 14 of 20
     - 17 of 20

Four survivors over all modules remain. A transform engine register without
reset is flushed before the next job reads it, an inverted test enable on the
channelizer's unit gate only keeps its clock running, a start value of the
sync search is never read, and a changed wrap of the tracker's scan index only
reorders jobs of one class, which shows only as a missed deadline that the
model does not predict. The score over all modules sits exactly on the bar,
and three of the catches rest on particular packets of the crowded case.
