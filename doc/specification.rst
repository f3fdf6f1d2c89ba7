Akialoa-TSU specification
=========================

Akialoa-TSU is the bistatic direct-path timing synchronizer of a network-sensing gNB baseband SoC. The SoC carries four
instances, one for each four-beam sensing receiver. Each instance passes four receive beams of 16-bit I/Q samples from its
west edge to its east edge at a constant latency, captures a 2,048-sample window of each beam, searches that window for
the neighbor cell's direct path at 1 GHz, tracks the fractional delay of the direct path at 500 MHz, and attaches a 64-bit
timing tag to every sample that leaves. Ports, packets and registers are given in the Akialoa-TSU interface document.

The block is one flat level, ``akialoa_tsu``, in ASAP7, with about 50,000 placed cells and 20 SRAM macros.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Units
   * - ``clk_core``
     - ``clk_core`` pin
     - 1.0 ns
     - correlator, peak search, read ports of the window macros, replica and profile macros
   * - ``clk_half``
     - divide by 2 at the hub
     - 2.0 ns
     - tracker, range tagger
   * - ``clk_qtr``
     - divide by 4 at the hub
     - 4.0 ns
     - ingress, configuration, window writer, write ports of the window macros, egress
   * - ``scan_clk``
     - ``scan_clk`` pin
     - 10.0 ns
     - every scan flop, in scan shift only

Divider
~~~~~~~

``div_sync`` is sampled by a port register on the ``clk_core`` tree. The hub counter is a two-bit counter clocked at the
hub ahead of any tree buffer. ``clk_qtr`` is its bit 1 and ``clk_half`` is the inverse of its bit 0, so with the count
0, 1, 2, 3 both rise when the count steps from 1 to 2 and ``clk_half`` rises again from 3 to 0. The counter's next value is:

.. list-table::
   :header-rows: 1

   * - Condition (registered values)
     - Next count
   * - all three resets asserted and ``div_sync`` sampled high
     - 1
   * - ``div_sync`` sampled high and count is 1
     - 1 (hold)
   * - ``scan_mode`` high
     - unchanged
   * - otherwise
     - count + 1

The load value 1 is the count at which both divided clocks are low, so a hold only stretches a low phase. With
``div_sync`` sampled high, a counter at 2, 3 or 0 runs on to 1 within three edges, which is why a pulse must last four
``clk_core`` cycles. "All three resets asserted" is the AND of the three reset pins, each synchronized in ``clk_core``.

A second counter on the ``clk_core`` tree, the phase counter, has the same next-state function and the same inputs, so it
always holds the same count as the hub counter. ``clk_core`` logic takes its phase only from the phase counter, never from
the hub. An assertion in the testbench checks that the two agree.

Crossings
~~~~~~~~~

Crossings between the functional clocks are plain register-to-register transfers, timed at one ``clk_core`` period with no
exception. To keep simulation and silicon alike, ``clk_core`` logic never launches or captures a crossing on a ``clk_core``
edge at which the other clock also rises. It uses two strobes decoded from the phase counter:

.. list-table::
   :header-rows: 1

   * - Strobe
     - High in the ``clk_core`` cycle with count
     - Registers enabled by it change at
   * - ``qtr_strobe``
     - 3
     - the edge from 3 to 0, two ``clk_core`` cycles after a ``clk_qtr`` rising edge and two before the next
   * - ``half_strobe``
     - 0 or 2
     - the edges from 0 to 1 and from 2 to 3, midway between ``clk_half`` rising edges

A ``clk_core`` register that feeds ``clk_qtr`` logic changes only when ``qtr_strobe`` is high, and a ``clk_core``
register that samples ``clk_qtr`` data loads only when ``qtr_strobe`` is high. ``half_strobe`` does the same for
``clk_half``. Since the hold is at count 1, neither strobe repeats while ``div_sync`` holds the divider, and each fires
exactly once in every divided period. An event crossing from ``clk_core`` is held for one whole period of the slower
clock. In zero-delay simulation a divided clock made by a register rises after the ``clk_core`` registers of the same edge
have updated, and the rule above keeps that from changing what any register captures. Transfers between ``clk_half`` and
``clk_qtr`` launch on their common rising edges and need no strobe, since both clocks come from one register.

Resets
------

Each reset pin drives a two-stage synchronizer in its own domain and a two-stage register fan-out, so a reset is applied
and released four edges of the domain's clock after the pin is sampled. No ASAP7 scan flop has an asynchronous reset, so
every reset is synchronous after the synchronizer. Each clock-gate wrapper ORs its domain's reset into the enable, so a
closed gate still passes the edges that the reset needs. The minimum length of eight edges covers the synchronizer, the
fan-out, the gate's latch and the handshakes between domains.

Status decided in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Akialoa-TSU interface bounds under Configuration packets how soon status that the ``clk_core`` domain decides
settles. The configuration registers a request at the edge after the packet is sampled. The core decides at the next
``qtr_strobe`` and launches ``conflict`` there, the configuration samples it at the next ``clk_qtr`` edge, and counts
the refusal at the edge after, three ``clk_qtr`` edges after the packet. While ``rst_core_n`` holds the core in reset,
the configuration refuses search starts and replica writes itself from the sampled ``core_in_reset``. The core also
refuses a replica write at the ``qtr_strobe`` edge at which its reset begins (``rst_core`` high, ``reset_q`` still low),
because the reset would clear the write before it reaches the macro. ``SEARCH_BUSY`` reads as the sampled
``search_busy`` or ``search_done``, so it stays high through the edge that loads ``PEAK`` and ``PEAK_VALID`` and counts
``SEARCHES``, and falls together with them.

An arm is decided in the configuration, in the cycle after the packet, from ``busy_q``. The core launches
``search_busy`` at the ``qtr_strobe`` before that cycle, and its search state changes only at a ``qtr_strobe`` or in a
core reset, so ``busy_q`` is the state in which the core would judge the arm at its next ``qtr_strobe``. A granted arm
reaches the writer as ``capture_go`` in that cycle, together with the first sample after the packet, and a refused arm
is counted at the next edge. An arm refused by ``busy_q`` stays refused when a core reset begins before that
``qtr_strobe``.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

The lane accumulators have no reset. The first word of a pass replaces the sum instead of adding to it, and synthesis
merges that clear into the adder logic, where an unknown old sum passes through in four-state simulation although any
0 or 1 gives the same result. A four-state gate-level simulation of a search therefore gives unknown ``PROFILE``
entries and an unknown ``PEAK``, and from there an unknown tag. Gate-level simulation of a search starts every flop
from a random 0 or 1, as a flop in silicon does, and the fully four-state run stays a listed miss (Four-state and phase
benches, Cell models).

Window writer
-------------

Quantizer
~~~~~~~~~

Each 16-bit part *x* of a sample becomes ``q(x) = clamp(x >>> s, -127, 127)``, where ``>>>`` is an arithmetic shift (floor
division by 2\ :sup:`s`) and *s* is ``QSHIFT``, limited to 8. The range is symmetric, so negation never overflows.

Window layout
~~~~~~~~~~~~~

Sample *k* (0 to 2,047) of a capture, for beam *b*, goes to window word *w* = *k* / 4 in field *f* = *k* mod 4. The word is
held in window macro 4\ *b* + *w* / 128 at address *w* mod 128. Field *f* is bits 16\ *f* + 15 : 16\ *f*, with the
quantized in-phase part in the low byte and the quadrature part in the high byte. Each sample is written alone, with the
write mask selecting its field.

Correlator and peak search
--------------------------

Correlation
~~~~~~~~~~~

With ``x[m]`` the quantized sample *m* of beam *b* in the window and ``c[n]`` chip *n* of the replica (``cI``, ``cQ`` each
+1 or -1), the correlation at lag *L* is

``C(L) = sum over m = L .. 2047 of x[m] * conj(c[m - L])``

so that ``CI = sum(xI * cI + xQ * cQ)`` and ``CQ = sum(xQ * cI - xI * cQ)``. Each part fits in 21 signed bits.

Profile and peak
~~~~~~~~~~~~~~~~

The power of beam *b* at lag *L* is ``P = CI^2 + CQ^2`` (40 bits unsigned). It is scaled to
``S = min(P >> POWER_SHIFT, 2^32 - 1)``, and the profile entry of lag *L* is ``E(L) = min(S0 + S1 + S2 + S3, 2^32 - 1)``
over the four beams. The search covers lags 0 to ``LAST_LAG``. ``PEAK_POWER`` is the largest ``E(L)`` and ``PEAK_LAG``
the smallest lag at which it occurs.

Passes
~~~~~~

A pass reads the 512 words of one beam, one word per ``clk_core`` cycle, with ``LANES`` lanes at consecutive lags. Lane
*j* of lag group *g* works at lag *g* x ``LANES`` + *j*. Passes run back to back, 512 cycles apart, with beams 0 to 3 of
group 0 first, then group 1, and so on up to group ``ceil((LAST_LAG + 1) / LANES) - 1``. Lanes whose lag is above
``LAST_LAG`` are masked in the last group. Each lane multiplies the four samples of the word by four chips and adds the
results to its I and Q accumulators. At the end of a pass the accumulators are copied out and cleared for the next pass.
The peak search computes each lane's power, adds it to that lane's sum over the four beams, and after the fourth beam
writes the entry to the profile macro of its lag and updates the maximum.

The replica shifter reads one 32-chip word every eight cycles and gives each lane the chips of its own lag. A replica read
port for the tracker is served in the cycles that the shifter leaves free.

Tracker
-------

The tracker works on the samples of one beam, the one in ``beam_q``, taken from the middle pass-through stage and
quantized as in the window writer. It uses the ``QUANT`` value in force when each sample arrives. It keeps the delay ``tau = DELAY_INT + DELAY_FRAC / 2^40`` in samples, a rate ``RATE`` and an integrator
``INTEG``, both 40 bits signed.

Delay NCO
~~~~~~~~~

While tracking, on every ``clk_half`` cycle ``DELAY_FRAC`` takes ``RATE`` in a 40-bit add. A carry out steps ``DELAY_INT``
up by one and a borrow steps it down by one in the same cycle. ``DELAY_INT`` is 10 bits and wraps. A tracked delay that
wraps past 0 or 1023 makes the occasion read samples about 1,024 samples away, so its results and tag are undefined, and
a tracked path must stay within the range.

Interpolation
~~~~~~~~~~~~~

Occasion *k* starts at sample ``O = OCCASION_AT + k * OCCASION_PERIOD``. For chip *n* (0 to ``INTEG_LEN`` - 1) the tracker
takes ``DELAY_INT`` and ``mu = DELAY_FRAC[39:30]`` at the time it processes the chip, and interpolates at sample position
``p + mu / 1024`` with ``p = O + DELAY_INT + n``. Prompt is ``y(p, mu)``. Early is ``y(p, mu - 512)`` when mu is at least
512 and ``y(p - 1, mu + 512)`` otherwise. Late is ``y(p, mu + 512)`` when mu is below 512 and ``y(p + 1, mu - 512)``
otherwise. Early and late are therefore half a sample before and after prompt. The cycle in which chip *n* takes ``DELAY_INT``
and mu is free between the ingress pins' sampling of sample *p* + 3 and that of sample *p* + 16, the window that the
tracker's buffer holds (assertion ``a_window_in_buffer``). A chip that has not been issued by then is late, and its
occasion is dropped (`Dropped occasions`_).

``y(p, mu)`` is a cubic Lagrange interpolation by the Farrow structure over ``a = x[p-1]``, ``b = x[p]``, ``c = x[p+1]``,
``d = x[p+2]``, done for the in-phase and quadrature parts alike and scaled by 6 to stay in integers:

.. code-block:: text

   k3 = -a + 3b - 3c + d
   k2 = 3a - 6b + 3c
   k1 = -2a - 3b + 6c - d
   k0 = 6b
   h2 = ((k3 * mu) >>> 10) + k2
   h1 = ((h2 * mu) >>> 10) + k1
   y  = ((h1 * mu) >>> 10) + k0

Correlation and discriminator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of early, prompt and late is multiplied by ``conj(c[n])`` and summed over the ``INTEG_LEN`` chips of the occasion, as
in the correlator. After the last chip the discriminator gives

``D = sat32((|Late|^2 - |Early|^2) >>> DISC_SHIFT)``

