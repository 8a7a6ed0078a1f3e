======================
Weipa-DEMOD interface
======================

Weipa-DEMOD receives a wideband I/Q stream on its sample port and sends one
32-bit word for every demodulated symbol on the outbound fabric link. The
inbound fabric link carries its configuration, commits, register reads and slot
releases as packets, and the outbound link carries the replies beside the
symbol words. This document gives everything that is seen at the ports, so a
testbench can be written from it. The design behind it is in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 14 10 47

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 100 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Fabric reset, active low
   * - ``bb_i``
     - in
     - 12
     - ``core_clk``
     -
     - Sample I, two's complement
   * - ``bb_q``
     - in
     - 12
     - ``core_clk``
     -
     - Sample Q, two's complement
   * - ``bb_valid``
     - in
     - 1
     - ``core_clk``
     -
     - A sample is offered
   * - ``bb_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - The block takes a sample at this edge. High one cycle in four.
   * - ``fab_in_data``
     - in
     - 32
     - ``fabric_clk``
     -
     - Inbound word
   * - ``fab_in_valid``
     - in
     - 1
     - ``fabric_clk``
     -
     - An inbound word is offered
   * - ``fab_in_last``
     - in
     - 1
     - ``fabric_clk``
     -
     - The word is the last of its packet
   * - ``fab_in_ready``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - The block takes an inbound word at this edge
   * - ``fab_out_data``
     - out
     - 32
     - ``fabric_clk``
     - don't care
     - Outbound word
   * - ``fab_out_valid``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - An outbound word is offered
   * - ``fab_out_last``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - The word is the last of its packet
   * - ``fab_out_ready``
     - in
     - 1
     - ``fabric_clk``
     -
     - The host takes the outbound word at this edge
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 0 in mission mode, 1 in scan test
   * - ``scan_enable``
     - in
     - 1
     - static
     -
     - 0 in mission mode, 1 during scan shift
   * - ``scan_in``
     - in
     - 8
     - ``core_clk`` in shift
     -
     - Chain inputs, ignored in mission mode
   * - ``scan_out``
     - out
     - 8
     - ``core_clk`` in shift
     - 0
     - Chain outputs, low until the chains are stitched

The ports appear in the order of this table. The top has one parameter,
``BUTTERFLIES``, which must be 1.


Transfers
=========

The sample port and both fabric links are valid/ready interfaces. A word moves
on a rising edge of its clock at which valid and ready are both high at the
ports. Every input and output is registered at the port except the clocks, the
resets, ``scan_mode``, ``scan_enable``, ``scan_in``, ``scan_out`` and
``fab_out_ready``. ``fab_out_ready`` acts directly on the outbound port
register, because with a registered ready the block could not know at an edge
whether the word it offers has been taken.

The block never requires a source to hold valid. The block holds
``fab_out_valid``, ``fab_out_data`` and ``fab_out_last`` until the word is
taken, and drops them only in reset. The host may hold ``fab_out_ready`` low
for any length of time.

``bb_ready`` is free running. It is high exactly one cycle in four from the
end of a core reset, whatever ``bb_valid`` does, so a source that keeps
``bb_valid`` high delivers one sample every four cycles. ``fab_in_ready`` is high while the inbound FIFO
has room. ``bb_ready``, ``fab_in_ready`` and ``fab_out_valid`` are low while
the logic behind them is in reset, as given under Reset below.


Sample port
===========

The sample count starts at 0 after a core reset and advances by one for every
accepted sample. Sample k is the k-th accepted sample, counted from 0. The count
is read as SAMPLE_COUNT and is the time base of commits. Samples are accepted
and counted whether or not any channel is enabled.

A channel tuned to a carrier f (in Hz) at an input rate fs uses
FREQUENCY = round(2^24 f / fs) mod 2^24, so a channel at +125 kHz at 1 Msps is
set to 2,097,152. The mixer multiplies by e^(-j theta), which moves the carrier
to zero.


Registers
=========

