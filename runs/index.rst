====
Runs
====

Each row is one run of the flow or of the sign-off tool that decided
something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specified uncertainty, ideal clocks before the clock tree. Hold is at the fast
corner. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 9 9 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `first synthesis <first-synthesis.rst>`_
     - 02fa0f1
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 86,179 cells, 1.206 mm2
   * - `first placement <first-placement.rst>`_
     - 02fa0f1
     - placement with repair
     - +0.454
     - 0
     - -0.29
     - \-
     - \-
     - 92,732 cells, 54%
   * - `workload scheduling <workload-scheduling.rst>`_
     - 4c39424
     - bench (RTL)
     - \-
     - \-
     - \-
     - \-
     - \-
     - missed windows 25 -> 0
   * - `first mutant run <first-mutants.rst>`_
     - 4c39424
     - sign-off mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 of 30 caught
   * - `mutant run after the bench extension <bench-extension-mutants.rst>`_
     - this record's commit
     - sign-off bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26 of 30, 17 of 20 caught
   * - `first clock tree and global route <first-clock-tree.rst>`_
     - b1c551a
     - global route with repair
     - +0.002
     - 0
     - +0.050
     - 0
     - \-
     - 102,296 cells, 56%
   * - `first three-run power trial <first-power.rst>`_
     - 5a85eb0
     - routing, power check
     - \-
     - \-
     - \-
     - \-
     - \-
     - idle 29.1%, partial 64.3% of full load
   * - `spine clock tree <spine-clock-tree.rst>`_
     - 3c627ba
     - global route with repair
     - +0.002
     - 0
     - +0.051
     - 0
     - \-
     - insertion 2.412 ns, skew 0.540 ns
   * - `first detailed routing and ECO rounds <first-routing.rst>`_
     - 5a85eb0
     - detailed route and ECO
     - +0.015
     - 0
     - +0.044
     - 0
     - 0
     - shift -0.323 ns, 53 capacitance pins
   * - `gate-level runs on the synthesized netlist <first-gatesim.rst>`_
     - f67a952
     - sign-off gatesim
     - \-
     - \-
     - \-
     - \-
     - \-
     - 48 of 48 runs pass
   * - `release run, first pass <release-run.rst>`_
     - 5c346a5
     - ECO, timing and layout sign-off
     - -1.047 (shift)
     - \-
     - +0.062
     - 0
     - 0
     - 103,117 cells, 57.3%
   * - `second release run <second-release-run.rst>`_
     - 9fdfb67
     - whole ``make signoff``: views, sign-off, own checks
     - -0.683
     - -10.35
     - +0.060
     - 0
     - 0
     - 104,612 cells, 57.9%
   * - `third release run, first pass <third-release-run.rst>`_
     - 037da4d, d0e3cab
     - whole ``make signoff``: views, sign-off, own checks
     - +0.152
     - 0
     - +0.061
     - 0
     - 0
     - 101,929 cells, 56.8%
   * - `third release run, second pass <third-release-run.rst>`_
     - a6fc5dc
     - ECO rounds to the whole ``make signoff``
     - +0.159
     - 0
     - +0.061
     - 0
     - 0
     - 101,938 cells, 56.8%
   * - `fourth release run <fourth-release-run.rst>`_
     - 1fa36f4
     - sign-off, whole run
     - +0.259
     - 0
     - +0.060
     - 0
     - 0
     - 101,899 cells, 56.8%; SIGNOFF PASS; idle 21.9%, partial 58.8%
   * - `global route of the changed RTL <changed-rtl-global-route.rst>`_
     - 8123f60
     - global route with repair
     - -0.006
     - -0.006
     - +0.050
     - 0
     - \-
     - 90,196 cells synthesized; insertion 2.651 ns, skew 0.504 ns
   * - `bench review run <bench-review.rst>`_
     - 1fa36f4 (RTL), this record's commit
     - sign-off bench and mutants, runs outside CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26 of 30, 16 of 20 caught; service misses 72 windows
   * - `root-gated clock tree trial <root-gated-clock-tree.rst>`_
     - 1fa36f4 with changed tree scripts
     - global route with repair
     - +0.019
     - 0
     - +0.050
     - 0
     - \-
     - insertion 2.851 ns over 2.7, skew 0.525 ns
   * - `second root-gated clock tree trial <root-gated-clock-tree-2.rst>`_
     - 796854d with changed tree scripts
     - global route, setup repair left out
     - -18.340 (RTL path)
     - -478.28
     - +0.050
     - 0
     - \-
     - insertion 2.682 ns, skew 0.551 ns
   * - `third root-gated clock tree trial <root-gated-clock-tree-3.rst>`_
     - c573b34 on the RTL of 72738ae
     - global route with repair
     - -0.001
     - -0.001
     - +0.050
     - 0
     - \-
     - insertion 2.557 ns, skew 0.548 ns; idle 17.3%, partial 57.8% (estimates)
   * - `third root-gated trial, further unit gates <root-gated-clock-tree-3.rst>`_
     - 62dd099 (RTL of a05b37d)
     - global route with repair
     - +0.001
     - 0
     - +0.050
     - 0
     - \-
     - insertion 2.577 ns, skew 0.542 ns; two chip memory clock pins late
   * - `closing run <closing-run.rst>`_
     - e3edbb4
     - sign-off, make signoff
     - +0.073
     - 0
     - +0.061
     - 0
     - 0
     - 106,959 cells; FAIL on one SRAM output's capacitance; idle 16.9%, partial 57.1%
   * - `closing run, second run on the spine tree <closing-run.rst>`_
     - d727219
     - sign-off
     - +0.160
     - 0
     - +0.061
     - 0
     - 0
     - FAIL on the RTL comparison after a stopped ECO repair; idle 23.8%, partial 59.0%
   * - `release 1.0 run <release-1.0.rst>`_
     - 9388604
     - sign-off, make signoff
     - +0.070
     - 0
     - +0.065
     - 0
     - 0
     - 106,940 cells; SIGNOFF PASS; own clock skew 0.527 ns; idle 16.9%, partial 57.1%
   * - `fifth power attempt <unit-gate-trial.rst>`_
     - c650a5a
     - sign-off, make signoff parts
     - +0.146
     - 0
     - +0.058
     - 0
     - 0
     - 106,143 cells; FAIL on crossings, fanout and clock slew, mutants open; idle 5.2%, partial 44.2%
   * - `power closing run, first sign-off <power-closing-run.rst>`_
     - 22671d9
     - sign-off, make signoff parts
     - +0.218
     - 0
     - +0.052
     - 0
     - not run
     - FAIL on one output's capacitance (300.7 fF); own skew 0.627 ns; idle 5.4%, partial 43.9%
   * - `power closing run <power-closing-run.rst>`_
     - a5cb097
     - sign-off, make signoff parts
     - +0.176
     - 0
     - +0.062
     - 0
     - 0
     - 106,562 cells; SIGNOFF PASS; own clock skew 0.566 ns; idle 5.4%, partial 43.9%
   * - `scan chain check <scan-chain-check.rst>`_
     - this record's commit
     - scan stitch, make check
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8 chains, 11,325 of 11,325 scan flops; SCAN_CHAINS=7 fails
   * - `layout repair run <layout-repair-run.rst>`_
     - 7f22eb1
     - sign-off, make signoff parts
     - +0.191
     - 0
     - +0.062
     - 0
     - 0
     - 117,814 cells; SIGNOFF OPEN (size and antenna open); own clock skew 0.495 ns; idle 5.5%, partial 45.9%
   * - `sync repair run <sync-repair-run.rst>`_
     - a4ba3e8
     - sign-off of the second layout (flow of dffbe80), SIGNOFF FAIL (rtl, antenna), size open; first layout: global routing (failed)
     - +0.068 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - 104,231 cells at synthesis, 62% after the late ECO stage; flow extraction -0.207 ns after it; rtl check fails, size open; partial power 45.1%
   * - `last repair run <last-repair-run.rst>`_
     - 170d647
     - late ECO stage (flow of 2186192, one repair round); sign-off checks run alone, the whole sign-off not run
     - -0.709 (sign-off timing)
     - -4.736 (sign-off timing)
     - -0.118 (sign-off timing)
     - 0
     - not run
     - 122,082 cells at synthesis, 64.6% at the floorplan, 70% after the late ECO stage; insertion 3.367 ns, skew 0.825 ns; partial power 45.2%
   * - `sync lead repair run <sync-lead-repair-run.rst>`_
     - 3cf1194, 2af54db
     - 3cf1194: ECO stage (flow of 1e4d691, two rounds), late ECO stage stopped; 2af54db: detailed routing (-1.452 ns setup, -0.245 ns hold on the flow's figures), ECO stage not run; no sign-off check on either layout
     - -0.472 (flow, 3cf1194 after the ECO stage)
     - -12.974 (flow)
     - -0.046 (flow)
     - 0
     - not run
     - 122,055 and 122,605 cells at synthesis, 64.6% and 64.9% at the floorplan; 2af54db after global routing -0.930 ns, insertion 2.985 ns, skew 0.905 ns
   * - `sync placement run <sync-placement-run.rst>`_
     - 35cacfd, 9725f64
     - 35cacfd: stopped in global routing (GRT-0228 in a repair round); 9725f64: build folder lost with the machine, stage not known
     - -0.853 (flow, 35cacfd after the clock tree)
     - -6.302 (flow)
     - +0.048 (flow)
     - \-
     - not run
     - 122,560 and 122,688 cells at synthesis (1.1507e5 and 1.152e5 buffers and ties aside), 64.9% and 65.0% at the floorplan
   * - `final layout run <final-layout-run.rst>`_
     - 13aa90f
     - closing stage; whole sign-off of the late ECO database: SIGNOFF FAIL on rtl and clocks (25 pass); of the closing stage's: SIGNOFF FAIL only on the rtl check's stale pending row (26 pass), size open
     - +0.134 (sign-off)
     - 0 (sign-off)
     - +0.061 (sign-off)
     - 0
     - 0
     - 121,972 cells at synthesis (1.1448e5 buffers and ties aside), 63.5% at the floorplan, 69% after the late ECO stage; insertion 2.917 ns, skew 0.523 ns; partial power 46.9%, idle 5.7%