with ``|Z|^2 = ZI^2 + ZQ^2``. D is positive when the direct path arrives later than ``tau``.

Loop filter
~~~~~~~~~~~

After each occasion:

.. code-block:: text

   INTEG = sat31(INTEG + (D <<< KI_SHIFT))      only when KI_ENABLE is set
   RATE  = sat31(INTEG + (D <<< KP_SHIFT))

The loop is of second order: the proportional term moves the delay for one occasion period, and the integral term follows a
steady drift of the delay.

Both are held between -2^30 and 2^30 - 1, sign-extended to 40 bits, so the tracked delay moves by at most 1/1024
sample a ``clk_half`` cycle (1/512 sample a ``clk_qtr`` cycle, about 1/500 sample a sample at 1.0 GHz). That is a
pace that the chips can follow over the longest occasion (`Dropped occasions`_). A loop gain that asks for more
saturates there, and the loop then follows the path at that pace.

An occasion updates ``D``, ``RATE`` and its tag together. A cleared ``TRACK_ENABLE`` stops the tracker at once up to
the issue of an occasion's last chip, before any of them has changed, and from the issue on ``stopping_q`` holds the
stop until the occasion's end, where all three have changed.

Dropped occasions
~~~~~~~~~~~~~~~~~

In the tracker's terms, ``margin`` is the newest sample in the buffer less ``base_q`` + ``DELAY_INT``, where
``base_q`` is *p* + 3 - ``DELAY_INT`` for the next chip. A chip is issued with ``margin`` from 0 to 9: its five taps
start 5 samples below ``base_q`` + ``DELAY_INT``, and the buffer keeps 16 entries, one of which the read stage sees
overwritten. A chip that reaches ``margin`` 10 unissued is late (``chip_late``). Within the interface's rules for
``OCCASION_AT`` and ``OCCASION_PERIOD`` that happens only when its replica word has not come: the tracker requests each word as the one before it is used up, 32 chips ahead, and a
``rst_core_n`` reset holds the request until it ends (`Resets`_ in the Akialoa-TSU interface).

The chips keep pace with the delay because of the bound on ``RATE`` (`Loop filter`_). The first chip of an occasion is
issued at ``margin`` 0, and in each cycle ``margin`` gains a sample, if one arrives, and the delay's fall, and loses the
chip issued. With a sample in every cycle it therefore grows by the fall alone, which is at most 2048 / 512 = 4
samples over an occasion, so ``margin`` stays at 5 or below, one more for the rounding of ``DELAY_INT``. A cycle
without a sample takes one off it, down to 0, and a rising delay only makes the chips wait for their samples. Between
occasions the same bound keeps the fall far below the 38 samples that the beam switch allows (`Beam`_).

A late chip drops its occasion. ``drop_q`` is set, no further chip is issued and no further word is requested. Once no
read is outstanding (``pending_q`` clear), the tracker skips (``skip``). On that edge it empties the replica queue and
does what an occasion end does: the point reads the next occasion's registers (`Beam`_), ``origin_q`` adds
``OCCASION_PERIOD``, and the chip counters and the fetches restart. The squarer, the filter and ``done_q`` do not run,
so ``D``, the prompt power, ``INTEG``, ``RATE`` and the tag keep the values of the last completed occasion, and
``SEQUENCE`` does not count the dropped one. Chips of the dropped occasion still in the chip path reach the sums,
which the next occasion's first chip restarts, and never the squarer, which only a last chip starts. With
``OCCASION_PERIOD`` 0 the skip ends tracking as a single occasion's end does.

On the edge after a skip (``fresh_q``), the next occasion is late as well unless ``margin`` for its first chip is
below -9, so that its window starts more than 4 samples above the newest sample in the buffer. The samples up to 4
above it may have passed the ingress select before the skip set the new ``beam_q`` (two are on their way to the
buffer, `Beam`_). A next occasion whose chips are late for either reason is dropped in the same way, after the read
of its first word, which the tracker requests on that edge.

With one sample for each chip, the discriminator's zero lies at the true delay only where its fractional part is 0 or
0.5. Elsewhere the loop settles up to about 0.15 samples off, for example at 0.156 for a path at 0.3 samples with
linearly interpolated chips. The reference model shows the same offset, so it belongs to the algorithm and not to the
RTL, and the bench checks such a path against the discriminator's zero.

Beam
~~~~

The tracker reads its registers at points, the edge that loads the datapath when tracking starts (``starting_q``), the
edge at which an occasion ends (``occasion_end``, stage 21 after its last chip) and the edge at which a dropped
occasion skips (``skip``, `Dropped occasions`_). On that one edge ``beam_q`` loads
``TRACK_BEAM``, ``last_chip_q`` and ``words_q`` take the length from ``INTEG_LEN``, ``replica_select_q`` and
``replica_base_q`` load ``REPLICA_SELECT`` and ``REPLICA_BASE``, and ``origin_q`` takes ``OCCASION_AT`` at the start
or adds ``OCCASION_PERIOD`` at an end. Each comes straight from the configuration, whose registers change only at
``clk_qtr`` edges, so a point sees every packet up to some edge and none after it. The replica words of the next
occasion are fetched only from the point on. These registers also load in reset, and hold at every other edge.
The ingress selects the tracker's copy of the samples with ``beam_q`` (``occasion_beam``), so the select changes only at
the first ``clk_qtr`` edge after one of these edges. The tag of an occasion takes ``beam_q`` as it was before that
occasion's end, which is the beam that the occasion's samples came from (see ``tsu_range_tagger`` under Pipelines).

The switch at an occasion end never reaches the samples of the occasion that follows. Let *p* be the position of the
last chip of one occasion, with ``DELAY_INT`` = *D*, and *p'* that of the first chip of the next, with ``DELAY_INT`` =
*D'*. The last chip is issued once sample *p* + 3 is in the buffer, while the newest sample is at most *p* + 12 (the
assertion on the buffer window). The occasion ends 21 ``clk_half`` cycles after the issue, in which at most 11 more
samples arrive, so the newest sample in the buffer at the end is at most *p* + 23. Two more samples have already
passed the beam select on their way to the buffer, so the first sample on the new beam is at most *p* + 25. The next
occasion's first chip reads from *p'* - 2 on, and

.. code-block:: text

   p' - 2 - (p + 25) = OCCASION_PERIOD - INTEG_LEN - 26 + (D' - D) >= 38 + (D' - D)

since ``OCCASION_PERIOD`` >= ``INTEG_LEN`` + 64. Both values must belong to the occasion that ends. Its
``INTEG_LEN`` is the one read at the point before it, and its ``OCCASION_PERIOD`` the one read at its own end. Register
values that meet the rule at every moment can still pair an old ``INTEG_LEN`` with a new ``OCCASION_PERIOD`` when the
two writes fall on either side of a point, so the software keeps the order of writes that the Akialoa-TSU interface
gives (Tracking, Occasion length and period).

Every sample of the next occasion then comes from the new beam as long as ``DELAY_INT`` falls by fewer than 38 samples
from one chip to the other. At the shortest period about 130 ``clk_half`` cycles lie between the two chips, so a fall
of 38 samples needs a ``RATE`` below about -0.29 samples a cycle, far beyond the loop filter's bound. Entries written to the
buffer before the switch are not read by the next occasion, since its first chip waits for sample *p'* + 3 and reads
the five entries below it. The first occasion after the start is covered in the same way, since ``OCCASION_AT`` lies
at least 64 samples after the sample count at the start. That includes the start at the end of a ``clk_half`` reset
with ``TRACK_ENABLE`` still set, for which the interface requires a new ``OCCASION_AT`` or a cleared
``TRACK_ENABLE``.

The margins were also measured, with display statements added to a copy of the patched tracker and ingress, in the
``beam_switch`` and ``tracking`` runs of the testbench. The newest sample at an occasion end was *p* + 12 or *p* + 13,
the first sample on the new beam came two after it, and at the shortest period the next occasion's first read lay 50
samples after the newest sample at the end.

Range tagger
------------

At the end of each occasion, with ``t = {DELAY_INT, DELAY_FRAC[39:32]}`` the delay in 2\ :sup:`-8` samples (18 bits,
unsigned), the tag is

.. code-block:: text

   CORRECTION = sat23(t - BASELINE)
   SATURATED  = (t - BASELINE) > 0x3FFFFF or (t - BASELINE) < -0x400000
   RANGE      = (t * RANGE_SCALE) >> 8
   BEAM       = the beam of the occasion
   SEQUENCE   = occasions completed, modulo 256
   VALID      = 1

where ``DELAY_INT`` and ``DELAY_FRAC`` are taken in the cycle that the occasion's last chip is processed, and sat23
clips to the signed 23-bit range of -0x400000 to 0x3FFFFF. The difference is formed in 33 bits, so it never wraps.
``SATURATED`` is set exactly when sat23 changed the difference, so a difference of 0x3FFFFF or -0x400000 leaves it
clear. ``BASELINE`` and ``RANGE_SCALE`` are read when the tag is computed, up to 16 ``clk_half`` cycles after that, so a
write in that window may or may not apply to the occasion's tag. A ``clk_qtr`` reset in that window acts as a write of
the reset values. The tag, ``SATURATED`` included, crosses to ``clk_qtr``
in one transfer and is attached to every egress word from the next word on.

Pipelines
---------

Each table lists the register stages of a unit in the order that data passes them. A stage number counts the clock
edges after a reference that the text names. Registers that only carry a stage's tags along are named with it.

``tsu_clock_gen``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Port
     - ``clk_core``
     - ``div_sync_q``, the sampled ``div_sync``
   * - Hub counter
     - ``clk_core`` at the hub
     - ``count_q``, whose bits make ``clk_half`` and ``clk_qtr``
   * - Phase counter
     - ``clk_core``
     - ``phase_q``, with ``qtr_strobe`` and ``half_strobe`` registered from its next count
   * - Synchronizer
     - own domain
     - ``stage_q[0]`` and ``stage_q[1]`` of each reset pin, and of ``rst_half_n`` and ``rst_qtr_n`` once more in
       ``clk_core`` for the AND of all three resets
   * - Reset fan-out
     - own domain
     - ``rst_core``, ``rst_half``, ``rst_qtr``. Each unit adds the second fan-out stage, its own ``reset_q``.

Both counters take a sampled ``div_sync`` one edge after the port register. A reset pin sampled at edge *e* reaches
the fan-out register at *e* + 2 and a unit's ``reset_q`` at *e* + 3, and the unit's registers take their reset values
at *e* + 4. The strobes are registered from the next count, so ``qtr_strobe`` is high in the cycle at count 3 without
a decoder in front of the wide enables.

``tsu_ingress``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Pin
     - ``clk_qtr``
     - ``word_q``, ``valid_q``, ``idle_q`` (``ingress_valid`` low) and ``count_q``, the sample count of the word in
       ``word_q``
   * - Middle
     - ``clk_qtr``
     - ``mid_word_q``, ``mid_valid_q``, and the tracker's copy ``track_sample`` (beam ``occasion_beam`` of
       ``word_q``), ``track_sample_valid``, ``track_sample_count`` and ``track_toggle``, which flips every cycle

Packet detection is combinational on ``word_q``, and the configuration registers its result. A word sampled at the
pins at edge *n* is in the middle stage at *n* + 1 and in the egress register at *n* + 2, and the receiver samples it at
*n* + 3. The path takes one word in every ``clk_qtr`` cycle.

``tsu_config``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Decode
     - ``clk_qtr``
     - Writable registers, counters, ``PEAK``, the arm ``arm_q`` and the requests to the core (``search_request``,
       ``replica_write``, ``profile_read``), all from the packet in ``word_q``. ``capture_go`` is ``arm_q`` while
       ``busy_q`` is clear.
   * - Core status
     - ``clk_qtr``
     - ``conflict_q``, ``done_q``, ``busy_q``, ``core_reset_q``
   * - Readback a
     - ``clk_qtr``
     - ``read_a_q``, ``address_a_q``, ``data_a_q``. The last two also give the core the replica write address and
       data and the profile lag.
   * - Readback b
     - ``clk_qtr``
     - ``read_b_q``, ``profile_b_q`` and ``read_data_b_q``, the register that ``address_a_q`` selects
   * - Readback c
     - ``clk_qtr``
     - ``readback_valid`` and ``readback_data``, which takes ``profile_data`` from the core in place of stage b for
       a ``PROFILE`` read