Registers are 32 bits wide and have 16-bit word addresses. Each channel c
(0 to 3) has six registers at base 0x10 (c+1), so channel 0 uses 0x10 to 0x15
and channel 3 uses 0x40 to 0x45.

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 9 20 10 8 53

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - +0
     - ENABLE
     - [0]
     - 0
     - 1 opens the channel. A change from 0 to 1 restarts it.
   * - +1
     - FREQUENCY
     - [23:0]
     - 0
     - NCO phase step per input sample, two's complement, 2^24 is one cycle
   * - +2
     - SF_MASK
     - [7:0]
     - 0
     - Bit k enables the search of SF k+5
   * - +3
     - THRESHOLD
     - [31:0]
     - 0
     - Least peak magnitude I^2 + Q^2 that counts. Values 0 and 1 act
       alike, so a zero magnitude never counts.
   * - +4
     - PAYLOAD_SYMBOLS
     - [9:0]
     - 0
     - Data symbols per packet, 0 meaning 1,024
   * - +5
     - CHIP_START
     - [23:0]
     - 0
     - Chip count of the first chip after a restart, taken from the commit
       that enables the channel

Every channel register has a shadow copy and an active copy. A WRITE sets the
shadow, a commit copies the shadow of the channels in its mask to the active
copy, and a READ returns the active copy. Bits above a register's field read as
0 and are ignored on a write.

.. list-table:: Status registers (read-only)
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Name
     - Content
   * - 0x80
     - SAMPLE_COUNT
     - Samples accepted since core reset, wrapping at 2^32
   * - 0x81
     - MISSED_WINDOWS
     - Windows dropped unread or read too late (deadline passed, or more
       pending windows than an entry holds)
   * - 0x82
     - PACKET_ERRORS
     - Malformed inbound packets
   * - 0x83
     - COMMIT_STATUS
     - [0] a commit is pending, [1] the last applied commit was late
   * - 0x84
     - COMMIT_SAMPLE
     - Sample count at which the last commit applied
   * - 0x85
     - FFT4096_CYCLES
     - Cycles from the start of the last 4,096-point transform to its last
       output, 0 before the first
   * - 0x86
     - SLOT_STATUS
     - [7:0] busy slots
   * - 0x87
     - SLOT_OVERFLOWS
     - Detections that found no free slot
   * - 0x88
     - SYNC_TIMEOUTS
     - Slots freed because no down-chirp result reached the threshold
   * - 0x89
     - DETECTIONS
     - Preambles declared, with or without a free slot
   * - 0x8A
     - TRANSFORMS
     - Transform jobs completed
   * - 0x8B
     - LOST_WORDS
     - Outbound tracker words dropped
   * - 0x8C
     - REJECTED_PACKETS
     - WRITE and COMMIT packets rejected because a commit was pending

Every counter among them is 32 bits wide, stops at all ones and is cleared only
by a core reset. SAMPLE_COUNT is the exception and wraps. Any address not in
the two tables is unmapped.


Inbound packets
===============

A packet is one or more words, the last of which has ``fab_in_last`` high. Its
first word is the header.

.. list-table:: Inbound header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:28]
     - Opcode
   * - [27:24]
     - Channel mask for COMMIT, slot in [26:24] for RELEASE, ignored otherwise
   * - [23:16]
     - Count
   * - [15:0]
     - Register address for WRITE and READ, ignored otherwise

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 12 12 68

   * - Opcode
     - Name
     - Words
     - Meaning
   * - 1
     - WRITE
     - 1 + count
     - Writes the count words that follow to the shadow registers at
       address, address + 1 and so on. Count is at least 1.
   * - 2
     - COMMIT
     - 2
     - Copies the shadow registers of the channels in the mask to the active
       ones at the sample count given in word 2. Count must be 1.
   * - 3
     - READ
     - 1
     - Reads count registers (1 to 255) from address and sends a READ_REPLY
   * - 4
     - RELEASE
     - 1
     - Frees the slot in [26:24]. Count must be 0.

