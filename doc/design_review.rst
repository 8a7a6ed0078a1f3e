=========================
Weipa-DEMOD design review
=========================

The plan was checked against the requirements before any design work by
working concrete cases through it. Findings R1 to R11 come from the first
check and S1 to S5 from a second one. W1 to W5 were found while the
specification was written. None of the covering runs has run yet, so every
entry in the last column is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - An SF12 window's oldest chip is overwritten one chip period after the
       window ends, so with one grid for all channels three of the four SF12
       search windows would be read after being overwritten.
     - high
     - Every job passes a deadline test against the chip count when it
       starts, and a late window is dropped and counted, never read. Channel
       grids are offset by 512 chips a channel. Sync and demodulation windows
       go first. Holding the banks free ahead of an SF12 window is still open
       (W2).
     - fft4096 (planned), residual SF12 limit run outside CI (planned)
   * - R2
     - A lone reset left the other FIFO side running for two or three edges,
       so words were accepted while the core was in reset, and a fabric reset
       let the core read stale entries.
     - high
     - Each FIFO side is reset by its own reset at once and by the other
       through a synchronizer, and the link is released only when both
       resets are high. The one undefined outcome is specified.
     - reset_core, reset_fabric, reset_both (planned)
   * - R3
     - At full load eight packets would need 111% of the engine.
     - medium
     - Search on a channel and SF is suspended while it carries a packet, so
       packets never add load.
     - workload with eight packets in flight (planned)
   * - R4
     - Two butterflies a cycle do not fit one bank pair and cut the search
       load only to about a quarter.
     - medium
     - ``BUTTERFLIES`` is fixed at 1, the only value implemented. Value 2
       would need a new bank function and a wider dechirp, and would be
       reviewed again.
     - first synthesis cell count (planned)
   * - R5
     - At one sample every four cycles the engine is overloaded and windows
       would be lost silently.
     - medium
     - ``bb_ready`` limits the input to one sample in four cycles, every lost
       window is counted, and the specification gives the rate that each
       configuration sustains.
     - maxrate (planned)
   * - R6
     - A configuration word reaches the core one to three cycles after its
       fabric edge, so a change lands on an unpredictable sample.
     - medium
     - Shadow registers, commits at a sample count that is reported back,
       and a configuration snapshot taken with every sample.
     - config_change, also on the netlist (planned)
   * - R7
     - Without packet ends, a reset in mid-packet or a wrong count left the
       parser reading data words as headers.
     - medium
     - Last flags on both links, writes applied only from complete packets,
       and errors counted.
     - malformed, reset_core, reset_fabric (planned)
   * - R8
     - Two chip memories and two banks side by side need 2,940 um against a
       die 2,900 um wide.
     - medium
     - A tall die with macro rows in pairs facing shared channels, and a fit
       check in the outline derivation.
     - floorplan run (planned)
   * - R9
     - About 4.5 mm of clock wire plus two gate levels came to 2.46 to
       2.72 ns against the 2.7 ns insertion limit.
     - medium
     - A stage budget of 2.56 ns, a double-width trunk to the unit gates and
       one gate level on the far branches.
     - clock tree run (planned)
   * - R10
     - With 10% of flops ungated, idle power came to 13 to 18% of full load
       against 15%.
     - medium
     - Only synchronizers and gate enable registers stay ungated, about 97%
       of flops are gated, and idle is budgeted under 8%.
     - power report (planned)
   * - R11
     - The sine ports and the channelizer had too few cells in the size
       table.
     - low
     - Table entries are stored with their differences, and the size was
       raised to about 33,000 placed cells.
     - first synthesis per-unit count (planned)
   * - S1
     - With the input silent every magnitude is 0 and five windows match at
       bin 0, so false preambles could fill all eight slots with nothing to
       free them.
     - high
     - A zero magnitude never counts. A slot is freed after its P data
       windows, by a sync timeout after ten down-chirp windows, by RELEASE
       or by disabling its channel.
     - workload and partial with SLOT_STATUS 0 at the end (planned), a run
       with open channels and a zero stream (planned)
   * - S2
     - A lone reset cleared the running domain's FIFO flops asynchronously
       while that domain sampled them, which could corrupt its state.
     - high
     - The other domain's reset reaches the running side through a
       synchronizer, so it asserts on that side's own edges. The pointer
       synchronizers are one flop deeper, so no cleared pointer is seen
       before the reset.
     - reset_core and reset_fabric in each cycle of a transfer (planned),
       sign-off crossing check (planned)
   * - S3
     - After a reset between packets, or an error found on a last word, the
       parser discarded words up to the next packet end and so lost the next
       complete packet.
     - high
     - The fabric side marks each word that starts a packet, and the parser
       discards only unmarked words while it waits for a header.
     - reset_core, reset_fabric and reset_both with a packet in the first
       cycle after reset, malformed with an error on a last word followed by
       a good packet (planned)
   * - S4
     - A write to a channel made while a commit of that channel is pending
       lands in that commit or the next, depending on the clock phase.
     - medium
     - No design change. The commit copies the shadow when it applies, the
       interface states the outcome, and the host waits for the
       COMMIT_REPLY before writing that channel.
     - config_change (planned)
   * - S5
     - With ``fab_out_ready`` registered at the port, the block cannot tell
       at an edge whether its word was taken, so it sends a word twice or
       withdraws it.
     - high
     - ``fab_out_ready`` drives the outbound port register directly, and
       valid, data and last hold until the word is taken.
     - backpressure with ready toggled every cycle (planned)
   * - W1
     - At one sample every 8 cycles the workload's windows end together on
       all channels, the SF6 windows go first by deadline, and the last SF5
       window of each burst is replaced before it starts, so one window in
       twelve is dropped.
     - high
     - Open. Ordering windows by the chip at which their successor replaces
       them would leave only the load limit of one sample in 6 cycles.
     - workload, FIGURE missed_windows (planned)
   * - W2
     - A 4,096-point job holds every bank for 36 chip periods at 1 Msps,
       longer than the SF5 window spacing and symbol, so with SF5 to SF12 on
       four channels windows are dropped at 1 Msps and SF5 packets can lose
       sync and data windows.
     - high
     - Open. Keeping each entry's pending windows as a count under the ring
       deadline removes the replacement, and holding the banks free ahead of
       each SF12 window removes the blocking.
     - long run outside CI (planned)
   * - W3
     - A full output queue could drop single words of a tracker packet, and
       a link reset could cut one, leaving a packet without its start or end
       on the link.
     - medium
     - The queue drops whole packets, and the rest of a cut packet is
       discarded inside the block.
     - backpressure, reset_fabric (planned)
   * - W4
     - A saturating sample count would stop commits after 2^32 samples (72
       minutes at 1 Msps), and the 24-bit chip counts wrap every 134 s.
     - medium
     - The sample count wraps and commit targets compare modulo 2^32. Chip
       counts compare on their difference, and the first window of an SF
       needs N chips since the restart rather than a count of N.
     - unit bench of the comparisons (planned), out of reach of the bench
       runs
   * - W5
     - The deadline test is made when a job starts and the first read
       follows up to two cycles later, so a chip written in between replaces
       the first chip of a window started at the last moment.
     - low
     - Specified as the outcome and reproduced by the model. Testing at the
       first read would remove it.
     - none yet