A read packet sampled at edge *n* is in stage a at *n* + 1, b at *n* + 2, c at *n* + 3 and the egress register at
*n* + 4, and its word is sampled at *n* + 5. One read can enter in every cycle. A write takes effect at *n* + 1, so a
read in the next packet sees it. A ``PROFILE`` read gives the core two ``clk_qtr`` periods, from ``profile_read`` at
*n* + 1 to stage c at *n* + 3.

``tsu_window_writer``
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Capture control
     - ``clk_qtr``
     - ``capture_armed``, ``capturing``, ``window_valid``, ``capture_done`` and ``index_q``, the sample index
   * - Write
     - ``clk_qtr``, gated
     - ``write_part_q`` (the macro of each beam), ``write_last_q``, ``write_address_q``, ``write_field_q`` and the
       four quantized samples ``write_sample_q``. The gate is open while samples are taken or a write is pending.
   * - Macro
     - ``clk_qtr`` (``wclk``)
     - The window word, under the field mask

A sample in the ingress stage at edge *n* is quantized into the write stage at *n* + 1 and written into the macros at
*n* + 2, the edge at which the last sample also sets ``window_valid`` and ``capture_done``. The writer takes one sample
of each beam in every ``clk_qtr`` cycle. ``capture_go`` comes in the cycle of the first sample after the arm packet,
which is compared with ``capture_at`` in that cycle and written as sample 0 when it matches. A capture in progress takes
no sample from that cycle on, so it neither sets ``window_valid`` nor raises ``capture_done``.

``tsu_correlator``
~~~~~~~~~~~~~~~~~~

Stages are counted from the edge that loads word *w* of a pass into the sequencer, stage 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Clock
     - Registered
   * - 0
     - ``clk_core``
     - Sequencer: ``running_q``, ``word_q``, ``beam_q``, ``base_q``, ``chip_q``, ``last_group_q``
   * - 1
     - ``clk_core``
     - Window read enable and address ``ren_q``, ``raddr_q``, with the word tags ``valid_d1``, ``part_d1``,
       ``beam_d``, ``first_d``, ``last_d``
   * - 2
     - ``clk_core``
     - Read register of the window macro, and ``part_select_q`` of the beam being read
   * - 3
     - ``clk_core``
     - ``capture_q``, one beside each beam's block, taking the word of the selected macro
   * - 4
     - ``clk_core``
     - ``broadcast_q``, the first broadcast stage, taking the beam of the pass
   * - 5
     - ``clk_core``, group gate
     - ``sum_q`` and ``diff_q``, the second broadcast stage: one copy of the four sample sums and differences for each
       group of four lanes
   * - 6
     - ``clk_core``, group gate
     - ``word_i``, ``word_q`` in each lane, the four products of the word and their carries added
   * - 7
     - ``clk_core``, group gate
     - ``accum_i``, ``accum_q``, and ``result_i``, ``result_q`` at the pass end

The replica shifter runs alongside, from the same stage 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Clock
     - Registered
   * - 1
     - ``clk_core``
     - Replica macro ``ce_q``, ``we_q``, ``address_q``, with ``need_d``, ``offset_d`` and ``chip_valid_d``
   * - 2
     - ``clk_core``
     - Read register of the replica macro
   * - 3
     - ``clk_core``
     - ``head_q``, the newest replica word, and ``head_prev_q``, the last three chips of the word before
   * - 4
     - ``clk_core``
     - ``group_q``, the four chips of the newest group, each with a valid bit
   * - 5
     - ``clk_core``, group gate
     - ``chip_line``. Its four head entries take ``group_q`` and every other entry the one four places before it, so
       the line moves four chips with every word.

Word *w* is added into the accumulators at stage 7. One word of four samples enters in every ``clk_core`` cycle, so a
pass takes 512 cycles and passes follow back to back. The lanes do not clear their accumulators. The first word of a
pass replaces the sum instead of adding to it, and the last word copies the sum into the result chain, which shifts
one lane toward lane 0 in every cycle. After the last word of a pass, lane *j* leaves the chain at stage 7 + *j* with
``lane_result_valid``, ``lane_result_lag``, ``lane_result_beam`` and ``lane_result_final``, during the next pass.

The replica macro ports serve the shifter first, then a replica write, then a tracker read.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Clock
     - Registered
   * - Request
     - ``clk_core`` on ``half_strobe``
     - ``track_pending_q``, ``track_word_q``, ``track_select_q`` from the tracker
   * - Write request
     - ``clk_core`` on ``qtr_strobe``
     - ``write_pending_q``, ``write_select_q``, ``write_word_q``, ``replica_wdata`` from the configuration
   * - Port
     - ``clk_core``
     - ``ce_q``, ``we_q``, ``address_q``, in a cycle that the shifter leaves free
   * - Macro
     - ``clk_core``
     - Read register of the replica macro
   * - Reply
     - ``clk_core``
     - ``track_data_q``, ``track_ready_q``
   * - Launch
     - ``clk_core`` on ``half_strobe``
     - ``replica_read_valid``, ``replica_read_data`` to the tracker

With the macro free, a tracker request launched at a ``clk_half`` edge is taken one ``clk_core`` cycle later, and the
reply is captured at the third ``clk_half`` edge after the request. The tracker waits for every reply, so a core reset
only keeps a request from the port. ``track_pending_q`` and the reply stages have no core reset, and a request taken
before or during the reset is served when it ends. The tracker's own reset, sampled on ``half_strobe`` as
``half_in_reset``, clears ``track_pending_q``. The status for the configuration, ``conflict``, ``search_done``,
``search_busy``, ``core_in_reset``, ``profile_data_valid`` and ``profile_data``, is registered on ``qtr_strobe``, and
``peak_lag`` and ``peak_power`` load on the same edge as ``search_done``.

``tsu_peak_search``
~~~~~~~~~~~~~~~~~~~

Stages are counted from the cycle in which a lane's result is at lane 0 of the chain, stage 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Clock
     - Registered
   * - 1
     - ``clk_core``, gated
     - Squarer 1: the magnitudes of I and Q, with the tags ``valid_d``, ``final_d``, ``entry_d``, ``beam0_d``,
       ``lag_d`` on the free-running clock
   * - 2
     - ``clk_core``, gated
     - Squarer 2: six 10 by 5 bit partial products of each part
   * - 3
     - ``clk_core``, gated
     - Squarer 3: high square, cross product, low square
   * - 4
     - ``clk_core``, gated
     - Squarer 4: the square
   * - 5
     - ``clk_core``, gated
     - ``power``, I\ :sup:`2` + Q\ :sup:`2`
   * - 6
     - ``clk_core``, gated
     - ``scaled``, shifted by ``POWER_SHIFT`` and saturated to 32 bits
   * - 7
     - ``clk_core``, gated
     - ``sums``, one for each lane and rotated by one lane per result, and ``total``, 34 bits wide
   * - 8
     - ``clk_core``
     - ``max_power``, ``max_lag`` (gated), profile macro ``profile_ce``, ``profile_we``, ``profile_address``,
       ``profile_wdata``, and ``max_valid`` after the last lane of the search
   * - 9
     - ``clk_core``
     - Profile macro write

The search takes one lane result in every cycle. The entry is saturated to 32 bits between stages 7 and 8. From the
sequencer's last word of a search, the last lane reaches the chain at 6 + ``LANES`` cycles, ``max_valid`` follows 8
cycles later, and ``search_done`` is launched at the next ``qtr_strobe``, between 16 + ``LANES`` and 19 + ``LANES``
cycles after the last word. A ``PROFILE`` read outside a search takes four cycles from the ``qtr_strobe`` edge that
registers ``profile_request``: the macro port at 1, the macro at 2 and ``profile_entry`` at 3, ready for
``profile_data`` at the next ``qtr_strobe`` edge.

``tsu_tracker``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Intake
     - ``clk_half``
     - ``reset_q``, ``track_enable_q``, ``peak_valid_q``, ``peak_lag_q``, ``response_valid_q``, the values that the
       load edge uses
   * - Intake
     - ``clk_half``, gated
     - ``kp_shift_q``, ``ki_shift_q``, ``ki_enable_q``, ``disc_shift_q``, ``quant_shift_q``, ``sample_q``,
       ``sample_valid_q``, ``sample_count_q``, ``toggle_q``, ``response_data_q``
   * - Control
     - ``clk_half``
     - ``tracking_q``, ``starting_q``, ``finished_q``, ``stopping_q``, ``pending_q``, ``request_q`` (the replica
       request) and ``done_q`` (``occasion_done``)
   * - Buffer
     - ``clk_half``, gated
     - 16 entries of quantized I and Q, ``newest_count_q``, ``have_sample_q``, ``toggle_seen_q``. A sample is written
       on the first edge after ``toggle_q`` changes.
   * - Replica queue
     - ``clk_half``, gated
     - ``replica_select_q``, ``replica_base_q``, ``fetch_index_q``, ``replica_word_q``, ``fifo_count_q``, ``slot0_q``,
       ``slot1_q``
   * - NCO
     - ``clk_half``, gated
     - ``delay_q``, ``DELAY_INT`` and ``DELAY_FRAC``, which takes ``RATE`` on every edge

The chip path counts stages from the cycle in which a chip is issued, stage 0. The chip's in-phase part passes one
stage ahead of its quadrature part.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Stage
     - Clock
     - Registered
   * - 0
     - ``clk_half``, gated
     - Issue control: ``chips_active_q``, ``chip_index_q``, ``origin_q``, ``base_q``, and ``drop_q`` and ``fresh_q``
       of a dropped occasion
   * - 1
     - ``clk_half``, gated
     - Issue stage: ``issue_valid_q``, ``window_q``, ``mu_issue_q``, ``chip_issue_q``, ``first_issue_q``,
       ``last_issue_q``, and ``occasion_delay_q`` for the last chip
   * - 2, 3
     - ``clk_half``, gated
     - Buffer read: ``taps_q``, the five taps of one part, with ``read_valid_q``, ``read_part_q``, ``mu_read_q``
   * - 3 to 6
     - ``clk_half``, gated
     - Farrow, in each of early, prompt and late: coefficients with mu, ``h2_q``, ``h1_q``, ``y_q``
   * - 7, 8
     - ``clk_half``, gated
     - Correlators: ``sum_i_q``, ``sum_q_q`` of early, prompt and late, one add for each part

After the last chip, stages continue from the same stage 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Stage
     - Clock
     - Registered
   * - 8 to 13
     - ``clk_half``, gated
     - ``post_step_q``, the step of the shared squarer
   * - 9 to 14
     - ``clk_half``, gated
     - ``operand_q``: late I and Q, early I and Q, prompt I and Q
   * - 10 to 16
     - ``clk_half``, gated
     - Squarer: partial products, then the square, each operand two stages behind ``operand_q``
   * - 12 to 17
     - ``clk_half``, gated
     - ``disc_sum_q`` at 12 to 15, ``power_sum_q`` at 16 and 17
   * - 18
     - ``clk_half``, gated
     - Discriminator: ``disc_q`` (``D``), ``prompt_power_q``
   * - 19
     - ``clk_half``, gated
     - Loop filter: ``term_q`` = ``D <<< KI_SHIFT``, and ``done_q``
   * - 20
     - ``clk_half``, gated
     - ``integ_q`` (``INTEG``), ``term_q`` = ``D <<< KP_SHIFT``
   * - 21
     - ``clk_half``, gated
     - ``rate_q`` (``RATE``), and the point that reads the next occasion's registers: ``beam_q``, ``last_chip_q``,
       ``words_q``, ``replica_select_q``, ``replica_base_q``. The next occasion's ``origin_q``, chip counters and
       replica fetches restart on the same edge. A dropped occasion reaches this point at its skip instead, with no
       stage after its last issued chip.

A chip passes the interpolators as its in-phase part and then its quadrature part, so the tracker issues a chip in
at most every second ``clk_half`` cycle, one for each ``clk_qtr`` cycle, which keeps pace with the samples. A chip is
issued only once sample *p* + 3 is in the buffer and its replica word is queued. After the last chip of an occasion
the discriminator is registered at stage 18 and ``RATE`` and the tag at stage 21.

