==========================
Weipa-DEMOD specification
==========================

Weipa-DEMOD is the four-channel chirp demodulator of the uplink of the gateway
baseband chip. It takes a wideband 12-bit I/Q stream, splits it into four
channels of 125 ksps, searches each channel for preambles at spreading factors
5 to 12, and demodulates up to eight packets at once. Each demodulated symbol
leaves as one 32-bit word on the fabric link, which also carries the block's
configuration. The chip carries two instances for eight uplink channels, so the
block is hardened once, as one flat level named ``weipa_demod`` on IHP SG13G2,
and placed twice.

The block runs at 100 MHz on ``core_clk``. The fabric link runs on
``fabric_clk`` at 50 MHz, asynchronous to the core. It holds eight SRAM
macros and, in the first placement, 92,732 standard cells, against the
requirements' estimate of about 31,000 (see Size and timing of the first
build). A hierarchy was not chosen because the logic fills only a fifth of the
core, and a flat level avoids abstracts, per-level IR budgets and flat-timing
reconciliation.

Ports, registers and packet formats are specified in the interface document.
This document gives the design behind them.


Data flow
=========

Samples enter on the west edge and symbol words leave on the north edge. In
between, the data moves through the units below in this order.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Function
   * - Channelizer
     - ``channelizer``
     - Per-channel NCO mixer, third-order CIC decimating by 4, halfband
       decimating by 2, rounding to 8-bit chips. One pipeline is time-shared
       by the four channels.
   * - Sine table
     - ``sine_table``
     - 128-entry quarter-wave sine with linear interpolation. Three instances
       serve the mixer, the dechirp and the transform engine.
   * - Chip memory
     - ``chip_memory``
     - Four single-port 1024x64 SRAMs, one a channel, each a ring of the last
       4,096 chips.
   * - Dechirp
     - ``dechirp``
     - Reads a window of chips, multiplies it by the up or down reference
       chirp and writes 16-bit points into the working banks.
   * - Working banks
     - ``working_banks``
     - Four two-port 1024x32 SRAMs with the bank mapping.
   * - Transform engine
     - ``transform_engine``
     - In-place radix-2 transforms of 32 to 4,096 points at one butterfly a
       cycle with 14-bit twiddles.
   * - Peak unit
     - ``peak_unit``
     - Squared magnitude and maximum of each transform, and the preamble
       detection history.
   * - Packet tracker
     - ``packet_tracker``
     - Schedules windows, allocates the eight packet slots, estimates timing
       and frequency offset, demodulates and forms the outbound words.
   * - Configuration
     - ``config_regs``
     - Packet parser, shadow and active registers, commits and status replies.
   * - Fabric interface
     - ``fabric_if``
     - Port registers on ``fabric_clk``, the inbound and outbound asynchronous
       FIFOs and the outbound packet arbiter.

Small modules serve the units: ``async_fifo``, ``link_sync``, ``sync_2ff``, ``reset_sync``,
``clock_gate``, ``sram_1p_1024x64`` and ``sram_2p_1024x32``. The SRAMs, clock
gates and synchronizers sit behind wrappers. The top parameter
``BUTTERFLIES`` is 1, which is the only value implemented, and the RTL asserts
it.


Arithmetic
==========

All arithmetic is two's complement and bit-exact with the reference model at
every unit boundary. A right shift of a signed value is arithmetic. Two
rounding rules and one overflow rule are used:

* round half up, which adds half of the last kept unit before the shift
* round to nearest with ties away from zero, used once, for the chips
* saturation, used for the chips and the transform's difference outputs

.. list-table:: Word widths at the unit boundaries
   :header-rows: 1
   :widths: 26 14 22 38

   * - Signal
     - Width
     - Range or format
     - Formed by
   * - Input sample I, Q
     - 12 each
     - signed
     - port
   * - NCO phase accumulator
     - 24
     - 2^24 is one cycle
     - adds FREQUENCY once a sample, modulo 2^24
   * - Phase to a sine port
     - 16
     - 65,536 is one cycle
     - NCO bits [23:8], or the chirp or twiddle phase
   * - Sine, cosine
     - 14 each
     - signed Q13, at most 8,191
     - table with interpolation, round half up
   * - Mixer output
     - 14 each
     - signed, magnitude at most 2,897
     - 26-bit sum of exact products, round half up at bit 13
   * - CIC output
     - 20 each
     - signed, wraps modulo 2^20
     - exact
   * - Halfband sum
     - 28 each
     - signed
     - exact
   * - Chip I, Q
     - 8 each
     - signed, -128 to 127
     - nearest with ties away from zero at bit 17, then saturation
   * - Chip memory word
     - 64
     - four chips of 16 bits
     - chip n in lane n mod 4, I in the high byte
   * - Dechirp product sum
     - 22 each
     - signed
     - exact
   * - Point in a working bank
     - 16 each
     - signed, magnitude at most 23,172
     - round half up at bit 6, cannot overflow
   * - Butterfly sum output
     - 16 each
     - signed
     - 17-bit sum, round half up at bit 1
   * - Butterfly difference
     - 17 each
     - signed
     - exact
   * - Twiddle product sum
     - 31 each
     - signed
     - exact
   * - Butterfly difference output
     - 16 each
     - signed
     - round half up at bit 14, then saturation
   * - Squared magnitude
     - 32
     - unsigned
     - exact
   * - Bin
     - 12
     - 0 to N-1
     - bit-reversed output position

Sine table
----------

The table holds T[i] = round(8191 sin(2 pi i / 512)) for i = 0 to 127, and
T[128] = 8191. Each entry is stored with its difference D[i] = T[i+1] - T[i] as
constants, never in a RAM. For x from 0 to 16,384, let idx = x >> 7 and
frac = x & 127. Then f(x) = 8191 when idx is 128, and otherwise
f(x) = T[idx] + ((D[idx] frac + 64) >> 7).

A 16-bit phase p is split into the quadrant q = p[15:14] and r = p[13:0]. The
sine is f(r) in quadrant 0, f(16384 - r) in quadrant 1, -f(r) in quadrant 2 and
-f(16384 - r) in quadrant 3. The cosine is the sine of (p + 16384) mod 65,536.
The outputs are valid two cycles after the request, and the input register is
loaded only on a request, so the operands stay still between requests. Note
that the phase 0 gives a cosine of 8,191, not 8,192.

Channelizer
-----------

A sample moves on a ``core_clk`` edge at which ``bb_valid`` and ``bb_ready`` are
both high. ``bb_ready`` comes from a free-running phase counter on
``core_clk``, which starts on the second edge after reset, and is high exactly
one cycle in four from then on. The sample count starts at 0 after reset, and
sample k is the k-th accepted sample, counted from 0. The configuration in force is captured with
each sample, and that snapshot processes the sample through all stages. The
four channels are then processed in turn, channel 0 first, in the next four
cycles.

For channel c, sample k uses the phase theta = phase[23:8] of its accumulator,
and the accumulator then advances by FREQUENCY modulo 2^24. The mixer
multiplies by e^(-j theta). With the sine port's cosine and sine, it forms
mi = xi cos + xq sin and mq = xq cos - xi sin exactly, and the outputs are
yi = (mi + 4096) >> 13 and yq = (mq + 4096) >> 13.

The CIC is third order with a differential delay of 1 and 20-bit wrap-around
arithmetic. Each input sample updates the integrators in order, each with the
new value of the one before it: i1 += y, then i2 += i1, then i3 += i2. A counter
m counts the channel's samples since its restart. After the integrator update of
every fourth sample (m mod 4 = 3), the combs run on i3:
c1 = i3 - d1, d1 = i3, c2 = c1 - d2, d2 = c1, c3 = c2 - d3, d3 = c2. The CIC
output is c3.

The halfband has the 11 taps h = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3),
whose sum is 512. Each CIC output enters the delay line x[0] to x[10], with
x[0] the newest. On every second CIC output since the restart (the second,
fourth and so on), the sum s = h[0] x[0] + ... + h[10] x[10] is formed exactly
for I and Q. The chip is r = (s + 65536 - 1) >> 17 for negative s and
r = (s + 65536) >> 17 otherwise, saturated to the range -128 to 127.

Each channel delivers one chip per eight accepted samples, so a channel
runs at 125 ksps when the input runs at 1 Msps. Chips leave in channel order,
each with the SF mask of its channel from the snapshot of the sample that
completed it. The chip of channel c leaves 16 + c cycles after the edge that
accepted that sample. The overall gain from input to chip is 1/4 at DC (64
from the CIC, 512 from the halfband and 1/131,072 from the rounding), so an
input tone above about 510 in amplitude saturates the chips.

A disabled channel's slot is skipped. The slot keeps its cycle, so the timing of
the other channels' chips does not depend on which channels are open, but the
channel's state row is not written and no stage register is loaded for it. The
first stage reads the state row, FREQUENCY and restart flag of the channel in
its slot through a select that moves only to the next enabled channel, after
that channel's slot or when a sample is taken. The sine port's phase and the
mixer, CIC and halfband operands therefore stay still through a disabled slot.
A sample taken while the channel was enabled is completed, so a channel's state
row settles at most 20 cycles after its ENABLE falls and does not change while
the channel stays disabled. The snapshot takes a channel's FREQUENCY, SF mask,
THRESHOLD and PAYLOAD_SYMBOLS only with a sample taken while the channel is
enabled, because only the channel's own slot reads them.

A channel restarts as after reset when its ENABLE goes from 0 to 1 at a commit.
The restart clears its NCO phase, the CIC integrators and combs, the halfband
delay line and the decimation counters, sets its chip count to CHIP_START (0
after reset), and clears the channel's peak history and first-window flags.
CHIP_START is taken from the commit that enables the channel. It lets a run
start the count a few thousand chips before the wrap at 2^24, and it also gives
the host a known count for the first chip of a run. The restart is a pulse of
one cycle, the first cycle in which the new ENABLE is in force, and the
channelizer, the chip memory, the peak unit and the packet tracker take it
alike. The channelizer holds it until the next sample is taken. That sample
reads the channel's NCO phase, decimation counters and integrators as zero, and
each comb delay and halfband tap reads as zero until the new run has written
it. The rows are not written at the restart itself, but no value from before it
reaches a chip of the new run.

Dechirp
-------

A job names a channel, a spreading factor SF (N = 2^SF), the chip count of the
window's first chip (start), the reference (up or down), the bank pair or all
four banks, and a 16-bit tag. The dechirp reads chips n = 0 to N-1 of the
window at one chip a cycle from the ring position (start + n) mod 4,096, which
needs one 64-bit read at most every four cycles. The first read is issued in
the cycle after ``job_start``, and its data arrives two cycles later. A load
takes N + 7 cycles from ``job_start`` to ``load_done``, and one more for each
chip by which the window's first chip lies past a word boundary (0 to 3).

The reference phase of chip n is
phi(n) = ((n n) << (15 - SF)) - (n << 15) modulo 65,536, and the sine port
gives cos and sin of phi(n). The up reference multiplies by the conjugate chirp,
giving yr = xr cos + xi sin and yi = xi cos - xr sin. The down reference
multiplies by the chirp, giving yr = xr cos - xi sin and yi = xi cos + xr sin.
Each component is written as (y + 32) >> 6, which fits 16 bits. Point n is
written to point address n as {I[15:0], Q[15:0]}, I in the high half.

Transform engine
----------------

The engine computes a decimation-in-frequency transform in place, with the
input in natural order and m = SF stages. In stage t (t = 0 to m-1) the span is
h = N >> (t+1). Groups g = 0 to N/(2h) - 1 form the outer loop and j = 0 to h-1
the inner loop. Each butterfly takes a = x[i] and b = x[i+h] with i = 2gh + j
and computes:

* x[i] = ((a + b) + 1) >> 1 for each component
* the difference d = a - b at 17 bits for each component
* the twiddle phase theta = (j << t) << (16 - m), with cos and sin from the
  sine port, so that W = cos - j sin
* the products pr = dr cos + di sin and pi = di cos - dr sin
* x[i+h] = the saturation to 16 bits of (p + 8192) >> 14 for each component

The last stage (h = 1, theta = 0) is computed in the same way, with the cosine
of 8,191, but is not written back. Its two outputs a cycle go to the peak unit,
x[i] as bin bitrev(i) and x[i+1] as bin bitrev(i+1), where bitrev reverses the
m low bits. Each stage halves the values, so the outputs are the transform
scaled by about 1/N.

Peak unit and detection
-----------------------

The peak unit forms I^2 + Q^2 of each last-stage output as a 32-bit unsigned
value and keeps the maximum over the N bins. A tie goes to the lower bin
number, whatever the order in which the bins arrive. Each transform gives one
result of tag, bin and magnitude. Detection on search results is described
under Detection below.


Memories and bank mapping
=========================

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Memory
     - Macro and count
     - Use
   * - Chip memory
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, four (CM0 to CM3)
     - Channel c keeps its chip n at ring position n mod 4,096, word
       (n mod 4,096) >> 2, lane n mod 4, bits [16 lane + 15 : 16 lane]. The
       bit mask leaves the other lanes untouched.
   * - Working banks
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, four (WB0 to WB3)
     - Point words of the transform in progress and of the next load.

The chip memory gives reads priority. A chip waiting for its SRAM is held in a
one-entry register per channel and is written in the first cycle without a read
of that SRAM, which comes within four cycles because reads come at most one in
four cycles. One chip is written a cycle, the lowest waiting channel first. The chip count of a channel (24 bits, wrapping) advances when the
chip is actually written. A read returns its word two cycles after the request
(SRAM read and the output register beside the macro).

