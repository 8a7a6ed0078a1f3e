===================
Workload scheduling
===================

The first bench runs on the whole RTL (commit d3aaedd) passed every check of
the workload except the goal on missed windows:

.. code-block:: text

   FIGURE missed_windows 25
   register 0081 reads 25, status.hex expects 0

All 114 tracker words matched the model, so only search windows were lost.
The windows of SF5 to SF10 end on the same chip on all four channels. The
tracker took the windows with the earliest ring deadline first, which in
each burst are the SF6 windows, since they start earlier. The fourth SF5
window then could not start loading before its successor arrived 16 chips
later, and was replaced.

The fix orders windows by the chip at which they would be lost, which is the
earlier of the ring deadline and the end of the successor in the same
pending entry. SF5 windows then go before SF6 windows in each burst.

.. list-table::
   :header-rows: 1

   * - Commit
     - missed_windows (workload)
     - Bench runs passing
   * - d3aaedd
     - 25 (15 in another start state)
     - 9 of 11
   * - 4c39424
     - 0
     - 11 of 11

The sign-off tool's bench check gave the same figures on commit 4c39424:
``bench_missed_windows=0 bench_fft4096_cycles=24583``.