``tsu_range_tagger``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Intake
     - ``clk_half``
     - ``reset_q``, ``baseline_q``, ``range_scale_q``
   * - Fields
     - ``clk_half``
     - ``difference_q`` (the delay minus ``BASELINE``), ``range_q``, ``fields_valid_q``, ``sequence_q``, loaded
       with ``occasion_done``
   * - Tag
     - ``clk_half``
     - ``tag_q``, with ``CORRECTION`` saturated between the two stages, ``SATURATED`` from the same comparisons and
       ``BEAM`` from ``occasion_beam``

The tag follows ``occasion_done`` by two ``clk_half`` edges, at the tracker's stage 21, together with ``RATE``.
``occasion_done`` rises with ``filter_valid_q[2]``, and ``tag_q`` loads on the edge at which ``fields_valid_q``, the
``occasion_done`` of one edge before, is high. That is the edge on which ``occasion_end`` (``filter_valid_q[3]``) loads
``beam_q`` with the beam of the next occasion, so the tag takes the beam of the occasion that has just ended.

``tsu_egress``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Clock
     - Registered
   * - Output
     - ``clk_qtr``
     - ``egress_valid``, ``egress_data`` from the middle stage, ``egress_rvalid``, ``egress_rdata`` from readback
       stage c, ``egress_tag`` from the tagger, and ``reset_q``

The egress registers take one word in every ``clk_qtr`` cycle. ``egress_tag`` takes a new tag at the first
``clk_qtr`` edge after ``tag_q`` changes.

Unit interfaces
---------------

The units exchange the signals below, named as in ``akialoa_tsu``. A signal in the clock of both units is a plain
register transfer. A signal between ``clk_core`` and a divided clock follows ``qtr_strobe`` or ``half_strobe``, so
the ``clk_core`` side launches and captures it only as `Crossings`_ gives. A signal between ``clk_half`` and
``clk_qtr`` follows the common edge. ``clk_qtr`` launches only at rising edges that it shares with ``clk_half``,
``clk_half`` may launch at any of its edges, and the capturing clock takes the value at its next rising edge, at
least one ``clk_half`` period later.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - Units
     - Signals
     - Clock
     - Rule
   * - Ingress to configuration
     - ``packet_valid``, ``packet_error``, ``packet_word``, ``count_q``
     - ``clk_qtr``
     - same clock
   * - Ingress to window writer
     - ``word_q``, ``valid_q``, ``count_q``
     - ``clk_qtr``
     - same clock
   * - Ingress to egress
     - ``mid_word_q``, ``mid_valid_q``
     - ``clk_qtr``
     - same clock
   * - Ingress to tracker
     - ``track_sample``, ``track_sample_valid``, ``track_sample_count``, ``track_toggle``
     - ``clk_qtr`` to ``clk_half``
     - common edge
   * - Tracker to ingress
     - ``occasion_beam``
     - ``clk_half`` to ``clk_qtr``
     - common edge
   * - Configuration and window writer
     - ``quant_shift``, ``capture_at``, ``capture_go`` to the writer. ``capture_armed``, ``capturing``,
       ``window_valid``, ``capture_done`` back.
     - ``clk_qtr``
     - same clock
   * - Configuration to correlator
     - ``search_request``, ``replica_write``, ``replica_write_address``, ``replica_write_data``,
       ``profile_read``, ``profile_read_lag``, ``last_lag``, ``power_shift``, ``replica_select``, ``replica_base``,
       ``qtr_in_reset``
     - ``clk_qtr`` to ``clk_core``
     - ``qtr_strobe``
   * - Correlator to configuration
     - ``conflict``, ``search_done``, ``search_lag``, ``search_power``, ``search_busy``,
       ``core_in_reset``, ``profile_data``, ``profile_data_valid``
     - ``clk_core`` to ``clk_qtr``
     - ``qtr_strobe``
   * - Configuration to tracker
     - ``track_enable``, ``integ_len``, ``kp_shift``, ``ki_shift``, ``ki_enable``, ``disc_shift``, ``occasion_at``,
       ``occasion_period``, ``quant_shift``, ``peak_lag``, ``peak_valid``, ``replica_select``, ``replica_base``,
       ``track_beam``
     - ``clk_qtr`` to ``clk_half``
     - common edge
   * - Tracker to configuration
     - ``delay_int``, ``delay_frac``, ``rate``, ``disc``, ``prompt_power``, ``tracking``, ``half_in_reset``
     - ``clk_half`` to ``clk_qtr``
     - common edge
   * - Configuration and range tagger
     - ``baseline``, ``range_scale`` to the tagger. ``tag``, ``tag_valid`` back.
     - ``clk_qtr`` and ``clk_half``
     - common edge
   * - Configuration to egress
     - ``readback_valid``, ``readback_data``
     - ``clk_qtr``
     - same clock
   * - Range tagger to egress
     - ``tag``
     - ``clk_half`` to ``clk_qtr``
     - common edge
   * - Tracker to range tagger
     - ``tracking``, ``occasion_done``, ``occasion_delay``, ``occasion_beam``
     - ``clk_half``
     - same clock
   * - Tracker and correlator
     - ``replica_read_request``, ``replica_read_word``, ``replica_read_select``, ``half_in_reset`` to the correlator.
       ``replica_read_data``, ``replica_read_valid`` back.
     - ``clk_half`` and ``clk_core``
     - ``half_strobe``
   * - Correlator and peak search
     - ``search_active``, ``search_start``, ``search_abort``, ``search_last_lag``, ``search_power_shift``,
       ``lane_result_valid``, ``lane_result_lag``, ``lane_result_beam``, ``lane_result_final``, ``lane_result_i``,
       ``lane_result_q``, ``profile_request``, ``profile_request_lag`` to the peak search. ``profile_entry``,
       ``max_valid``, ``max_lag``, ``max_power`` back.
     - ``clk_core``
     - same clock
   * - Window writer to correlator, through the window macros
     - ``window_write_enable``, ``window_write_address``, ``window_write_mask``, ``window_write_data`` on ``wclk``.
       ``window_read_enable``, ``window_read_address``, ``window_read_data`` on ``rclk``.
     - ``clk_qtr`` and ``clk_core``
     - the window lock
   * - Clock generator to all units
     - ``clk_core_root``, ``clk_half_root``, ``clk_qtr_root``, ``rst_core``, ``rst_half``, ``rst_qtr``, and
       ``qtr_strobe``, ``half_strobe`` to the correlator
     - own domain
     - same clock

The window macros carry no timed crossing. The configuration arms a capture only while no search runs, and a search
starts only once ``WINDOW_VALID`` is set, which the writer sets with its last write, so a window word is never read
while it is written. The replica and profile macros are on ``clk_core`` alone.

Floorplan
---------

The outline is a 2:1 rectangle, long west to east, at 52% starting utilization of standard cells and macros over the
core. The first core was sized from the planned areas below and set again from the frozen netlist at the same ratio
and utilization, which gave a die of 228.26 x 114.13 um (26,051 um\ :sup:`2`) with the core at 2.16 um from the west and
east edges and 1.08 um from the south and north edges. The flow settings fix the die and core at these dimensions, so
that synthesis or repair no longer move them, and the limits hold the die area as a goal. A later netlist must start
within one point of 52% of that core (51% to 53%), with and without the spare cells, or the outline is set again. The
floorplan check holds every synthesized netlist to that band, and reports the placed and final utilization without
tap, fill and decap cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
   * - Window macro, ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6
     - 4,494
   * - Replica macro, ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
   * - Profile macro, ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702
   * - Standard cells
     - about 50,000
     -
     - about 6,500
   * - Total
     -
     -
     - 13,101
   * - Core at 52%, 2:1
     -
     - about 224 x 112
     - 25,194

The regions follow the data flow from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - Ingress pins, their registers and hold delay, packet detection, quantizers, window writer control
   * - Window rows
     - The 16 window macros, eight along the north edge and eight along the south edge
   * - Band between the rows
     - Window read pipeline, the two register stages that broadcast the window word, correlator lanes
   * - East end of the band
     - The two replica macros, one above the other, with their pins facing west toward the lanes
   * - Peak search
     - Peak search logic and the two profile macros, east of the replica macros
   * - Tracker
     - Interpolators, correlators, loop filter and delay NCO
   * - East band
     - Range tagger, egress registers, readback, egress pins

Each row of window macros is built of back-to-back pairs, one macro in R0 with its pins to the west and one in MY with
its pins to the east, so that every pin edge faces a 10 um channel. Each beam's four macros form one block of two pairs,
one pair in each row, with beam 0 at the west. A row of eight macros and its five channels is about 117 um long.

The south row leaves a gap of about 20 um at the center of the south edge, kept by a macro blockage. The clock pins, the
``div_sync`` and reset pin registers and the reset synchronizers are placed in the gap, and the common clock trunk runs
through it to the clock hub at the die center.

Every macro has a halo, with room beside its pins for hold buffers. The pass-through bus crosses the macro rows on M6 and
M7. Ingress pins are on the west edge and egress pins on the east edge, each bus in bit order. ``clk_core``, ``div_sync``
and ``scan_clk`` are at the center of the south edge, with the resets and scan ports beside them. The pin order and the
macro placement are written as scripts that find ports and instances by query.

As placed
~~~~~~~~~

The placement at ``LANES`` 8, in the run record Placement at LANES 8, differs from the plan above as follows.

Beams 0 and 1 stand in the north row and beams 2 and 3 in the south row. Each beam is one block of two back-to-back
pairs with a 10 um channel between the pairs, so a row holds two blocks, beam 0 or 2 west of the centre and beam 1 or 3
east of it. The blocks stand either side of the 20 um gap at the centre of the south edge, and the north row keeps the
same columns, so it has a 20 um space at the centre as well. A row is about 107 um long from its first macro to its
last.

The replica and profile macros form two columns east of the band. The replica macros stand one above the other about
the centre line, 10 um east of the rows, and the profile macros in a column of their own 10 um east of the replicas.
The SSB replica and the profile of lags 0 to 255 are north of the centre line.

With the rows centred on the south gap, only about 13 um of core remain east of the profile macros, against about
48 um west of the window rows. The tracker is held to no region, and the placer spreads its registers along the band,
from x = 40 to 220 um, close to the hub on average. The data flow would put it east of the peak search, but its gated
``clk_half`` tree, the largest of the block, then starts about 100 um from the hub. A region east of the profile
macros made ``clk_half``'s mean 29 ps later at the clock tree stage, which every other tree is balanced to, crowded
the east end around the peak search and egress registers, and left global route with overflow. A region east of the
window rows pushed the peak search to the west edge (run record Tracker region).

Clock trees
-----------

The ``clk_core`` pin drives one common trunk north to the clock hub at the die center. The hub holds the ``clk_core``
scan mux, the divider and the scan muxes of the divided clocks, so that all three trees start from one point. The trees
are built from the center with the clock wire estimate on M5, SLVT buffers and BUFx12 at the roots and cluster leaves,
and the trunk is routed at double spacing. Its width stays at the minimum, because the kit's W.3 rules bar a wire width
that is an even multiple of the minimum on M4 to M7. The macros'
clock pins hang on their own domain's register tree rather than on a separate macro tree, so a window macro's ``wclk``
is a ``clk_qtr`` sink and its ``rclk`` a ``clk_core`` sink. Each macro clock pin has a buffer of its own beside the
macro, driven from the net that drives the nearest register leaf buffer, so the pin arrives with that leaf's registers
and its load stays off the register leaves.

After clock tree synthesis, a stage of its own measures the mean sink arrival of each domain at SS, with that corner
alone loaded, and adds BUFx4 delay buffers at the roots of the earlier trees, so that all three reach the mean of the
latest tree within 12 ps. After global route the same stage routes the block again, measures on global-route
parasitics, and adds or removes root buffers. A session with both corners loaded gives a divided clock a latency that
mixes the corners up to the divider, which left the divided clocks of the third routed pass about 40 ps later than the
balance had measured. Insertion is measured from the ``clk_core`` pin to the latest sink with the 5% late derate, so
the divided clocks' insertion includes the divider and its mux.

The hub's two divider flops are ``DFFHQNx3`` SLVT cells and the inverter on the ``clk_qtr`` path an ``INVx4`` SLVT cell,
and the clock gates are ``ICGx3`` SLVT cells. Synthesis maps them to x1 LVT cells, which the flow replaces before the
tree is built.

