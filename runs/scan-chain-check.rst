=================
Scan chains in CI
=================

``make check`` now reads the stitched database and holds its scan chains as
well as the floorplan: eight chains from ``scan_in[i]`` to ``scan_out[i]``,
traced through buffers and lockup latches, within one flop of each other and
holding every cell with a scan input, with ``SCAN_CHAINS`` at 8. The flow of
this record's commit was built in an empty build folder with
``make stitch THREADS=4`` (8 min 22 s) and then checked.

::

   stage                time     result
   synthesis            77 s     1_synth.v equal to that of main's flow
   scan replacement      9 s
   floorplan, grid      27 s
   global placement    374 s     4_1_gplace.odb equal to that of main's flow
   scan stitch          15 s     five chains of 1,416 flops, three of 1,415
   make check            7 s     pass

Cause
=====

The stitch took only ``sg13g2_sdfrbp_1`` cells, but timing-driven global
placement keeps its resizer's changes and turns
``u_config_regs.word_data[11]`` into an ``sg13g2_sdfrbp_2``. That flop kept its
scan input on its own output. The new check found it on the stitched database
of main's flow, read in a copy:

::

   $ CHECK_DB=build/trial/4_2_stitch.odb SCAN_CHAINS=8 openroad -no_init -no_splash -exit -threads 4 flow/scripts/check_floorplan.tcl
   scan chains: 8, lengths 1416 1416 1416 1416 1415 1415 1415 1415, 11324 of 11325 scan flops
   FAIL 1 scan flops lie on no chain
   Error: check_floorplan.tcl, 225 1 floorplan and scan targets missed

The stitch now takes every cell with a scan input. ``make shift`` flushes each
chain by the lengths that the stitch writes, so it could not see the flop.

Runs
====

With the right setting and with seven chains, then back at eight, each
followed by the scan lines of the check's log:

::

   $ make check THREADS=4
   CHECK_DB=build/weipa_demod/4_2_stitch.odb openroad ... flow/scripts/check_floorplan.tcl > /dev/null
   $ grep -e scan -e FAIL -e met build/weipa_demod/logs/check_floorplan.log
   scan chains: 8, lengths 1416 1416 1416 1416 1416 1415 1415 1415, 11325 of 11325 scan flops
   floorplan and scan targets met

   $ make check SCAN_CHAINS=7 THREADS=4
   openroad ... flow/scripts/scan_stitch.tcl > /dev/null
   CHECK_DB=build/weipa_demod/4_2_stitch.odb openroad ... flow/scripts/check_floorplan.tcl > /dev/null
   make: *** [Makefile:248: check] Error 1
   $ grep -e scan -e FAIL -e met build/weipa_demod/logs/check_floorplan.log
   FAIL the flow stitches 7 scan chains, not 8
   scan chains: 7, lengths 1618 1618 1618 1618 1618 1618 1617, 11325 of 11325 scan flops
   FAIL the database holds 7 scan chains, not 8

   $ make check THREADS=4
   openroad ... flow/scripts/scan_stitch.tcl > /dev/null
   CHECK_DB=build/weipa_demod/4_2_stitch.odb openroad ... flow/scripts/check_floorplan.tcl > /dev/null
   $ grep -e scan -e FAIL -e met build/weipa_demod/logs/check_floorplan.log
   scan chains: 8, lengths 1416 1416 1416 1416 1416 1415 1415 1415, 11325 of 11325 scan flops
   floorplan and scan targets met

Each change of ``SCAN_CHAINS`` stitches again, in 16 to 17 s with the check. Two
databases were also checked directly with ``SCAN_CHAINS=8``: a copy of the
seven-chain database above, and a copy of the eight-chain one with two flops
taken out of chain 0, their successor's scan input joined to the flop before
them.

::

   stitch_7_chains.odb     FAIL the database holds 7 scan chains, not 8
   stitch_short_chain.odb  FAIL 2 scan flops lie on no chain
                           FAIL scan chains differ by more than one flop: 1414 1415 1415 1415 1416 1416 1416 1416

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Database of ``make check``
     - 4_1_gplace.odb, no chains
     - 4_2_stitch.odb
   * - Scan flops on chains
     - 11,324 of 11,325 (not checked)
     - 11,325 of 11,325
   * - Chain lengths
     - 1,416 x 4, 1,415 x 4
     - 1,416 x 5, 1,415 x 3

``make stitch check early THREADS=4``, the second half of ``make ci``, took
80 s, and the tool's early check passed its constrained, exceptions and sdc
checks on the globally placed database. The first half, the sign-off line of
``make bench`` run with ``-j 4``, took 11 min 56 s. Design, bench, coverage
and mutants passed (26 of 30 and 17 of 20 caught), and lock had nothing to
compare in this checkout.

On main's placed database after repair (4_place.odb) the check also fails on
utilization, 55.1% against 53% plus or minus 2, so it reads the stitched
database. The power closing run's final database was not checked, and
``make shift`` was not run on the new chains.
