=========================
Weipa-DEMOD design review
=========================

The plan was checked against the requirements before any design work by
working concrete cases through it. Findings R1 to R11 come from the first
check and S1 to S5 from a second one. W1 to W5 were found while the
specification was written. P2 and P4 come from reading the third release run's
records against the plan, P1 and P3 from its power report and goals, and T1 to
T5 from a check of the revision that followed it. V1 and V2 were found by bench
runs written for these findings, and V3 by a bench case written for a
surviving mutant. L1 to L7 were found by working legal inputs through the
design of the power closing run (commit a5cb097), and each was repaired before
the layout repair run. N1 to N9 come from one independent pass over the
repaired specification, made by working cases through it with only the
requirements and the specification to hand, after the layout repair run had
started. X1 to X4 were found by working legal inputs through the design of
the layout repair run (commit 7f22eb1) and from that run's power report and
sign-off, X5 by working legal inputs through the design of the sync repair
run (commit a4ba3e8), and X6 from that run's sign-off. The last column gives the runs that cover each finding and
their results, with the commit they ran on. The runs outside CI (``make
sf12-pair``, ``make sf12-search``, ``make service`` and ``make unit-gates``)
are named where they cover a finding.
The testbench reads REJECTED_PACKETS, so its runs pass only on the RTL of
finding S4 (commit daac4e0) and later.
Synthesis, floorplan and placement ran at commit 02fa0f1, and their figures are
given in the specification (Size and timing of the first build).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by, and result
   * - R1
     - An SF12 window's oldest chip is overwritten one chip period after the
       window ends, so with one grid for all channels three of the four SF12
       search windows would be read after being overwritten.
     - high
     - Every job passes a deadline test against the chip count before it
       starts, and a late window is dropped and counted. Channel grids are
       offset by 512 chips a channel. Sync and demodulation windows go
       first. The race at the last chip is W5, and holding the banks free
       ahead of an SF12 window is still open (W2).
     - fft4096 passes. The two-packet SF12 run (``make sf12-pair``) passes
       at d = 400, with both data windows of the later packet dropped and
       counted, and fails at d = 460. There both packets arrive complete,
       but MISSED_WINDOWS is 1 against the model's 0, because the later
       packet's last data window holds the engine when its own channel's
       first SF12 search window after the packet becomes ready 308 chips
       later. The same results came on the RTL of commit 4643321 and of
       commit 63c4696. Open.
   * - R2
     - A lone reset left the other FIFO side running for two or three edges,
       so words were accepted while the core was in reset, and a fabric reset
       let the core read stale entries.
     - high
     - Each FIFO side is reset by its own reset at once and by the other
       through a synchronizer, and the link is released only when both
       resets are high. The one undefined outcome is specified. The race of
       the pointer synchronizers is S2.
     - reset_core, reset_fabric and reset_both pass.
   * - R3
     - At full load eight packets would need 111% of the engine.
     - medium
     - Search on a channel and SF is suspended while it carries a packet, so
       packets never add load.
     - workload, with eight packets in flight, passes with MISSED_WINDOWS 0.
   * - R4
     - Two butterflies a cycle do not fit one bank pair and cut the search
       load only to about a quarter.
     - medium
     - ``BUTTERFLIES`` is fixed at 1, the only value implemented. The first
       synthesis came to about 2.8 times the plan's cell count, so value 2
       is not pursued.
     - First synthesis ran. ``BUTTERFLIES`` stays 1.
   * - R5
     - At one sample every four cycles the engine is overloaded and windows
       would be lost silently.
     - medium
     - ``bb_ready`` limits the input to one sample in four cycles, every lost
       window is counted, and the specification gives the rate that each
       configuration sustains.
     - maxrate passes, with every absent word counted as a drop. The
       sustained case, which the maxrate run takes after its own, passes with
       MISSED_WINDOWS 0 for SF5 to SF8 on four channels at one sample in 15
       cycles, the rate that the specification gives. The same stream at one
       sample in 12 cycles misses 49 windows and fails.
   * - R6
     - A configuration word reaches the core one to three cycles after its
       fabric edge, so a change lands on an unpredictable sample.
     - medium
     - Shadow registers, commits at a sample count that is reported back,
       and a configuration snapshot taken with every sample.
     - config_change passes on the RTL, and in the fourth release run
       (commit 1fa36f4) on the synthesized and the final netlist from three
       random starts and from all ones (sign-off gate-level runs).
   * - R7
     - Without packet ends, a reset in mid-packet or a wrong count left the
       parser reading data words as headers.
     - medium
     - Last flags on both links, writes applied only from complete packets,
       and errors counted.
     - malformed, reset_core and reset_fabric pass.
   * - R8
     - Two chip memories and two banks side by side need 2,940 um against a
       die 2,900 um wide.
     - medium
     - A tall die with macro rows in pairs facing shared channels, and a fit
       check in the outline derivation.
     - The floorplan run and the floorplan check ran, with no cell in a halo.
       The floorplan check passes on the frozen die (2,128.80 x 3,186.54 um)
       in the fourth release run (commit 1fa36f4).
   * - R9
     - About 4.5 mm of clock wire plus two gate levels came to 2.46 to
       2.72 ns against the 2.7 ns insertion limit.
     - medium
     - A stage budget, a double-width trunk to the unit gates and one gate
       level on the far branches. On the floorplan run's outline the budget
       is 2.65 ns.
     - In the fourth release run (commit 1fa36f4), ``make clock`` on
       extracted wires read an insertion of 2.539 ns and a skew of 0.497 ns.
       In the closing run (commit e3edbb4, root-gated tree) it read 2.437 ns
       and 0.628 ns, over the skew limit by 28 ps (specification, Clock
       tree). In the release 1.0 run (commit 9388604), whose ECO rounds
       delay the two leading chip memory clock pins, it read 2.436 ns and
       0.527 ns.
   * - R10
     - With 10% of flops ungated, idle power came to 13 to 18% of full load
       against 15%.
     - medium
     - Only synchronizers and gate enable registers stay ungated, and idle is
       budgeted under 8%. The first synthesis gates 98.2% of its flops.
     - Closing run (commit e3edbb4) and release 1.0 run (commit 9388604):
       idle 16.9% and partial 57.1% of 35.46 mW, both over their limits
       (P1). ``make unit-gates`` passes: in the twelve
       runs of the sign-off bench no unit clock pulses later than its hold
       allows (commit 63c4696). Its check fails on a channelizer datapath
       gate whose test enable is inverted, and its tracker bound of 16 edges
       after a chip fails in 11 of the 12 runs on a copy with a 20-cycle
       chip hold.
   * - R11
     - The sine ports and the channelizer had too few cells in the size
       table.
     - low
     - Table entries are stored with their differences. The first synthesis
       gives the size of every unit, each sine table about 2,400 cells.
       Placement holds 92,732 cells against the requirements' estimate of
       about 31,000, which is open.
     - First synthesis and placement ran. The size is open.
   * - S1
     - With the input silent every magnitude is 0 and five windows match at
       bin 0, so false preambles could fill all eight slots with nothing to
       free them.
     - high
     - A zero magnitude never counts. A slot is freed after its P data
       windows, by a sync timeout after ten down-chirp windows, by RELEASE
       or by disabling its channel.
     - workload and partial pass with SLOT_STATUS 0 at the end. The silence
       case, which the crowded run takes after its own case, opens all four
       channels at SF5 and SF6 with thresholds 0 and 1 on a stream of zeros
       and passes with no slot taken, no tracker word and the model's status.
       With the zero-magnitude test taken out of a copy of the peak unit it
       fails with 10 detections, 8 sync timeouts and slots 0 and 2 busy.
   * - S2
     - A lone reset cleared the running domain's FIFO flops asynchronously
       while that domain sampled them, which could corrupt its state, and a
       cleared pointer that crossed before the reset let one stale inbound
       word reach the parser or made the outbound port pulse.
     - high
     - Fixed. The other domain's reset reaches the running side through a
       two-flop synchronizer, and the pointer synchronizers are four flops
       deep in the core domain and three in the fabric domain, so with the
       10 ns bound on the port resets the running side is in reset before a
       cleared pointer arrives (specification, Resets). Each FIFO's read side
       asserts that it never sees more than eight words.
     - reset_core and reset_fabric pass with the link synchronizers taking a
       changed input one edge late at random. With two-flop pointer
       synchronizers both fail on that assertion.
   * - S3
     - After a reset between packets, or an error found on a last word, the
       parser discarded words up to the next packet end and so lost the next
       complete packet.
     - high
     - The fabric side marks each word that starts a packet, and the parser
       discards only unmarked words while it waits for a header.
     - reset_core, reset_fabric, reset_both and malformed pass.
   * - S4
     - A write to a channel made while a commit of that channel is pending
       lands in that commit or the next, depending on the clock phase.
     - medium
     - Fixed. One commit is pending at a time, and while it is pending the
       parser rejects every COMMIT and every WRITE to a channel in its mask
       and counts them in REJECTED_PACKETS. It takes no word between a
       commit's target and its apply, so each packet is taken or rejected on
       a count that the commit has reached or not. The block holds one
       commit, so a COMMIT of another channel is rejected as well.
     - The commit_pending case rejects writes and commits during a pending
       commit, two of them at its last sample. The malformed run takes it
       after its own case and passes on the RTL of commit daac4e0, with all
       34 of the model's tracker words, register reads that match the
       testbench's mirror and the model's status (REJECTED_PACKETS 4). idle
       passes with its second commit rejected and unanswered. On the RTL of
       commit 1fa36f4, read only up to 0x8B since it has no
       REJECTED_PACKETS, commit_pending fails with 25 of the 34 words, a
       reply to the commit sent on the last sample before the target instead
       of the pending one, and channel 1 at its old frequency. idle fails on
       the reply to its second commit and COMMIT_STATUS 0.
   * - S5
     - With ``fab_out_ready`` registered at the port, the block cannot tell
       at an edge whether its word was taken, so it sends a word twice or
       withdraws it.
     - high
     - ``fab_out_ready`` drives the outbound port register directly, and
       valid, data and last hold until the word is taken.
     - backpressure, with ready random from cycle to cycle, passes.
   * - W1
     - At one sample every 8 cycles the workload's windows end together on
       all channels, the SF6 windows went first by deadline, and the last
       SF5 window of each burst was replaced before it started.
     - high
     - Fixed. Windows are ordered by their loss chip, the earlier of the ring
       deadline and the end of the successor that replaces them.
     - workload passes with FIGURE missed_windows 0, against 15 to 25 before
       the change.
   * - W2
     - A 4,096-point job holds every bank for 36 chip periods at 1 Msps,
       longer than the SF5 window spacing and symbol, so with SF5 to SF12 on
       four channels windows are dropped at 1 Msps and SF5 packets can lose
       sync and data windows.
     - high
     - Fixed with P4. Each search entry and slot keeps a count of pending
       windows under the ring deadline, and the SF12 reservation holds the
       banks free ahead of each known SF12 window.
     - ``make service`` failed on the RTL before the fix: four channels
       searching SF5 to SF12 at 1 Msps missed 72 windows (FIGURE
       service_missed_windows 72) over 7,800 chips, all of them search
       windows. With the fix it passes with FIGURE service_missed_windows 0
       (P4). The sf12 run passes with its channel 1 search held back instead
       of the SF12 sync window dropped.
   * - W3
     - A full output queue could drop single words of a tracker packet, and
       a link reset could cut one, leaving a packet without its start or end
       on the link.
     - medium
     - The queue keeps or drops a packet whole, a PACKET_START pair
       included, and LOST_WORDS counts words. The rest of a cut packet is
       discarded inside the block.
     - backpressure and reset_fabric pass.
   * - W4
     - A saturating sample count would stop commits after 2^32 samples (72
       minutes at 1 Msps), and the 24-bit chip counts wrap every 134 s at
       125 ksps.
     - medium
     - Fixed in the tracker. The sample count wraps and commit targets
       compare modulo 2^32. The first-window rule E >= N on the 24-bit count
       is replaced by first-window flags per channel and SF, set once N chips
       of the run have been written and cleared by a restart, and every chip
       count comparison is modulo 2^24.
     - The wrap case (T5), with its CHIP_START write left out and channel 0's
       count preloaded in a copy of the chip memory instead, passes on the
       tracker of this change and fails with the former rule (TRANSFORMS 657
       against 655). It is a bench run, chained after reset_fabric, and
       passes on the RTL of commit 63c4696 with TRANSFORMS 655.
   * - W5
     - The deadline test is made on the chip count of the cycle before the
       dechirp's ``job_start``, and the first read follows one cycle after
       ``job_start``, so a chip written in the two cycles between replaces
       the first chip of a window started at the last moment. A start held
       while the dechirp's clock gate opens adds a third cycle.
     - low
     - Fixed. The deadline is tested again on the chip count of the cycle of
       the first read, which the chip memory serves before any write of that
       channel. A job that fails it runs on, its result is discarded, and it
       counts in MISSED_WINDOWS.
     - The deadline case (channel 0 at SF12 behind an SF8 window of channel
       1, MISSED_WINDOWS 1) fails on the RTL before the change, which reads
       0, and passes after it, run by hand as ``+test=partial +case=deadline``
       at four fabric phases. It is a bench run, chained after reset_core, and
       passes on the RTL of commit 63c4696.
   * - P2
     - With one channel open, the partial run of the third release run took
       58.2% of full-load standard-cell power against 45%. The channelizer
       already wrote no state row and loaded no stage in a disabled slot, but
       its first stage read the rows, FREQUENCY and restart flag through the
       free-running slot counter, so the sine port's phase, the oscillator sum
       and the row inputs moved in every slot. A load started before a
       channel's disable still read its chip memory. The tracker's clock gate
       stayed open whatever the number of open channels (a hold of 255 cycles
       after every chip).
     - high
     - Fixed in the RTL. The channelizer's first-stage row select moves only
       to enabled channels, so a disabled slot moves no row read and no
       operand, and a disabled channel's chip memory is not read (commit
       f6b7ff8). The tracker's gate opens for chips, pending windows, jobs,
       slots, queued words and its own pipeline steps only (specification,
       Tracker gating), and its suspension word, resolve and miss counts are
       loaded only when they change (commit 18fd02f).
     - On the RTL of commit 1fa36f4 the assertion ``still_slot_reads`` fails
       in partial, fft4096, config_change, malformed and the three reset runs,
       and ``idle_memory`` fails in config_change. At commit f6b7ff8 all
       twelve runs pass, ``still_row`` and ``still_memory`` included. All
       bench runs pass bit-exact with the assertions ``tracker_chip_open`` and
       ``tracker_gate_work``, and the second fails in eleven of the twelve
       runs (all but idle) when the former 255-cycle hold is put back. No
       final database has these changes yet. Estimated on the clock tree
       stage of the RTL of commit 63c4696 with the current tree, partial load came to
       59.5% of full load. The tracker gating saved 0.23 mW there, and the
       slot skipping nothing measurable, since the disabled slots already
       wrote no rows. The clock tree, not the units, holds most of the
       partial run's power (second root-gated clock tree trial).
   * - T4
     - A channel enabled again long after its disable must not mix chips of
       its old run into its first windows or start its filters from old rows.
       On the RTL of commit 1fa36f4 neither happens, since the restart reads
       the rows as zero and the first-window rule counts chips from the
       restart, but the per-entry flags that replace that rule for W4 would
       keep old windows eligible unless the restart clears them.
     - low
     - The restart is raised by every enable of a disabled channel and by
       nothing else, and the channelizer, chip memory, peak unit and tracker
       take it in the same cycle. The model clears the channel's ring at the
       restart, so a window that reached back before it would differ from the
       RTL. The same restart clears the tracker's first-window flags (W4).
     - The assertion ``restart_on_enable`` passes in all twelve runs at
       commit f6b7ff8.
       config_change enables channel 3 again at the sample count of its
       disable and passes. The restart case, chained after config_change,
       enables channel 0 again 4,300 chips after its disable with CHIP_START
       2,000, while its ring holds a strong SF5 up-chirp train in step with a
       packet whose preamble began in the pause, and runs to the new run's
       first SF12 window. It passes on the RTL of commit 63c4696 with all 7
       words. A model whose restart keeps the first-window flags and the ring
       gives 14 words, so a window that read old chips would fail it on the
       words.
   * - T2
     - If the gate opened only for jobs, slots and queued words, no window
       would ever become pending from reset or after the last job.
     - medium
     - Fixed. Each chip that leaves the channelizer holds the enable for 15
       cycles, so the gate is open when the chip is written, and a pending
       window keeps it open.
     - ``tracker_chip_open`` fails in seven of the twelve runs with the chip
       hold removed, and all runs pass with it. The partial run starts its
       search from reset at one channel and passes bit-exact.
   * - T5
     - The chip count wraps after about 10^9 cycles at full load, so no run
       could reach the wrap.
     - low
     - Fixed. The channel register CHIP_START gives the count of the
       first chip after a restart (interface, Registers), and the model and
       the wrap case use it. Since commit 3b83547 the configuration registers
       hold it with shadow and active copies and read-back, and the chip
       memory loads it into the channel's count at the restart.
     - The wrap case starts channel 0 at 2^24 - 3,000 and searches SF5 to SF7
       across the wrap, with a packet across it. Run by hand as
       ``+test=partial +case=wrap`` with a copy of the testbench that knows
       the sixth channel register, it passes at commit 3b83547 at five fabric
       phases (all 27 tracker words, TRANSFORMS 655), and fails on the RTL
       before it, which takes the six-word setup write as malformed. The
       testbench now knows the sixth register, and the case is a bench run
       chained after reset_fabric, which passes on the RTL of commit 63c4696
       with CHIP_START read back as 0xfff448.
   * - P4
     - One pending window per search entry, so the SF5 to SF10 windows of
       other channels were replaced during the 36 chips of an SF12 job, and
       SF5 to SF12 on four channels was sustained only at one sample in 226
       cycles against 1 Msps.
     - high
     - Fixed. Pending windows are kept as the oldest and a count of up to
       seven per search entry and slot, dropped at the ring deadline or when
       an eighth comes (specification, Pending windows). No job starts that would still hold
       the banks when a known SF12 window must start loading, with the chip
       period taken from the least sample spacing (SF12 reservation).
     - The service case (four channels, SF5 to SF12, one sample in 100
       cycles, two SF12 windows a channel, an SF5 packet in demodulation
       during two SF12 jobs) ends with MISSED_WINDOWS 0 and every word and
       status as the model gives them, and with MISSED_WINDOWS 72 on the RTL
       before the change. It runs outside CI as ``make service``, which
       ``make signoff`` also runs, and passes on the RTL of commit 63c4696
       with FIGURE service_missed_windows 0. The sf12 run, whose case now
       expects no drop, fails on the RTL before the change (MISSED_WINDOWS
       1) and passes after.
   * - T3
     - An SF12 demodulation window near another channel's SF12 search grid
       point takes that search window, about 10% of SF12 packets for their
       whole length.
     - medium
     - Stated as the second residual limit (specification, Residual SF12
       limit). Slots keep a pending count, so two data windows that end
       inside one SF12 job are both served.
     - The service case covers an SF5 packet in demodulation during SF12
       jobs. ``make sf12-search`` places the data windows of an SF12 packet
       on channel 0 18 chips after channel 1's SF12 grid points, at one
       sample in 8 cycles, and passes on the RTL of commit 63c4696 with both
       search windows lost and counted (MISSED_WINDOWS 2, as the model with
       those losses gives).
   * - P1
     - The clock tree clones every gate, the unit gates included, so the
       distribution above about 1,700 clones runs in every cycle. In the idle
       run of the third release run that free-running part took 5.34 of
       8.47 mW, and idle came to 22.3% of full load against 15%.
     - high
     - Fixed in the power closing run (commit a5cb097). The unit gates sit at
       the roots of their subtrees: each unit gate, or a clone of it, hangs
       on the spine net at every rib where its unit has sinks, so the
       free-running network ends at their clock pins. The configuration
       registers, chip memories, working banks, link core side and
       channelizer port registers have unit gates of their own (commit
       a05b37d), and the link gate takes no term from the first stage of the
       fabric reset synchronizer (commit c403303). Leaf gate clones of up to
       64 registers within 600 um keep the tree above the leaf gates small.
       Release 1.0 (commit 9388604) and the fifth power attempt (commits
       136260e to c650a5a) came before.
     - Power closing run, make power on its final database: idle 5.4% and
       partial 43.9% of 29.481 mW; the free-running network takes 1.386 mW in idle,
       4.7% of full load against a budget of 4%. Insertion 2.510 ns and skew 0.566 ns on extracted wires (make
       clock), and sign-off passes. Release 1.0 run: idle 16.9% and partial
       57.1% of 35.46 mW, 5.47 mW in the free-running network. Fifth power
       attempt: idle 5.2% and partial 44.2% of 28.91 mW, with sign-off failing
       on crossings, fanout and clock slew.
   * - P3
     - The floorplan sized the die from the synthesized area, so a netlist a
       few cells smaller gave 2,127.84 x 3,182.76 um against the frozen
       2,128.80 x 3,186.54 um.
     - medium
     - Fixed. The floorplan takes the frozen die as given (commit 1fa36f4),
       and the floorplan check holds it to the database unit.
     - The floorplan check fails on the third release run's placed database
       and passes on the fourth release run's. The sign-off goals pass on
       die_area_um2, die_width_um and die_height_um in the fourth release run.
   * - T1
     - On the frozen die the chip memory ports lie 4.67 to 4.79 mm from the
       corner, about 2.71 to 2.76 ns of insertion with two gate levels.
     - medium
     - Fixed in the power closing run (commit a5cb097). Each channel's
       request gate sits at the root of that channel's subtree and also
       stops its SRAM clock, and the chip memories keep one gate level below
       it. The ECO rounds delay the port registers of an SRAM clock pin that
       does not lead them by 0.03 ns.
     - make clock on the closing run's extracted wires: every SRAM clock pin
       ahead of its earliest port register, chip memory clock pins at
       1.808 to 1.940 ns. In the release 1.0 run (commit 9388604): every
       SRAM clock pin ahead of its earliest port register, chip memory
       clock pins at 1.909 to 1.939 ns. With the request gates (third root-gated
       trial, global route) two chip memory clock pins came 0.013 and
       0.078 ns after their port registers. In the fifth power attempt two
       came 0.003 and 0.025 ns after them at global routing, the ECO
       rounds put a balancing buffer ahead of 33 port registers, and make
       clock on the final database's extracted wires found every SRAM
       clock pin ahead of its earliest port register (chip memory pins
       2.128 to 2.350 ns), insertion 2.590 ns and skew 0.499 ns. In the power
       closing run two came 0.001 and 0.005 ns after them at global routing,
       the ECO rounds put a balancing buffer ahead of 32 port registers, and
       make clock on the final database's extracted wires found every SRAM
       clock pin ahead of its earliest port register (chip memory pins 2.257
       to 2.337 ns, port registers from 2.298 ns), insertion 2.510 ns and
       skew 0.566 ns.
   * - V1
     - The peak unit compares a search result with the threshold in force
       when the result arrives, while the model and the specification use
       the threshold of the window's last chip. A threshold raised while the
       detecting window's job is in flight therefore differs.
     - low
     - Fixed with L4: the window's THRESHOLD travels with its chips.
     - ``make threshold-late`` failed on the RTL of commit 6d1050b to
       8c7c357 (DETECTIONS 0) and passes on the repaired RTL.
   * - V2
     - The residual SF12 limit also holds between a channel's last SF12 data
       window and its own search windows when they resume: a search window
       ending 308 chips after the last data window is lost while that job
       holds the engine, which the model does not reproduce.
     - low
     - Open.
     - ``make sf12-pair`` with d = 460 fails on MISSED_WINDOWS 1 against the
       model's 0 (RTL of commit 63c4696 and later), as a listed miss.
   * - V3
     - When the bank reservation ahead of an SF12 grid point releases
       several held windows at once, the scan's pass has already ended, and
       the first of them that the scan reaches is issued, whatever its class.
       A search window can then go before a data window of the same channel,
       while the specification gave sync and demodulation windows priority
       over search windows without that exception. The model does the same.
     - low
     - Stated. The specification (SF12 reservation) now gives this order.
       Both windows keep deadlines thousands of chips away.
     - The held_pair case after the backpressure run passes on the RTL of
       commit 04fe2cd, and fails with the data term of ``result_window``
       held at 1 in a copy, where PACKET_END comes in place of the last
       SYMBOL.
   * - L1
     - An entry fetched by the scan in the cycle in which an issue or a
       deadline drop lowered its count was taken as a live candidate with
       its old oldest start, so the same pending window was issued twice and
       the next one never. A slot's data window after a late sync gave
       SYMBOL 2 the value of SYMBOL 1, and a search window behind a
       4,096-point job entered the parity history twice, so PACKET_START
       came a symbol early.
     - high
     - Fixed. Such an entry is left out of the check, and the pass restarts
       so that it is seen again with its new count (commit 945d3cf).
     - ``make pending-search`` fails on the RTL of commit 8c7c357 (S0
       0xA00D7 against 0xA00F7) and passes on the repaired RTL. ``make
       pending-slot`` fails on the repaired RTL with this fix taken out
       (SYMBOL 1 with the value 31 for 18) and passes on the repaired RTL.
   * - L2
     - Each channel's SF11 and SF12 grid followed its own chip count, so the
       512-chip separation held only while the counts ran in step. With
       CHIP_START 0 and 1,526 at 1 Msps the SF12 grid points of channel 1
       came 10 chips after those of channel 0, and every SF12 window of
       channel 1 was lost behind channel 0's jobs.
     - high
     - Fixed. The SF11 and SF12 grids carry an offset fixed at each restart
       from the commit's applied sample count and CHIP_START (specification,
       Search windows; commit a3d3a55).
     - ``make sf12-grid`` fails on the RTL of commit 8c7c357 (MISSED_WINDOWS
       2 against 0) and passes on the repaired RTL.
   * - L3
     - S0 followed the single down window of greatest magnitude. The
       channelizer attenuates the band edges, so at -7 bins the window over
       the last up-chirp and the first down-chirp (49,382,164) beat the two
       wholly inside the down-chirps (about 47,600,000), and every symbol
       was read one symbol early. A best window that ended on the last down
       chip gave S0 a symbol late.
     - high
     - Fixed. The sync takes the window of greatest rise over the window one
       symbol earlier and puts S0 two symbols after the boundary nearest its
       start (specification, Sync; commits dca0dc6 and 3974135).
     - The sync_edge case after the fft4096 run gives S0 372 against 404 on
       the RTL of commit 8c7c357 and passes on the repaired RTL. The model's
       sync sweep serves 3,858 of 3,858 frames of six to eight up-chirps.
   * - L4
     - The peak unit judged a search result by the THRESHOLD in force when
       the result arrived, the tracker took PAYLOAD_SYMBOLS when the
       detecting result arrived and the sync timeout the THRESHOLD of its
       last cycle, where the specification gives each window the values of
       its last chip (V1 and two more places).
     - medium
     - Fixed. THRESHOLD and PAYLOAD_SYMBOLS travel with the chips, and a
       window takes those of its last chip by a lookup with a stated bound
       (specification, Configuration changes; commit 48cea00).
     - ``make threshold-late`` (DETECTIONS 0), the payload_late case (six
       SYMBOL words for three) and the threshold_sync case (a sync timeout)
       fail on the RTL of commit 8c7c357 and pass on the repaired RTL.
   * - L5
     - The search hint named the highest SF created on a chip, so an SF11
       window created on the chip of an SF5 window went first, against the
       earliest loss chip, and the SF5 detection came only after the SF11
       transform.
     - low
     - Fixed. The hint names the created entry with the earliest loss chip,
       and a search job waits until that entry reaches the check (commit
       bd7e50a).
     - ``make search-order`` fails on the RTL of commit 8c7c357 (TRANSFORMS
       149 against 147) and passes on the repaired RTL.
   * - L6
     - Every clock gate's test enable was driven by scan_mode, which stays
       high in capture, so all gates were open in capture and no pattern
       could see a stuck-at fault on a gate enable or its logic.
     - medium
     - Fixed. The test enables follow scan_enable (specification, Test;
       commit 58a57db).
     - ``make test-enables`` fails on the netlist of commit 8c7c357 (0 of
       354 gates) and passes on the repaired netlist, and CI runs it.
   * - L7
     - The core-launched Gray pointers were bounded by 10.0 ns, their launch
       period, which leaves no room for launch skew and the capture
       aperture, so a fabric edge could take a pointer value that was never
       written.
     - medium
     - Fixed. Their bound is 8.0 ns, derived in the specification (Clocks;
       commit af0531d).
     - ``make pointer-bound`` fails on the constraints of commit 8c7c357
       (10.000 ns against at most 8.468 ns) and passes on the repaired ones.
       On the layout repair run's final database the worst core-launched
       bit takes 0.545 ns against the 8.0 ns bound (make pointer-bound),
       and sign-off's exceptions and slack checks pass.
   * - N1
     - One dropped sync window can move S0 a symbol late. SF7, eight
       up-chirps from chip 0, down-chirps from 1,024, E_det 640: with window
       8 (ending at 1,152, wholly inside the down-chirps) dropped, its m is 0,
       so window 10 rises by a whole window over it and wins with delta 0,
       S0 1,408 for 1,280, and every SYMBOL carries the next symbol's value.
       A drop of every other window, as in the SF12 collisions, leaves the
       choice right.
     - medium
     - Fixed. Leaving out a rise over a dropped window does not do: with
       the first window wholly inside the down-chirps dropped, the window
       after it still rises the most. The sync now takes the first window
       of the run of windows that share the strongest window's down-chirp
       tone, and places the boundary by that window's strength
       (specification, Sync; commit 71d84bd).
     - The model's sync sweep serves 2,724 frames, each also with every one
       of its ten sync windows dropped (32,652 runs and drops). ``make
       sync-drop`` (an SF12 case of this kind, X1) fails on commit 7f22eb1
       (S0 58,957 for 54,861) and passes on commit 71d84bd.
   * - N2
     - A chip of a channel's old run can enter its new run. A chip completed
       by sample A - 1 is still in the channelizer when a commit disabling
       the channel at A and one enabling it at A, parsed at once after it,
       both apply, and it is written after the restart as the new run's
       first chip, so every chip count of the run is one off the model's.
     - medium
     - Open. The chip memory should drop a chip that left the channelizer
       before its channel's latest restart. By reasoning on the link's
       latency, a host that waits for the disable's COMMIT_REPLY before it
       sends the enable gives the chip time to leave; this was not run.
     - No run yet.
   * - N3
     - A job in flight at a detection completes and counts in TRANSFORMS,
       while the model, which reads each window at its last chip, has no such
       job, and the specification did not say which count holds.
     - medium
     - Stated (specification, Suspension). The pending_search case expects
       the tracker's count, one above the model's.
     - ``make pending-search`` passes on the repaired RTL.
   * - N4
     - E_x was given as the count of the first chip with the latest values,
       which read as that chip's index, one below the count that the
       window rule compares with.
     - low
     - Stated. E_x is the count that the chip brought (specification,
       Configuration changes), as the RTL and the model hold it.
     - The payload_late case passes on the repaired RTL.
   * - N5
     - The stated frequency range of the sync was half a bin too wide: SF5
       at +7.6 bins gives f = -8 and S0 half a symbol off.
     - low
     - Stated. The estimate holds below (N - 2)/4 bins (specification,
       Sync).
     - Worked by arithmetic; no run.
   * - N6
     - The chosen window can hold up to a quarter symbol of up-chirp, so a
       THRESHOLD between about half and the whole of a down window's
       magnitude detects a packet and then times its sync out.
     - low
     - Superseded. The sync timeout judges the strongest sync window
       (specification, Sync; commit 71d84bd).
     - The crowded case sets THRESHOLD to that magnitude and to one above.
   * - N7
     - The statement of which SF11 and SF12 data windows are lost before the
       sync result left out the tenth sync job's length, up to about 896
       chips at one sample every four cycles.
     - low
     - Stated (specification, Sync), with the job's length.
     - The model's sync sweep, at the model's timing only.
   * - N8
     - The crossings between the clocks are bounded only by maximum delays,
       so a capture that pulses both clocks can take undetermined values in
       the synchronizers' first stages and the FIFO words.
     - medium
     - Stated. A capture pulses one clock domain at a time (specification,
       Test).
     - No run; no pattern set is made here.
   * - N9
     - Seven pending windows were said to cover every backlog below the
       sustained rate, but at one sample every four cycles an SF5 entry sees
       56 windows come due during a 4,096-point job and drops 49 of them
       while their chips are intact.
     - low
     - Stated (specification, Pending windows).
     - Worked by arithmetic; no run.
   * - X1
     - One dropped sync window puts PACKET_START a symbol late. SF12 on
       channels 0 and 3 at one sample in 8 cycles: channel 0's ninth sync
       window, the first wholly inside the down-chirps, is dropped behind
       channel 3's data job, window 10 rises most, and S0 is 58,957 for
       54,861. The slot distance of the SF12 reservation then reads the
       first data window, 9,292 chips ahead, as due, and channel 3's next
       search window is lost as well.
     - high
     - Fixed with N1 (specification, Sync). The slot distance is taken from
       16 bits of the counts and saturates at 8,191 chips (specification,
       SF12 reservation; commit 71d84bd).
     - ``make sync-drop`` fails on commit 7f22eb1 (S0 58,957, MISSED_WINDOWS
       2 for 1) and passes on commit 71d84bd and later.
   * - X2
     - A window takes the values of the first of two changes. The tracker
       kept the latest values, those before them and E_x per channel, and
       looked a job's window up as its result came in, so with PAYLOAD_SYMBOLS
       changed from 3 to 6 and then to 4 while the detecting SF9 job was in
       flight, six SYMBOL words came for three, and with THRESHOLD raised
       twice the detection was lost.
     - high
     - Fixed. A job carries the values from its issue to its result, and
       the tracker keeps the values of the chip that ends on every 16-chip
       point for as long as a window ending there can be pending, 31 sets a
       channel and 5,232 flops, so a pending window takes its own values
       whatever the number of changes during its wait (specification,
       Configuration changes; commits 71d84bd and bb9403d). The four value
       sets of commit 71d84bd held a window's values only while at most three
       changes fell between its last chip and its job's start. The tenth sync
       window takes its floor as it is generated.
     - ``make values-twice`` and ``make values-pending`` (two changes while
       the window waits behind an SF12 job) fail on commit 7f22eb1 and pass
       on commit 71d84bd and later. ``make values-pending-four`` (four
       changes during that wait) and ``make values-commits`` (four commits,
       each after the reply of the one before, with the other channel
       searching SF12 from the start) fail on commit 419ff0f with a fourth
       SYMBOL word where PACKET_END is due, and pass on commit bb9403d.
   * - X3
     - One open channel drew 45.9% of full-load standard-cell power, and the
       free-running clock network 1.484 mW, where the power closing run gave
       43.9% and 1.386 mW. The repairs added every-edge registers in the
       channelizer and the tracker, and 264 single-row tracker flops stayed
       on the unit clock.
     - medium
     - The channelizer takes each channel's values only while it is enabled
       and its port and chip flags only when they change (commits 41cb4a3,
       689c432, eefb499). The tracker loads the head window's THRESHOLD only
       when it changes and its entry and slot rows as groups (commit
       83c3cfa).
     - Open. On the second layout of the sync repair run, make power gives
       45.1% (14.056 of 31.163 mW) against at most 45%, and make power-report
       1.447 mW for the free-running network in idle, 4.6% of full load,
       above the power closing run's 1.386 mW. On the last repair run's
       layout, with the tracker's gates of three flops (commit 9630e92) and
       the window values on a unit gate of their own (commit 170d647), the
       same power runs give 45.2% (14.297 of 31.626 mW) and the power report
       1.620 mW, 5.1%.
   * - X4
     - The sign-off antenna check failed on one core clock net, which a
       balancing buffer of the first ECO round left far from its trunk tap,
       and the diode rounds could not mend.
     - medium
     - The antenna rounds give a pin that the previous round left over a
       rule a larger buffer, or a buffer of its own, and route its nets again
       (commit 099f181).
     - Fixed. On the second layout of the sync repair run, sign-off's
       antenna check finds no net over a rule (``signoff run --only
       antenna`` after the earlier net's pending row was removed); the
       flow's check went from 75 nets after detailed routing to 0 after two
       rounds, which enlarged two gates.
   * - X5
     - A same-SF frame on the neighbouring channel moved S0 one or two
       symbols early. With SF6 frames on channels 0 and 1 at one sample in 8
       cycles, channel 0's at +6 bins a symbol less a chip ahead of channel
       1's at +7, channel 0's down-chirps reach into channel 1's band and
       dechirp to channel 1's down-chirp tone in windows wholly over its
       up-chirps, at about a twentieth of the strongest window. The run of
       that tone started there, and channel 1's S0 came out 887 for 951 (815
       for 943 with channel 0 two symbols ahead), so every SYMBOL word was
       wrong.
     - high
     - Fixed. A lead of the run first passed over such windows (commit
       64a4de0); since commit 35cacfd the down-chirps are placed by the
       better least-squares fit of two placements a symbol apart, in which a
       window on another tone counts as silent (specification, Sync).
     - ``make sync-neighbour`` fails on commit 419ff0f (S0 887 and 815) and
       passes on commit 64a4de0 and later. On commit 35cacfd the model's
       neighbour sweep serves 864 of 864 two-channel frames, and 17,280 of
       17,280 with one sync window dropped, and the sync sweep 32,652 of
       32,652 runs and drops.
   * - X6
     - The sign-off rtl check of the sync repair run's second layout found
       the clock inputs of the four chip memory SRAMs different from the
       RTL. The clock tree had hung each SRAM on a clone of its request gate,
       which the check lists as a register without a partner. The same check
       found 7 registers different and 836 unmatched: the ECO mends inserted
       their buffers with the new net on the driver's side, so a flop that
       synthesis had merged with another register (such as
       u_packet_tracker.dechirp_job_tag[13], which drives
       dechirp_job_channel[1]) lost the net by whose name the check pairs
       that register.
     - high
     - A unit gate keeps its own cell at the rib of its SRAM clock pins, and
       its clones serve the other ribs (commit 9630e92). The ECO mends give
       their buffers the loads and leave the driver its net (commit
       87abbb7).
     - Fixed on the last repair run's layout (design 170d647): the rtl
       check, run alone on its late ECO database, finds the registers and
       macro inputs equal to the RTL, as on its earlier stages and on the
       scan-replaced, placed and clock tree databases of commit a4ba3e8 with
       this tree. The whole sign-off was not run on that layout.