In shift the three trees start at their scan muxes from ``scan_clk``, without the divider's delay that the balance step
matched on ``clk_core``. A second step, timed with the shift constraints alone, puts buffers on the ``scan_clk`` inputs
of the earlier muxes until the three means meet in shift too, so that paths between the functional domains keep their
hold margin when they run on ``scan_clk`` alone. Hold is then repaired in shift, and after that in ``func`` at FF with
that corner alone loaded. With both corners in one session the timer gives a divided clock the slow corner's latency up
to the divider at the fast corner too, which hides some hold misses and shows others that one corner alone does not;
the clock tree step's own repair, which runs with both corners loaded, therefore repairs setup only.

After global route the flow itself does no repair. The project's stages, one corner a session, repair slew,
capacitance and setup at SS, then hold in shift and in ``func`` at FF, and last slew, capacitance and setup at SS once
more: the hold stages' delay cells are chosen at FF, where their slew and setup at SS are not seen. ``div_sync`` is the
path where both bind: hold at FF needs about 290 ps of data delay, which nine delay cells give (about 31 ps each at FF
and 84 ps at SS), and the setup budget at SS takes nine but not ten. The hold stages' margin adds the tenth, and the
last setup stage takes it out again.

.. list-table::
   :header-rows: 1

   * - Insertion at SS (ps)
     - ``clk_core``
     - ``clk_half``, ``clk_qtr``
   * - Common mean, at most
     - 300
     - 300
   * - Skew, planned (limit 80)
     - 40
     - 50
   * - Latest sink, mean plus half the skew
     - 320
     - 325
   * - Latest sink with the 5% late derate
     - 336
     - 341
   * - Limit
     - 350
     - 420
   * - Margin
     - 14
     - 79

Delay budget by level
~~~~~~~~~~~~~~~~~~~~~

The common mean of 300 ps at SS is divided among the levels of each tree below. The measured column gives the mean
over every sink of each level's cell and wire delay in the third routed pass, with its extracted parasitics and the
late derate, as ``tools/clock_levels.tcl`` reports it. The tree column counts the levels that clock tree synthesis
builds, clock gates included, down to the cluster buffers' inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget, ``clk_core``
     - Budget, divided
     - Third pass, ``clk_core``
     - Third pass, ``clk_half``
     - Third pass, ``clk_qtr``
   * - Pin and trunk to the hub
     - 15
     - 15
     - 14.5
     - 14.5
     - 14.5
   * - Hub: scan mux, and for the divided clocks the divider flop and its mux
     - 25
     - 100
     - 25.4
     - 147.1
     - 152.3
   * - Root balance buffers
     - 75
     - 0
     - 98.3
     - 0
     - 34.3
   * - Tree levels, root buffer to the cluster buffers' inputs
     - 155
     - 155
     - 186.8
     - 202.8
     - 168.0
   * - Cluster buffers and leaf wire
     - 30
     - 30
     - 31.8
     - 32.1
     - 34.8
   * - Mean
     - 300
     - 300
     - 357.1
     - 396.4
     - 404.0

Two levels exceed their budget by most. The divider path of the divided clocks took 147 to 152 ps through x1 LVT flops
and an x1 inverter. The tree levels took 170 to 200 ps in
seven or eight buffer stages of 21 to 34 ps each, plus single wires of up to 30 ps from the last branch buffer to
cluster buffers spread across the die, where the budget allows six stages. The root balance of ``clk_core`` only follows
the divided trees. A macro clock pin's own buffer adds 10 to 45 ps to its leaf's arrival, and a macro pin was the
latest ``clk_core`` sink.

In the final run (run record Final run of the closure flow at commit b247f2f, clock level breakdown) the pin and hub
took 39.7 ps for ``clk_core`` and 129.8 and 145.4 ps for ``clk_half`` and ``clk_qtr`` with SLVT divider cells, the
tree levels 175.5, 197.3 and 166.9 ps, the cluster buffers 31.9, 32.4 and 35.3 ps, and the root balance 150.2, 36.3
and 51.2 ps, for means of 397.4, 395.8 and 398.9 ps.

Only the trunk, about 50 ps of the mean, is common to both clocks of a crossing pair. The derates on the rest of both
clock paths therefore add to the nominal spread.

.. list-table::
   :header-rows: 1

   * - Arrival spread at a crossing pair
     - ps
   * - Half the ``clk_core`` skew
     - 20
   * - Half the divided clocks' skew
     - 25
   * - Left between the means by the balance step
     - 5
   * - Nominal spread, planned
     - 50
   * - Derates, 5% of about 250 ps on each side
     - 25
   * - Spread with derates
     - 75
   * - Limit
     - 80

The clock script reports skew and insertion in each domain and the spread at every crossing register pair, with the
derates applied. The spread of a pair is the larger of two differences: the launch register's late arrival less the
capture register's early arrival, and the capture register's late arrival less the launch register's early arrival.
Each is taken after removing the common path pessimism of its own check, setup for the first and hold for the second,
so the derates add to the nominal spread whichever clock arrives later.

