=================
Final layout run
=================

One layout of main from an empty build folder with ``make late`` at the
Makefile's defaults (14 threads), started at 06:37 on 2027-01-01 in a work
tree of commit 13aa90f, which moved on to the commits below as they landed;
the stages each ran on the scripts of the commit named with them.

Design changes before the layout
================================

Size. The synthesis of commit 9725f64 held 115,205 cells without buffers
and ties, 605 over the 114,600 of design 170d647. Its placement read the
strongest sync window's code from the eighty window codes through a second
80-to-1 select of eight bits with its index arithmetic. Commit 5238e4c keeps
that code in an eight-bit register of each slot beside the strongest's
magnitude, written in the same cycle; each window's code is written once,
when its result arrives, so the value read is the same. A trial that derived
the code from the strongest's 32-bit magnitude (the leading one and the
three bits below it) in place of the register synthesized to 122,524 cells
(115,041 buffers and ties aside) and was not kept.

Utilisation. The floorplan of commit 9725f64 filled 65.0% of the frozen core,
2,225,472 um2 of it in cells, 18,794 of them ``sg13g2_sdfrbp_1`` scan flops
of 68.9 um2. No register uses Q_N, and ``sg13g2_sdfrbpq_1``, the same scan
flop without it, takes 63.5 um2; commit 13aa90f makes every register one.
Its D pin's largest setup and hold at the slow corner are 0.782 and
0.145 ns (0.790 and 0.142 before), which leaves the largest bound of a
pointer's first stage at 8.473 ns.

Global routing. Commit f1d1620 lets a repair round after global routing that
the incremental router stops with GRT-0228 or GRT-0229 (the edge usage
underflow that ended the layout of commit 35cacfd) end on a fresh route.

Synthesis and floorplan
=======================

At the Makefile's defaults, commit 13aa90f::

   synthesis          121,972 cells in all; 114,489 without 20 buffers and 7,463 ties
   signoff --only size  logic_cells 1.1448e+05, synth_cells 1.2196e+05, registers 18,858
   floorplan          2,122,814 um2 of cells and 2,112,454 um2 of macros, 63.5% of the core

against 122,688 cells (115,205), 1.152e5 and 65.0% for commit 9725f64.

Function
========

On commit 13aa90f (RTL of commit 5238e4c), ``signoff run --only
lock,design,bench,mutants,coverage -j 6``: lock 2/2, design 14/14, bench 16/16,
coverage 7/7 (mutants: see below). ``make sync-beside``: sync_beside,
sync_beside_early and sync_beside_late pass.