The chip memory of a disabled channel is idle. Chips of samples taken while it
was enabled are still written, and after them its SRAM is neither written nor
read and its count and held chip do not change. A read request for a disabled
channel, which only a load started before the ENABLE fell can make, does not
reach the SRAM and returns no data, and the tracker discards that load. A
restart sets the channel's count to CHIP_START and clears its held chip, and a
chip arriving with it is dropped, so the new run's first chip is written at ring
position CHIP_START mod 4,096. Since a
channel's first window of each SF ends at least N chips after its restart
(Search windows), no window of the new run reads a chip written before it.

A transform of up to 2,048 points lives in one bank pair, banks 0 and 1 or
banks 2 and 3. Point address a (12 bits) maps to bank 2 pair + parity(a[10:0])
and word a[10:1]. A 4,096-point transform uses all four banks, with a[11]
choosing the pair. The two operands of a butterfly differ in one
address bit, so they always lie in different banks, and a butterfly makes one
read on port A and one write on port B of each of two banks. The dechirp writes
the idle pair through port B. An engine read returns its data three cycles
after the request (address register, SRAM and output register), and an engine
write reaches the SRAM one cycle after it is issued.

The two-port SRAM has no collision logic, so a read and a write of one word in
one cycle return undefined data. The stall rule of the engine prevents it, and
an assertion in each bank wrapper checks it. The SRAM wrappers tie the BIST
inputs inactive and ``A_DLY`` and ``B_DLY`` high.


Pipeline
========

The loop from a bank read address to the bank write of its results is nine
cycles, SRAM port registers included.

.. list-table:: Butterfly loop
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Read addresses from the loop counters into the address registers beside
       the macros
   * - 2
     - Address registers to the macro pins, where the SRAM takes them at the
       end of the cycle
   * - 3
     - SRAM access, 7.5 ns from clock to output at the slow corner, into the
       output register at the macro pins with no logic before it
   * - 4
     - Four-to-one bank select into the operand registers
   * - 5
     - Butterfly sum and difference, twiddle from the sine port
   * - 6
     - First multiply stage, products of the difference with the upper and
       the lower seven twiddle bits
   * - 7
     - Second multiply stage, which combines, rounds and saturates
   * - 8
     - Write addresses and data into the write registers beside the macros
   * - 9
     - SRAM write

The multiplier and twiddle operands come straight from enabled registers, which
hold them still without isolation gates on the critical path.

Stall rule
----------

Butterflies are issued in the order of the loops above, one a cycle. The
results of a butterfly issued in cycle c reach the SRAM at the end of cycle
c + 8, and a read issued in cycle c + 8 reaches it one edge later, so a read of
those addresses may issue from cycle c + 8 on. Only the first reads of a stage
can meet writes of the stage before. The engine therefore holds the first read
of a stage back by max(0, 8 + h - N/2) cycles, where h is the span of that
stage. This is zero for every size from 32 to 4,096 points, so no transform
stalls. The last stage is not written back, so the next job can start as soon
as the last result has left.

Transform cycle counts
----------------------

The first read is issued in the cycle after the job starts, and the last result
leaves seven cycles after the last read. An N-point transform therefore takes
(N/2) log2 N + 7 cycles from its start to its last output. The 4,096-point
transform takes 24,583 cycles, measured in FFT4096_CYCLES by the fft4096 run
(FIGURE fft4096_cycles 24583), against the specification's limit of 25,000.

.. list-table:: Cycles per job (C), from job start to last result
   :header-rows: 1

   * - N
     - 32
     - 64
     - 128
     - 256
     - 512
     - 1,024
     - 2,048
     - 4,096
   * - C
     - 87
     - 199
     - 455
     - 1,031
     - 2,311
     - 5,127
     - 11,271
     - 24,583

The sizes 32, 64, 256 and 4,096 were measured on the RTL, and the others follow
from the same rule.

Loads of up to 2,048 points overlap the transform in the other pair. A
4,096-point load of 4,103 to 4,106 cycles cannot overlap, so a 4,096-point job
holds the engine and all four banks for about 28,690 cycles.


Windows and scheduling
======================

Chip counts are per channel, N = 2^SF and the SF code is SF - 5. All chip count
arithmetic is modulo 2^24, and comparisons are made on the difference, which
stays well within 2^23.

Search windows
--------------

A search window of channel c and spreading factor SF covers the chips
[E - N, E) and becomes ready when the channel's chip count reaches E, where
(E + G) is a multiple of N/2, with G = 512c for SF5 to SF10 and G = g_c + 512c
for SF11 and SF12. Its window index is (E + G) / (N/2) and its parity is the
low bit of that index. The window is generated only when the SF is set in the
SF mask that came with the chip that brought the count to E, when the
channel's first-window flag of that SF is set, and when the channel and SF are
not suspended for E. For SF5 to SF10, 512c is a multiple of N/2, so the windows
of all four channels end on the same chip.

The grid offset g_c of channel c is a multiple of 16 chips from 0 to 4,080. It
is 0 after reset and is set when the channel restarts, to
((A >> 3) - CHIP_START) mod 4,096 with its low four bits cleared, where A is
the sample count at which the enabling commit applied (its COMMIT_SAMPLE) and
CHIP_START is the count that the restart loads. E + g_c then follows the sample
count divided by 8, modulo 4,096, so the SF11 and SF12 grid points of two
channels stay 512 chips apart, within the 16 chips of the rounding, whatever
their CHIP_START values and the samples at which they were enabled. The low
bits are cleared so that every SF11 and SF12 grid point is also an SF5 grid
point. Window creation, the ends of an entry's pending windows and the SF12
reservation's next search grid point all use the same offset. The sf12_grid
case enables channels 0 and 1 at SF12 alone with CHIP_START 0 and 1,526, at
1 Msps, where grid points on the chip counts alone would lie 10 chips apart and
every SF12 window of channel 1 would be lost behind a job of channel 0.

The first-window flag of a channel and SF is set once N chips of the
channel's current run have been written, so the first window generated is the
first that lies wholly in the run. The flags are cleared at reset, while the
channel is disabled and by a restart, and they do not depend on the value of the count, so the grid
continues across the wrap at 2^24 with no window lost. The tracker keeps the
eight flags of a channel as one count of the chips written since its restart,
which stops at 4,096, and the flag of SF is set when that count is at least N.
The wrap case starts channel 0 at CHIP_START = 2^24 - 3,000 and searches SF5
to SF7 across the wrap, with an SF7 packet whose preamble and sync lie across
it. A rule on the count itself would take partial windows after the restart
and skip the windows that end below N after the wrap, two more transforms in
all, which the case's TRANSFORMS shows.

Deadlines and drops
-------------------

A window [start, start + N) may be read only while its oldest chip is intact,
which holds while the channel's chip count is at most start + 4,096. The
deadline is tested twice. The first test is made on the chip count of the cycle
before the dechirp's ``job_start``, and a job that fails it is never started.
The second test is made on the chip count of the cycle in which the dechirp
issues its first read (``first_read``), one cycle after ``job_start``. The chip
memory serves a read before a write of the same channel, so a chip written
before that cycle is counted, and none is written in it. A job that fails the
second test runs on, but its result is discarded. A search result then
updates no history and declares no preamble, and a sync or data window is
resolved as dropped. A job dropped by either test counts once in MISSED_WINDOWS.

The second test is needed because the first read follows the first test by two
cycles, or by three when the dechirp's unit gate is closed as the tracker
issues the job and the start waits one cycle while it opens. A job tested with
the count exactly at start + 4,096 can see its channel's next chip written in
that gap, and that chip replaces the window's first chip. For SF12 this is any
job started in the last cycles of the chip period in which its window became
ready. The model reads every window and does not reproduce the drop. The
deadline case is built so that the first SF12 window of channel 0 is dropped
by the second test, and its MISSED_WINDOWS is raised by one.

Pending windows
---------------

Each search entry (channel and SF) and each slot keeps a count of up to seven
pending windows. A window stays pending for as long as its oldest chip is
intact, and a newer window of the same entry no longer replaces it. The
windows of a search entry end on its latest grid points, the newest on the
latest one that the grid stage has passed and the others N/2 apart before it,
so the entry needs no start of its own. Those of a slot end before its next
end, N/2 apart for sync windows and N apart for data windows. The oldest
window is always the one served, dropped or counted next. Seven windows cover
the backlog of an SF5 entry through a 4,096-point job at 1 Msps (36 chips,
three windows) with room to spare. A faster stream makes the job longer in
chips, about 896 at one sample every four cycles, and an SF5 entry then keeps
only the newest seven of the 56 windows that come due during it, although their
oldest chips are still intact. Only these cases drop a pending window, and each dropped
window counts in MISSED_WINDOWS:

* its ring deadline passes (Deadlines and drops)
* an eighth window becomes ready, which drops the oldest pending window of the
  entry or slot
* a grid point of a search entry passes without a new window while the entry
  holds pending windows, which happens only after an SF mask change, and they
  are all dropped
* a sync or data window is ready only after its ring deadline

A detection, a release and a disabled channel discard pending windows without
counting them, as before (Suspension, Slot release).

Priority
--------

Sync and demodulation windows go before search windows. Within each class the
window with the earliest loss chip goes first. The loss chip is the earlier of
its ring deadline start + 4,096 and the end of its successor in the same
entry. The successor of a search or sync window ending at E ends at E + N/2, and that of a data window at E + N, so the
loss chip is min(start + 4,096, E + N/2) for search and sync windows and
min(start + 4,096, E + N) for data windows. The window with the least loss chip
minus chip count of its channel goes first. Ties go to the lower channel, then
the lower SF, then the lower slot.

The loss chip orders the windows and does not drop them. A pending window
whose successor has already come keeps its place by its age, and the entry
offers only its oldest window, so a backlog is served oldest first.

Jobs of up to 2,048 points alternate between bank pairs 0 and 1, so the dechirp
loads one pair while the engine works on the other. A 4,096-point job waits
until the engine, the dechirp and both pairs are idle. While such a job is the
first in priority order, no other job is started.

The job tag carried by the dechirp, the engine and the peak unit is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:14]
     - Kind: 0 search, 1 sync (down reference), 2 demodulation
   * - [13:12]
     - Channel
   * - [11:9]
     - SF code
   * - [8:6]
     - Slot
   * - [5]
     - Parity, for search jobs only, otherwise 0
   * - [4:0]
     - Zero

SF12 reservation
----------------

No job starts that would still hold the engine or a bank when a known SF12
window must start loading. The known SF12 windows are the next search grid
point of each enabled channel that has SF12 in its active mask and is not
suspended at SF12, on the grid with g_c (Search windows), the next window of each SF12 slot, and every SF12 window
already pending, which reserves the banks at once. For each of them the
distance D is the number of chips from the channel's count to the window's end.
The tracker keeps an upper bound H of the cycles until the engine and all banks
are free, and a job of N points starting now would raise it to max(N + 11, H) +
C, with C from the cycles-per-job table. The job may start only if that figure
is at most D times the chip period, where the chip period is taken as 8 times
the least sample spacing seen since reset (up to 255 cycles), rounded down to a
power of two. A window held back is left out of the pass, so that another can
be served. When the reservation releases several held windows at once, the pass
has already ended, and the first of them that the scan reaches goes first,
whatever its class. An SF12 search job is held back for SF12 slot windows only, and SF12
sync and demodulation jobs are never held back, so two SF12 windows close
together behave as the residual limits describe.

A slot's next window ends at most 3N = 12,288 chips ahead of its channel's
count (the first data window, once S0 is known) and at most 4,096 chips behind
it, so its distance is taken from the low 16 bits of the two counts. It
saturates at 8,191 chips, which at the shortest chip period of 32 cycles is
far longer than any job holds a bank. The distances are computed in parallel
and kept in two register stages. The
first holds the lesser distance of each pair of slots and the least distance
over the channels, and the second holds the minimum over the slots and the
minimum over slots and channels. The reservation therefore follows a count two
cycles later, and the decision of the best candidate is registered once more.
The chips of a channel come at least 32 cycles apart, so a count has moved by
at most one chip in that time, and D is taken one chip short (D - 1, or 0 when
D is 0). A pending SF12 window, of a slot or of a search entry, sets D to 0
directly, without passing the two stages.

The rounded least spacing never overstates the chip period, so no SF12 window
must start earlier than the reservation assumes. At 1 Msps it gives a chip
period of 512 cycles for the real 800, which holds an SF11 job back for about
26 chips before each SF12 window. After a change to a slower rate it keeps the
faster period until the next reset, which only holds jobs back for longer.
While the stream is stopped the counts stand still, so a job that the
reservation holds back waits until the stream continues.


Detection
=========

The peak unit keeps a detection history for each channel, SF and parity. Let
the floor be the larger of the THRESHOLD that the window took (Configuration
changes) and 1, so a zero magnitude never counts. A search result (bin b, magnitude m) acts on its history as
follows:

* m below the floor clears the run.
* m at or above the floor extends a nonempty run when (b - bin) mod N is 0, 1
  or N-1, where bin is the run's first bin, which the run keeps.
* m at or above the floor with any other b restarts the run at a count of 1
  with bin b.