Trees built by the project
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow builds the trees itself in place of the tool's H-trees, so that every sink sits four stages below its hub
mux (``CLOCK_TREE = tool`` keeps the tool's trees, the flow of releases up to 1.4). Each clock gate is placed at the
hub, and the ungated sinks of each domain get a BUFx12 head buffer there in its place. Below it, one BUFx12 trunk
buffer at the hub drives each region over a point-to-point wire, a BUFx16f region driver sits at the centroid of its
four leaves, and a BUFx12 leaf buffer at the centroid of its sinks, about 20 of them. Sinks and leaves are grouped by k-means with a capacity. All are SLVT cells, and a gate that
drives more than two trunks is an ``ICGx5``. A trunk wire that branched to two or three regions took 56 to 67 ps at
global route against 35 to 48 ps on the M5 estimate, which is why each region has a trunk of its own.

A trim stage at SS then evens out each domain's nominal skew. It gives BUFx2 SLVT delay buffers (about 18 ps each) to
the early region drivers, then to the early leaves and macro clock buffers, up to the latest unit of the domain that
has none. It first inserts the first ``clk_core`` root buffer, because the divider flops share the ``clk_core`` mux
and are clocked about 20 ps later while the trees' gates load it directly. The balance stages and the ECO stage's
root balance aim ``clk_core`` 20 ps below the divided clocks' mean, since its insertion limit is 70 ps lower, and the
crossing pairs still had 13 ps to spare at global route with that offset. In trial runs judged at global route the
latest sinks came to 328 to 351 ps for ``clk_core`` and 339 to 374 ps for the divided clocks (run record Clock
insertion, attempt 4).

The trim is made on estimates, and the router can make a branch longer than its global route: in the stopped final
run of commit 4b2bb2c one ``clk_core`` trunk net over a 101 um span was routed over 171 um, 37 um of it on M2 and M3,
and took 53.2 ps against 18.7 ps, which put the delay-buffered sinks below it at 351.1 ps. The ECO stage therefore
begins its clock work with a late step on the routed block's extraction at SS: while a domain's latest sink is later
than its insertion limit less 8 ps, the trim stage's delay buffer nearest that sink comes out and the net that fed it
is routed again. The step judges only sinks whose clock path keeps its wires, since a sink below a net whose wires it
took reads the placement estimate until that net is routed again: 364.9 ps at one spare register in the balance round
of the run of commit e8fe630, and 348.6 ps once routed (run record ECO stage of the repaired RTL). A branch whose delay
buffer came out can therefore end above the limit once routed, since the step does not judge it again. Where the
latest sink is still above that aim with no delay buffer left on its path, a speed step resizes the tree's buffers on
its path, nearest first, each to the one of its next three drive strengths in its own Vt that makes the domain's
latest sink earliest, if that gains at least 0.5 ps and leaves the domain's skew and the worst crossing pair within
their targets (78 and 76 ps) or no worse than before; taking a delay buffer out moves its loads onto the net above it,
which need not make the sink earlier. The leaf skew step then raises the early sinks to within 78 ps of the latest,
without passing it or the late step's aim. A crossing step follows. Where a crossing pair spreads more than 76 ps,
measured in both directions as the clock script measures it, the early register gets a buffer that lifts it to the
floor that its partners set, but never past the ceiling that its other pairs allow, its domain's latest sink or the
late step's aim, so insertion and skew do not grow.
In the final run of commit 7c95a30 the step took seven delay buffers out, and the signed-off database has latest
sinks at 334.7, 335.2 and 336.1 ps and skew of 73.5, 51.9 and 50.6 ps (run record Final run with the project's clock
trees).

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard cell rows
   * - M5
     - Straps that cross every macro and connect to its M4 supply pins, joined to the rails by via stacks
   * - M6, M7
     - Via stacks only, leaving the tracks to signals
   * - M8, M9
     - Mesh that forms the block's supply pins

The static drop on each rail is at most 3% of the SS supply of 0.63 V, which is 18.9 mV. It is judged at SS, at the
power of the workload run with the macro powers below added.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - Window, ``fakeregfile_128x64``
     - 16
     - 2.0
     - 32.0
   * - Replica, ``fakeram_256x64``
     - 2
     - 2.5
     - 5.0
   * - Profile, ``fakeram7_256x32``
     - 2
     - 1.5
     - 3.0
   * - All macros
     - 20
     -
     - 40.0

Spare cells
-----------

The block carries spare cells so that a change after masks are made can be done in metal only, keeping every base
layer and every cell in its place. The spares are placed with the design, timed, stitched and verified with it, and
their mix, number and spacing follow from the one functional change made so far, the beam tag of release 1.6.

Mix
~~~

The beam tag change used six registers, in pairs of one clock at three places (the tracker's beam register on the
gated ``clk_half``, the tagger's tag bits on ``clk_half``, the egress bits on ``clk_qtr``), 28 gates over four units,
and 11 buffers, six for ingress hold and five for slew. At each place it took two registers, three to nine gates of a
few kinds (inverters, NAND, NOR, AND-OR and OR-AND terms, an address decoder) and up to six buffers. A group holds the
registers and most of the gates of one such place, and a place that needs more draws on the other groups within reach.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``SDFHx1``
     - 2 of each clock domain with a register within 30 um of the group
     - Registers, scanned
   * - ``INVx2``
     - 4
     - Inverters, drive
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Two-input terms, AND and OR with an inverter
   * - ``NAND3x1``
     - 1
     - Decoder terms, load enables
   * - ``OAI22x1``
     - 2
     - Select and hold muxes, OR-AND terms
   * - ``AOI22x1``, ``AO22x1``
     - 1 each
     - Select and hold muxes, readback terms
   * - ``XOR2x1``
     - 1
     - Parity, compare, inversion under control
   * - ``BUFx2``
     - 3
     - Hold delay, short nets
   * - ``BUFx4``
     - 1
     - Slew on long nets
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The group's constants 0 and 1

A group has 20 gates, buffers and ties (about 1.9 um\ :sup:`2`) and up to six registers (0.36 um\ :sup:`2` each). The
registers are ``SDFHx1`` because every register of the design is a scan flop of that family, and the gates are LVT of
the smallest drive that met the release 1.6 change, apart from the buffers, which are sized for hold and slew.

The change of release 2.1 took both inverters and the only ``OAI22x1``, ``AO22x1`` and ``BUFx4`` of its main group,
which left 420 of the 6,111 registers without an unused spare of some type within 30 um, most of them short of an
``OAI22x1`` or an ``INVx2`` (Akialoa-TSU design review, finding 43). From release 3.0 each group therefore has four
``INVx2`` and two ``OAI22x1``. That is 1,132 spare cells, 2.18% of the cells after placement, so the share allowed
goes from 2% to 2.5%, and 172 um\ :sup:`2`, 0.69% of the core. Releases up to 2.1 had
two ``INVx2`` and one ``OAI22x1``, 17 gates, buffers and ties (1.63 um\ :sup:`2`).

Count and spacing
~~~~~~~~~~~~~~~~~

Every register of the design must have a spare gate, buffer and tie of each type, and a spare register of its own
clock domain, within 30 um, counted as the sum of the x and y distances between cell centres. Where a macro lies
between the two, the wire climbs over it on M5 to M7, which the macros leave free, or runs round it, and the distance
does not count that detour. At the platform's wire estimate (32 ohm and 0.17 fF per um), 30 um adds 5.2 fF and about
2.5 ps of wire delay. With OpenSTA at SS, that load adds 27 ps to a ``NAND2x1`` and 12 ps to a ``BUFx2``, and the next
gate takes about 3 ps more, so a spare costs about 30 ps for each wire behind a gate and 18 ps behind a buffer. A
spare joined in series, with a wire out and a wire back, costs twice that, about 60 ps behind a gate, so a change at 1
GHz can add a spare register or two gates in series only where the path has that slack.

The groups stand on a staggered lattice over the standard-cell rows: rows of sites 22 um apart, sites 44 um apart in
each row, and every other row shifted by 22 um, which leaves no point of the plane more than 22 um from a site. A site
that falls on a macro or its halo moves to the nearest point of the rows within 11 um or is dropped. The rows are
sampled every 2 um, and each sample point that no site reaches within 22 um gets a site of its own, at the sample
point that reaches the most of the unreached ones, until none is left. The 8 um between 22 and 30 um allow 2 um for
the sampling and the rest for the spread of a group (four rows about 2 um wide) and its legalisation. After placement
629 of the 6,111 registers have one group within 30 um and the rest two to eight, so a place that needs more than one
group holds, such as six hold buffers or four registers of one clock, takes the second group's cells from up to about
50 um away there, or is not supported in metal only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lattice sites in the rows
     - 25
   * - Sites added in the channels and gaps
     - 20
   * - Groups
     - 45
   * - Spare cells
     - 993, 228 of them registers
   * - Share of the placed cells
     - 1% to 2.5%. With the mix of releases up to 2.1, 993 cells, about 1.9% after placement and 1.7% in the final
       database. With the mix of release 3.0, 1,132 cells, 2.18% after placement
   * - Cell area
     - 157 um\ :sup:`2`, 0.63% of the core

The added sites lie in the 10 um channels between window macro pairs, along the replica and profile columns and in
the south gap, which the lattice cannot reach from the band.

Placement
~~~~~~~~~

A script of the flow inserts the groups after global placement and before the scan stitch. It finds the standard-cell
area from the rows, which the floorplan cut around each macro and its halo, and stops on a hard placement blockage,
which it does not handle. The south gap's soft blockage holds registers, so it counts as row area. Each group's cells
are set in four rows centred on its site, the detailed placement legalises them with the design, and they are fixed
in place after it, so that later legalisations leave them where the reach was met.

Connections
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Unused spare
   * - Gate and buffer inputs
     - The group's ``TIELOx1``
   * - Gate and buffer outputs
     - Left unconnected
   * - Register ``D``
     - The group's ``TIEHIx1``
   * - Register ``CLK``
     - The clock net of the nearest register of its domain within 30 um that no clock gate drives, or of the nearest
       gated one where there is none; the tree then gives it a leaf among that register's neighbours
   * - Register ``SI``, ``SE``, ``QN``
     - In a scan chain, stitched with the design's flops of its clock domain

The gates, buffers, tie cells and tie nets are ``dont_touch``, so that timing repair neither removes an unloaded
buffer nor resizes or buffers a spare. The registers are not, because the tree build moves their clock pins onto its
leaves.

A spare register is a sink of its clock's tree from the start, so the tree builds and routes its leaf wire, and a
metal-only change builds no clock wire. Because it hangs on the net of a register near it, its leaf is shared with the
design's own registers and arrives with them, and it takes part in the tree's balance, skew and crossing figures.
Where no ungated register of its domain is within reach, as in most of the tracker and the correlator's lane groups,
the spare is behind the same clock gate as its neighbours and can serve only logic of that gate's enable. A change
that needs an ungated register there, or a gated one where the spare is ungated, uses the spare with a hold mux on
``D`` (the group's ``AO22x1`` and an inverter, since the register has ``QN`` only, with the gate's enable wired from
wherever it runs), which loses the power saving of the gate for that register and adds the mux to its input path.
The kit's scan flops have no reset pin and the design's resets are synchronous, so a spare register that needs a reset
takes its domain's synchronized reset through a spare gate on ``D``, as the egress bits of release 1.6 did with a
``NOR2x1``.

A used gate's inputs that the change does not need go to the group's ``TIEHIx1`` for an AND or NAND term and stay on
the ``TIELOx1`` for an OR or NOR term, or join a used input, so that the term does not settle to a constant. The spare
registers are in the chains, so each chain grows by about 28 flops, and a used spare stays scan-testable in its place.
Its ``D`` leaves the tie for the new logic, which changes nothing in the chain.

A metal-only change may only take pins off the ties, join them to the design's nets, route the changed nets and time
the result. It runs no placement, repair, clock tree or fill command, since any of them adds or moves cells, so a hold
or slew fix in it is made with a spare buffer within reach, and the ``dont_touch`` of the spares it uses is lifted.

Spare report
~~~~~~~~~~~~

The project's spare report runs on the final database in the sign-off. It takes a spare as used when an input has
left its group's ties or its output has a load. For a register only ``D`` counts among the inputs, and a load of
``QN`` counts only beyond its scan link, which is followed through the buffers that hold repair puts on it. A tie is
used when a cell from outside its group hangs on it. Every other spare is unused. The report fails on any of these
items.

``SPARE_TAKEN`` names spare instances that the reach over unused spares treats as used, without changing any other
item, so that a planned change can be judged before it is made. A name that is no spare of the database fails the
report. The sign-off runs the report once more with the 13 cells that release 2.1's change took, which measures the
mix of release 3.0 against the 420 registers that change left short (Akialoa-TSU design review, finding 43).

.. list-table::
   :header-rows: 1

   * - Item
     - Spares
     - Requirement
   * - ``group_mix``
     - All
     - Each group holds the gates, buffers and ties above and two registers of each domain it serves.
   * - ``count``
     - All
     - 1% to 2.5% of the placed cells, tap, fill and decap cells aside.
   * - ``master``
     - All
     - The master that the instance name gives.
   * - ``fixed``
     - All
     - Fixed in place.
   * - ``connections``
     - Unused
     - Tied and connected as in Connections, each register on a clock of the domain in its name and in a scan chain.
   * - ``dont_touch``
     - Unused gates, buffers and ties
     - ``dont_touch`` set.
   * - ``used_connections``
     - Used
     - Every input on a design net or on its own group's ties, and the output loaded. A register has ``D`` on a design
       net and keeps its clock and scan pins as an unused one does.
   * - ``used_dont_touch``
     - Used
     - ``dont_touch`` lifted.
   * - ``reach_`` and the type
     - All
     - Every register of the design within 30 um of a spare of the type.

The ties of a used gate are checked on the cell's function. With each tied pin at its constant, every design net on
the gate's inputs must be able to switch the output. This accepts the rule of Connections and any other tie that keeps
the term live, and it rejects a tie that holds the output constant or masks an input (a ``NAND2x1`` with its unneeded
input on ``TIELOx1``). The report reads one database, so it cannot compare a used spare with the base. A used spare
counts as in place when it is fixed, and a used register's clock and scan pins are checked against its domain and
chain, not against the nets that it had before.

The report lists every used spare with its group, its master and the net on each signal pin, and each group's used and
remaining cells by type. The reach is also given over the unused spares alone, as a figure and not a check, since the
plan promises reach for the base only. It gives the worst distance for each type, the number of registers that have no
unused spare of the type within 30 um, and the number that lack at least one type. A used tie still counts as
remaining, because it can take more loads. The report file holds a table with the distance from every register to
the nearest spare of each type, followed after a slash by the distance to the nearest unused one where that is
farther, and the number of groups within reach of each register. The report also counts the spare registers behind a
clock gate.

In CI the report runs on the placed database and on copies of it with planted faults, each of which must fail its
item: a group short of one cell (``group_mix``), the groups west of 60 um removed (``reach_register_core``), a used
spare left ``dont_touch`` (``used_dont_touch``) and a used ``NAND2x1`` with its unneeded input on ``TIELOx1``
(``used_connections``). A copy with a correct use of five cells of one group (an inverter, a ``NAND2x1`` on the
group's ``TIEHIx1``, an ``AO22x1`` select mux, a register and a buffer) must pass and list the five.

Metal-only change of release 2.1
--------------------------------

Release 2.1 adds ``SATURATED`` to tag bit 28 and reads version 3 in ``ID`` (interface, Tag and Registers) on the
final database of release 2.0, in metal only. Every cell keeps its master and place, and the base layers and the fill
are those of release 2.0. The change takes 13 spares of three groups off their ties and joins them to nets that the
release 2.0 netlist already carries, so the logic below is written in those nets. Release 2.0's synthesis formed the
saturation of ``CORRECTION`` from two terms, which the tag bits' next-state gates share.

.. list-table::
   :header-rows: 1

   * - Term
     - Function
     - Driver in release 2.0
   * - ``below_high``
     - ``difference_q`` not above 0x3FFFFF
     - The ``AO21x1`` on input A2 of the ``AO21x1`` before tag bit 40's ``AOI21x1``
   * - ``low_or_idle``
     - ``difference_q`` below -0x400000, or ``fields_valid_q`` low
     - The ``AO21x1`` on input B of the same gate
   * - ``fields_idle``
     - ``fields_valid_q`` low
     - The ``BUFx3`` after ``fields_valid_q`` on input A of the hold ``NAND2x1`` of tag bit 40
   * - ``reset_half``
     - The tagger's ``reset_q``
     - The ``BUFx2`` on input B of tag bit 40's ``AOI21x1``
   * - ``reset_qtr``
     - The egress ``reset_q``
     - The ``BUFx3`` on input B of egress tag bit 27's ``NOR2x1``
   * - ``not_tag``
     - Readback address other than ``TAG`` (0x0010)
     - The ``OR2x2`` of ``address_a_q[4]``'s ``QN`` and ``not_low``
   * - ``not_low``
     - Readback address with a bit other than bit 4 set
     - The ``OR3x1`` on input B of that ``OR2x2``
   * - ``read16_low``, ``read28_low``
     - The inverted readback term of bits 16 and 28
     - The gate before the ``BUFx2`` that leads to the ``INVx1`` on ``read_data_b_q``'s ``D``

With ``q`` for the stored ``SATURATED`` (the register's ``QN`` is ``q_n``), the next state is
``~(reset_half | (below_high & ~low_or_idle) | (fields_idle & q_n))``. With ``fields_valid_q`` high the middle term is
the correction in range, so the register loads the saturation, and with it low the register holds. The egress register
takes ``~(q_n | reset_qtr)`` as the other egress tag bits do. The readback terms gain ``SATURATED`` at ``TAG`` and
bit 16 at ``ID``, the only bit in which version 3 differs from version 2. The change script finds each release 2.0 net
by this structure and stops where the structure differs.

.. list-table::
   :header-rows: 1

   * - Group
     - Spare
     - Pins and nets
     - Function
   * - ``spare_30``
     - ``invx2_0``
     - A ``low_or_idle``, Y ``saturated_low_n``
     - Saturation
   * - ``spare_30``
     - ``ao22x1_0``
     - A1 ``below_high``, A2 ``saturated_low_n``, B1 ``fields_idle``, B2 ``q_n``, Y ``saturated_tag28_clear``
     - Load and hold
   * - ``spare_30``
     - ``nor2x1_0``
     - A ``saturated_tag28_clear``, B ``reset_half``, Y ``saturated_tag28_next``
     - Reset
   * - ``spare_30``
     - ``half_reg_0``
     - D ``saturated_tag28_next``, QN ``q_n``; CLK, SI, SE as placed
     - ``SATURATED`` in ``clk_half``
   * - ``spare_30``
     - ``nor2x1_1``
     - A ``q_n``, B ``reset_qtr``, Y ``saturated_egress28_next``
     - Egress reset
   * - ``spare_30``
     - ``bufx4_0``
     - A ``saturated_egress28_next``, Y ``saturated_egress28_far``
     - Drive of the 92 um run east
   * - ``spare_34``
     - ``qtr_reg_0``
     - D ``saturated_egress28_far``; CLK, SI, SE as placed
     - Egress port register in ``clk_qtr``
   * - ``spare_34``
     - ``invx2_0``
     - A its ``QN``, Y ``egress_tag[28]``
     - Pin driver
   * - ``spare_30``
     - ``oai22x1_0``
     - A1 ``not_tag``, A2 ``q_n``, B1 and B2 ``read28_low``, Y ``saturated_read28``
     - Readback of ``TAG`` bit 28
   * - ``spare_30``
     - ``invx2_1``
     - A ``saturated_read28``, Y ``saturated_read28_n`` to the bit 28 readback ``BUFx2``
     - Readback drive
   * - ``spare_25``
     - ``invx2_0``
     - A ``address_a_q[4]``'s ``QN``, Y ``saturated_address4``
     - Address bit 4
   * - ``spare_25``
     - ``oai22x1_0``
     - A1 ``not_low``, A2 ``saturated_address4``, B1 and B2 ``read16_low``, Y ``saturated_read16``
     - Version bit at ``ID``
   * - ``spare_25``
     - ``invx2_1``
     - A ``saturated_read16``, Y ``saturated_read16_n`` to the bit 16 readback ``BUFx2``
     - Readback drive

Group ``spare_30`` stands 12.8 um from the nearest tag register and 6 to 7 um from the saturation terms. It gives its
``clk_half`` register, both inverters, both ``NOR2x1``, the ``AO22x1``, the ``OAI22x1`` and the ``BUFx4``. Group
``spare_34`` holds the ``clk_qtr`` register nearest the ``egress_tag[28]`` pin, 22.5 um from it, and ``spare_25`` lies
14 to 16 um from the address register and the bit 16 readback term. The readback register of bit 28 sits at the east
edge, 80 um from its term, so its ``OAI22x1`` takes the term where it is formed and drives the existing buffer and
wire. No unneeded input is left on a tie: the ``OAI22x1`` gates join B1 and B2. The change takes every inverter, ``NOR2x1``,
``AO22x1``, ``OAI22x1`` and ``BUFx4`` of ``spare_30``, and the tag registers have two or three more groups within
30 um for a later change there.

Nets
~~~~

The change opens 28 nets and routes them again. Ten are new (``saturated_*``). The 13 nets of release 2.0 that gain
loads are the eight terms above and ``address_a_q[4]``'s ``QN``, which feed the spares, the two registers' ``QN``
nets, and ``read28_low`` and ``read16_low``, each of which trades a buffer input for the ``OAI22x1``. The port net
``egress_tag[28]`` changes its driver, and the tie nets of the three groups lose pins (five nets). The ``TIELOx1`` that
held the pin low stays in place with its output on a net of its own, ``saturated_tie28_open``, which has no wire,
because a cell without a connected pin drops out of the netlist and would count as removed. The pins of the spares
were routed to their ties in release 2.0, so the router has an access point for each.

The router may also reroute a kept net beside a new wire while it clears its violations, and the count comes from the
sign-off's comparison of the final database with release 2.0 (``nets_rerouted``). Its bound is 100: the 28 opened nets
and up to about two more for each of the 37 signal pins of the used spares. The trial of the change rerouted 31, three
beside the opened ones.

Release 2.0 routes signals on M2 to M7 and reaches cell pins from M2 through V1. The change's nets take M2 to M6 and
V1 to V5 in the trial, with the run east on M6 (90 um), and their vias to the pins also change the M1 shapes of V1's
enclosure. The layers from V6 up (M7, which the change does not need, and the grid on M8 and M9 with their vias) are
held as release 2.0 has them by the sign-off's ``[frozen]`` layers.

Timing
~~~~~~

The figures below come from ``eco/saturated_timing.tcl`` on the changed netlist before routing, with release 2.0's
extracted parasitics and placement estimates for the 28 opened nets, at SS (setup) and FF (hold) in ``func``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``SATURATED`` register ``D``
     - +1,492.5
     - +45.7
   * - Egress port register ``D``
     - +1,631.1
     - +41.0
   * - ``read_data_b_q[16]`` ``D``
     - +1,413.4
     - +75.5
   * - ``read_data_b_q[28]`` ``D``
     - +1,467.0
     - +59.0
   * - ``egress_tag[28]`` against the egress budget
     - +1,422.6
     - +161.6
   * - Block, worst
     - +25.1, as release 2.0
     - +9.4, as release 2.0

The longest new paths at SS take 410 ps from the tagger's ``reset_q`` through its buffers and the ``NOR2x1`` into the
``SATURATED`` register, 378 ps and 334 ps from the tracker's registers through the old readback terms, the ``OAI22x1``
and the inverter into ``read_data_b_q[16]`` and ``[28]``, 171 ps from the ``SATURATED`` register along the run east,
and 147 ps from the egress port register's clock pin to ``egress_tag[28]``. Every new path starts in ``clk_half`` or
``clk_qtr`` and has more than 1.4 ns of setup slack, so the paths behind two gates and a 92 um wire cost nothing that
binds. Every new hold path has over 40 ps at FF, so the change takes none of
the group's ``BUFx2`` spares for hold. The loads added to ``below_high`` and ``low_or_idle`` (each with 23 loads) and to
``fields_idle`` lie on ``clk_half`` paths with over 1.4 ns to spare.

The egress port register's clock arrives at 341.0 ps at SS and its ``QN`` and the ``INVx2`` reach the pin at 488.2 ps,
1,422.6 ps inside the 2.0 ns egress budget. At FF its clock arrives at 187.5 ps (early) and 216.6 ps (late), against a
mean of 186.3 ps over the 386 ``clk_qtr`` port registers of release 2.0, whose largest distance from the mean was
16.2 ps. The new register therefore sets the ``clk_qtr`` port register skew at about 30 ps, within its 200 ps.

The ``SATURATED`` register launches two crossing pairs into ``clk_qtr``. From the routed tree of release 2.0 (the
clock report on the changed netlist, 1,246 pairs), its late arrival is 340.3 ps at SS, and the pairs spread 59.8 ps
to ``read_data_b_q[28]`` and 43.0 ps to the egress port register, within the 80 ps. The readback of ``ID`` adds no
pair, since address and readback registers are both in ``clk_qtr``.

Test
----

The block has full scan. In scan shift ``scan_mode`` is high, which selects ``scan_clk`` at every clock root and holds
the divider, and ``scan_enable`` shifts the scan flops and opens every clock gate through its test enable.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, from ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - Order
     - By clock domain, ``clk_core``, then ``clk_half``, then ``clk_qtr``, and within a domain by placement, cut into
       chains of equal length (791 or 792 flops at ``LANES`` 8 with the 228 spare registers, 762 or 763 without)
   * - Stitching
     - By the project's own script after global placement
   * - Scan flops
     - The kit's SDFH cells, swapped in for the flops by the project's own script before placement, because the
       flow's scan replacement does not work on ASAP7
   * - Shift clock
     - ``scan_clk``, 10 ns

Two kinds of flop are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Flops
     - Reason
   * - Hub divider counter
     - It makes the divided clocks and is held in shift.
   * - First stage of each synchronizer
     - It can go metastable, so it must neither end a chain nor feed one.

Within a domain the flops are taken in bands of equal count from south to north, and each band is run up and down its
columns, west to east and back in turn. Cutting that one order into eight chains keeps every chain on one clock tree
except where a domain ends, so a chain changes domain at most once. At ``LANES`` 8 two chains have one such link.

The SDFH cells have a QN output only, and each flop's SI takes the QN of the flop before it. Every link therefore
inverts the shifted bit, so a bit is inverted once for each flop it passes, and test patterns allow for the parity of
each flop's place in its chain.

The phase counter is scanned and the hub counter is not, so scan shift leaves the two counts unrelated. After scan
shift the power-up sequence must be repeated, all three resets asserted and a ``div_sync`` pulse within them, which
loads both counters with 1, before the block is used again.

Vt
--

.. list-table::
   :header-rows: 1

   * - Flavor
     - Use
     - Share of cells
   * - LVT
     - Base flavor, for flops and logic
     - unrestricted
   * - SLVT
     - Clock hub (divider counter, its muxes, the ``clk_core`` mux), clock tree buffers and timing repair
     - at most 32%
   * - RVT
     - Not used
     -

The hub cells are SLVT to keep the start of the divided clocks short. The clock tree buffers are SLVT because LVT trees
came out about 400 ps at the mean after balancing, over both insertion limits (see the design review).

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) with 5% OCV derates on cells and nets and 10% on the macros, which have only a
typical view. Hold is met at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``clk_core``
     - 30
     - 10
   * - ``clk_half``
     - 60
     - 10
   * - ``clk_qtr``
     - 120
     - 10
   * - ``scan_clk``
     - 200
     - 10

Port delays count from the edge of the clock at the block's pins, before any tree. For ``clk_qtr`` this is the
``clk_core`` pin edge on which ``clk_qtr`` rises. The timer places a generated clock's edge at its source, the
divider's mux, so once the tree is built the constraints move the ingress minimum earlier and the egress maximum later
by ``clk_qtr``'s source latency (its early and late arrival at the mux). For hold the timer then still credits clock
reconvergence pessimism on the path from the ``clk_core`` pin to the divider, as if the neighbour's launch shared it
(11.0 ps on ``ingress_data[126]`` at FF in the final run of commit b247f2f). The hold stages at global route therefore
also check ingress against a clock at the pin without latency (``flow/ingress_pin_edge.tcl``), which the sign-off
does not read (Akialoa-TSU design review, finding 19). Every input is driven by ``BUFx4_ASAP7_75t_L``, and every
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Against
     - Delay (ns)
   * - ``ingress_data``, ``ingress_valid``
     - func
     - ``clk_qtr`` at the pin
     - input 1.6 max, 0 min
   * - ``egress_data``, ``egress_valid``, ``egress_tag``, ``egress_rdata``, ``egress_rvalid``
     - func
     - ``clk_qtr`` at the pin
     - output 2.0 max, 0 min
   * - ``div_sync``
     - func
     - ``clk_core`` at the pin
     - input 0.5 max, 0 min
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - func
     - asynchronous
     - 1.0 max to the synchronizers, no hold check
   * - ``scan_in``, ``scan_enable``, ``scan_out``
     - shift
     - ``scan_clk``
     - 3.0 in and out
   * - ``ingress_data``, ``ingress_valid``, ``div_sync``, ``egress_*``
     - shift
     - ``scan_clk``
     - 3.0 in and out, 0 min
   * - ``scan_in``
     - func
     - ``clk_core``
     - input 0.5 max, 0 min
   * - ``scan_out``
     - func
     - ``clk_core``
     - output 0.1 max, 0 min

The last three rows are the tester's timing of the ports that carry no function in the mode. In ``shift`` and capture
the tester drives and samples every data port against ``scan_clk`` with the same 3.0 ns as the scan ports, so capture
cycles see the functional inputs as the tester applies them. In ``func`` the tester holds ``scan_in`` steady and ignores
``scan_out``, but no case analysis holds the data ports, so they are timed against ``clk_core`` to stay constrained.
Their budgets leave the whole cycle less 0.5 ns to the input paths and less 0.1 ns to the output paths, which the
chains' first and last flops beside the pins meet with margin. Both sets count from the mean clock arrival at their
registers, as the scan ports do in ``shift``.

The divided clocks' insertion comes out of the 4 ns port budgets. At the input, the capture register's insertion adds to
the setup window but must be matched by data delay for hold, because the inputs may change at the pin edge itself.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left for
   * - Ingress setup, SS
     - 4.0 - 1.6 - 0.12 = 2.28 ns, plus the capture register's ``clk_qtr`` insertion, less the hold delay. The two
       last terms about cancel.
     - Input buffer, wire and register setup
   * - Ingress hold, FF
     - Data delay of at least the capture register's ``clk_qtr`` insertion at FF, plus the 0.01 ns hold uncertainty and
       the register's hold time
     - Hold buffers in the west band
   * - Egress setup, SS
     - 4.0 - 2.0 - 0.12 - 0.42 = 1.46 ns, with 0.42 ns the latest ``clk_qtr`` insertion from the ``clk_core`` pin
     - Clock to output: clock to Q, wire and output buffer
   * - ``div_sync`` setup, SS
     - 1.0 - 0.5 - 0.03 = 0.47 ns, plus the port register's ``clk_core`` insertion, less the hold delay
     - Input buffer, wire and register setup

Timing analysis pairs each launch edge with the nearest later capture edge, so every crossing with ``clk_core`` is timed
at one ``clk_core`` period and every crossing between ``clk_half`` and ``clk_qtr`` at one ``clk_half`` period. A crossing
takes the setup uncertainty of its capture clock. The strobes of `Crossings`_ leave crossings with ``clk_qtr`` two
``clk_core`` periods in operation, and the timing keeps the second one as margin rather than claim it by an exception.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Period (ns)
     - Uncertainty (ns)
     - Spread limit (ns)
     - Left for clock to Q, logic and setup (ns)
   * - ``clk_half`` or ``clk_qtr`` into ``clk_core``
     - 1.0
     - 0.03
     - 0.08
     - 0.89
   * - ``clk_core`` into ``clk_half``
     - 1.0
     - 0.06
     - 0.08
     - 0.86
   * - ``clk_core`` into ``clk_qtr``
     - 1.0
     - 0.12
     - 0.08
     - 0.80
   * - ``clk_qtr`` into ``clk_half``
     - 2.0
     - 0.06
     - 0.08
     - 1.86
   * - ``clk_half`` into ``clk_qtr``
     - 2.0
     - 0.12
     - 0.08
     - 1.80

Speed grades
------------

The block is built once and signed off at two grades. Only the clock frequencies differ, and every other target keeps
its absolute value: uncertainties, derates, port delays, skew, crossing spread, insertion, outline and utilization,
layers, Vt mix, IR drop, latency and pass length.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` (ps)
     - ``clk_half`` (ps)
     - ``clk_qtr`` (ps)
     - ``scan_clk`` (ps)
     - Pass of 512 cycles (ns)
   * - 1.0 GHz
     - 1000
     - 2000
     - 4000
     - 10000
     - 512
   * - 1.2 GHz
     - 833.3
     - 1666.6
     - 3333.2
     - 10000
     - 427

The constraints take the grade from ``CORE_PERIOD``, ``clk_core``'s period in ps, and the divided clocks follow it. The
reset pins' bound is one ``clk_core`` period. The flow builds the database for the 1.2 GHz grade
(``CORE_PERIOD=833.3``), and the sign-off judges that database at both grades.

Ingress carries 245.76 Msps at both grades, so ``ingress_valid`` is high in 98.3% of the ``clk_qtr`` cycles at 1.0 GHz
and in 81.9% at 1.2 GHz. The delay NCO adds ``RATE`` once a ``clk_half`` cycle, which is 2.035 cycles a sample at 1.0
GHz and 2.441 at 1.2 GHz. ``RATE``, ``KP_SHIFT`` and ``KI_SHIFT`` therefore mean 1.2 times the delay step and loop gain at
the higher grade, and the configuration must be set for the grade in use (Akialoa-TSU interface, Tracker registers).

Release 2.1 at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's routed database was timed at SS in ``func`` with ``CORE_PERIOD=833.3``, with the SPEF of its release run
and the committed constraints, in one OpenSTA session of that corner. Setup WNS is -141.6 ps and TNS -25.2 ns over 346
endpoints, against +25.1 ps at 1.0 GHz. Hold does not depend on the period, since every hold check, crossings included,
is made at one ``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - Path group
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ps)
     - Cause
   * - Correlator lanes, word stage (chip line and group broadcast to ``word_i``, ``word_q``)
     - 60
     - -141.6
     - -4,466
     - About 830 ps of logic: the chip decode, then four 9-bit terms and four carries added by near-ripple chains
   * - Correlator lanes, accumulate (``accum_*``, ``result_*``)
     - 178
     - -134.9
     - -12,984
     - The first-word mux ahead of a 21-bit add, and one ``first_q`` for the four lanes of a group, since synthesis
       merges equal registers, driving 84 loads in each lane
   * - Peak search (squarer, ``power``, ``total``, ``max_power``, ``max_lag``)
     - 106
     - -136.2
     - -7,659
     - Adds and compares of 32 to 40 bits, each in one cycle
   * - ``div_sync`` port register
     - 1
     - -137.8
     - -138
     - Eight ``HB4xp67`` hold cells, 660 ps at SS for the 200 ps that hold needs at FF
   * - ``scan_in[7]`` in ``func`` into a ``clk_qtr`` chain head
     - 1
     - -1.8
     - -2
     - 464 ps of hold cells from ``shift``, under the tester timing of a port without function in ``func``
   * - Correlator control, replica address
     - 0
     - +10.6
     - 0
     - ``chip_q`` to the replica macro address
   * - Memory read paths (window and replica macros to their capture registers)
     - 0
     - +361.6
     - 0
     -
   * - Crossings between ``clk_core`` and the divided clocks
     - 0
     - +249.2
     - 0
     - Timed at one ``clk_core`` period, 833.3 ps
   * - Tracker and range tagger (``clk_half``), the NCO's accumulate included
     - 0
     - +238.9
     - 0
     - The NCO's 40-bit accumulate has over +400 ps

Swapping the cells of every failing path to SLVT, in four rounds with nothing resized or moved, took 2,279 cells to SLVT
(3,210 of 57,773 in all, 5.6%) and WNS to -21.8 ps: -18.8 ps on the word stage, -1.1 ps on the accumulate stage, -20.4
ps on the peak search's ``power``, -19.9 ps on ``total``, -9.0 ps on the squarer. The same swap took ``div_sync`` to
-1.7 ps at SS, but it shortens the hold cells at FF as well, so it is no fix there.

The present RTL, synthesised at 833.3 ps and placed on the release 2.0 floorplan with ideal clocks and no setup repair,
gave -106.3 ps, of which the accumulate stage took 195 endpoints (worst -106.3 ps), the word stage 56 (-89.7 ps) and the
peak search 23 (-37.9 ps). ``div_sync`` has no hold cells at that point.

Changes for 1.2 GHz
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path group
     - Change
     - Cost
     - Effect on cycles and latency
   * - Correlator lanes, word stage
     - The four terms and their four carries are compressed by 3:2 carry-save adders into two vectors and added once.
       The function in every cycle is unchanged.
     - No register
     - None
   * - Correlator lanes, accumulate
     - The first word selects between the word and the sum behind the adder instead of clearing the adder's input, so
       ``first_q`` no longer lies on the add path.
     - No register
     - None
   * - Peak search
     - Vt and sizing. The placed trial leaves -37.9 ps on 23 endpoints, within what repair reached on the routed
       database of release 2.1. A second stage would be cut only if the placed run after the lane changes still misses
       by more than 5% there. The compare into ``max_power`` is a one-cycle loop and would need two interleaved maxima
       that keep the smallest-lag rule, so it stays out of any cut.
     - SLVT cells, counted against the Vt limit
     - None
   * - ``div_sync``
     - The hold delay is built from SLVT buffers, whose delay at SS is about 1.6 times that at FF, against 2.0 for
       ``HB4xp67`` edge for edge. About 200 ps at FF then costs about 350 ps at SS, where the setup budget leaves 512
       ps for the chain behind the input buffer.
     - About 14 SLVT buffers
     - None
   * - ``scan_in`` in ``func``
     - Repair at 833.3 ps, with the tester timing of `Timing budgets`_ kept. Where the shift hold cells leave it short,
       its hold delay is built from SLVT buffers as for ``div_sync``.
     - A few SLVT buffers
     - None
   * - Everything else
     - Repair and sizing at 833.3 ps
     - SLVT cells
     - None

No change adds a register on the path from ingress to egress or to a pass, so a pass stays 512 ``clk_core`` cycles and
the latency stays 3 ``clk_qtr`` cycles at every ``div_sync`` phase. ``LANES`` stays 8. The NCO's 40-bit accumulate
keeps one ``clk_half`` cycle, now 1,666.6 ps.

Utilization
~~~~~~~~~~~

The outline stays 228.26 x 114.13 um with a core of 25,031.8 um2, where 1% is 250 um2, or about 690 ``SDFHx1``. The
placed trial of the present RTL at 833.3 ps starts at 52.11%, and at 52.80% with 172 um2 of spares of the new mix, which
leaves 50 um2 under the 53% ceiling. A change that adds registers is counted against that, tags and logic included.

Clock trees
~~~~~~~~~~~

The insertion limits, 350 ps for ``clk_core`` and 420 ps for the divided clocks, and the 80 ps skew and crossing spread
are absolute, so the trees keep their structure. In release 2.1 at SS the late means were 309.6 ps for ``clk_core``,
343.4 ps for ``clk_half`` and 323.5 ps for ``clk_qtr``, which has no balance buffer, and ``clk_core``'s latest sink was
16.1 ps above its mean with 67.6 ps of skew. The balance aimed ``clk_core`` 20 ps below the divided clocks. ``clk_core``
came out later than that aim, so the target that it set gave ``clk_half`` a 27.3 ps root buffer, 19.9 ps above
``clk_qtr``, and the worst pair, 78.4 ps, runs from ``clk_half`` into ``clk_core``.

With no offset, ``clk_core`` would take a root buffer up to the divided clocks' mean, and its latest sink would stand at
339.6 ps, 10.4 ps under its limit and 2.4 ps under the point where the ECO stage's late step starts. The balance now aims
``clk_core`` 10 ps below the divided clocks, so that neither clock chases the other within the balance tolerance of 7
ps, and ``clk_core``'s latest sink stays near 330 ps.

The smallest root buffer moves a domain's mean by about 20 ps, more than the tolerance. The ECO stage's root balance
therefore keeps a root buffer only where it brings the mean closer to its aim, and only while the domain's latest
routed sink stays under the late step's aim, its insertion limit less 8 ps. On the routed database of commit
196638d's RTL the means were 297.6, 324.5 and 314.8 ps and ``clk_core``'s latest sink was 343.2 ps. A BUFx4 at the
``clk_core`` root would have taken its latest sink to 368.1 ps, and the best buffer at the ``clk_qtr`` root took its
mean from 9.7 ps under its aim to 11.1 ps over it, so both came out again. The crossing step then lifts the early
registers of the pairs that the gap between the means leaves over 76 ps.

Synthesis
~~~~~~~~~

ABC maps a module against its longest path and recovers area on every shorter one, and the flow's speed script gives it
no target period. In the flat netlist the lanes and the peak search, on ``clk_core``, are therefore mapped against the
tracker's ``clk_half`` paths, which may take twice as long. Keeping the lanes and the peak search as modules of their
own in synthesis passed their accumulate and beam sum stages at placement, but grew the lanes by 270 um2 and put the
starting utilization at 53.61% with the spares, over the ceiling. Synthesis stays flat, and the carry-save lane alone,
placed at 833.3 ps, read -82.4 ps (the word stage; -68.7 ps on the accumulate stage, -33.4 ps on the peak search)
before setup repair and met after one setup repair at SS with 399 cells resized, 276 of them to SLVT
(``runs/speed-grade-placement.rst``). The RTL is frozen at commit 94c4a29 on that reading.

Vt and sizing
~~~~~~~~~~~~~

Synthesis still maps to LVT only, and SLVT enters with timing repair, which the Vt limit of 32% bounds. The swap
experiment above puts the share near 6% before sizing. Setup repair at the tree and at global route runs at 833.3 ps,
and the 1.0 GHz grade is met by the same database.

Power and IR drop
~~~~~~~~~~~~~~~~~

At 1.0 GHz the workload gave 118.49 mW at SS: 71.59 mW internal, 3.46 mW switching and 3.43 mW leakage in the cells and
the macros' Liberty, and 40 mW of the stated macro power (2.0 mW for each 1R1W macro, 2.5 mW for each 256x64 and 1.5 mW
for each 256x32). The dynamic part scales with frequency and the stated macro power does not, so about 133.5 mW is
expected at SS at 1.2 GHz, plus the leakage of the added SLVT cells. The static drop, 2.03% at 1.0 GHz, is expected
near 2.3%, within 3%.

The power check runs the workload at the period of its constraints. The bench takes the first ``+period_ns`` it is
given, so the 1.2 GHz configuration runs the workload with ``+period_ns=0.8333`` ahead of the design's 1.0 ns. The bench
keeps its ingress pattern in ``clk_qtr`` cycles, so at 1.2 GHz it carries 295 Msps rather than 245.76, and the power of
the window writer is overstated by about a fifth.

Sign-off at two grades
~~~~~~~~~~~~~~~~~~~~~~

``signoff/akialoa_tsu.toml`` judges the database at 1.0 GHz with the specification's limits. A second configuration,
``signoff/akialoa_tsu_1g2.toml``, judges it at 1.2 GHz with ``CORE_PERIOD`` set to 833.3 in its modes and a goal of at
most 0.8334 ns on ``period_ns``. Both include ``signoff/akialoa_tsu.common.toml``, run on one routed database, and must
give SIGNOFF PASS.