A packet takes effect only once its last word has arrived and the whole packet
is well formed. The parser takes one packet at a time in arrival order. A READ
is complete once its reply has been handed to the outbound link. The parser
takes no further READ until then, so a host that holds ``fab_out_ready`` low
will in time see ``fab_in_ready`` fall. WRITE and COMMIT packets are taken
while a reply is being formed, so a reply's PACKET_ERRORS and REJECTED_PACKETS
may count a packet that arrived after the READ.

Framing and errors
------------------

The fabric side keeps an in-packet flag. An accepted word with
``fab_in_last`` low sets it, and one with ``fab_in_last`` high clears it. Only a
fabric reset clears it otherwise. Each word is marked first when the flag was
clear as it was accepted. The parser uses the mark as follows:

* A word not marked first that arrives while the parser waits for a header is
  discarded silently.
* A word marked first that arrives while a packet is open ends the open packet
  as malformed and is parsed as a new header.

So after any reset, and after any error, the next complete packet is parsed.
The host must start a new packet after a fabric reset.

A packet is malformed when:

* its opcode is not 1 to 4
* a WRITE or READ has a count of 0, a COMMIT a count other than 1, or a
  RELEASE a count other than 0
* its last word comes before or after the number of words that the header
  gives
* a WRITE reaches an unmapped or read-only address
* a READ reaches an unmapped address
* it is ended by a word marked first

A malformed packet applies nothing and sends nothing. PACKET_ERRORS counts it
once, and the parser discards the rest of it. A malformed packet counts only in
PACKET_ERRORS, also while a commit is pending. Since each channel has six
registers, a WRITE of more than six words, or one that crosses from one
channel to the next, is always malformed.


Outbound packets
================

Outbound packets are never interleaved, and ``fab_out_last`` is high on the
last word of each. Tracker words share these fields:

.. list-table:: Tracker word fields
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:28]
     - Type
   * - [27:26]
     - Channel
   * - [25:23]
     - SF code (SF - 5)
   * - [22:20]
     - Slot
   * - [19:0]
     - By type