When a run reaches 5, a preamble is declared with u = b of that result and
E_det = the end of that window, and both parities of the channel and SF are
cleared. The history of a suspended channel and SF is not updated. It is kept
while its SF is out of the mask, and it is cleared by a channel restart, by
disabling the channel and by a detection.

Suspension
----------

From a detection on channel c and spreading factor SF at E_det, search windows
of that pair with E > E_det are not generated, and any already pending or in
flight are discarded without being counted, until the resume boundary:

* after a successful sync, E > S0 + P N, the end of the last data window
* after a sync timeout, E > E_det + 6N
* after a release, E greater than the channel's chip count at the release

A search window that becomes ready while the pair's slot is still in sync is
not generated, whatever its end. A job of the pair that is in flight at the
detection completes and counts in TRANSFORMS, though its result is discarded.
The model reads each window at its last chip and has no such job, so a case in
which the tracker starts the window after the detecting one before the
detecting result is back (pending_search) expects one transform more than the
model gives.

A detection that finds no free slot suspends nothing and counts in
SLOT_OVERFLOWS.


Sync and demodulation
=====================

A detection takes the lowest free of the eight slots. The slot holds the
channel, SF, state, u, E_det, the magnitude of each sync window's result in
four significant bits, the tone and run of the last result, and the strongest
sync window with the first and last windows of its run.

Sync
----

The slot schedules ten sync windows with the down reference, with ends
E_det + j N/2 for j = 1 to 10. Let m_j and b_j be the magnitude and bin of sync
result j, and let the tone of window j be t_j = (b_j + j N/2) mod N. A window
with down-chirp in it peaks on the dechirped down-chirp, whose tone every such
window shares within one bin, while a window over the up-chirps peaks
elsewhere. A run is a sequence of results whose tones follow each other within
one bin (modulo N); a dropped sync window has no result and neither breaks nor
extends a run.

The strongest window j*, of greatest m_j with ties going to the smaller j,
gives m_max and its tone t, and the run that holds it gives its first and last
windows L and H. After the tenth result, a slot whose m_max is below the floor
of the tenth sync window's THRESHOLD times out. It counts in SYNC_TIMEOUTS and
is freed, and nothing is sent. Otherwise the slot computes:

* f = ((u + t) mod N) >> 1, then f - N/2 if f is at least N/4, which is the
  frequency offset in bins, signed
* sigma = (u - f + j* N/2) mod N, the start of window j* past the last chirp
  boundary
* p_a = j* - 2 if sigma < N/2, else j* - 1, and i = (sigma mod N/2) >> (SF - 4)
* D and p as below, and w = p - 1
* delta = (u - f + w N/2) mod N, the start of window w past the last chirp
  boundary
* E_w = E_det + w N/2
* S0 = E_w + 2N - delta, or E_w + N if delta is 0, the chip count of the
  first data chip

and sends PACKET_START. The down-chirps therefore begin on the first symbol
boundary at or after the start E_w - N of window w, and S0 lies two symbols
after it. The estimate holds for offsets below (N - 2)/4 bins in magnitude.

Window p is the first window wholly inside the down-chirps. The windows start
alternately in the first and the second half of a symbol, and p is one of those
that start in the first half, so it is p_a or p_a + 2, and w, the window before
it, starts in the second half of the last up-chirp. p_a starts (2i + 1)/32 of a
symbol past a boundary, give or take 1/32, so each placement gives every window
j = p_a + r, for r = -1 to 4, its expected share of the power of a window
wholly inside the down-chirps, the square of its overlap with them, times 16:
e_1(r) with p at p_a and e_2(r) with p at p_a + 2.

.. list-table::
   :header-rows: 1

   * - r
     - e_1(r)
     - e_2(r)
   * - -1
     - g(2i + 17)
     - 0
   * - 0
     - 16
     - g(2i + 1)
   * - 1
     - 16
     - g(2i + 17)
   * - 2
     - g(31 - 2i)
     - 16
   * - 3
     - g(15 - 2i)
     - 16
   * - 4
     - 0
     - g(31 - 2i)

where g(v) = (v^2 + 32) >> 6, which is 16 (v/32)^2 rounded. Each magnitude is
kept in four significant bits, an exponent e_j = max(k_j - 3, 0), where k_j is
the position of m_j's highest set bit, and c_j = 8 + ((m_j >> e_j) mod 8).
With X = c_j* and E = e_j*, a window of the run of j* (L <= j <= H) has
x_j = c_j >> (E - e_j), which is 0 for a shift of 4 or more, and every other
window has x_j = 0. Then

  D = sum over the windows j = p_a + r with a result, 1 <= j <= 10, of
  32 (e_2(r) - e_1(r)) x_j - (e_2(r)^2 - e_1(r)^2) X

and p = p_a + 2 if D > 0, else p = p_a. D is 256 X times the squared error of
the placement at p_a less that of the placement at p_a + 2, each window's power
taken as a fraction of the strongest's, so the placement whose shares fit the
six windows better is taken. A window on another tone, which a frame
on another channel or the up-chirps put there, counts as silent, and a dropped
window adds no term.

Each of the six windows adds a term of its own, so neither a ratio of two
magnitudes nor the tone of one window decides the placement. A frame beside
frames on the other channels moves the magnitudes of some windows by a
fraction of a full window, and the channelizer's attenuation near the band
edges makes a window over the last up-chirp and the first down-chirp
stronger at times than those wholly inside; in the sweeps below neither
changes the sign of D. The greatest magnitude alone would not place the
boundary, for that reason, and the two windows wholly inside the down-chirps
differ by a few percent, which a frame on another channel or noise decides.

The sync also serves a frame whose last up-chirps lie under the down-chirps of
a frame of the same SF and strength on a neighbouring channel. A chirp at a
large offset reaches past its band edge into the next channel, and its
down-chirps dechirp a few bins from the frame's own down-chirp tone, or within
one bin of it, over the frame's last up-chirp windows. Such windows join the
run at up to about an eighth of m_max, while the first window mostly inside
the down-chirps can fall to about a tenth where the two down-chirps cancel, so
no fraction of m_max parts them; they move terms of D that the windows wholly
inside the down-chirps outweigh.

The sync serves a frame of six to eight up-chirps, of which a detection needs
five, followed by two down-chirps, with the data starting at the end of the
down-chirps. The sync_edge case sends such a frame at SF5 and -7 bins, where
the window over the last up-chirp is the strongest of the ten. The sync sweep
of the model's tests (model/test_model.py) serves 2,724 clean frames at SF5 to
SF8 and SF12, at offsets up to N/4 - 2 bins (980 at SF12) and thresholds of
3,000,000 and 20,000,000, and gives the same S0 and offset for each of them
with any one of its sync windows dropped; its smallest margin, |D|/(256 X),
the difference of the two squared errors, is 0.088. The sync_drop case drops the first
SF12 sync window wholly inside the down-chirps behind a job of another
channel.

The neighbour sweep of the model's tests serves 864 pairs of noiseless SF6
frames on carriers at -3/16 and -1/16 of the sample rate, with the frame on
the lower channel one or two symbols ahead (give or take a chip) at one bin
below the other's offset or at the same, offsets of +7 to +10 bins and six
carrier phases, and gives the same S0 and offset for all of them and for all
17,280 runs with one sync window dropped. The sync_neighbour and
sync_neighbour_two cases send two such pairs, with the upper channel's frame at
+7 bins from chip 311 and 303 and the lower one's at +6 bins 63 and 127 chips
ahead.

The channel sweep of the model's tests places one phase-continuous SF5 to SF7
frame on each of the four channels at -3/16 to +3/16 of the sample rate, all of
the same strength, with light noise, offsets within (N - 2)/4 bins and starts
within four symbols, in 600 runs. S0 falls on the first data symbol for all
2,400 frames and for all 24,000 of their runs with one sync window dropped.
The sync_beside case sends SF5 and SF6 frames on three adjacent channels,
where the tenth sync window of the frame on the second is just over 9/4 of the
eighth and the ninth just under. The sync_beside_early case sends SF7 frames
at +31 and -31 bins on two adjacent channels, where the first channel's
down-chirps put a window wholly over the second frame's up-chirps into its
run, and the sync_beside_late case SF5 frames at +7 and +4 bins, where the
second frame's two windows partly inside its down-chirps peak on the first
channel's down-chirp tone. The sync_beside_strong case sends SF5 frames on
channels 0 and 2, the second at four times the amplitude of the first, whose
ninth sync result, the strongest of its slot so far, arrives between the
first frame's strongest and its tenth. The first frame's S0 of 444 holds only
if its D takes X and E from its own strongest window; with those of the
other frame every x is 0 and D changes sign. Two SF5 frames of the first
frame's amplitude on channels 1 and 3 are detected before it and hold slots 0
and 1, so the first frame takes slot 2 and the second slot 3.

Data windows are generated once S0 is known, when the tenth sync result arrives, a job's length
after the tenth sync window ends (36 chips for SF12 at 1 Msps, about 896 at one
sample every four cycles). At SF11 and SF12 the ring holds only two symbols or
one, so a data window that ended before then is dropped and counted once its
ring deadline has passed (Pending windows). At SF12 a frame of six up-chirps
always loses its first data window, and a frame of seven loses it when its
detection comes late. A frame of eight up-chirps whose detection comes on its
fifth or sixth up-chirp window keeps all its data windows at 1 Msps at every
SF.

Demodulation
------------

P is the PAYLOAD_SYMBOLS that the window completing the preamble took with its
last chip (Configuration changes), where 0 means 1,024. Data window i, for i = 0 to P-1, covers [S0 + iN, S0 + (i+1)N) with the
up reference. Its symbol value is (bin - f) mod N. SYMBOL words leave in index
order. A dropped data window sends no SYMBOL word, and the index still
advances. After the P-th window the slot sends PACKET_END with reason 0 and is
freed.

Slot release
------------

A slot is freed in four ways:

* after its P-th data window (PACKET_END reason 0)
* by a sync timeout (nothing sent)
* by a RELEASE command (PACKET_END reason 1, if the tracker formed
  PACKET_START, whether or not the queue dropped it)
* by disabling its channel (PACKET_END reason 2, if the tracker formed
  PACKET_START, whether or not the queue dropped it)

So no detection can hold a slot for longer than ten sync windows plus P data
windows. Disabling a channel also drops its pending windows without counting
them and clears its peak history. The outbound words are described in the
interface document (Outbound packets).

Output queue
------------

PACKET_START, SYMBOL and PACKET_END words pass through an eight-entry queue to
the outbound link. The queue never stalls the engine. A packet that does not
fit whole into the free entries is dropped whole, and each of its words counts
in LOST_WORDS.


Configuration changes
=====================

Writes go to shadow registers and reach the active registers only through a
commit, which applies when the sample count equals its target, so the sample
with the index of the target is the first to use it. The commit applies within
three core cycles of the count reaching the target, which is before the next
sample can be accepted. Because each sample carries its own configuration
snapshot and each window latches its parameters when it is generated, a change
lands on a known sample in RTL and netlist alike. The rules of commits and their
replies are given in the interface document (Configuration and commit).

THRESHOLD and PAYLOAD_SYMBOLS travel with the chips, as the SF mask does. A
chip carries the values of the snapshot of the sample that completed it, and a
window takes those of its last chip, the chip that brought the count to its end
E. Windows wait as counts and not as stored records, so the tracker keeps the
values by end. Every search and sync window ends on a count that is a multiple
of 16 (a point), and the tracker keeps the values of the chip that brought the
count to a point for as long as a window ending there can be pending. A search
job is looked up by its end as it is issued and a tenth sync window as it is
generated, and the job then carries its values to its result. Each window
therefore takes the values of its own last chip, however many commits apply
during its wait. The values are used as follows:

* the peak unit judges a search result against the floor of its window's
  THRESHOLD (Detection)
* a detection takes P from the window that completes the preamble
  (Demodulation)
* the sync timeout judges m_max against the THRESHOLD of the tenth sync window
  (Sync)

The points to keep follow from the pending counts (Pending windows) and the
ring deadline (Deadlines and drops). A search entry holds at most seven
windows, on its latest grid points, and a window of N chips is pending only
while the count is at most E + 4,096 - N, so an SF11 entry holds at most three
and an SF12 entry one. A channel can thus have 46 search windows pending, and
they end on at most 28 different points. The tenth sync window is looked up
within a few cycles of its last chip, and no other slot window takes values.
The tracker files the points of a channel in three groups:

.. list-table:: Window values kept per channel
   :header-rows: 1
   :widths: 36 34 12 18

   * - Points
     - Serve
     - Kept
     - Index
   * - Lowest set bit of count[8:4] at bit s, for s = 0 to 4
     - SF5 to SF(5 + s)
     - 4 for each s
     - count[s+6:s+5]
   * - count[8:4] = 0
     - SF5 to SF10
     - 7
     - a ring of 7
   * - SF11 grid points, ((E + 16g_c + 512c) mod 1,024) = 0
     - every window that ends on one
     - 4
     - (E + 16g_c + 512c)[11:10]

The seven windows of an entry span less than four spacings of any kind of
point on which they end, so four points of each kind for s = 0 to 4 cover
them. At most seven SF10 points are referenced at once, and the SF10 ring
advances on every one of them, so the point of a window is found by counting
back from the latest. The SF11 group keeps every SF11 point of the last 4,096
chips, which holds every point that a pending window of any SF can reference
there. A point's values are written with its chip, so every window of a run
takes values of that run, and a restart clears nothing.

