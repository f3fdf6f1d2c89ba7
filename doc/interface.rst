Akialoa-TSU interface
=====================

Akialoa-TSU passes four receive beams from its west edge to its east edge at a constant latency, and attaches a 64-bit
timing tag to every sample that leaves. It is configured and read back through the same buses, with configuration packets
sent as words that carry no sample. This document states what is seen at the ports and in the registers. The block's
structure, clocking and timing are in the Akialoa-TSU specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz clock. ``clk_half`` and ``clk_qtr`` are divided from it on the block.
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - Sets the phase of the divided clocks, see `Divided clock phase`_.
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - in
     - 1 each
     - asynchronous
     - Active-low resets of the ``clk_core``, ``clk_half`` and ``clk_qtr`` domains.
   * - ``ingress_data``
     - in
     - 128
     - ``clk_qtr``
     - Sample word when ``ingress_valid`` is high, else a configuration packet or an idle word.
   * - ``ingress_valid``
     - in
     - 1
     - ``clk_qtr``
     - Marks a sample word.
   * - ``egress_data``
     - out
     - 128
     - ``clk_qtr``
     - The sample word, unchanged. Zero when ``egress_valid`` is low.
   * - ``egress_valid``
     - out
     - 1
     - ``clk_qtr``
     - Marks a sample word.
   * - ``egress_tag``
     - out
     - 64
     - ``clk_qtr``
     - The tag in force, in every cycle.
   * - ``egress_rdata``
     - out
     - 64
     - ``clk_qtr``
     - Readback data. Zero when ``egress_rvalid`` is low.
   * - ``egress_rvalid``
     - out
     - 1
     - ``clk_qtr``
     - Marks a readback word.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only in scan shift.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` at every clock root. Low in functional operation.
   * - ``scan_enable``
     - in
     - 1
     - ``scan_clk``
     - Shift enable of the scan flops and test enable of the clock gates. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - Eight scan chains.

Every port on ``clk_qtr`` is timed against ``clk_qtr`` at the block's pins. Inputs may change from 0 ns to 1.6 ns after
a ``clk_qtr`` rising edge, and outputs are valid from 2.0 ns before the next one until the edge itself.

Divided clock phase
-------------------

``clk_half`` and ``clk_qtr`` rise together on one ``clk_core`` rising edge in four. ``div_sync`` fixes which one, so that
all blocks of the SoC agree. It is sampled on every ``clk_core`` rising edge.

A ``div_sync`` pulse must be sampled high on at least four consecutive ``clk_core`` edges. While it is sampled high, both
divided clocks run on until their next low phase and then stop low, so no clock phase is ever shorter than nominal. Let
edge *k* be the first ``clk_core`` rising edge at which ``div_sync`` is sampled low again. Then ``clk_half`` and ``clk_qtr``
both rise at edge *k* + 1, and after that ``clk_qtr`` rises at every fourth ``clk_core`` edge and ``clk_half`` at every
second one. A pulse stretches the low phase of both divided clocks in every block alike, so blocks that were aligned
stay aligned.

At power-up all three resets must be asserted for at least four ``clk_core`` edges before ``div_sync`` is first sampled
high, and stay asserted while it is high, which also brings the divider out of an unknown state. The same sequence must
follow scan shift, since the shift leaves the divider phase undefined. A reset that is to take effect in a divided domain must last until that clock has risen the number of
times given in `Resets`_, counted after ``div_sync`` falls. Rising edges of ``clk_core`` during a ``div_sync`` pulse do
not count toward a divided domain's reset length.

Latency
-------

A word sampled at the ingress pins at ``clk_qtr`` edge *n* leaves at the egress pins to be sampled at edge *n* + 3. This
pass-through latency of three ``clk_qtr`` cycles holds at every ``div_sync`` phase. The readback latency is five cycles:
the response to a read packet sampled at edge *n* is sampled by the receiver at edge *n* + 5.

Sample words
------------

A word with ``ingress_valid`` high carries one sample of each of the four beams.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 32\ *b* + 15 : 32\ *b*
     - In-phase part of beam *b*, signed
   * - 32\ *b* + 31 : 32\ *b* + 16
     - Quadrature part of beam *b*, signed

Samples are numbered from 0 in arrival order after ``rst_qtr_n``. The sample count is 32 bits wide and wraps. Capture and
tracking occasions are given as sample counts.

Configuration packets
---------------------

A word with ``ingress_valid`` low is a configuration packet when its signature matches, and an idle word otherwise. Idle
words are ignored. A packet whose check field or type is wrong is dropped and counted in ``HEADER_ERRORS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 127:112
     - Signature
     - ``16'hC5A7``
   * - 111:104
     - Type
     - ``8'h57`` write, ``8'h52`` read
   * - 103:96
     - Check
     - XOR of the other fifteen bytes of the word
   * - 95:80
     - Reserved
     - Ignored
   * - 79:64
     - Address
     - Register or memory word address
   * - 63:0
     - Data
     - Write data; ignored in a read

Packets take effect in arrival order, one per ``clk_qtr`` cycle. A read returns the value left by all earlier packets.
Status that packets do not set is returned by a read sampled at edge *n* as it stands after edge *n* + 1. The exception
is status that the ``clk_core`` domain decides. A request that the core refuses is counted in ``CONFLICTS`` within 4
``clk_qtr`` cycles of the packet. ``SEARCH_BUSY`` falls in the same cycle that ``PEAK``, ``PEAK_VALID`` and ``SEARCHES``
change.
Every read packet gives exactly one readback word on ``egress_rdata`` with ``egress_rvalid`` high, in order, so reads may
be sent back to back. A write or read to an address that is not in the map is ignored, and such a read returns zero.

Registers
---------

Registers are 64 bits wide. Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     -
     - [63:32] ``32'h54535531``, [31:16] version 3, [15:8] ``LANES``
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``CAPTURE_ARM`` and [1] ``SEARCH_START``, commands that act when written with 1 and read as 0;
       [2] ``AUTO_SEARCH``; [3] ``TRACK_ENABLE``. When one write sets both commands, ``CAPTURE_ARM`` acts first, so
       ``SEARCH_START`` is refused and counted.
   * - ``0x0002``
     - ``STATUS``
     - RO
     - 0
     - [0] ``CAPTURE_ARMED``, [1] ``CAPTURING``, [2] ``WINDOW_VALID``, [3] ``SEARCH_BUSY``, [4] ``PEAK_VALID``,
       [5] ``TRACKING``, [6] ``TAG_VALID``, [8] ``CORE_IN_RESET``, [9] ``HALF_IN_RESET``
   * - ``0x0003``
     - ``CAPTURE_AT``
     - RW
     - 0
     - [31:0] sample count of the first captured sample
   * - ``0x0004``
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] count that the next sample will get
   * - ``0x0005``
     - ``QUANT``
     - RW
     - 8
     - [3:0] ``QSHIFT``; values above 8 act as 8
   * - ``0x0006``
     - ``SEARCH_CONFIG``
     - RW
     - see contents
     - [8:0] ``LAST_LAG``, reset 511; [19:16] ``POWER_SHIFT``, reset 8; [24] ``REPLICA_SELECT``, reset 0;
       [39:32] ``REPLICA_BASE``, reset 0, at most 192. The tracker reads ``REPLICA_SELECT`` and ``REPLICA_BASE`` only
       at the points that `Tracking`_ gives.
   * - ``0x0007``
     - ``PEAK``
     - RO
     - 0
     - [8:0] ``PEAK_LAG``, [63:32] ``PEAK_POWER`` of the last completed search
   * - ``0x0008``
     - ``COUNTERS``
     - RO
     - 0
     - [15:0] ``HEADER_ERRORS``, [31:16] ``CONFLICTS``, [47:32] ``SEARCHES``; each wraps
   * - ``0x0009``
     - ``TRACK_CONFIG``
     - RW
     - see contents
     - [11:0] ``INTEG_LEN`` in chips, reset 1024, from 16 to 2048 (larger values act as 2048, smaller as 16);
       [15:12] ``KP_SHIFT``, reset 4; [19:16] ``KI_SHIFT``, reset 0; [20] ``KI_ENABLE``, reset 0;
       [28:24] ``DISC_SHIFT``, reset 16; [31:30] ``TRACK_BEAM``, reset 0. The tracker reads ``INTEG_LEN`` and
       ``TRACK_BEAM`` only at the points that `Tracking`_ gives. It reads ``KP_SHIFT``, ``KI_SHIFT``, ``KI_ENABLE``
       and ``DISC_SHIFT`` when it computes an occasion's ``D`` and ``RATE``, after the occasion's last sample and
       before its tag, and a write in that window can apply to that occasion or not, each field on its own. A
       ``clk_qtr`` reset in that window acts as a write of the reset values.
   * - ``0x000A``
     - ``OCCASION``
     - RW
     - 0
     - [31:0] ``OCCASION_AT``, [63:32] ``OCCASION_PERIOD`` in samples (0 for a single occasion), read by the tracker
       only at the points that `Tracking`_ gives
   * - ``0x000B``
     - ``TRACK_DELAY``
     - RO
     - 0
     - [49:40] ``DELAY_INT``, [39:0] ``DELAY_FRAC``, the tracked delay in samples
   * - ``0x000C``
     - ``TRACK_RATE``
     - RO
     - 0
     - [39:0] ``RATE``, signed, in 2\ :sup:`-40` samples per ``clk_half`` cycle, from -2\ :sup:`30` to
       2\ :sup:`30` - 1, where the loop saturates, so the tracked delay moves by at most 1/1024 sample a ``clk_half``
       cycle
   * - ``0x000D``
     - ``TRACK_DISC``
     - RO
     - 0
     - [31:0] last discriminator output ``D``, signed; [63:32] prompt power shifted right by ``DISC_SHIFT``, saturated
   * - ``0x000E``
     - ``BASELINE``
     - RW
     - 0
     - [31:0] expected direct-path delay, signed, in 2\ :sup:`-8` samples
   * - ``0x000F``
     - ``RANGE_SCALE``
     - RW
     - ``16'h1384``
     - [15:0] metres per sample in 2\ :sup:`-12` m, unsigned
   * - ``0x0010``
     - ``TAG``
     - RO
     - 0
     - The tag in force
   * - ``0x1000`` + *L*
     - ``PROFILE``
     - RO
     -
     - Delay profile entry of lag *L*, 0 to 511: [31:0] entry; [63] ``BUSY``, set with a zero entry while a search runs
   * - ``0x2000`` + *w*
     - ``REPLICA0``
     - WO
     -
     - Word *w*, 0 to 255, of the SSB replica; reads return zero
   * - ``0x2100`` + *w*
     - ``REPLICA1``
     - WO
     -
     - Word *w*, 0 to 255, of the PRS replica; reads return zero

A replica word holds 32 chips. Chip *j* of the word is bits 2\ *j* + 1 : 2\ *j*. Bit 2\ *j* is the sign of its
in-phase part and bit 2\ *j* + 1 the sign of its quadrature part, where 0 stands for +1 and 1 for -1. A replica is 2,048
chips long and starts at word ``REPLICA_BASE`` of the replica that ``REPLICA_SELECT`` names, so chip *n* is chip *n* mod 32
of word ``REPLICA_BASE`` + *n* / 32.

``PROFILE`` entries above the ``LAST_LAG`` of the last search keep what they held before it. After power-up they are
undefined until a search has written them. After a search that ``rst_qtr_n`` aborts, the entries up to its ``LAST_LAG``
are undefined until a search writes them. After one that ``rst_core_n`` aborts, each of them holds its old value or the
aborted search's.

In ``STATUS``, ``CAPTURE_ARMED`` is set from the arm to the first captured sample, and ``CAPTURING`` from there to the
last. An arm refused because a search runs never shows in ``CAPTURE_ARMED`` and leaves ``WINDOW_VALID`` as it was.
``CORE_IN_RESET`` and ``HALF_IN_RESET`` follow the application and the release of their domain's reset within 4
``clk_qtr`` cycles.

Capture and search
------------------

Writing ``CAPTURE_ARM`` arms a capture and clears ``WINDOW_VALID``. The capture starts with the sample whose count equals
``CAPTURE_AT`` and takes that sample and the next 2,047 samples of all four beams, quantized to 8 bits as the
specification states. ``WINDOW_VALID`` is then set. No lead between the arm and ``CAPTURE_AT`` is needed, and the first
sample after the arm packet can be the first one captured. Arming again before the last sample of the capture has
arrived restarts it, and it waits for ``CAPTURE_AT`` again. ``WINDOW_VALID`` then stays clear until the new capture
ends, the old capture starts no automatic search, and nothing is counted. ``CAPTURE_AT`` is compared as it stands, so a
write of it after the arm moves the start. ``WINDOW_VALID`` is set, and a ``SEARCH_START`` is taken, from the second
edge after the one at which the ingress pins sample the capture's last sample. A ``SEARCH_START`` sampled at the first
edge after it is refused and counted.

Writing ``SEARCH_START`` while ``WINDOW_VALID`` is set starts a search over lags 0 to ``LAST_LAG``. With ``AUTO_SEARCH``
set, a search also starts by itself when a capture ends. The window is frozen while the search runs. When it ends,
``PEAK`` holds its result, ``PEAK_VALID`` is set and ``SEARCHES`` counts it. A search uses the ``SEARCH_CONFIG``
values in force when it starts. Each sample is quantized with the ``QUANT`` value in force when it is captured or taken
by the tracker. A search takes ``ceil((LAST_LAG + 1) / LANES)`` x 4 passes of 512 ``clk_core``
cycles, plus a tail of fewer than 64 cycles.

Tracking
--------

With ``TRACK_ENABLE`` and ``PEAK_VALID`` set, the tracker loads its delay with ``PEAK_LAG``, clears its rate and waits for
the first occasion at sample count ``OCCASION_AT``. It then tracks the direct path at each occasion, spaced
``OCCASION_PERIOD`` samples apart, and updates the tag after each one. ``OCCASION_AT`` must lie at least 64 samples
after ``SAMPLE_COUNT`` when tracking starts, and each occasion must leave at least 64 samples before the next one
starts (`Occasion length and period`_). Later searches do not move a running tracker. Clearing ``TRACK_ENABLE`` stops
it. ``TRACKING`` clears within 4 cycles of the stop, or, when the stop completes an occasion, within 4 cycles of the
edge at which ``egress_tag`` first shows that occasion's tag. Setting ``TRACK_ENABLE`` again starts from ``PEAK_LAG``
again. A start clears ``RATE`` and ``INTEG``, while ``TRACK_DISC`` and
the tag keep their values until the first occasion. After a single occasion (``OCCASION_PERIOD`` 0), ``TRACKING``
clears and ``TRACK_DELAY`` holds, and tracking starts again only after ``TRACK_ENABLE`` has been cleared and set.
``TRACK_ENABLE`` set and cleared again within 4 cycles can leave tracking started and stopped (``TRACK_DELAY`` at
``PEAK_LAG``, ``RATE`` 0) or not started.

Tracking starts at most 4 ``clk_qtr`` cycles after edge *s*, the latest of these edges:

* the edge at which the ingress pins sample the packet that sets ``TRACK_ENABLE``,
* the first edge at which a ``STATUS`` read sampled there returns ``PEAK_VALID`` set,
* after a ``clk_half`` reset, the last ``clk_qtr`` edge not after the ``clk_half`` edge that first samples
  ``rst_half_n`` high,
* after a stop that completes an occasion, the edge at which ``egress_tag`` first shows that occasion's tag.

A ``clk_half`` reset stops tracking and clears the tag, but the registers keep their values. If ``TRACK_ENABLE`` and
``PEAK_VALID`` are still set when it ends, tracking starts again by itself from ``PEAK_LAG``, and that start reads the
registers like any other. ``OCCASION_AT`` must then lie at least 64 samples after ``SAMPLE_COUNT`` at edge *s*.
Otherwise the first occasion reads samples that have already left the tracker, and its results and tag are
undefined. Software must therefore either write a new ``OCCASION_AT`` during the reset or clear ``TRACK_ENABLE``
before the reset ends and set it again later.

An occasion's samples are the ones that its interpolations read (Interpolation in the Akialoa-TSU specification), and
its last sample is the last of them. Each occasion takes all its samples from one beam, and its tag names that beam in
``BEAM``. The tracker reads its registers at two kinds of point: when tracking starts, and at the end of each
occasion, just before it updates that occasion's tag or, for an occasion that a ``rst_core_n`` reset drops, where it
drops it (`Resets`_). A point reads all the registers below at one moment, so it takes
a write whole, together with every earlier write.

.. list-table::
   :header-rows: 1

   * - Register
     - Read at the start
     - Read at the end of occasion *k*
   * - ``TRACK_BEAM``
     - beam of occasion 1
     - beam of occasion *k* + 1
   * - ``INTEG_LEN``
     - length of occasion 1
     - length of occasion *k* + 1
   * - ``OCCASION_AT``
     - start of occasion 1
     - not read
   * - ``OCCASION_PERIOD``
     - not read
     - samples from the start of occasion *k* to that of occasion *k* + 1
   * - ``REPLICA_SELECT``, ``REPLICA_BASE``
     - replica of occasion 1
     - replica of occasion *k* + 1

A write of ``TRACK_BEAM`` therefore never changes the beam of an occasion that is taking samples. It takes effect with
the first occasion that starts after the next point, so a write between the end of one occasion and the start of the
next is read at the end of that next occasion and takes effect one occasion later. A write of ``INTEG_LEN``,
``OCCASION_PERIOD``, ``REPLICA_SELECT`` or ``REPLICA_BASE`` likewise never changes the occasion that is taking samples.

The end of occasion *k* lies after its last sample has been sampled at the ingress pins and before the receiver first
samples its tag. Close to a point, it is free which of two points reads a write, within the windows that the table
gives. The table lists the cases in time order, occasions are numbered from 1, and a packet is placed by the
``clk_qtr`` edge at which the ingress pins sample it.

.. list-table::
   :header-rows: 1

   * - Write sampled
     - Read at
   * - before edge *s*
     - the start
   * - from edge *s* up to 4 cycles after it
     - the start or the end of occasion 1, which one is free
   * - after the window above it and before the last sample of occasion *k*
     - the end of occasion *k*
   * - from the last sample of occasion *k* up to the edge before the receiver first samples the tag of occasion *k*
     - the end of occasion *k* or of occasion *k* + 1, which one is free

For an occasion that a ``rst_core_n`` reset drops, the windows are those given in `Resets`_.

A write made while ``TRACK_ENABLE`` is set and ``PEAK_VALID`` is still clear comes before edge *s*, so the start reads
it. So does a write made during a ``clk_half`` reset at whose end tracking starts again.

An occasion completes whole or not at all. A packet that clears ``TRACK_ENABLE`` stops the tracker, and so does a
``clk_qtr`` reset, which clears it too. A stop sampled from the last sample of occasion *k* up to the edge before the
receiver first samples the tag of occasion *k* either completes occasion *k* or drops it, and which one is free. A
``rst_core_n`` reset that holds a replica read past the chip that needs it drops the occasion too (`Resets`_). A
completed occasion updates its tag, ``TRACK_DISC`` and ``TRACK_RATE``, and a dropped one leaves all three as they were.

Occasion length and period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64-sample rule holds for each occasion with its own values. The ``OCCASION_PERIOD`` read at the end of occasion *k*
must be at least the length of occasion *k* plus 64, where that length is the ``INTEG_LEN`` read one point earlier.
Register values that meet ``OCCASION_PERIOD`` >= ``INTEG_LEN`` + 64 at every moment do not ensure this, because the two
writes can fall on either side of a point. An occasion that breaks the rule may take samples of two beams, or samples
that have already left the tracker, and its results and tag are undefined. While tracking, the two values are changed
as follows.

.. list-table::
   :header-rows: 1

   * - Change
     - Order
   * - Longer ``INTEG_LEN``
     - ``OCCASION_PERIOD`` must already be at least the new ``INTEG_LEN`` + 64. If it is not, it is written first,
       and ``INTEG_LEN`` in a later packet.
   * - Shorter ``OCCASION_PERIOD``
     - ``INTEG_LEN`` must already be at most the new ``OCCASION_PERIOD`` - 64. The new ``OCCASION_PERIOD`` is written
       no earlier than the second tag update after the last write of ``INTEG_LEN``.
   * - Shorter ``INTEG_LEN``, or longer ``OCCASION_PERIOD``
     - At any time.

Both can also be changed while tracking is stopped, since the start reads ``INTEG_LEN`` and the first end reads
``OCCASION_PERIOD``.

Tag
---

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - ``SEQUENCE``, occasions completed since tracking started, modulo 256
   * - 55
     - ``VALID``, set once an occasion has completed
   * - 54:32
     - ``CORRECTION``, the tracked delay minus ``BASELINE``, signed, in 2\ :sup:`-8` samples, saturated
   * - 31:29
     - Zero
   * - 28
     - ``SATURATED``, set when the tracked delay minus ``BASELINE`` lay above 0x3FFFFF or below -0x400000, so that
       ``CORRECTION`` holds its rail value rather than the difference
   * - 27:26
     - ``BEAM``, the beam whose samples the occasion took
   * - 25:0
     - ``RANGE``, the tracked delay times ``RANGE_SCALE``, in 2\ :sup:`-12` m. It needs 26 bits (an 18-bit delay times a
       16-bit scale, shifted right by 8).

The tag changes only between two egress words. A new tag is in force at the egress pins at most 64 ``clk_qtr`` cycles
after the ingress pins have sampled sample *p* + 3 of its occasion's last chip (Interpolation in the Akialoa-TSU
specification). With mu below 512 that is the sample after the occasion's last sample, so when idle words or packets
follow the last sample the tag waits for the next sample. ``egress_tag`` is zero until the first
occasion has completed. With ``SATURATED`` clear, a ``CORRECTION`` of 0x3FFFFF or -0x400000 is the true difference.
``SATURATED`` is loaded and cleared with the rest of the tag, so it changes only at the egress edge at which the other
fields take a new tag, and it is zero from a ``clk_half`` reset until the first occasion after it. Release 2.0 has
version 2 in ``ID`` and tag bit 28 at zero, and release 1.5 has version 1 and tag bits 31:26 at zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CAPTURE_ARM`` while a search runs
     - Refused and counted in ``CONFLICTS``. The window is not touched.
   * - ``SEARCH_START`` while a search runs, or without ``WINDOW_VALID``
     - Refused and counted in ``CONFLICTS``.
   * - Replica write while a search runs
     - Refused and counted in ``CONFLICTS``.
   * - Replica write while the tracker reads the same replica
     - Performed. Whether the tracker's next read of that word sees the old or the new word is free.
   * - Tracker read and replica shifter read on one replica macro
     - The shifter has priority. The tracker's read is served in a free cycle, and its results do not depend on when.
   * - ``PROFILE`` read while a search runs
     - Returns ``BUSY`` with a zero entry.
   * - ``PROFILE`` read while ``rst_core_n`` is asserted
     - Returns the entry.
   * - Read against read
     - Served in order, one readback word for each read packet, back to back.
   * - Write and read of one register in successive packets
     - The read returns the written value.
   * - Write of ``SEARCH_CONFIG`` or ``QUANT`` during a search
     - Written at once. The running search keeps the ``SEARCH_CONFIG`` values it started with, and its window is
       already quantized.
   * - Write of ``TRACK_BEAM`` while an occasion takes its samples
     - Written at once. The occasion keeps its beam, and its tag names that beam. The write is read at the end of the
       occasion and takes effect with the next one. A write from the occasion's last sample on falls in the window of
       `Tracking`_ where the point that reads it is free.
   * - Write of ``TRACK_CONFIG`` or ``OCCASION`` while ``TRACK_ENABLE`` is set and ``PEAK_VALID`` clear
     - Written at once. Tracking starts once a search sets ``PEAK_VALID``, and that start reads the write.
   * - Write of ``INTEG_LEN`` or ``OCCASION_PERIOD`` while tracking
     - Written at once. The value is read at the end of an occasion and serves the next one. Only the orders of
       `Occasion length and period`_ keep every occasion valid.
   * - Write of a tracker or tag register while ``rst_half_n`` is asserted
     - Written. The registers sit in the ``clk_qtr`` domain, and the tracker uses them when it leaves reset. With
       ``TRACK_ENABLE`` and ``PEAK_VALID`` set, tracking starts again at the end of the reset and reads them there.
   * - ``SEARCH_START``, ``CAPTURE_ARM`` with ``AUTO_SEARCH``, or a replica write while ``rst_core_n`` is asserted
     - A search start and a replica write are refused and counted in ``CONFLICTS``. A capture proceeds. Its automatic
       search is refused and counted only if the core is still in reset when the capture ends, and starts otherwise.
       A replica write whose packet comes just before the reset begins is either performed or refused and counted.
   * - ``CAPTURE_ARM`` within 4 cycles after a capture's last sample, with ``AUTO_SEARCH`` set
     - Either the arm is taken and the automatic search refused and counted, or the arm is refused and counted. Which
       one is free.
   * - ``SEARCH_CONFIG`` write within 4 cycles after a capture's last sample, with ``AUTO_SEARCH`` set
     - Written. It may or may not apply to the automatic search.
   * - Replica write within 4 cycles after a capture's last sample, with ``AUTO_SEARCH`` set
     - Performed before the automatic search starts, or refused and counted. Which one is free.
   * - ``AUTO_SEARCH`` write within 2 cycles after a capture's last sample
     - It may or may not apply to that capture.
   * - Any packet or sample while ``rst_qtr_n`` is asserted
     - Dropped. Nothing is counted, and ``egress_valid`` and ``egress_rvalid`` stay low.

A search runs until the edge at which ``SEARCH_BUSY`` falls. A request sampled before the first ``STATUS`` read that
shows it low can therefore be refused as one made during the search, also where a ``div_sync`` pulse delays that edge.

Resets
------

Each reset is asynchronous at its pin, synchronized in its own domain and applied synchronously. Only control state is
reset. The reset of one domain leaves the other two running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 ``clk_core`` rising edges
     - Aborts a search (``PEAK`` keeps the last completed result), holds tracker replica reads until it ends (an
       occasion that a held read makes late is dropped, see below), releases the window: ``WINDOW_VALID`` stays set
       and the window can be searched again.
   * - ``rst_half_n``
     - 8 ``clk_half`` rising edges
     - Stops tracking and clears the tracker and the tag. ``egress_tag`` becomes zero. With ``TRACK_ENABLE`` and
       ``PEAK_VALID`` still set, tracking starts again when the reset ends (`Tracking`_).
   * - ``rst_qtr_n``
     - 8 ``clk_qtr`` rising edges
     - Clears configuration, counters, the sample count, capture, ``PEAK``, ``PEAK_VALID`` and readback. Aborts a
       search, and refuses a new capture until the aborted search has stopped. Samples and packets are dropped and egress outputs are zero.

A reset pin is sampled on its own clock's rising edges. The first edge that samples it low starts the reset. The block
accepts samples and packets again from the fourth ``clk_qtr`` edge after the edge that first samples ``rst_qtr_n`` high,
and the other domains act on transfers from the fourth edge of their own clock after their reset is sampled high. The
minimum lengths cover the synchronizer, the reset fan-out, the clock gates' latch and every handshake that must clear.

A tracker replica read that meets a ``rst_core_n`` reset waits and is served when the reset ends. The tracker fetches
each replica word at least 32 chips before it uses it, so a reset of at most 64 ``clk_core`` edges delays no occasion
and every tag keeps the timing that `Tag`_ gives. A longer reset can hold a read past the chip that needs it, while
that chip's samples leave the tracker. The tracker then drops the occasion whole: it gives no tag, ``SEQUENCE`` does
not count it, and the tag, ``TRACK_DISC`` and ``TRACK_RATE`` keep the values of the last completed occasion. Tracking
goes on by itself. Once the held reads have been served after the reset, the tracker moves to the next occasion, and
that edge is the dropped occasion's end, the point that reads the next occasion's registers (`Tracking`_). The
tracker leaves a dropped occasion at most 8 cycles after the first ``clk_core`` edge that samples ``rst_core_n`` high,
and leaves each further dropped occasion at most 4 cycles after the one before. A write sampled during the reset is
read at the dropped occasion's end. One sampled from the end of the reset up to that edge is read there or at the next
point, and which one is free. A later write is read at the next point. A next occasion whose first sample comes before
that edge is dropped in the same way, after one more replica read. One whose first sample is among the 4 samples that
follow the edge may or may not be dropped, and which one is free. A later one completes. The tracked delay keeps
moving at the ``RATE`` in force throughout. A single occasion (``OCCASION_PERIOD`` 0) that is
dropped ends tracking as a completed one does, without a tag.