.. list-table:: Outbound packet types
   :header-rows: 1
   :widths: 8 16 8 68

   * - Type
     - Name
     - Words
     - Content
   * - 3
     - READ_REPLY
     - 1 + count
     - Word 1 is the READ header as received. The count register values
       follow in address order.
   * - 2
     - COMMIT_REPLY
     - 2
     - Word 1 has the type in [31:28], the commit's mask in [27:24], the late
       flag in [23] and zeros in [22:0]. Word 2 is the sample count at which
       the commit applied.
   * - 5
     - PACKET_START
     - 2
     - Word 1 has the common fields and zeros in [19:0]. Word 2 holds the
       frequency offset f in bins in [31:20] (two's complement) and bits
       [19:0] of S0, the chip count of the first data chip.
   * - 6
     - SYMBOL
     - 1
     - The common fields, the symbol index modulo 256 in [19:12] and the
       symbol value in [11:0]
   * - 7
     - PACKET_END
     - 1
     - The common fields, the reason in [19:18] and zeros in [17:0]. Reason 0
       is done, 1 released, 2 channel disabled, and 3 is not used. Reason 1
       or 2 is sent if the tracker formed PACKET_START, whether or not the
       queue dropped it.

For every slot the tracker sends PACKET_START, then SYMBOL words in index order,
then PACKET_END. A data window that was dropped sends no SYMBOL word, and the
next word carries the next index. A sync that times out sends nothing.

Tracker packets pass through an eight-entry queue that never holds back the
demodulator. A packet that does not fit whole is dropped whole, and each of its
words counts in LOST_WORDS.


Configuration and commit
========================

A commit applies when the sample count equals its target, so the sample whose
index is the target is the first to use the new values. A target equal to the
count when the commit is parsed applies at once and is on time. A target that
the count has already passed applies at once and is late. The count wraps, so a
target is taken as passed when it lies less than 2^31 behind the count. With
the stream stopped, a commit with a later target stays pending.

When a commit applies, COMMIT_STATUS[0] falls, COMMIT_STATUS[1] takes its late
flag, COMMIT_SAMPLE takes the sample count, and a COMMIT_REPLY is sent. A mask
of 0 is allowed, and such a commit changes nothing but still applies and
replies.

One commit is pending at a time. From the parse of its last word until it
applies, COMMIT_STATUS[0] is high, and the block rejects every COMMIT and every
WRITE to a channel in the pending commit's mask. A rejected packet applies
nothing, sends nothing and counts once in REJECTED_PACKETS. A WRITE to a
channel outside the mask is taken, and the next commit of that channel applies
it. A commit therefore applies the shadow values that its channels held when
it was parsed, on the sample that its target names.

Once the sample count has reached a pending commit's target, the parser takes
no further word until the commit has applied, which is within three core
cycles. A WRITE or COMMIT that the pending commit would reject is therefore
rejected if its last word is parsed while the count is below the target, and
taken if it is parsed later. A host that sends one near the target can tell the
outcome from REJECTED_PACKETS, and a host that waits for the COMMIT_REPLY
before it writes or commits again is never rejected.

A channel whose ENABLE goes from 0 to 1 restarts. Its chip count starts again
from the CHIP_START of that commit, and the first window of each SF ends on the
first point of the channel's search grid at least N chips after the restart. The search grid is
given in the specification (Windows and scheduling). A channel whose ENABLE goes from 1 to 0 sends
PACKET_END with reason 2 for each of its slots that sent PACKET_START, frees
all its slots and drops its pending windows without counting them. A new
FREQUENCY takes effect without a restart, and the NCO phase carries on. A
change of SF_MASK affects search windows that end after the change, and a
packet in progress on an SF that leaves the mask is completed. PAYLOAD_SYMBOLS
is taken with the last chip of the window that completes the preamble, so a
change does not affect packets already detected.


Ordering
========

Inbound packets take effect in their arrival order. Outbound packets come from
two sources, the tracker and the configuration replies, and an arbiter chooses
between them in turn at packet boundaries. The words of one packet are always
consecutive.

Words of one slot stay in order. Words of different slots or channels, and
replies against tracker packets, may interleave in any order at packet
boundaries. Slot numbers depend on the order of detection, so a checker
compares the tracker's words per channel and SF code and ignores the slot
field.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - One register written twice before a commit
     - The later WRITE wins in the shadow. A single WRITE covers each address
       once.
   * - WRITE to a channel while a commit with that channel in its mask is
       pending
     - Rejected and counted in REJECTED_PACKETS. The commit applies the
       shadow as it was when the commit was parsed.
   * - WRITE to another channel while a commit is pending
     - Taken. It reaches the active registers with the next commit of its
       channel.
   * - COMMIT while another is pending
     - Rejected and counted in REJECTED_PACKETS, whatever its mask. The
       pending commit is unchanged and COMMIT_STATUS[0] stays high.
   * - WRITE or COMMIT whose last word arrives as the count reaches a pending
       commit's target
     - Rejected if parsed before the count reaches the target. Otherwise it
       waits until the commit has applied and is then taken.
   * - COMMIT whose target has passed
     - Applies at once with the late flag.
   * - READ and WRITE of one register in flight
     - Taken in arrival order. The READ returns the active value, which a
       WRITE changes only through a commit.
   * - READ while a commit applies
     - The order is free. Each value is taken as its reply word is formed, so
       a READ near the target may return the old or the new value, and a
       multi-word READ may show counters that advanced between words.
   * - Sample accepted in the cycle of a commit's apply
     - The sample whose index equals the target uses the new values, and
       every earlier sample the old ones.
   * - RELEASE of a free slot
     - Ignored. Nothing is sent and PACKET_ERRORS does not change.
   * - RELEASE of a slot still in sync
     - The slot is freed and nothing is sent.
   * - RELEASE racing the natural end of its slot
     - It acts on the slot as it is when parsed. If the slot has ended, it is
       ignored, and if the slot has been taken by a new packet, that packet is
       released. The order is free.
   * - Words of different slots or channels
     - The order is free at packet boundaries.
   * - Replies against tracker words
     - The order is free at packet boundaries.
   * - Tracker packet when the queue is full
     - The whole packet is dropped and its words count in LOST_WORDS.
   * - Core reset in the middle of an inbound packet
     - The rest of the packet is discarded after the reset without an error,
       and the next packet is parsed.
   * - Fabric reset in the middle of an inbound packet
     - The open packet ends as malformed at the next header, which is parsed.
   * - Either reset in the middle of an outbound packet
     - The packet is cut off and its rest is never sent. The next outbound
       word is the first word of a packet.
   * - Inbound word accepted in the three ``fabric_clk`` edges after
       ``core_rst_n`` falls alone
     - Lost. It still counts for the in-packet flag. This outcome is
       undefined by design, because the host cannot tell which of those
       edges the block sees first.
   * - Outbound word taken in the three ``fabric_clk`` edges after
       ``core_rst_n`` falls alone
     - A valid word. The packet it belongs to may be cut off after it.
   * - Lone reset and a FIFO pointer that it clears
     - The running side of the link is in reset before it can act on the
       cleared pointer. After a fabric reset no stale inbound word reaches
       the parser, and after a core reset ``fab_out_valid`` stays low.

Reset
=====

Each reset must be held low for at least 8 ``core_clk`` cycles and 4
``fabric_clk`` cycles with both clocks running.

.. list-table:: Reset as seen at the ports
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Sample port
     - Inbound link
     - Outbound link
   * - ``core_rst_n`` alone
     - ``bb_ready`` low at once. Configuration, counters and slots cleared.
     - ``fab_in_ready`` low within three ``fabric_clk`` edges. Words waiting
       in the block are lost.
     - ``fab_out_valid`` low within three ``fabric_clk`` edges. Words waiting
       are lost.
   * - ``fabric_rst_n`` alone
     - Unaffected. Demodulation, configuration and counters carry on.
     - ``fab_in_ready`` low at once. Words waiting are lost.
     - ``fab_out_valid`` low at once. Words waiting are lost, and tracker
       packets wait in the queue or are dropped and counted.
   * - Both
     - As after power-up
     - As after power-up
     - As after power-up

After the reset, ``bb_ready`` rises on the seventh ``core_clk`` edge after
``core_rst_n`` rises, or the eighth if the release falls close to an edge. ``fab_in_ready`` rises no later than the fourth
``fabric_clk`` edge after both resets are high. ``fab_out_valid`` stays low
until there is a word to send.


Port timing
===========

Port budgets are the time taken outside the block, counted from the mean clock
arrival at the block's port registers, not from the clock pin. The requirements
set the budgets of the sample inputs and the fabric ports. The budgets of
``bb_ready`` and the scan ports, the driver and the load were chosen for the
implementation. Every input is driven by ``sg13g2_buf_4``, and every output
drives 10 fF. The time left inside is the period less the outside delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 16 16

   * - Ports
     - Direction
     - Clock
     - Delay outside
     - Left inside, ``func``
     - Left inside, ``shift``
   * - ``bb_i``, ``bb_q``, ``bb_valid``
     - in
     - ``core_clk``
     - 4.0 ns
     - 5.7 ns
     - 35.7 ns
   * - ``bb_ready``
     - out
     - ``core_clk``
     - 4.0 ns
     - 5.7 ns
     - 35.7 ns
   * - ``fab_in_data``, ``fab_in_valid``, ``fab_in_last``,
       ``fab_out_ready``
     - in
     - ``fabric_clk``
     - 9.0 ns
     - 10.4 ns
     - 30.4 ns
   * - ``fab_in_ready``, ``fab_out_data``, ``fab_out_valid``,
       ``fab_out_last``
     - out
     - ``fabric_clk``
     - 10.0 ns
     - 9.4 ns
     - 29.4 ns
   * - ``scan_in``
     - in
     - ``core_clk``
     - 4.0 ns
     - 5.7 ns
     - 35.7 ns
   * - ``scan_out``
     - out
     - ``core_clk``
     - 4.0 ns
     - 5.7 ns
     - 35.7 ns

Every port except ``fab_out_ready`` ends at a register placed beside its pin.
``fab_out_ready`` drives the load enable of the outbound port registers
directly. ``scan_mode`` and ``scan_enable`` are static in each mode, and the
resets are asynchronous.