A channel keeps 31 sets of 42 bits, and the four channels 5,232 flops with
the ring positions. A shared pool of 28 sets a channel would need a tag of at
least 8 bits on each set, 5,600 flops in all, and holding the values of every
pending search window 7,728.

The payload_late and threshold_sync cases each change a value on the sample
after the last chip of the window that uses it, and the window keeps the value
before the change. The values_twice case changes PAYLOAD_SYMBOLS, and in a
second run THRESHOLD, twice between the last chip of the detecting window and
its result, while its job is in flight. The values_pending case makes two
changes while the detecting window waits behind an SF12 job, and the
values_pending_four case four. The values_commits case makes four changes in
that wait with the SF12 search of the other channel enabled from the start,
each commit sent after the reply of the one before.

One commit is pending at a time, and while it is pending the parser rejects
every COMMIT and every WRITE to a channel in its mask, and counts them in
REJECTED_PACKETS. The shadow of a pending commit's channels therefore does not
change before the commit applies, so the change that the commit carries is the
one that lands on its target. The parser also holds its next word while a
commit that has reached its target waits for its apply, so each packet is taken
or rejected on a sample count that the commit has either reached or not.


Sustainable input rate
======================

Load on the engine
------------------

Each channel makes one chip per eight accepted samples, so with one sample
every T cycles a chip period is 8T cycles. A search entry has a window every N/2
chips, so it costs 2C/N engine cycles a chip, and the SF12 entry also costs its
load of up to 4,106 cycles, which cannot overlap. The engine load of a
configuration is the sum of these costs over its channels and spreading
factors, divided by 8T. Packets do not add to it. While a slot is busy, search
on its channel and SF is suspended, and its sync windows come at the same N/2
spacing as the search windows they replace, while its data windows come only
once a symbol.

The last column of the table below comes from a cycle model of the scheduler,
not from the RTL. The model uses the transform and load lengths of the RTL, the
loss-chip priority and the bank rules, with search windows only, and it gives
the highest rate from which no window is dropped at any slower rate. The
workload row was measured instead. The workload run, at one sample every 8
cycles, ends with MISSED_WINDOWS 0 on the RTL at commit 4c39424.

.. list-table:: Engine load by configuration
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Configuration
     - Engine cycles per chip period
     - 1 Msps (T = 100)
     - T = 8
     - T = 4
     - Highest rate without drops
   * - Workload (four channels, SF5 and SF6)
     - 46.6
     - 5.8%
     - 73%
     - 146%
     - one sample in 8 cycles, measured (the model gives one in 6)
   * - One channel, SF5 and SF6
     - 11.7
     - 1.5%
     - 18%
     - 36%
     - one sample in 4 cycles
   * - Four channels, SF5 to SF8
     - 107.3
     - 13%
     - 168%
     - 335%
     - one sample in 15 cycles, measured by the sustained case
   * - Four channels, SF5 to SF12
     - 283.5
     - 35%
     - 443%
     - 886%
     - one sample in 226 cycles
   * - One channel, SF12
     - 14.0
     - 1.8%
     - 22%
     - 44%
     - one sample in 4 cycles

Window bursts
-------------

The windows of SF5 to SF10 end on the same chip in all channels, so they
become ready in bursts. The loss-chip order serves the windows of a burst whose
successors come soonest first, which are the small transforms. In the workload
the burst at every multiple of 32 chips holds four SF5 windows, each followed
by its successor 16 chips (128T cycles) later, and four SF6 windows, each
followed 32 chips later. The SF5 windows are loaded first and the SF6 windows
after them, so the burst is served before the successors come whenever the
engine load allows it. The load alone allows one sample in 6 cycles for the workload and one in 14
for SF5 to SF8, and the model finds no drop from one in 6 and one in 15. Before
this order was built, the earliest-deadline order took the SF6 windows first,
and the workload run lost 15 to 25 windows at one sample in 8 cycles.

A 4,096-point job holds the engine and all banks for about 28,690 cycles, which
is 36 chip periods at 1 Msps. That is longer than the 16-chip spacing of SF5
windows and the 32-chip SF5 symbol. The windows that become ready while such a
job runs stay pending and are served after it, oldest first, and the SF12
reservation keeps the banks free when each SF12 window must start. The service
case runs four channels searching SF5 to SF12 at 1 Msps over two SF12 windows
of each channel, with an SF5 packet in its data phase during the first SF12
jobs of channels 0 and 3. It ends with MISSED_WINDOWS 0 and every outbound
word and status register as the model gives them (``make service`` on the RTL
of commit 63c4696), and on the RTL before pending
counts and the reservation it ends with MISSED_WINDOWS 72. The cycle model
behind the table above replaced windows and is not redone, so its last column
is a lower bound.

Above the sustained rate
------------------------

The port keeps accepting one sample in four cycles at most, and the
channelizer and chip memory keep pace at any rate the port allows. Only windows
are lost. A window that misses its deadline is dropped and counted in
MISSED_WINDOWS, and no result is used from a window
whose oldest chip was overwritten before its first read. Sync and demodulation windows keep their
priority over search, so packets in progress are served first. A dropped data
window leaves a gap in the SYMBOL indices, and a dropped sync window gives no
result (Sync), and where the windows left do not place the down-chirps, S0 can
fall a symbol off.

Residual SF12 limit
-------------------

An SF12 window must start loading within one chip period of becoming ready,
while a 4,096-point job holds all four banks for 28,690 cycles. Search and sync
windows of SF12 lie on their channel grids, which the grid offsets keep 512
chips apart within 16 chips (Search windows), and that is wide enough at
1 Msps. Demodulation windows follow each packet's S0 instead. Two
SF12 demodulation windows on different channels whose ends lie less than
28,690 - 8T cycles apart (35 chips at 1 Msps, 447 chips at one sample in 8
cycles) cannot both be served, and the later one is dropped and counted. Two
SF12 packets keep the same symbol period, so their offset persists, and all
overlapping data windows of the later packet are lost. The same holds between an
SF12 demodulation window and an SF12 search or sync window of another channel,
and again the window that becomes ready later is dropped.

A second residual limit follows from the same length. An SF12 demodulation
window that ends within about 36 chips of another channel's SF12 search grid
point, before or after it, still takes that search window. If it ends first,
its job holds the banks past the grid point, and if it ends up to 36 chips
after the grid point, the reservation holds the search job back. Either way
the search window cannot start within its chip period and is dropped and
counted. Demodulation windows lie anywhere on the chip count, so with three
other channels searching SF12 this holds for about 3 x 72 of every 2,048
chips, about 10% of SF12 packets, and then for every data window of the
packet.

The test sends two SF12 packets on channels 0 and 1 at one sample in 8 cycles,
with SF12 alone in both masks and the two data window grids d chips apart. With
d = 400 no data window of the later packet that overlaps the earlier packet may
produce a SYMBOL word, and each of them counts in MISSED_WINDOWS. With d = 460
both packets must arrive complete. All outbound words and the final status are
also compared with the model. The run takes several million cycles and runs
outside CI, as ``make sf12-pair``.

The earlier packet is sent on channel 0 with its data grid 768 chips past its
search grid, so that its data windows lie at least 512 chips from every SF12
search and sync window of both channels. The later packet follows on channel 1,
d chips behind it, and each packet has two data symbols. On the RTL before the pending-window changes (commit 4643321), and again
on the RTL with those changes and CHIP_START (commit 63c4696), d = 400
passes. Both data windows of the later packet are dropped and counted
(MISSED_WINDOWS 2), and its PACKET_START and PACKET_END arrive. With d = 460
both packets arrive complete, but the run fails on MISSED_WINDOWS 1 against the
model's 0. The later packet's last data window ends at chip 52,428 of channel
1, and the first search window of that channel after the packet's resume
boundary ends 308 chips later, at 52,736, while that data window's job still
holds the engine, so the search window is dropped. The limit therefore also
holds between a channel's last data window and its own search windows when they
resume, which the model does not reproduce.

The run of the second limit (``make sf12-search``) places an SF12 packet with
two data symbols on channel 0 whose data windows end 18 chips after channel 1's
SF12 search grid points, at one sample in 8 cycles with SF12 alone in both
masks. The model drops those two search windows and counts them, and the run
compares all outbound words and the final status with it. On the RTL of commit
63c4696 it passes with MISSED_WINDOWS 2 and TRANSFORMS 48, so both search
windows are lost as stated above.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Loads
   * - ``core_clk``
     - 10 ns
     - All datapath logic, the SRAMs and the core sides of the FIFOs
   * - ``fabric_clk``
     - 20 ns
     - The fabric port registers, the in-packet flag and the fabric sides of
       the FIFOs

The clocks are asynchronous. Setup uncertainty is 300 ps on ``core_clk`` and
600 ps on ``fabric_clk``, and hold uncertainty is 50 ps on both. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner (1.32 V, -40 C).

The only crossings are the two asynchronous FIFOs and the reset synchronizers.
Each FIFO is eight entries deep, with Gray pointers. The inbound FIFO holds
34-bit entries {first, last, data} and the outbound FIFO 33-bit entries
{last, data}. Each crossing is bounded by a maximum delay without clock
latency and has no hold check. The FIFO entries into the functional inputs of
the reading side's registers, the port resets and the pointer bits launched on
``fabric_clk`` (the inbound write pointer and the outbound read pointer) into
their synchronizers are bounded by 10 ns, one core period. The pointer bits
launched on ``core_clk`` (the outbound write pointer and the inbound read
pointer) are bounded by 8 ns.

A Gray pointer changes one bit a word, and a core-launched pointer can change
at consecutive ``core_clk`` edges. Let one bit change at an edge and the next
bit a core period T later. The clock reaches the second bit's register at most
the skew limit s before the first bit's, so the second change starts at least
T - s after the first. The first change reaches its first stage within the
bound B, so the two changes reach their first stages at least T - s - B apart.
A ``fabric_clk`` edge can take the second change without the first only if
they arrive within the aperture of the first stage, its setup time plus its
hold time. The bound therefore leaves the skew limit and the largest aperture
of the first stage's ``sg13g2_sdfrbpq_1`` in the kit's slow Liberty, which has
the longest setup and hold times, within a core period:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Value
   * - Core period T
     - 10.0 ns
   * - ``core_clk`` skew limit s (Clock tree)
     - 0.6 ns
   * - Largest setup time of the D pin, slow corner
     - 0.782 ns
   * - Largest hold time of the D pin, slow corner
     - 0.145 ns
   * - Largest bound, T - s less setup and hold
     - 8.473 ns
   * - Bound B
     - 8.0 ns

The 0.473 ns that the rounding leaves must cover the skew of ``fabric_clk``
between the first stages of one pointer. The fabric-launched pointers change at
most once in 20 ns, so their 10 ns bound leaves 10 ns for the skew of both
clocks and the aperture. The first stages therefore take the changes of a
pointer in the order in which they were made, and with that bound every
synchronized value is a pointer that was really written or read. ``make
pointer-bound`` reads the constraints of each mode on a placed database and
fails when the bound of a core-launched pointer bit exceeds the largest bound
of its first stage.

There are two modes. In ``func`` both clocks run at their functional periods.
In ``shift``, ``scan_mode`` and ``scan_enable`` are held at 1, both clocks
run at 40 ns in phase from the tester, and both port resets are held high,
since an asserted reset would clear the chains. Capture, with ``scan_mode`` at
1 and ``scan_enable`` at 0, uses the functional clocks and the ``func``
constraints. Its clock gates follow their enables as in ``func``, and
``scan_mode`` only selects each port reset around its synchronizer, which the
tester uses between patterns with the clocks stopped and holds high while they
run. That path is therefore timed in neither mode.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each
passes through a ``reset_sync``, which asserts at once and releases after
two flops of its clock, to give ``core_reset_n`` for the core domain and
``fabric_reset_n`` for the fabric domain. In ``scan_mode`` each synchronizer
passes the port reset straight through, so resets are controlled from the
ports.

The link (both FIFO sides, their pointer synchronizers, ``fab_in_ready`` and
``fab_out_valid``) is reset from both ports. In each domain the FIFO side is
reset at once by the port reset of that domain and, through a two-flop
synchronizer clocked in that domain, by the other domain's port reset. The
running domain therefore sees the other reset assert and release on its own
clock edges and is never cleared asynchronously, and the link is released only
when both resets are high.

The pointer synchronizers are deeper than the path of the other domain's
reset: four flops in the core domain and three in the fabric domain, against
two. A lone reset therefore always reaches the running side's logic no later
than a pointer that the resetting side clears. Let the port reset fall at
time t0, and let E1, E2 and so on be the running side's clock edges after t0.

* The cleared pointer cannot reach its synchronizer before t0, so its first
  stage takes it at E1 at the earliest, and it appears at the synchronizer's
  output after E4 in the core domain and after E3 in the fabric domain.
* The port reset reaches the first stage of the running side's reset
  synchronizer within its 10 ns bound. E2 lies a core period after E1 and so
  beyond t0 + 10 ns, and the first stage takes the reset at E2, or at E3 if
  it resolves late at E2. A fabric period leaves 10 ns between the bound and
  E2, so there the first stage takes it at E2. The running side's FIFO side
  is therefore in reset after E4 in the core domain and after E3 in the
  fabric domain.

So no register of the running side captures a cleared pointer, or a mix of
old and cleared bits, outside reset. After a fabric reset the parser sees no
stale inbound word, and after a core reset the outbound port registers load
nothing. The argument holds for any delay of the pointer path, and it needs
the 10 ns bound on the port resets, which is at most one core period.

