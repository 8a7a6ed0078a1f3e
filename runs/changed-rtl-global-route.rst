==========================================
Global route of the RTL after the findings
==========================================

``make grt THREADS=8`` at commit 8123f60, whose RTL holds every change made
for the design review's findings since the fourth release run, with the
pipelined SF12 reservation (commit ec854e3), and the tree scripts of that run.
A build of the same changes before the pipelining (commit 796854d) had stopped
at global routing: setup was -16.7 ns after the tree in the reservation's
chain, and the global route stage ended with GRT-0116 after its repair round.

::

   stage        func setup   func hold   shift setup   note
   synthesis    90,196 cells (85,101 in the fourth release run)
   placement    +0.025 ns    -            -             ideal clocks, utilization 58% after the tree
   cts          -0.063 ns    +0.048 ns   +6.623 ns     worst path missed_increment to missed_windows
   grt          -0.006 ns    +0.050 ns   +6.727 ns     overflow 0
   make clock   core_clk: registers 2.335 to 2.651 ns, insertion 2.651 ns (limit 2.7), skew 0.504 ns
                (limit 0.6), placement estimate on the global route database

Setup at global route misses by 6 ps on one endpoint, against +0.008 ns for
the frozen RTL at the same stage of the fourth release run, which the ECO
rounds then brought to +0.259 ns at sign-off. Detailed routing, the ECO
rounds and sign-off have not been run on this RTL, and power was not measured
on this database.