The read side of each FIFO asserts that it never sees more than eight
words, which is what a cleared write pointer shows outside reset. The
testbench is built with ``LINK_LATE_CAPTURE`` defined, under which each link
synchronizer takes a changed input one edge late at random, at most once in a
row, as a first stage that resolves late would. The reset runs then see both
orders of a pointer and a reset that reach their first stages at the same
edge. Synthesis and the sign-off comparisons read the RTL without that define.

Core reset alone
----------------

The core domain is cleared at once. The configuration returns to its reset
values with all channels disabled, the sample count and the status counters
go to 0, all slots and pending windows are freed, and the output queue is
emptied. The SRAM contents are not cleared, but no window can be read before
new chips are written, because the first-window flags are cleared. ``bb_ready`` falls
at once.

The core sides of both FIFOs are cleared at once and the fabric sides within
three ``fabric_clk`` edges, so ``fab_in_ready`` and ``fab_out_valid`` fall
within three edges. An inbound word accepted on those edges is lost. This is
the one undefined outcome of the link by design. The in-packet flag in the fabric domain
keeps counting all accepted words, lost ones included, so framing is kept.
Words that were in either FIFO are lost, and an outbound packet that was open is
cut off. After the release, the rest of an inbound packet that was open is
discarded and the next packet is parsed.

Fabric reset alone
------------------

The fabric domain is cleared at once. That is the port registers, the in-packet
flag and the fabric sides of both FIFOs, so ``fab_in_ready`` and
``fab_out_valid`` fall at once. The core sides of both FIFOs are cleared within
three ``core_clk`` edges. The rest of the core keeps running. Samples, windows,
slots, configuration and counters are untouched.

Inbound words in the FIFO are lost. A packet that the parser had open is ended
as malformed by the first header after the reset, which counts in
PACKET_ERRORS. Outbound words in the FIFO are lost, and the rest of an outbound
packet that was cut off is discarded inside the block, so the first outbound
word after a reset is always the first word of a packet. Discarded tracker
words are not counted in LOST_WORDS. While the link is in reset the tracker's
words wait in the output queue, and packets that do not fit are dropped and
counted. A commit that applies while the link is in reset sends its
COMMIT_REPLY once the link is released.

Both resets
-----------

Both domains and the link are cleared, as after power-up. The link is released
when the later of the two resets has passed its synchronizers.

Minimum reset length
--------------------

Each reset must be held low for at least 8 ``core_clk`` cycles and 4
``fabric_clk`` cycles (80 ns) with both clocks running. That length lets the
other domain's two-flop synchronizer capture the reset with a cycle to spare,
and it holds the other FIFO side in reset for at least two of its cycles, which
clears the FIFO and its pointer synchronizers. No pipeline needs more, because
all flops of the resetting domain are cleared asynchronously. The testbench
uses this length.

First access after reset
------------------------

``bb_ready`` stays low while ``core_rst_n`` is low. It rises on the seventh
``core_clk`` edge after ``core_rst_n`` rises, or the eighth if the release
falls close to an edge, and is then high exactly one cycle in four.
``fab_in_ready`` stays low while either
reset is low and rises no later than the fourth ``fabric_clk`` edge after both
are high. A transfer offered in the first cycle after a reset is held by its
source until the ready signal is high, and it is then the first transfer.


RTL freeze
==========

The RTL is frozen at commit 08df102, after the changes that the first clock
tree and coverage runs called for. From that commit on, an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. The outline below is fixed with the freeze.

The changes made since are given below with their reasons. The first is at
commit 92252d6. The dechirp holds only the
upper seven bits of its last address, whose five low bits are always one,
because the point count is 32 shifted left by the size code. Synthesis had
replaced those five registers by constants, and the sign-off RTL comparison of
the second release run could not decide them. Behaviour is unchanged.

At commit f6b7ff8, for the partial-load power of the third release run, the
channelizer's first stage reads its rows through a select that moves only to
enabled channels, and the chip memory no longer reads a disabled channel (see
Channelizer, and Memories and bank mapping). The outbound words and status
registers of all twelve bench runs are unchanged. Synthesis of that commit
gives 85,112 cells, against 85,101 in the third release run.

The link's pointer synchronizers were then made deeper than the path of the
other domain's reset (Resets), for design review finding S2, since with
equal depths a lone reset could let a cleared pointer act on the running side
before its reset arrived.

For design review finding S4, further commits and writes to the channels of a
pending commit are now rejected and counted in REJECTED_PACKETS, so that a
change always lands on the sample that its commit names (Configuration
changes).

The tracker's gate opens only for chips and the tracker's own work (Tracker
gating), for the partial run's power ratio of 58.2% in the third release run
(P2 and T2 in the design review). Behaviour is unchanged.

Search windows are generated by first-window flags instead of the rule E >= N
on the count (Search windows), for the windows lost after each wrap of the
chip count (W4 and T5 in the design review).

The configuration registers hold CHIP_START, and a restart loads it into the
channel's chip count (Channelizer), so that a run can reach the wrap (T5 in
the design review). Synthesis of commit 3b83547 gives 90,652 cells, against
89,711 before it (make synth).

Pending windows are kept as counts and the SF12 reservation holds jobs back
(Pending windows, SF12 reservation), for the windows replaced and lost during
4,096-point jobs (P4, W2 and T3 in the design review). Only windows that were
lost before are served differently. Synthesis of the design with the tracker
changes gives 89,711 cells, against 85,109 before them (make synth).

The deadline is tested again in the cycle of the first read (Deadlines and
drops), for the race at the last chip of a window's ring life (W5 in the
design review). A window that the race would have read with its first chip
replaced is now dropped and counted.


Floorplan
=========

The outline is a rectangle 1.5 times as tall as it is wide, sized for 53%
utilization of the core by standard cells and macros together. The core sits
10.08 um (21 sites) inside the die on the east and west and 11.34 um (three
rows) on the north and south. The outline is fixed at RTL freeze, and the
floorplan takes that die (2,128.80 x 3,186.54 um) as given rather than sizing
it again from the synthesized area, so later netlists do not move it. The figures
below come from the floorplan run on the frozen RTL (commit 5a85eb0), where the
scan flops are already in place, so the cell area includes them and the tie
cells.

.. list-table:: Outline derivation (floorplan run on the frozen RTL)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Four chip memories, 784.48 x 336.46 um each
     - 1.056 mm2
   * - Four working banks, 685.49 x 385.37 um each
     - 1.057 mm2
   * - Standard cells after scan replacement
     - 1.422 mm2
   * - Core area at 53%
     - 6.669 mm2
   * - Core, 1.5:1, rounded to sites and rows
     - 2,108.64 x 3,163.86 um
   * - Die
     - 2,128.80 x 3,186.54 um

Arrangement
-----------

Data flows from south to north. The macro rows and their channels have fixed
heights, and the logic bands share what remains, 350 to 250.

.. list-table:: Bands from south to north (floorplan run)
   :header-rows: 1
   :widths: 46 18 36

   * - Band
     - Height
     - Contents
   * - Chip memory row, CM0 and CM1, mirrored (MX), pins up
     - 336.46 um
     - Flush with the south core edge
   * - Memory channel
     - 180 um
     - Chip memory port registers and control
   * - Chip memory row, CM2 and CM3, R0, pins down
     - 336.46 um
     -
   * - Channelizer band
     - 752.62 um
     - Channelizer at the ``bb_*`` pins on the west edge, dechirp and its
       sine port toward the centre
   * - Bank row, WB0 and WB1, mirrored (MX), pins up
     - 385.37 um
     -
   * - Engine channel
     - 250 um
     - Transform engine, bank select and bank port registers
   * - Bank row, WB2 and WB3, R0, pins down
     - 385.37 um
     -
   * - North band
     - 537.58 um
     - Packet tracker, peak unit, configuration and fabric interface under
       the ``fab_*`` pins and the clock entry

Each pair of macro rows faces a shared channel, so the port registers of both
rows sit together and the bank select and butterfly loop stay within about
700 um. Macros are placed only R0 or MX and centred in their rows, with halos
of 20 um and 40 um on pin edges.

Fit check
---------

A chip memory row needs 2 x 784.48 + 80 = 1,649 um of width with its halos,
which leaves 460 um of the 2,109 um core, 230 um at each row end, for the
passage between bands. A bank row needs 1,451 um and leaves 658 um. The macros
block Metal1 to Metal4, so the wires between bands pass at the row ends on
Metal2 and Metal4. At a pitch of 0.48 um the 460 um hold about 1,915 vertical
tracks on those two layers, against a few hundred wires between bands. The
macro rows and channels take 1,873.66 um of the 3,163.86 um core height, which
leaves 1,290.20 um to the channelizer band and the north band. A taller die was
chosen because two chip memories and two banks side by side need 2,940 um, more
than any width that 53% allows. The floorplan check of the same run found no
cell in a halo and the clock pins within 30 um of the corner.

Pins
----

``core_clk`` and ``fabric_clk`` enter on the north edge within 30 um of the
north-east corner, beside the chip's clock generator, with ``core_rst_n`` and
``fabric_rst_n`` next to them. The ``fab_*`` pins are on the north edge, the
``bb_*`` pins on the west edge beside the channelizer band and the scan pins on
the east edge above the banks. In the floorplan run the north-edge pins are on
Metal2 and the east and west pins on Metal3. The port registers are placed
beside their pins.


Size and timing of the first build
==================================

The first synthesis, floorplan and placement ran in the flow run weipa_demod at
commit 02fa0f1. Synthesis gave 86,179 cells, of which 6,917 are tie cells
(79,339 without them), with 10,971 flops and 365 clock gates, and a cell area
of 1.206 mm2. That is about 2.8 times the plan's 28,200 cells at synthesis.
``BUTTERFLIES`` therefore stays 1.

.. list-table:: Cells by module, first synthesis (commit 02fa0f1)
   :header-rows: 1
   :widths: 50 50

   * - Module
     - Cells
   * - ``channelizer``
     - 18,732
   * - ``packet_tracker``
     - 15,608
   * - ``transform_engine``
     - 12,332
   * - ``peak_unit``
     - 11,591
   * - ``dechirp``
     - 6,234
   * - ``config_regs``
     - 2,529
   * - ``working_banks``
     - 1,715
   * - ``chip_memory``
     - 1,669
   * - ``fabric_if`` with its FIFOs
     - 1,514

Each ``sine_table`` holds about 2,400 cells and is counted inside its unit.

Placement with repair holds 92,732 cells at 54% utilization, against the
requirements' estimate of about 31,000 placed cells. That difference is an open
item of the design review (R11).

.. list-table:: Worst setup slack after placement (slow corner, ideal clocks, OCV and uncertainty)
   :header-rows: 1
   :widths: 50 50

   * - Clock
     - Worst slack
   * - ``core_clk``
     - +0.454 ns
   * - ``fabric_clk``
     - +8.767 ns

The worst ``core_clk`` path of that placement is the first squaring stage in
the peak unit, 31 levels of logic with the placement's buffers, more than the
25 that a cycle is written for. That stage now keeps I*I and Q*Q apart in
carry-save form, and the second stage reduces the four rows to two before its
adder, so the peak unit's latency is unchanged. In the synthesized netlist the
first stage fell from 23 to 19 levels and its arrival from 6.10 ns to 5.00 ns
(OpenSTA at the slow corner on the synthesized netlist after buffering for
fanout, ideal clocks, no wires). It has not been placed again. Hold has not been repaired yet. Before the clock tree the fast corner has a
worst hold slack of -0.29 ns.


Size against the plan
=====================

The requirements estimate about 31,000 placed cells, and the plan gave 28,200
at synthesis. The closing run (commit e3edbb4) synthesizes 90,196 cells
(90,188 in sign-off's count) and places 106,959. The release 1.0 run (commit
9388604) has the same synthesized netlist and places 106,940, since only its
ECO rounds differ. The power closing run (commit a5cb097), with the unit gates,
synthesizes 91,388 cells and places 106,562. The table gives the corrected
size of each unit: its synthesized count from the hierarchical statistics of
that run, and a placed count that shares the tie cells, buffers and clock tree
cells of placement among the units in proportion to their synthesized counts
(the flat netlist keeps unit names only on flops). A unit's count includes its
sine table. The logic between the units, the unit gates and the synchronizers
hold the remaining 222 of the 83,509 cells of the hierarchical statistics,
which leave out the tie cells that the flat netlist adds.

.. list-table:: Size by unit, closing run
   :header-rows: 1
   :widths: 18 12 12 12 10 36

   * - Unit
     - Plan
     - Synthesized
     - Placed, shared
     - Flops
     - Why it is larger
   * - ``packet_tracker``
     - 3,000
     - 20,156
     - 25,800
     - 2,516
     - Eight slots, 32 search entries, the output queue, the pending counts and the SF12 reservation are all flops, each with compare logic for its ages and deadlines.
   * - ``channelizer``
     - 7,000
     - 21,192
     - 27,100
     - 3,671
     - The state rows of four channels (CIC integrators and combs, halfband delay lines) are flops, not memory, and the mixer's sine table is logic (2,460 cells).
   * - ``transform_engine`` and ``working_banks``
     - 7,200
     - 16,479
     - 21,100
     - 926
     - The butterfly's complex multiplier and rounding, and the twiddle table as logic (2,434 cells).
   * - ``peak_unit``
     - 2,000
     - 10,392
     - 13,300
     - 1,344
     - Four 16-bit squares a cycle in carry-save form, and 736 flops of detection history.
   * - ``dechirp``
     - 2,800
     - 8,656
     - 11,100
     - 425
     - A complex multiplier and the chirp table as logic (2,459 cells).
   * - ``config_regs`` and ``fabric_if``
     - 1,800
     - 4,592
     - 5,900
     - 1,905
     - Shadow and active copies of every channel register with CHIP_START, the status counters, and two 8-word FIFOs of 33-bit words in flops.
   * - ``chip_memory``
     - 800
     - 1,820
     - 2,300
     - 485
     - Per-channel chip counts, held chips and the 256-bit output register.

Every kit flop has a reset pin, so each flop without a reset takes a tie cell,
and scan replacement makes every flop a scan flop. The placed count is
therefore about 3.5 times the requirements' estimate, and nothing was padded
or cut to move it. ``BUTTERFLIES`` stays at 1, its smallest value. The RTL
changes for the design review's findings added 5,095 synthesized cells
against the fourth release run's 85,101, mostly the tracker's pending counts
and SF12 reservation (the tracker went from 15,440 to 20,156) and the
CHIP_START registers. The window values kept by point (Configuration changes)
add 4,272 flops to the tracker by RTL count, 5,232 in place of the 960 of the
four value sets before them. With them and the sync lead, the synthesized
netlist of commit 170d647 holds 114,600 cells without buffers and ties
(122,082 in all, 18,481 flops), against 96,730 for commit a4ba3e8. The sync
placement, which keeps each sync window's magnitude in eight bits, brings
commit 9725f64 to 115,205 by the synthesis report (122,688 in all).


Clock tree
==========

``core_clk`` enters at the north-east corner, and its farthest sinks lie at the
south-west, about 5.1 mm of Manhattan distance away on the frozen die of 2,128.80 x
3,186.54 um. The tree is built by the flow's own script, not
by the tree builder, so that every path runs straight from the corner to its
region.

A spine of ``sg13g2_buf_16`` repeaters runs from the port down the east side of
the core, beside the macro rows. Each band between macro rows (the memory
channel, the channelizer band, the bank channel and the north band) has a rib
along its middle, and each rib is divided into taps 350 um wide. Every tap has
a line of repeaters of its own, at most 1,000 um apart, from the spine buffer
at its rib, so that the path to a far tap drives no near tap on the way. The
farthest tap's line starts at the rib buffer itself. Where that tap lies
within one repeater step, it still gets a line buffer of its own, since its
roots on the rib buffer beside the other lines made nine pins (fifth power
attempt). The port net, the spine and the lines have double width and double spacing. Clock
nets are routed on Metal4 and Metal5 only, because Metal2 and Metal3 have two
to four times their resistance, and are estimated on those layers before
routing. A repeated double-width line of ``sg13g2_buf_16`` at the slow corner
takes 0.19 ns/mm on Metal4 and 0.14 ns/mm on Metal5 at a spacing of 1.6 to
2 mm. The platform's default clock wire values would give 0.42 ns/mm.

The unit gates sit at the roots of their subtrees. A unit gate is a clock
gate on the port net with gates below it (``channelizer_gate``,
``dechirp_gate``, ``engine_gate``, ``peak_gate``, ``tracker_gate`` and the
channelizer's ``unit_gate``). At every rib where a unit has sinks, the unit
gate or a clone of it hangs on the spine net that arrives at the rib and
drives an ``sg13g2_buf_16``, which starts that unit's own lines to its taps on
the rib. A second buffer on the same spine net starts the lines of the
free-running taps, which serve the registers, leaf gates and SRAM clock pins
on ``core_clk`` that have no unit gate. Each of these networks starts 25 um
further along the rib than the one before, so that their buffers and
balancing chains do not pile up at the spine. The free-running network
therefore ends at the unit gates' clock pins, and everything below a unit
gate (its lines, taps, leaf gates and gated trees) stops when the unit is
idle. The spine net at a rib drives the next spine buffer, the free-running
buffer and at most six unit gates, within the fanout limit of eight.

Below a tap the sinks are sorted by depth, the number of clock gates between a
sink and its registers. The deepest ones, which arrive latest, hang on the end
of the tap's line in groups of at most eight, each group with a root buffer
amid it. The shallower depths have one root each below a tap buffer, and
groups of eight are built up to every root. Leaf gates are cloned so that
each clone serves sinks of one depth: up to 64 registers within 600 um, or up
to six gates within 200 um. A clone that drives gates has an ``sg13g2_buf_8``
after it. A clone that clocks registers drives a gated tree of its own, so
that the tree below a closed gate is still. Its registers are split by place
into groups of at most eight within 250 um, with an ``sg13g2_buf_8`` amid each
group. Where there is more than one group, the gate drives one
``sg13g2_buf_8`` for each eight groups, amid them. No clock net drives more
than eight pins. Groups of eight by count alone spanned up to 507 um, where a
leaf buffer's registers slewed 208.6 ps at the typical corner (fifth power
attempt), and a gate that drove two distant leaf buffers itself slewed 2 ns
on the global route. Few and large clones keep the tree
above the leaf gates small, since it runs whenever its unit gate is open. In
the second release run each clone drove at most six registers directly, and
the free-running tree that fed those 6,140 clones took 14 of the 15.3 mW of
the idle run. With clones of up to 48 registers within 200 um, the trees that
fed the channelizer's 516 and the tracker's 373 clones took 4.42 and 3.61 mW
of the release 1.0 run's partial run.

The enables and test enables of the clones are buffered in trees by place, a
buffer amid each group of at most eight pins, up to the net's driver. Fewer
pins that lie more than 200 um apart get one ``sg13g2_buf_8`` beside the
driver. Left to the resizer, the enable of the tracker's clones ran through a
chain of eight single-strength buffers and missed setup (second release run),
and a buffer amid spread pins left a ``sg13g2_nand4_1`` driving 0.05 pF that
repair could neither size nor split. A unit gate's enable takes each input
from the strongest buffer of its tree. The unit gates' clocks arrive about
2 ns ahead of the registers, so their enables have the least margin of any
clock gate, and ``make clock`` reports the worst of them.

Balancing puts ``sg13g2_buf_2`` delay buffers ahead of early branches, after
the unit gate on a unit's branch so that they stop with it, and never ahead of
the latest branch that holds no balancing buffer. It legalizes the placement
before each of its three measurements, and a branch that comes out more than
0.04 ns later than its target loses buffers again through the resizer.

Global routing balances again on the routed estimate. Each SRAM clock pin has a root of its own on the tap amid its port
registers, and is brought up to 0.2 ns ahead of the earliest of them; with a
lead of 0.1 ns at global routing, two chip memory clock pins came out 0.04 ns
after their earliest port register on the extracted wires of the second
release run.

From placement on, wires are estimated with the capacitance per um that a fit
of the first routed block's extracted nets gave: 0.148, 0.161, 0.156 and
0.181 fF/um on Metal2 to Metal5. The platform's value for Metal5 is half of
that, and with it global routing read a 1.7 mm net at half of its extracted
0.45 pF. The ECO rounds buffer the driver of each net that is over a slew or
capacitance limit on the extracted wires, since the resizer judges a net by
its own estimate and left such nets as they were. An SRAM output is judged
there against its view's limit of 64 fF less 5% and buffered at its pin:
the views give that limit on the output bus, which the flow's timer does not
carry down to the bit pins, so before the release 1.0 run no stage saw it.

On the first spine tree the wire and repeaters from the corner to the
farthest tap took about 1.2 ns, and each clock gate level with the buffer after
it about 0.35 ns. The latest registers are therefore those behind two gates at
the far taps, not the chip memory port registers at the south-west, which are
farther away but behind one gate.

.. list-table:: Clock tree figures of the power closing run on the frozen die (commit a5cb097)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - After the tree
     - After global routing
     - Final, extracted
     - Limit
   * - ``core_clk`` insertion delay
     - 2.598 ns
     - 2.510 ns
     - 2.510 ns
     - 2.7 ns
   * - ``core_clk`` skew over registers, latches and SRAM clock pins
     - 0.451 ns
     - 0.497 ns
     - 0.566 ns
     - 0.6 ns
   * - Worst setup slack of a unit gate's enable
     - +2.704 ns
     - +3.004 ns
     - +2.991 ns
     - 0
   * - Worst setup slack, ``func`` at the slow corner
     - -0.403 ns
     - -0.146 ns
     - +0.176 ns
     - 0
   * - Worst hold slack, fast corner
     - +0.046 ns
     - -0.077 ns
     - +0.062 ns
     - 0
   * - Global routing overflow
     - \-
     - 0
     - \-
     - 0

The first column comes from ``make clock`` on the tree database, with wires
estimated from placement, the second from the global route stage's own report
on the routed estimate, and the third from ``make clock`` on the final
database's extracted wires. Setup and hold come from the stages' reports, and
the final ones from sign-off. The ECO rounds give an SRAM clock pin that leads
the latest register by more than 0.55 ns balancing buffers, no more than keep
it ahead of its earliest port register, and delay the port registers of an SRAM
clock pin that does not lead them by 0.03 ns. They also give balancing buffers
to the highest branch whose registers all lead the latest register by more
than 0.55 ns: routing took the peak unit's network to 1.848 to 2.017 ns against
2.487 ns for the latest register, and one buffer after the peak gate took the
final skew from 0.627 to 0.566 ns. Sign-off, which counts skew over the
registers, read latency 2.180 ns, skew 0.539 ns, port skew 0.318 ns, clock-pin slew 65.3 ps, and passes its clock checks. The release 1.0 run, on
the RTL without the configuration, link, bank, chip memory and port gates, had
an insertion of 2.436 ns and a skew of 0.527 ns on extracted wires.
The spine tree of the fourth release run gave, on the RTL of release 1.0, an insertion
of 2.611 ns and a skew of 0.612 ns on extracted wires (second run of the
closing run's record).

At global routing two chip memory clock pins came 0.001 and 0.005 ns after
their earliest port register, and on extracted wires after the ECO rounds every
SRAM clock pin leads its port registers.
Skew is counted over the pins where the clock ends, so a clock gate, which
leads its registers by its own delay, is left out. These figures come from the
flow's placement estimate after the tree, from the balance report of the
stage, and from ``make clock`` after global routing. Port budgets are counted from the mean clock arrival, so the port
registers must also lie within 500 ps of it.

Clock gates are at most two deep on any path, and the far branches (chip
memories, channelizer) use one level where they can, to keep margin. Each of
``channelizer``, ``dechirp``, ``transform_engine``, ``peak_unit``,
``packet_tracker``, ``config_regs`` and ``working_banks`` and the core side of
``fabric_if`` has one ``clock_gate`` at the root of its subtree. Each gate's
enable comes straight from a flop beside it, computed a cycle ahead, so it
meets setup although the gate sits near the root. The chip memory has one
request gate for each channel at the root of that channel's registers and SRAM
clock pin, and an output gate, all on ``core_clk`` with no leaf gate below
them. The channelizer's port registers have the root gate
``channelizer_gate``, its ready phase runs on ``core_clk``, and its datapath
has a second root gate of its own on ``core_clk``, so its leaf gates are also
two deep. Every root gate is held open while ``core_reset_n`` is low, so that
each register also takes its reset on a clock edge in simulation, where a reset
that is low from power-up never falls. Leaf gates below the unit gates are
inserted by synthesis on enabled registers and gate state rows and pipeline
stages. No leaf gate drives more load than the 150 ps clock slew allows. SRAM
clock pins hang on the same subtree as their port registers and must not arrive
later than them, nor lead the latest register by more than the skew limit.

The ``fabric_clk`` tree serves only the north band near the corner, with a
short spine and lines of its own.


Power
=====

Clock gating is at the finest grain the architecture allows. Every unit of
the core domain, the core side of the link and each channel of the chip memory
sit below a unit gate that closes when the unit is idle (Unit clock gates). The
first synthesis (commit 02fa0f1) puts 98.2% of its flops behind one of its 365
clock gates, against the 90% required. The synthesis of commit 1918205 (``make
synth``, then ``make gating`` on its netlist) puts 11,219 of its 11,325 flops
(99.06%) behind a gate that can close, with 354 clock gates in 91,357 cells.
Multiplier, mixer and sine port operands are held in enabled registers and stay
still when their results are unused. A disabled channel's slot in the
channelizer moves no state row and no operand, and its chip memory is idle.

Only the flops in the table below stay on a free-running clock. They are the 106
ungated flops of that synthesis.

.. list-table:: Ungated flops
   :header-rows: 1
   :widths: 50 14 36

   * - Flops
     - Count
     - Reason
   * - Unit gate enables (``channelizer_enable``, ``dechirp_enable``,
       ``engine_enable``, ``peak_enable``, ``tracker_enable``,
       ``config_enable``, ``link_enable``, ``bank_enable``, the channelizer's
       ``unit_enable``, the chip memory's ``request_enable`` and
       ``output_enable``) and the hold counts of the dechirp, engine, peak,
       chip and bank gates
     - 32
     - They open the gates, so they see every edge
   * - ``dechirp_start_held`` and ``engine_start_held``
     - 2
     - They hold a job for the cycle in which its unit gate opens
   * - The channelizer's ready phase, its start flag and ``bb_ready``
     - 4
     - ``bb_ready`` is free-running, and the port gate's enable is taken
       from the phase
   * - Reset synchronizers of both domains and of the link, and the four
       FIFO pointer synchronizers
     - 64
     - Synchronizers
   * - ``fab_in_ready``, ``fab_out_valid``, the in-packet flag and the
       inbound valid
     - 4
     - Fabric side, on ``fabric_clk``

Unit clock gates
----------------

Each unit gate is opened a cycle ahead from its unit's activity and is held
open for a fixed number of ``core_clk`` cycles after it. A unit's clock
therefore makes its last pulse at most the hold plus one edges after the last
edge at which its activity was sampled, and it makes none after that until the
activity returns, ``core_reset_n`` falls or ``scan_enable`` rises. The tracker
has two kinds of activity with different holds, and its clock stops after the
later of the two bounds. The
channelizer's datapath gate is held for 19 cycles after each accepted sample,
so that the chip of channel 3 can leave, and its port gate opens only around
the cycles in which ``bb_ready`` is high.

.. list-table:: Unit gate holds
   :header-rows: 1
   :widths: 18 50 12 20

   * - Unit
     - Activity
     - Hold (cycles)
     - Last pulse (edges after the last activity)
   * - Dechirp
     - Dechirp busy, a dechirp job issued or held, engine busy, a chip written
     - 31
     - 32
   * - Transform engine
     - Engine busy, an engine job issued or held, dechirp busy
     - 7
     - 8
   * - Peak unit
     - Engine activity, a transform result, a history update
     - 15
     - 16
   * - Packet tracker, chips
     - A chip leaving the channelizer
     - 15
     - 16
   * - Packet tracker, work
     - A chip written, the tracker's own work (Tracker gating), a
       configuration update (``update_next``)
     - 0
     - 1
   * - Channelizer datapath
     - A sample accepted at the port
     - 19
     - 20
   * - Configuration registers
     - An inbound word visible or due at the next edge, a held word, a
       sample accepted or taken, a commit due or applied, a reply pending
       or in progress (Configuration gating)
     - 0
     - 1
   * - Link, core side
     - An inbound word visible or due at the next edge, an outbound word
       queued or on its way from the tracker or the reply machine (Link gating)
     - 0
     - 1
   * - Working banks
     - Dechirp busy, a dechirp job issued or held, engine busy, an engine
       job issued or held
     - 3
     - 4
   * - Chip memory, each channel
     - A chip of the channel one edge from leaving the channelizer,
       leaving it or held, a read of the channel one edge from being
       issued or issued, a configuration update (Chip memory gating)
     - 0
     - 1
   * - Chip memory outputs
     - Any channel's activity, a read of any channel one edge from being
       issued, requested or returning
     - 0
     - 1
   * - Channelizer port
     - ``bb_ready`` high at the next edge, a sample accepted, a
       configuration update (Channelizer port gating)
     - 0
     - 1

Tracker gating
--------------

The tracker's unit gate is open in every cycle in which a chip is written, and
otherwise only while the tracker has work: a pending window, a job in flight,
an active slot, a word in the output queue, or a step that its own pipeline
still holds (the grid stage, the scan, check and best stages, the sequencer,
the resolve, miss and lost counts on their way to the counters, and a changed
SF12 reservation distance on its way to the second stage). A channel restart
is counted as such a change, since the channel's distance moves in the cycle
after it, when the gate may be closed. Its enable is set a cycle ahead from these conditions in a register beside the gate, as
for the other units, and it has no hold time of its own. A chip is written two
to a few cycles after it leaves the channelizer, so each chip that leaves the
channelizer holds the gate's enable for 15 cycles, which covers the wait of a
chip behind reads and the other channels' chips. A configuration update
(``update_next``) comes one cycle before a restart, an enable change or a
release, and sets the enable for that cycle. With one channel open, the gate is
therefore closed between that channel's chips and windows, and in idle it is
closed except for configuration packets. The assertion ``tracker_chip_open``
checks that the gate is open in every cycle in which a chip is written, and
``tracker_gate_work`` checks that it opens only for the conditions above.

Inside the tracker, search entries, slots, pair suspensions, in-flight jobs,
queue words and counters are loaded only in cycles in which they change, so
synthesis puts each row behind a leaf gate of its own. The pending counts and
suspensions of a channel's eight search entries are loaded as one group, and
so are the states and pending counts of the eight slots, whenever any of their
rows changes. The suspension word to the peak unit, the head window's
THRESHOLD, the resolve counts of the slots and the miss and lost counts are
loaded only while they change as well. Synthesis gates only a group of at
least four flops that share one enable, so 39 of the tracker's 4,623 flops stay
behind the unit gate alone (placement of commit eefb499):

* single bits whose enable would be their whole next-state logic: the valid
  bits of the grid, sweep and check stages, the check stage's scan, hint and
  stale flags, the slot and search hints, the pending result, the dechirp and
  engine job starts, the engine's running flag, the next bank pair, the split
  start word and the moved flag of the SF12 reservation
* groups of one to three flops with an enable of their own: the in-flight
  discard and late flags, loaded count and bank pair flags, the queue
  pointers, the slot hint and the lost count

These are clocked only while the unit gate is open. The unit gate's enable
register and the chip hold count sit on ``core_clk`` in the top level, since
they open the gate.

The window values that the tracker keeps by point (Configuration changes) are
written only on the edge after a chip whose count is a multiple of 16, so they
sit below a unit gate of their own, ``point_gate``, whose enable is that
condition itself (``chip_written`` with the low four bits of
``written_count`` zero) and has no register or hold. Synthesis puts each value
set of 42 flops behind a leaf gate below it, so between points neither the
flops nor their leaf gates see a clock edge. In the tracker, synthesis gates
a group of three flops that share one enable as well, which takes the 3-bit
pending counts of the search entries and slots off the unit clock.

Configuration gating
--------------------

The configuration registers (``config_regs``) have a unit gate of their own,
``config_gate``. A register of the unit may change only on an edge at which
this gate is open, since a change that falls on a closed edge is lost. The
enable register ``config_enable`` is therefore set one cycle ahead of every
change, from the terms below, and the hold is zero. Each term is sampled at
least one edge before the first register change that it covers, and every
later change that it leads to comes while the term itself is still high or one
edge after, which the enable register adds.

.. list-table:: Configuration gate enable terms
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Registers that change after it
   * - An inbound word visible (``in_valid``), or due at the next edge (the
       inbound FIFO's write pointer one synchronizer stage before its output
       differs from the read pointer)
     - The held word
   * - A held word (``word_valid``)
     - Parser state, staged, write and read header registers, the shadow
       load of a complete WRITE, PACKET_ERRORS, REJECTED_PACKETS, the
       release pulse, the commit request
   * - A sample accepted at the port (``bb_valid`` and ``bb_ready``) or taken
       (``sample_taken``)
     - SAMPLE_COUNT, then the commit compare
   * - A commit due (pending and the count at or past its target) or applied
     - The commit registers, the active registers, the restart pulse
   * - A commit reply or READ reply pending, or a reply word in progress
     - The reply registers, the read address and count

The enable leaves reset set, so that the gate passes the first edge after
reset, at which the commit compare takes its first value. In idle the gate
opens only for configuration packets and their replies. With samples flowing it
is open on the edge that takes each sample and the edge after it.

Link gating
-----------

The core side of the fabric link has the unit gate ``link_gate``. Below it are
the outbound arbiter's registers in ``fabric_if`` (open packet, its source, the
last source and the discard flag), the read pointer of the inbound FIFO and the
write pointer and entries of the outbound FIFO. The pointer synchronizers and
the reset synchronizer on ``core_clk`` stay on the free-running clock, so that a
pointer written or read in the other domain is always taken. The hold is zero,
and the enable register ``link_enable`` is set a cycle ahead from these terms:

* an inbound word visible, or due at the next edge, as for the configuration
  gate (read pointer)
* a tracker word queued or being pushed (``word_next``), and a reply word
  valid, pending or in progress (``reply_next``) (arbiter, outbound FIFO,
  discard flag)

Neither source of outbound words can raise its valid before its own term has
been sampled, since the tracker pushes a word into its queue, and the reply
machine leaves idle, one edge before the word is offered. In idle the gate opens
only for configuration packets and their replies.

The discard flag is set at the edge at which the fabric port reset reaches the
core side while a packet is open, and no term of its own opens the gate for
it. A tracker packet is open only while its next word waits in the queue,
since the first word of a start packet stays hidden until the second is
written, and a reply packet only while its next word is valid, so ``word_next``
or ``reply_next`` is always high a cycle ahead of that edge. A term that read
the cut one edge ahead would have to take the first stage of the reset
synchronizer, which may feed nothing but the second stage. The assertion
``link_cut_covered`` checks in every bench run that an open packet with the
reset due at the next edge (``discard_next``, read by the assertion only) has
``word_next`` or ``reply_next`` high.

Working bank gating
-------------------

The port registers, output registers and bank select stages of
``working_banks`` and the clock pins of its four SRAMs hang on the unit gate
``bank_gate``. Only a dechirp job or an engine job reads or writes the banks,
so the enable register ``bank_enable`` is set a cycle ahead from the start
of either job (issued by the tracker or held while a unit gate opens) and from
either unit being busy. The first engine read comes on the edge after the job
is accepted, and the dechirp's last write comes while it is still busy. The
hold of three cycles covers the three cycles of a bank read (address
register, SRAM, output register). Both units stay busy for at least seven
cycles after their last bank access, so on the bench runs a copy of the top
with no hold passes as well. The gate is closed in idle and, with one channel
open, between that channel's jobs, while the dechirp's own gate stays open for
31 cycles after every written chip.

Chip memory gating
------------------

Each channel of ``chip_memory`` has a request gate (``request[c].gate``) at the
root of that channel's subtree: its count, held chip and mask, read issue flag,
read output register and the clock pin of its SRAM. A channel's memory is idle
exactly when it has no request, so the request gate is also the channel's unit
gate. A fifth gate of the same level, ``output_gate``, clocks the registers
that all channels share (the written event, its channel, count and mask, and
the read valid and channel stages). The enable registers sit beside the gates
in ``chip_memory`` on ``core_clk``, and each is set a cycle ahead with no hold.

.. list-table:: Chip memory gate enable terms
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Registers that change after it
   * - A chip of channel c in the channelizer's last stage (``chip_next``),
       leaving the channelizer, or held
     - Held chip, mask and flag, the SRAM write, the count
   * - A read of channel c issued by the dechirp at the next edge
       (``read_next``), or issued
     - The SRAM read, the read issue flag, the read output register
   * - A configuration update (``update_next``)
     - The count and held flag at the restart that follows it
   * - Output gate: any of the above, a read of any channel due or
       requested, a read returning
     - Written event, written channel, count and mask, read valid, read
       channel stages

Synthesis inserts no leaf gate in ``chip_memory``, so that the memory's
registers stay one gate deep on the far branch of the tree. A disabled channel
that holds no chip is not clocked at all.

Channelizer port gating
-----------------------

The channelizer's port registers (``port_i``, ``port_q``, ``sample_taken`` and
the held restarts) hang on ``channelizer_gate``. They change only on an edge at
which ``bb_ready`` is high, on the edge after a sample is accepted and on the
edge after a restart pulse, so the enable register ``channelizer_enable`` is
set a cycle ahead from ``bb_ready`` being high at the next edge (the ready phase
at 3), from a sample accepted at the port and from a configuration update
(``update_next``), with no hold. The ready phase, ``bb_ready``, the datapath
gate's drain count and enable, and the start flag of the phase run on
``core_clk``, since the gates' enables are taken from them. ``port_i`` and
``port_q`` sit below a leaf gate of their own and are loaded only on an edge at
which a sample is accepted, since the snapshot reads no other value. In idle
``sample_taken`` and the held restarts are clocked on one edge in four, and
``port_i`` and ``port_q`` are not clocked.

Standard-cell power is measured on the final netlist with extracted parasitics
in three runs:

* full load, the workload run (four channels searching SF5 and SF6 at one
  sample every eight cycles)
* partial load, the partial run (one channel open on the same stream)
* idle, the idle run (channels configured, stream stopped)

Idle must be at most 15% and partial at most 45% of full load. In idle only the
trunk, the ungated flops above, ``sample_taken`` and the held restarts on one
edge in four and the fabric side toggle, which is budgeted at under 8% of full
load.

The power closing run (commit a5cb097) meets both ratios (three-run power
report of the power closing run):

.. list-table:: Standard-cell power of the power closing run (typical corner, whole runs)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Load
     - Standard cells
     - Of full load
     - Limit
   * - full (workload run)
     - 29.481 mW
     - 100%
     - \-
   * - partial (partial run)
     - 12.951 mW
     - 43.9%
     - 45%
   * - idle (idle run)
     - 1.592 mW
     - 5.4%
     - 15%

In idle the free-running network takes 1.386 mW, 4.7% of full load against a
budget of 4%, which is missed:
0.932 mW in the 95 clock buffers of the spine and ribs, 0.395 mW in the 106 ungated flops and 0.059 mW in the clock pins of 44 unit gates and clones. In the partial run the channelizer's and the tracker's trees
below their unit gates and above their leaf gates still run while one channel
is open, and take 1.883 and 2.462 mW.

The release 1.0 run, without the configuration, link, bank, chip memory and
channelizer port gates, misses both ratios (three-run power report of the
release 1.0 run, commit 9388604), as the first closing run (commit e3edbb4)
did with the same figures to within 5 uW:

.. list-table:: Standard-cell power of the release 1.0 run (typical corner, whole runs)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Load
     - Standard cells
     - Of full load
     - Limit
   * - full (workload run)
     - 35.458 mW
     - 100%
     - \-
   * - partial (partial run)
     - 20.251 mW
     - 57.1%
     - 45%
   * - idle (idle run)
     - 5.994 mW
     - 16.9%
     - 15%

In that run the dechirp, the engine, the peak unit and the tracker took
0.034 mW together in idle. The configuration registers, the chip memories, the
working banks, the link's core side and the channelizer's port registers had
no unit gate and hung on the free-running network, which took 5.47 mW in idle
(15.4% of full load, budget 4%). In the partial run the channelizer and the
tracker took 10.8 of the 20.2 mW, since their trees ran while one channel was
open.

The power grid has Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps. The TopMetal1 straps are also the block's supply pins, and
TopMetal2 is left to the chip. Metal5 straps cross the SRAM supply pins on
Metal4 (``VDD!``, ``VDDARRAY!``, ``VSS!``), which connect there. The rails reach
the TopMetal1 straps through via stacks. Static IR drop must stay at most 3% on
each rail, measured from the TopMetal1 pins. Strap widths and pitches are set
in the power grid run from the measured power and recorded with it.


Test
====

The block has full scan in eight chains, balanced to within one flop and
stitched by location after placement. Scan flops are ``sg13g2_sdfrbpq_1``, which have no ``Q_N``.
Clock gates are ``sg13g2_slgcp_1``. The test enable of every gate, the unit
gates of the RTL and the leaf gates that synthesis inserts alike, is driven
from ``scan_enable`` through buffers alone. A chain that passes from one clock
domain to the other does so through a lockup latch, and no chain ends on the
first stage of a synchronizer. The SRAM BIST pins are tied inactive.
``scan_out`` is tied low in the RTL and is driven by the chains once they are
stitched.

The tester holds ``scan_mode`` at 1 through shift and capture, and
``scan_enable`` at 1 in shift and at 0 in capture. In ``scan_mode`` the reset
synchronizers are bypassed, so the port resets control the resets of both
domains. In shift every clock gate is open. In capture every gate follows its
enable, so the enables, the logic that forms them and the enable pins of the
gates are observed through the registers that the gates clock. ``scan_mode``
changes only while both resets are asserted. A capture pulses one clock domain
at a time, since the crossings between ``core_clk`` and ``fabric_clk`` are
bounded only by maximum delays and have no hold check, so a capture that pulses
both clocks can take undetermined values in the first stages of the
synchronizers and in the FIFO words.

With the 13,267 scan flops of the layout repair run, a chain holds 1,658 or
1,659 flops and takes about 66 us to load at 25 MHz. A short simulation shifts a pattern
through each chain with both test controls at 1 and fails on a broken chain.
``make test-enables`` fails on a netlist or database in which the test enable
of any clock gate cell is driven otherwise.


Verification
============

The self-checking testbench is written from this document and the interface
document. It compares the tracker's outbound words per channel and SF code,
ignoring the slot field, and the status registers read at the end, with files
that the model generates. The sign-off bench holds at most twelve runs, so nine
of them go on to further cases after both resets, each with the checks of its
own test (``+then=NAME``, and ``+then_case=NAME`` where the case is not named
after the test, with several cases in turn separated by commas). The power
runs workload, partial and idle stay runs of one case. All twelve runs below
pass on the RTL of commit 63c4696, which holds CHIP_START, in the sign-off
tool's bench check, which CI runs with coverage and mutants (figures in the
bench review record). On the frozen RTL's synthesized netlist the runs of the
bench before the commit rules passed from three random starts and from all
ones. The final netlist has not been simulated yet.

A register mirror in the testbench follows the shadow and active registers. It
judges each WRITE and COMMIT against the pending commit by the sample count at
which the packet's last word reaches the port. The cases therefore send no such
packet within 16 samples of a pending commit's target while samples flow, and
send those meant for the target's last samples at a pause of the stream.

The parser takes WRITE and COMMIT packets while a READ reply is being formed,
so a reply's PACKET_ERRORS and REJECTED_PACKETS may count a packet that
reached the port after the READ. The RTL has taken packets in this order since
freeze, and the interface (Inbound packets) states it. The testbench accepts
either count for both counters, and the malformed run meets it.

.. list-table:: Bench runs (all pass on the RTL with the commit rules)
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Stimulus
     - Checks
   * - workload
     - Four channels, SF5 and SF6, one sample every 8 cycles, a packet of
       each SF on each channel with eight in flight
     - Outbound words, status, FIGURE missed_windows (0)
   * - partial
     - The workload's own stream with only channel 0 open
     - Outbound words, status
   * - idle
     - Workload configuration, no samples, then a commit for a later target
       and a second commit while it is pending
     - No outbound words, status, then the second commit rejected without a
       reply, REJECTED_PACKETS 1 and COMMIT_STATUS 1
   * - fft4096
     - SF12 case: channel 0 at SF12 with short packets held up by one-off
       SF8 and SF9 searches on channel 1, one sample every 4 cycles, then
       three cases with the partial run's checks: the sync_edge case (Sync),
       a noiseless SF5 packet at -7 bins whose sync window over the last
       up-chirp is the strongest of the ten, the payload_late case, with
       PAYLOAD_SYMBOLS raised from 3 to 6 on the sample after the last chip
       of the window that completes an SF6 preamble, and the threshold_sync
       case, with THRESHOLD raised to 0xFFFFFFF0 on the sample after the last
       chip of an SF7 packet's tenth sync window (Configuration changes)
     - FIGURE fft4096_cycles (24583), no stale read, then the outbound words
       and status of each case: PACKET_START with f = -7 and S0 = 404 and
       the symbols 3, 17, 0 and 30, three SYMBOL words for the packet's six
       symbols, and PACKET_START with all three symbols
   * - maxrate
     - Four channels, SF5 to SF8, one sample every 4 cycles, then the
       sustained case: the same configuration on noise at one sample every
       15 cycles
     - No packet that the model does not expect, every absent word counted
       as a drop, status except MISSED_WINDOWS and TRANSFORMS, then status
       with MISSED_WINDOWS 0
   * - config_change
     - Frequency and SF mask of channel 1 changed by a commit mid-stream,
       then the restart case: channel 0 disabled while a strong SF5 up-chirp
       train fills its ring and enabled again 4,300 chips later with
       CHIP_START 2,000, SF5 and SF12, a packet whose preamble began in the
       pause, a later packet and the new run's first SF12 window
     - COMMIT_REPLY, outbound words, then outbound words (the first packet
       is not detected, and a window that read old chips would detect it) and
       status with CHIP_START
   * - malformed
     - Partial stream with bad, truncated and unknown packets mixed in, then
       the commit_pending case: writes and commits while a commit of channel 1
       is pending, two of them on the last sample before its target, a write
       whose header goes ahead of the apply, and a late commit followed at
       once by a write to its channel
     - PACKET_ERRORS, no effect of bad packets, then outbound words, register
       reads against the mirror, status with REJECTED_PACKETS 4
   * - backpressure
     - Workload stream, ``fab_out_ready`` held low for long spells and
       random from cycle to cycle, then the held_pair case: channel 3
       searches SF5 with SF12 in its mask before its ring can hold an SF12
       window, and the last data window of its SF5 packet and the next
       search window of that pair are both held back by the reservation for
       its SF12 grid point and released together, where the scan reaches the
       search window first
     - Delivered packets whole and delivered once, LOST_WORDS equal to the
       words absent, then outbound words and status (the search result
       resolves no window of the slot, so the last SYMBOL comes before
       PACKET_END)
   * - reset_core
     - ``core_rst_n`` alone at the minimum length, mid-traffic, in each
       cycle of a transfer, from a random state, then the deadline case
       (Deadlines and drops) with the partial run's checks, then the
       pending_search, search_order, pending_slot and threshold_late cases
       (Pending windows, Priority, Configuration changes), the pending_pair
       case (two SF7 windows of channel 2 pending behind SF11 jobs), the
       restart_pending case (channel 0 disabled and enabled again while two
       of its SF10 windows wait) and the sync_holdoff case (an SF11 sync
       timeout on channel 2 and the first search window after its hold-off)
     - Reset behaviour, a packet head first after each reset, first
       access after reset, then status with MISSED_WINDOWS 1, then each
       case's words and status
   * - reset_fabric
     - ``fabric_rst_n`` alone, likewise, then the wrap case (Search windows)
       with the partial run's checks
     - Reset behaviour, a packet head first after each reset, first
       access after reset, then all 27 words and status with TRANSFORMS
       655 and CHIP_START 0xfff448
   * - reset_both
     - Both resets together, likewise, and a reset with ``scan_mode`` high,
       then the parity case with the partial run's checks: channel 2
       searches SF7 alone, and the fifth full window of its packet comes on
       odd parity half a window before that of even parity, while the
       threshold stands above the signal over the next even window, then
       the values_twice_payload, values_twice_threshold and values_pending
       cases (Configuration changes)
     - Reset behaviour, a packet head first after each reset, first
       access after reset, port levels in scan mode, then all five words
       and status with DETECTIONS 1 and TRANSFORMS 25 (a history that
       misses an odd window detects nothing), then each case's words and
       status
   * - crowded
     - Silent stream searched at threshold 0, slot overflow, SF7 beside SF5,
       releases and threshold edges, then the silence case: the workload
       configuration at thresholds 0 and 1 on 8,192 zero samples
     - No detection in silence, outbound words, status, then no slot taken,
       no tracker word and status equal to the model's, TRANSFORMS included

The reset sweeps take the first outbound word after each reset as the head of
a packet, which is the header of a reply that the testbench awaits or a
tracker word with the zero fields of its type. The rest of a packet that the
reset cut, which the block drops, would arrive there as a register value or a
timing word. This check is newer than commit 63c4696. With it all twelve runs
pass on the RTL of commit 136260e in the sign-off tool's bench check, and each
sweep has all 96 resets followed by the head of a packet. With the discard flag
of ``fabric_if`` held at 0 in a copy of that RTL, reset_fabric fails, and 81 of
its 96 resets are followed by a word that starts no packet.

The held_pair case is newer than commit 136260e. With it all twelve runs pass
on the RTL of commit c403303 in the sign-off tool's bench check. With the data
term of ``result_window`` in ``packet_tracker`` held at 1 in a copy of that RTL,
the search result of the held pair resolves the slot's last window, and the
backpressure run fails on the held_pair case, where PACKET_END comes in place
of the last SYMBOL.

Eight targets run the bench outside CI on a Verilator build of their own, which
adds the unit gate checks, and ``make signoff`` runs them after the sign-off.
The unit gate checks look inside the design, so the sign-off bench cannot hold
them. Each check fails on the first clock pulse later than the table in Unit
clock gates allows. One more check holds ``bb_ready`` to its phase after reset:
it is sampled high by the sixth edge that samples ``core_reset_n`` high, and by
every fourth edge after that, and low by all others.

.. list-table:: Runs outside CI on the RTL of commit c1c0beb
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - Stimulus
     - Result
   * - ``make unit-gates``
     - The twelve runs of the sign-off bench
     - Pass, 12 of 12 runs with no late pulse of any unit clock. With a
       20-cycle chip hold in a copy of the top of commit 63c4696, 11 of the
       12 runs (all but idle) failed on a tracker pulse 17 edges after the
       last chip.
   * - ``make sf12-pair``
     - Two SF12 packets (Residual SF12 limit), d = 400 and d = 460
     - d = 400 passes. d = 460 fails on MISSED_WINDOWS 1, as described
       there
   * - ``make sf12-search``
     - The second residual SF12 limit, data windows 18 chips after the
       other channel's SF12 grid points (Residual SF12 limit)
     - Pass, with MISSED_WINDOWS 2 as the model with the two lost search
       windows gives
   * - ``make threshold-late``
     - The parity case with the threshold raised 13 chips after the odd
       window that completes the run, before its result arrives
     - Pass. The window keeps the threshold of its last chip, so the packet
       is detected and all five words come as the model gives them
   * - ``make service``
     - Four channels searching SF5 to SF12 at 1 Msps (T = 100) over 7,800
       chips, two SF12 windows of each channel, with a 40-symbol SF5 packet
       on channel 1 demodulated from chip 4,023 to 5,303 across the SF12
       jobs of channels 0, 3 and 2
     - Pass. FIGURE service_missed_windows 0 and all 43 words of the model
       (72 on the RTL before the pending counts and the SF12 reservation)
   * - ``make pending-search``
     - Channel 0 searching SF5 and SF12 at one sample every 40 cycles, three
       SF5 packets, the third with five search windows pending at once
       behind the first 4,096-point job
     - Pass, with all 27 words and TRANSFORMS 269, one more than the model
       gives.
       The tracker starts the window after the detecting one from the
       backlog before the detecting result is back, and the detection
       discards that job after its transform has completed.
   * - ``make sf12-grid``
     - Channels 0 and 1 searching SF12 alone at 1 Msps on noise, with
       CHIP_START 0 and 1,526 (Search windows), up to the second SF12
       window of channel 0
     - Pass, with MISSED_WINDOWS 0
   * - ``make search-order``
     - Channel 0 searching SF5 and SF11 at one sample every 40 cycles, with
       an SF5 preamble completed by the window that ends on the first SF11
       grid point (Priority)
     - Pass, with the words and status of the model, TRANSFORMS 147
       included
