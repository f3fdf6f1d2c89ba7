Akialoa-TSU verification
========================

The top-level testbench ``akialoa_tsu_tb`` checks ``akialoa_tsu`` at its ports only. It was written from the
Akialoa-TSU interface and the Akialoa-TSU specification, without the RTL, and it judges every run itself. The search
cases come from the reference model's vectors in ``tests/cases``. Every other expected value (tracker results, tags,
the profile of its own streams) is computed by the bench from the formulas of the specification.

The bench is ``tb/akialoa_tsu_tb.sv`` with the helper package ``tb/akialoa_tsu_bench_pkg.sv`` (packet encoder,
quantizer, Farrow interpolator, saturation and tag arithmetic). It holds ``scan_in`` at 0, and ``scan_mode`` and
``scan_enable`` at 0 except for one scan shift in ``div_sync_traffic``. It uses no DPI, writes no file and overrides no
parameter.

Running
-------

The bench is built once and run from the project's root once for each test:

.. code-block:: text

   verilator --binary --timing -j 4 -Wno-fatal --top-module akialoa_tsu_tb -f rtl/files.f sim/*.sv tb/*.sv -o tb
   obj_dir/tb +test=workload +period_ns=1

``sim/cells.sv`` holds simulation models of the three kit cells that the RTL instantiates (``ICGx1_ASAP7_75t_L``,
``INVx1_ASAP7_75t_SL``, ``AO22x2_ASAP7_75t_SL``), because the kit's Verilog has only the RVT cells. It is needed for
this command only. The sign-off tool brings its own kit cell models and must not be given it.

Plusargs are ``+test=NAME``, ``+period_ns=P`` (the ``clk_core`` period, default 1), ``+seed=N`` for ``$urandom`` and
``+max_errors=N`` (default 50). A run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after the figures.
The ten runs take 4.0 s of simulation together on RTL (``rtl_simulation_s`` of the sign-off run under Coverage).

Port timing in the bench
------------------------

The bench keeps its own model of the divider, with the next-count table of the specification and a registered
``div_sync``. The model is known once ``div_sync`` has been sampled high on four edges. The bench also checks its model
against the interface: the first ``clk_qtr`` rising edge after a pulse falls one ``clk_core`` edge after the first edge
that samples ``div_sync`` low.

Ingress is driven on the ``clk_core`` edge one after each modelled ``clk_qtr`` rising edge, which is 1 ns into the
cycle. Egress is sampled two ``clk_core`` edges after each ``clk_qtr`` rising edge and taken as the value launched at
that edge. ``div_sync`` and the resets change between ``clk_core`` edges. Samples are valid in 58 of every 59 cycles,
and a queued packet takes the next cycle, so the stream pauses for configuration. A sample slot sampled after the first edge
that samples ``rst_qtr_n`` low and before the block accepts again carries a random word rather than the stream, so that
no word sampled in the reset equals the first sample accepted after it.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Pass-through
     - Every sample accepted at the ingress pins leaves unchanged and in order, three ``clk_qtr`` cycles later.
       Nothing else leaves with ``egress_valid`` high.
   * - Readback
     - Every accepted read gives exactly one word, sampled five cycles after the read. No other word has
       ``egress_rvalid`` high.
   * - Output timing
     - No egress output changes at a ``clk_core`` edge that does not follow a modelled ``clk_qtr`` rising edge. This
       is how the phase after each ``div_sync`` pulse is checked. The check is suspended only from a scan shift to
       the power-up sequence after it (see Scan shift).
   * - Zero outputs
     - ``egress_data`` is zero while ``egress_valid`` is low, and ``egress_rdata`` while ``egress_rvalid`` is low.
   * - Tag
     - ``egress_tag`` is zero until an occasion completes. It changes only to the next ``SEQUENCE`` with ``VALID`` set,
       to ``SEQUENCE`` 1 when tracking starts, or to zero after ``rst_half_n``.
   * - ``clk_qtr`` reset
     - All egress outputs launched from the fourth edge after the first edge that samples ``rst_qtr_n`` low are zero,
       which is where the reset applies, up to the fourth edge after the first edge that samples it high. Words
       sampled from that edge on are dropped, and the block accepts again at the fourth edge after release.
   * - ``clk_half`` reset
     - ``egress_tag`` is zero within 10 ``clk_qtr`` cycles after ``rst_half_n`` is first sampled low, and stays zero
       while it is held.
   * - Watchdog
     - Each run ends with ``BENCH FAIL`` after a bound of ``clk_core`` cycles, and every wait in the bench has its own
       bound. A wait for a search allows the search duration of the interface, with ``LANES`` read from ``ID``, plus a
       quarter and 64 ``clk_qtr`` cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Power-up with a ``div_sync`` pulse during all three resets, reset values, ``search_main`` capture and full search
       (``LAST_LAG`` 511), ``PEAK`` and all 512 ``PROFILE`` entries, then four tracking occasions on the replayed
       window. The first occasion is checked exactly, and every sample word and its latency throughout. Prints
       ``FIGURE pass_cycles`` and ``FIGURE latency_qtr_cycles``.
     - Findings 1 and 7, the throughput and latency figures
   * - ``phase0`` to ``phase3``
     - ``div_sync`` pulses whose first sampling edge lies 0, 1, 2 or 3 ``clk_core`` edges after a ``clk_qtr`` rising
       edge, in idle traffic, during back-to-back reads, during a search (``search_lag0``) and during an occasion whose
       results are then checked exactly. The pulse at offset 3 and length 4 leaves the phase unchanged.
     - Findings 1, 2 and 4, case a, exit criterion 3
   * - ``div_sync_traffic``
     - Pulses of 4 to 20 edges at every phase during traffic, readback, a search and three occasions, aligned pulses,
       a 40-edge pulse inside a ``clk_qtr`` reset released eight edges after ``div_sync`` falls, a scan shift of 37
       ``scan_clk`` cycles, and the power-up sequence that must follow it, with a 50-edge pulse and an automatic
       search.
     - Finding 2, cases a and c
   * - ``resets``
     - Each reset alone in mid-traffic with the effects of the Resets table, requests during ``rst_core_n``, tracker
       registers written during ``rst_half_n``, an access at the first accepting edge after each reset (and a read one
       edge earlier, which must be dropped), each reset at its minimum length asserted at each ``clk_core`` offset of a
       ``clk_qtr`` period during a transfer, and all three together at minimum length with random offsets. Five of the
       ``clk_qtr`` resets meet back-to-back reads, and the run fails unless a read is sampled at the edge that first
       samples ``rst_qtr_n`` low in each of them. It ends with ``rst_qtr_n`` sampled low 5 to 7 samples after the
       last sample of an occasion, each time checked as the stops in ``tracking`` are.
     - Finding 8, cases b and c, the reset rules of the requirements
   * - ``config``
     - Reset values, every register written and read back in successive packets, read-only registers and unmapped
       addresses, 64 reads back to back, 200 idle words of random data and near-miss signatures, sample words that
       look like packets, 24 corrupted headers counted in ``HEADER_ERRORS``, every search row of Requests that meet,
       ``BUSY`` during a search, arming again during a capture, ``QSHIFT`` 15 acting as 8, an automatic search,
       captures whose ``CAPTURE_AT`` comes 0 to 3 samples after the arm packet, arms 1 to 4 edges before the last
       sample of a capture with ``AUTO_SEARCH`` clear and set, and arms 1 to 5 edges after it with ``AUTO_SEARCH``
       set.
     - Finding 7, case d, Requests that meet
   * - ``search_edges``
     - ``search_lag511``, ``search_partial``, ``search_lag0``, ``search_wrap``, ``search_full`` and ``search_weak`` in
       that order. ``PEAK`` and all 512 ``PROFILE`` entries are checked after each search, entries above ``LAST_LAG``
       against the earlier search that wrote them.
     - Findings 9 and 10
   * - ``tracking``
     - The bench's arithmetic against the model's unit vectors, then a stream built by the bench with the replica
       linearly interpolated at lag 21.3 on ``TRACK_BEAM`` 2 and a weaker copy at lag 30 on beam 0. Search against the
       bench's own correlation, nine occasions with a search and replica writes during them and two ``RANGE_SCALE``
       writes between them, a restart inside a search, the integrator on, saturated ``CORRECTION`` both ways and
       ``INTEG_LEN`` outside its range, then a path at lag 21.5 tracked for nine occasions. It ends with single
       occasions on a stream that the quantizer clamps both ways (``QSHIFT`` 5), on the same stream at ``QSHIFT`` 11,
       which must act as 8, with ``DISC_SHIFT`` 0 on a weak path, ``DISC_SHIFT`` 0 on a strong path where ``D`` and
       the prompt power saturate, and ``DISC_SHIFT`` 3, then eight occasions of 16 chips at the shortest period of
       80 samples. Last, 13 occasions of 16 to 64 chips are stopped by a ``CONTROL`` write sampled at the edge after
       the sample that lies 0 to 12 samples past their last sample. Each must either complete, with its tag, ``TRACK_DISC`` and ``TRACK_RATE``, or leave
       all three as they were, and ``TRACKING`` must be clear 100 cycles later. After the ``clk_core`` reset cases,
       three runs with a sample in every cycle and ``DISC_SHIFT`` 0 drive ``RATE`` to its bound: 2,048 chips at a
       period of 3,072 samples with the path at lag 20.6 and ``KP_SHIFT`` 3, 512 chips with the path at 21.4 and
       ``KP_SHIFT`` 8, and 512 chips at 20.6 with the integrator alone (``KP_SHIFT`` 0, ``KI_SHIFT`` 15).
       ``TRACK_RATE`` must read the bound after the first occasion, the next three or five occasions must complete in
       sequence with ``TRACKING`` set, and the tracked delay may move from one tag to the next by no more than the
       bound allows over the period and 200 cycles. The loop swings past the discriminator's reach in some of these
       runs, so the delay is not held to the path. Two runs of 16 chips at a period of 256 samples, on a stream
       that repeats every 256 samples with the path at lag 21.2 and at lag 20, then bring the loop filter's sums to
       within 4 of each rail: the first occasion saturates ``INTEG`` with ``KI_SHIFT`` 15, and from the second on
       ``DISC_SHIFT`` 31 makes ``D`` -1 or 0. ``TRACK_RATE`` after each later occasion must equal the bench's loop
       filter on the ``TRACK_DISC`` that it reads, and each run must bring a sum within 4 of its rail.
     - Case d, Requests that meet (tracker rows), Tag

Every first occasion after tracking starts is checked exactly, because the delay is ``PEAK_LAG`` and the rate zero
throughout it: ``TRACK_DISC``, ``TRACK_RATE``, the whole tag, and ``TAG`` against ``egress_tag``. Later occasions are
checked for ``SEQUENCE``, for ``RANGE`` against ``CORRECTION`` and ``BASELINE``, for the tag delay against
``TRACK_DELAY``, and for the tag being in force within 64 ``clk_qtr`` cycles of the last sample that the occasion's
late interpolation reads. The tag takes the delay at the last chip, and the delay then moves at the previous
occasion's ``TRACK_RATE`` for the 21 ``clk_half`` cycles up to the update at stage 21, and at the new one until the
read. The bench allows that movement, with at most 200 cycles at the new rate, plus 2/256 of a sample for rounding.

Between two occasions of the nine-occasion sequence in ``tracking``, the bench reads ``TAG`` about every 40 ``clk_qtr`` cycles until
the next occasion's first chip, and both ``TAG`` and ``egress_tag`` must hold the tag of the last occasion, also after a
``RANGE_SCALE`` write. The run fails if ``TRACK_DELAY`` never moves over such a gap, since the check would then see no
change.

The bench also checks that its special occasions test what they are meant to. The clamped occasion must have at least
16 parts above 127 and 16 below -127 after the shift. Of the ``DISC_SHIFT`` occasions, only the strong one at 0 may
give a saturated ``D`` and prompt power. The restart inside a search sends ``SEARCH_START`` at least 150 samples before
the occasion and before ``TRACK_ENABLE``, takes the tag, and then requires that less time has passed than the shortest
search of the interface and that ``STATUS`` still shows ``SEARCH_BUSY``, so the whole occasion ran during the search.

Scan shift
----------

The scan shift in ``div_sync_traffic`` starts and ends while ``clk_core`` is low and the count is 1, where both divided
clocks are low, so the root muxes make no extra edge. ``scan_mode`` and ``scan_enable`` are high for 37 ``scan_clk``
cycles of 10 ns, with ``div_sync`` low and the resets released. The bench's divider model stands still meanwhile,
because the counter holds in scan mode.

On a netlist with scan chains the shift loads every scanned register, the egress registers, the ``div_sync`` port
register and the ``clk_core`` stages of the reset synchronizers included. If the shift leaves ``div_sync`` sampled
high, the hub counter holds at 1 for one more ``clk_core`` edge after ``scan_mode`` falls, so the ``clk_qtr`` phase is
undefined as well until the power-up sequence reloads the counter. The bench therefore judges no egress output, and
no output timing, from the start of the shift to the first ``clk_qtr`` rising edge after a ``div_sync`` pulse of at
least four sampled edges with all three reset pins low. From there it judges as after the first power-up: outputs
are zero while the ``clk_qtr`` reset applies, and every check runs after release. Samples are sent for 40 ``clk_qtr``
cycles between the shift and the power-up sequence. The run fails unless at least 30 samples are checked in the 40
``clk_qtr`` cycles after the block accepts again.

``scan_clk``, ``scan_mode`` and ``scan_enable`` are driven from a module process rather than from the bench class,
because in Verilator the clock muxes did not see these pins change when the class wrote them.

Pass cycles
-----------

The pass length is derived from the ports. The search duration *D* is measured in ``clk_core`` cycles from the edge
that samples ``SEARCH_START`` to the edge that samples the first ``STATUS`` read with ``SEARCH_BUSY`` low, with one
read in every ``clk_qtr`` cycle near the end. With *P* = ceil((``LAST_LAG`` + 1) / ``LANES``) x 4 passes, ``LANES``
read from ``ID``, the bench reports ``pass_cycles`` = floor(*D* / *P*). This is exact as long as the tail and the
port latency together stay below *P* cycles, which holds for the full search of the workload at every ``LANES`` from 8
to 16 that the bench accepts, since that search has at least 128 passes. Each search
must also take between *P* x 512 and *P* x 512 + 128 cycles, which allows the tail of fewer than 64 cycles and up to
64 cycles of port latency.

Coverage
--------

The sign-off's coverage check measures line and branch coverage of the RTL over all ten runs. The figures below are
from ``signoff run signoff/akialoa_tsu.toml -j 4 --only lock,design,bench,mutants,coverage`` (signoff 1.6d, with its
own ``--out`` folder under ``build/signoff``), on the frozen RTL and the bench as described here. Every group passed.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (866 of 866)
     - 90%
   * - Branches
     - 100% (336 of 336)
     - 90%
   * - Mutants, all modules
     - 28 of 30
     - 26 of 30
   * - Mutants, control logic
     - 18 of 20
     - 14 of 20

Ten points in constant functions or in code that parameters switch off are not counted. One exclusion, in
``signoff/akialoa_tsu.toml``, leaves out two points.

.. list-table::
   :header-rows: 1

   * - Module
     - Line
     - Reason
   * - ``tsu_config``
     - ``else if (profile_data_valid)`` and its zero arm
     - The core samples every ``PROFILE`` read on the ``clk_qtr`` strobe between readback stages b and c, so its
       answer is valid when stage c takes it and the zero default is defensive. This rests on reading the RTL, since
       both sides step on the same divider count. No proof was run, and no bench case reaches the arm.

An exclusion that matches nothing fails the check, which was seen once with a probe entry that was then removed.
The coverage check runs in ``make ci`` (with the bench) and in the full sign-off (``make signoff``).

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Finding or case
     - Bench coverage
   * - 1, divider unknown in four-state simulation
     - Every run starts with the ``div_sync`` pulse during all three resets. Gate simulation from random and all-ones
       states repeats it.
   * - 2, held divider repeats the phase count
     - ``phase0`` to ``phase3`` and ``div_sync_traffic``, with pulses during readback, searches and occasions.
   * - 3, phase count taken from the hub
     - Not visible at the ports. The assertion that the phase counter agrees with the hub counter must sit in the RTL.
   * - 4, ``clk_half`` and ``clk_qtr`` not aligned
     - Indirectly, through the exact tracker results in ``phase0`` to ``phase3`` and ``tracking``.
   * - 5, 6, 11, 12
     - Clock tree, IR and floorplan checks. No bench coverage.
   * - 7, packets on the sample bus
     - ``config``, and packets between samples in every run.
   * - 8, clock gates closed through reset
     - ``resets``, and gate simulation from random and all-ones states.
   * - 9, profile overflow
     - ``search_full`` and ``search_weak`` in ``search_edges``.
   * - 10, last lag group wraps
     - ``search_lag0``, ``search_lag511``, ``search_partial`` and ``search_wrap`` in ``search_edges``, at the RTL's
       ``LANES``. No run changes ``LANES``, since the bench overrides no parameter.
   * - a, phase after a pulse outside reset
     - ``phase0`` to ``phase3``, ``div_sync_traffic``.
   * - b, resets during a search
     - ``resets``.
   * - c, minimum reset during ``div_sync``
     - ``div_sync_traffic`` (long pulse inside reset) and ``resets``.
   * - d, crossings on a common edge
     - Readback latency and tracker results at every phase (``config``, ``tracking``, ``phase0`` to ``phase3``).

Readings of the documents
-------------------------

Where the documents leave a point open, the bench takes the reading below.

.. list-table::
   :header-rows: 1

   * - Point
     - Bench reading
   * - Samples and packets sampled in the four edges after ``rst_qtr_n`` is first sampled low
     - They may pass or be dropped. If they pass, they must be correct and on time. A sample that has not left three
       cycles after it was sampled counts as dropped. Since the outputs are zero from the fourth edge on, a read
       sampled at the first low edge never gives a word.
   * - ``egress_tag`` after a ``clk_qtr`` reset alone
     - The tag in force before the reset returns within two cycles of the block accepting again. Where the bench lets
       an occasion complete during the reset, its new tag may appear there instead and is checked as a tag update.
   * - Stop from an occasion's last sample up to its tag
     - The occasion completes or is dropped whole. The bench accepts either and notes which one occurred. The tag of
       an occasion completed during a ``clk_qtr`` reset may take ``BASELINE`` and ``RANGE_SCALE`` as the reset
       left them.
   * - ``STATUS`` read right after ``CAPTURE_ARM`` or ``SEARCH_START``
     - It shows ``CAPTURE_ARMED`` or ``SEARCH_BUSY``, since a read returns the value left by all earlier packets.
   * - ``STATUS`` read that first shows ``SEARCH_BUSY`` low
     - It also shows ``PEAK_VALID``.
   * - ``TRACK_DISC`` and ``TRACK_RATE``
     - They hold the occasion's results once its tag is at the egress pins.
   * - ``WINDOW_VALID``
     - Stays set through a search and through ``rst_core_n``.
   * - ``QUANT`` above 8 and ``INTEG_LEN`` outside 16 to 2048
     - Read back as written and act as the limit.
   * - ``PEAK_VALID`` after all three resets
     - Not checked.
   * - Last sample of an occasion
     - The sample that the late interpolation of the last chip reads, which is that chip's position plus 2, or plus 3
       when *mu* is at least 512. For occasions after the first, the bench takes plus 3 and lets ``DELAY_INT`` grow by
       one during the occasion.
   * - Tracker after ``rst_core_n``
     - Not checked. Tracking is stopped before the ``clk_core`` reset tests.
   * - The block between scan shift and the power-up sequence
     - Nothing is judged, the ``clk_qtr`` phase included, because the ``div_sync`` port register is on a scan chain
       and can hold the divider for one edge after the shift.

The tracker converges to the delay at which the discriminator of the specification is zero, and the bench computes
that delay from the samples it sent. For a path linearly interpolated at 0.3 samples this is 0.156 samples, not 0.3,
because the early and late points at half a sample read the cubic interpolation of a signal with one sample per chip.
The bench therefore checks the 21.3 path against that zero, and checks the 21.5 path, where the zero and the path
coincide, against the true delay, both within 0.1 samples.

Known misses
------------

All ten runs pass on the current RTL, also with ``+seed=1`` to ``+seed=3`` and with ``$urandom`` reseeded by
``+verilator+seed+1`` to ``+verilator+seed+3``, as the gate-level simulation does.

Not covered by the bench: the assertion that the phase counter agrees with the hub counter and that each strobe fires
once per divided period (internal signals), wrapping of the 16-bit counters and of ``SEQUENCE``, a ``LANES`` value
other than the RTL's, and ``REPLICA_BASE`` above 192. The hold of both counters in scan mode is reached by the scan
shift in ``div_sync_traffic`` but not judged, since the phase is undefined until the power-up sequence reloads the
counters, so a hub counter that stepped on ``scan_clk`` would pass the bench. The tag delay of an occasion after the
first is checked only within the movement above, so a tag that took the delay a few cycles before or after the last
chip would pass as well.

Two kinds of mutant cannot be caught at the ports in functional operation, and the bench does not try.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Scan clock input of the ``clk_core`` scan mux stuck at 1
     - Only the scan shift in ``div_sync_traffic`` selects ``scan_clk``. The counter holds in scan mode whether or not
       ``scan_clk`` reaches it, and the specification leaves every other register undefined after the shift.
   * - First stage of the ``clk_core`` copy of the ``clk_qtr`` reset inverted, where that copy serves only the
       divider load
     - From the known start that the power-up sequence gives, the inverted stage changes no divider count in
       two-state simulation, so no output differs.

Two more mutants survive the runs, and no test at the ports has been found for them yet. In one, the range tagger
loads its ``RANGE`` register in every cycle except at an occasion end. The ``tracking`` run checks ``RANGE`` against the
delay at every occasion end, also while the delay moves and after ``RANGE_SCALE`` writes between occasions, and checks
that ``TAG`` and ``egress_tag`` hold between occasions, and none of these fails. In the other, the condition that sets
the tracker's flag for the first replica read it issues is inverted, and every tracker result still comes out exact.

Beam tag
--------

From release 1.6 the tag names in ``BEAM`` (bits 27:26) the beam that its occasion took, and ``ID`` reads version 2.
Release 1.6 made the change as an ECO: a patch of the RTL, testbench, model, model tests and unit benches, applied to a
copy of the sources, and a script on release 1.5's database. From release 2.0 the patch is part of ``rtl/``, ``tb/``,
``model/`` and ``tests/`` as it was, so ``make ci`` runs the model tests, the unit benches of ``tsu_config``,
``tsu_tracker`` and ``tsu_range_tagger``, the bench with its ``beam_switch`` run, coverage and mutants on the changed
sources directly. The model gives the same vectors as before, since they carry ``BEAM`` 0. The results below were
taken on the patched copy for release 1.6, and the figures of release 2.0's sources are in `Release 2.0 sources`_.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``ID``
     - Version 2 in every read of ``ID``, alone and back to back.
   * - Tag, in every run
     - Bits 31:28 are zero at every tag update, and ``BEAM`` names a ``TRACK_BEAM`` value that the reading point
       before the occasion may take by the Tracking table of the interface. For the first occasion after a start this
       is the value in force before edge *s*, or one written in the 4 cycles from it. The bench places edge *s* at
       the latest of the ``TRACK_ENABLE`` write, the end of the last ``clk_half`` reset and the rise of
       ``PEAK_VALID``, which lies after the last ``STATUS`` read that returned it clear and at or before the first
       that returned it set. For a later occasion it is the value in force 64 cycles before the previous tag was
       launched, or one written from there up to that launch edge. The interface puts an occasion's last sample at
       most 64 cycles before its tag, so this window holds the interface's own and is wider only at its start. The
       bench notes every ``TRACK_CONFIG`` and ``CONTROL`` write that the block accepts, a ``clk_qtr`` reset as a
       write of 0, and ``PEAK_VALID`` in every ``STATUS`` read.
   * - First and later occasions
     - The whole first tag, and ``CORRECTION``, ``RANGE`` and ``BEAM`` of later tags, with the beam that the run
       set.

The ``beam_switch`` run has seven parts. The first four use a stream with a path near lag 21 on every beam, at 21.1,
21.4, 21.2 and 21.3 samples with amplitudes of 40, 24, 32 and 16 after the quantizer, and the search must find lag 21.
With ``KP_SHIFT`` 0, and ``DISC_SHIFT`` 20 at ``INTEG_LEN`` 256 or 24 at 960 and 1,020 chips, ``D`` is positive and
small on every beam, so the rate never moves ``DELAY_INT`` off 21 or *mu* off 0, which the bench checks in
``TRACK_DELAY`` after every occasion. Each occasion is then exact: the whole tag and ``TRACK_DISC`` are computed on the
beam that the tag names, so an occasion that took some of its samples from another beam fails.

In the first part ``TRACK_ENABLE`` is set before the search, with ``TRACK_BEAM`` 3, and beam 2 is written 20 cycles
later, while ``PEAK_VALID`` is still clear. Tracking starts when the search ends, so occasion 1 must take beam 2.
Beam 1, written after the search, must serve occasion 2.

In the second part eight occasions run 1,024 samples apart, with ``TRACK_BEAM`` written in the middle of occasion 2
(it must serve occasion 3), after the tag of occasion 3 and before occasion 4 starts (occasion 5), twice in the middle
of occasion 5 (the second write serves occasion 6), and 0 to 14 cycles at random after the last sample of occasions 6
and 7. The beams allowed for each occasion follow the interface's table with the previous occasion's exact last
sample, and the run fails unless one of the last two writes falls inside a window where the reading point is free.

In the third part ``INTEG_LEN`` and ``OCCASION_PERIOD`` change while tracking, in the orders that the interface gives,
with a beam switch at each change. Six occasions of 1,020, 960, 960, 960, 1,020 and 1,020 chips take beams 0, 1, 1, 2,
3 and 0 and start 2,048, 2,048, 1,024, 2,048 and 2,048 samples apart. ``INTEG_LEN`` 960 is written during occasion 1,
``OCCASION_PERIOD`` 1024 after the tag of occasion 2, and ``OCCASION_PERIOD`` 2048 ahead of ``INTEG_LEN`` 1020 during
occasion 4. Occasion 3 therefore leaves 64 samples before the next one, the least that the interface allows.

In the fourth part a ``clk_half`` reset is applied while tracking, with ``TRACK_ENABLE`` left set, and ``OCCASION``
(a new ``OCCASION_AT`` at least 300 samples ahead) and ``TRACK_BEAM`` 2 are written during it. The first occasion
after the reset is checked whole on beam 2: tag, ``TRACK_DISC`` and ``TRACK_RATE``.

In the last part the paths lie at 21.3 samples on beam 0 and at 21.8 on beam 1, and the loop converges
(``KP_SHIFT`` 8, ``DISC_SHIFT`` 16, ``INTEG_LEN`` 512). Twelve occasions run, with a write during occasion 5 (beam 1
from occasion 6) and one after the tag of occasion 10 (beam 0 from occasion 12). The tracked delay must lie within 0.1
samples of the discriminator's zero on beam 0 at occasion 5 and on beam 1 at occasion 10. Every occasion's ``D`` must
lie nearer the value computed on the beam that it should have taken than on the other beam, both computed at the
delay of its middle chip, which the bench takes as the tag's delay less the rate in force over half the occasion.

The last two parts hold the delay again, with every path at 21.4 samples and ``DISC_SHIFT`` 24. The sixth writes the
registers next to the reading points: one ``TRACK_CONFIG`` write of ``INTEG_LEN`` and ``TRACK_BEAM`` 2 to 12 cycles
after an occasion's last sample, six times, ``TRACK_CONFIG`` and then ``OCCASION`` (``INTEG_LEN`` 48 and 21,
``OCCASION_PERIOD`` 1,024 and 2,048) 1 to 9 cycles after it, five times, and both 1 or 2 cycles after the packet that
sets ``TRACK_ENABLE``. The seventh writes ``SEARCH_CONFIG`` after the tag of occasion 1 (``REPLICA_SELECT`` 1 to 0)
and after that of occasion 3 (``REPLICA_BASE`` 100 to 164), with replicas that differ in every fourth chip. Each
occasion is checked exactly against every set of values that its point may read and every mix of two moments, and
must match an allowed set, which for the replica writes is the old replica on the next occasion and the new one on
the occasion after it.

The checks added for the first, third and fourth parts were each seen to fail once, on copies of the patched bench.
With the monitor's earlier start rule (the ``TRACK_ENABLE`` write alone), ``beam_switch`` failed on the first tag of
the first part and on the first tag after the reset. With ``OCCASION_PERIOD`` 1024 written in the packet after
``INTEG_LEN`` 960, during occasion 1 of the third part, occasion 2 started 4 samples after the last chip of the
1,020-chip occasion 1 and failed on mixed beams:

.. code-block:: text

   26942.5 ns ERROR egress_tag 01800005080199d4 names beam 2, where TRACK_BEAM allows beams 1000 (launch edge 6732)
   117786.5 ns ERROR egress_tag 01800005080199d4 names beam 2, where TRACK_BEAM allows beams 0001 (launch edge 29443)
   75836.5 ns ERROR beam switch: occasion 2 TRACK_DISC 000006b2000003fe, expected D 000003fc and prompt power 00000679 from beam 1

The model's tracker takes all four beams and the ``TRACK_BEAM`` writes, and places each occasion's end at sample
*p* + 3 of its last chip, inside the interface's free window. A model test runs a write during an occasion, one
between two occasions and one on each side of that place. The patched unit bench of the range tagger changes
``occasion_beam`` on the edge after ``occasion_done``, as the tracker does, and the one of the tracker writes
``track_beam`` at random and checks that ``occasion_beam`` follows it only when tracking starts and at occasion ends.

Failure on the release 1.5 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every file of the patch outside ``rtl/`` was applied to a copy of the sources with release 1.5's ``rtl/``, and the bench
was built and run there with the commands under `Running`_. All eleven runs end in ``BENCH FAIL``: each on the ``ID``
version, ``search_edges`` on that alone, and the runs that track on ``BEAM`` as well. The first lines of
``beam_switch``:

.. code-block:: text

   88.5 ns ERROR ID reads 5453553100010800
   26942.5 ns ERROR egress_tag 01800005000199d4 names beam 0, where TRACK_BEAM allows beams 0100 (launch edge 6732)
   26944.5 ns ERROR beam switch: occasion 1 took beam 0, where TRACK_BEAM allows beams 0100
   26968.5 ns ERROR beam switch: occasion 1 TRACK_DISC 000006b900000426, expected D 000003a1 and prompt power 00002d0d from beam 0

The last line shows release 1.5's ingress, which follows ``TRACK_BEAM`` at once: occasion 1 took beam 1, written after
the search, while its tag names beam 0. The patched unit benches of the tracker and the range tagger do not build
against release 1.5 (the new ports are missing), and the one of ``tsu_config`` fails on the version.

Result on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.6, ``make beam-tag-bench THREADS=4`` on the patched copy (signoff 1.6d) passed lock, design, bench and
coverage. The 26 model tests and the three unit benches passed, and all eleven runs gave ``BENCH PASS`` in 2.8 s of
simulation. Coverage reached 100% of lines (883 of 883) and of branches (338 of 338), with the exclusion of `Coverage`_.
The target took 98 s at four threads.

The mutant run of the patched copy caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with the four
survivors of release 1.5 (`Known misses`_). The draw put no mutant in the changed lines. Six mutants of those lines were
therefore made by hand and run with ``beam_switch``: ``beam_q`` loading only when tracking starts, loading at every
edge, its bit 0 stuck at 0, the tag's ``BEAM`` bit 0 inverted, the ingress select taken from the configuration as in
release 1.5, and another ``ID`` version. ``beam_switch`` failed on each.

In ``beam_switch`` as the sign-off runs it, occasion 1 of the first part took beam 2 and occasion 2 beam 1. In the
second part ``D`` was 930, 1,088 and 1,108 on beams 0, 1 and 2. The writes after the last sample of occasions 6 and 7
came 4 and 2 cycles before their tags, and both were read at the end of that occasion. In the third part ``D`` was 916,
960, 973 and 387 on beams 0 to 3, and every occasion was exact on its planned beam. The first
occasion after the reset took beam 2 (``D`` 1,100). In the last part the discriminator's zero was at 21.1475 samples
on beam 0 and 21.9229 on beam 1, the tracked delay was 21.1475 at occasion 5 and 21.9375 at occasion 10, and each
``D`` lay nearer its own beam's value by at least 208,870. The run also passes with ``+seed=1`` to ``+seed=8``,
where the late writes came 0 to 14 cycles before the tag and both reading points occurred.

Not covered: a ``TRACK_BEAM`` write in the 4 cycles from edge *s*; a start after a ``clk_half`` reset with a stale
``OCCASION_AT``, whose outcome the interface leaves undefined; an order of ``INTEG_LEN`` and ``OCCASION_PERIOD`` writes
that the interface forbids, outside the one failing run above; writes of both that land in a window where the reading
point is free; the same changes and the restart after a ``clk_half`` reset in the model, whose tracker keeps
``INTEG_LEN`` and ``OCCASION_PERIOD`` constant and has no reset. The patched bench ran at gate level only in the
sign-off's gate-level simulation of the ECO netlist (``gatesim``, 22 of 22 items, in the trial and in the release run of
release 1.6). The ``resets`` run leaves ``TRACK_ENABLE`` set through its minimum-length ``clk_half`` resets, so the
tracker starts again with a stale ``OCCASION_AT``, and the packet that clears ``TRACK_ENABLE`` stops it before it issues
a chip (seen with a probe on the tracker's issue). That run checks nothing there. Outside ``beam_switch`` the monitor
accepts a write up to 64 cycles before a tag at either reading point, even where the occasion's last sample came later
than the write, and it places the rise of ``PEAK_VALID`` only as closely as the ``STATUS`` reads allow. The check of
``D`` in the last part of ``beam_switch`` rests on an estimate of the delay during the occasion, and holds by a wide
margin rather than exactly.

Release 2.0 sources
~~~~~~~~~~~~~~~~~~~

With the change in ``rtl/`` and ``tb/``, ``make bench THREADS=3`` on the working tree (signoff 1.6d, ``--out
build/signoff/bench``) passed lock, design, bench (14 of 14 items) and coverage: 100% of lines (883 of 883) and of
branches (338 of 338), with the exclusion of `Coverage`_, the same figures as the patched copy. The 26 model tests and
all seven unit benches passed (``make test-model test-unit``). In the release run of release 2.0 the sign-off's
mutant run caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with the same survivors as before
(`Known misses`_), and ``gatesim`` passed 22 of 22 items on the final netlist.

Saturated correction
--------------------

From release 2.1 tag bit 28 is ``SATURATED`` and ``ID`` reads version 3 (Akialoa-TSU interface, Tag). Release 2.0's
``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as they are, and the change is ``eco/saturated.patch``: the range
tagger and ``ID`` in the RTL, the bench, the model with its tests and tag vectors, the unit benches of ``tsu_config``
and ``tsu_range_tagger``, and the ``ID`` of the four-state benches. ``make saturated-tree`` applies it to a copy in
``build/saturated/tree``, made again when the hash of the patch, its make file or the copied sources changes, and fails
unless the copy's model gives the patch's vectors again. ``make saturated-bench`` runs the copy's model tests and the
unit benches of ``tsu_config``, ``tsu_range_tagger`` and ``tsu_tracker``, then ``signoff run
signoff/akialoa_tsu_saturated.toml --only lock,design,bench,coverage``, and ``make saturated-mutants`` runs ``--only
mutants``. ``make ci`` runs both beside the flow through placement (``make -j 2`` with output a target at a time, 7
threads for the change's sign-off beside the flow's 8).

The patched model sets bit 28 in 147 of the 300 rows of ``tests/cases/unit/tag.hex`` and adds six rows at the rails.
Since the sign-off runs the bench from the project's root, the copy's ``design.json`` sets the bench define
``BENCH_CASES`` to the copy's ``tests/cases``. Without the define the bench reads ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``ID``
     - Version 3 in every read of ``ID``, alone and back to back.
   * - Bit 28 at the egress pins, in every run
     - At each ``clk_qtr`` launch edge bit 28 changes only if another tag bit changes at the same edge, and it is clear
       while ``VALID`` is clear, which is from a ``clk_half`` reset to the first occasion after it. Bits 31:29 are zero
       at every tag update.
   * - Rails, in ``tracking``
     - Six single occasions at ``PEAK_LAG``, with ``BASELINE`` such that the difference is 0x3FFFFF, 0x400000,
       0x3FFFFE, -0x400000, -0x400001 and -0x3FFFFF. Each first tag is checked whole, with ``SATURATED`` set at
       0x400000 and -0x400001 only. A minimum-length ``clk_half`` reset comes before the last case, while
       ``SATURATED`` is set. ``RANGE_SCALE`` steps by one from case to case, so that no two successive tags differ in
       bit 28 alone.
   * - Changes of bit 28, in ``tracking``
     - After the rail cases, bit 28 must have risen at least twice and fallen at least twice with a new tag, and cleared
       with the whole tag in a ``clk_half`` reset at least once. Without this, the pin check would pass on a block whose
       bit 28 never moves.

The unit bench of ``tsu_range_tagger`` checks the same six differences, that bit 28 never changes at a ``clk_half``
edge at which the rest of the tag holds, that a saturated tag holds while tracking is stopped and clears in reset, and
that bit 28 changed at least eight times.

Failure on release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Every file of the patch outside ``rtl/`` was applied to a copy of the sources with release 2.0's ``rtl/``, and the bench
was built and run there with the commands under `Running`_. All eleven runs end in ``BENCH FAIL``, each on ``ID``
(``88.5 ns ERROR ID reads 5453553100020800``) and ``tracking`` with six errors in all:

.. code-block:: text

   88.5 ns ERROR ID reads 5453553100020800
   70636.5 ns ERROR restart 0: first tag 01bfffff0802e4a9, expected 01bfffff1802e4a9
   74836.5 ns ERROR restart 1: first tag 01c000000802e4a9, expected 01c000001802e4a9
   99976.5 ns ERROR CORRECTION difference 4194304: first tag 01bfffff0802e4be, expected 01bfffff1802e4be
   112584.5 ns ERROR CORRECTION difference -4194305: first tag 01c000000802e4fd, expected 01c000001802e4fd
   116860.5 ns ERROR egress_tag bit 28 rose 0, fell 0 and cleared in a reset 0 times with a new tag

The cases at the rails and inside them pass there, as they must. The pin check of bit 28 saw no change on release 2.0
and fails only through the count of changes. The patched unit bench of ``tsu_range_tagger`` fails with 108 errors,
106 of them on tags (``FAIL tagger occasion: tag 04c000000c000061, expected 04c000001c000061``), and the one of
``tsu_config`` with two, both on ``ID`` (``FAIL at edge 23: ID: read 5453553100020c00, expected
5453553100030c00``). The tracker's unit bench passes on both, since its tags never saturate.

The copy's bench was then run on release 2.0's synthesized and final netlists of the release run by the sign-off's
gate-level check: ``signoff run --only gatesim -j 4`` with the contents of ``signoff/akialoa_tsu_saturated.toml`` and
a ``[files]`` table naming that run's ``build/flow/base/results/asap7/akialoa_tsu/base/1_2_yosys.v`` and
``build/flow/eco/results/asap7/akialoa_tsu/eco/6_final.odb`` (signoff 1.6d, ``--out
build/signoff/saturated_gatesim_rel20``). The final netlist that the check wrote from the database is identical to
that run's ``6_final.v``. The check failed 22 of 22 items. Every run fails from all four starts on both
netlists, each first on ``91.5 ns ERROR ID reads 5453553100020800``, and ``tracking`` with the same six errors as on
the RTL, each 1 ns earlier.

Copies of the changed RTL with a planted fault were run with ``tracking``. With bit 28 taken two ``clk_half`` edges
after the rest of the tag, the run failed with 27 errors, the first of the pin check being ``egress_tag bit 28 changed
alone, from 01bfffff0802e4a9 to 01bfffff1802e4a9 (launch edge 17656)``. With bit 28 in a register of its own that
loads with the tag but has no reset, it failed at the ``clk_half`` reset with ``egress_tag 0000000010000000 has bit
28 set before an occasion``.

Result on the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``make saturated-bench THREADS=4`` (signoff 1.6d, ``--out build/signoff/saturated_bench``) passed lock, design, bench
(14 of 14 items) and coverage: 100% of lines (886 of 886) and of branches (338 of 338), with the exclusion of
`Coverage`_. The 27 model tests and the three unit benches passed, and the eleven runs took 4.2 s of simulation. The
target took 94 s at four threads. ``make saturated-mutants THREADS=4`` (``--out build/signoff/saturated_mutants``)
caught 28 of 30 mutants over all modules and 18 of 20 in control logic in 170 s, with the four survivors of release 2.0
(`Known misses`_). The draw put one mutant in the changed logic, bit 0 of the constant in ``difference_q <
-33'sh0_0040_0000`` inverted, which ``tracking`` caught on the rail case at -0x400000.

One of those survivors is in the range tagger, which loads ``RANGE`` in every cycle except at an occasion end. Its
only effect at the ports is that the tag takes ``RANGE_SCALE`` one ``clk_half`` edge earlier, inside the window in
which the interface lets a write apply or not, so no check at the ports can catch it. The tagger's unit bench fails on
it (315 failing checks on a copy with the change by hand), but the sign-off's mutant check runs only the top-level
bench.

Not covered: a bit 28 that changes one ``clk_half`` edge ahead of the rest of the tag. A copy that took it straight from
the comparison passed ``tracking``, ``resets`` and ``beam_switch``, because in these runs the egress register took the
changes of both edges at once. A later occasion with ``SATURATED`` set is not checked, since the check of later
occasions rebuilds the delay from ``CORRECTION``. Every later tag of the runs has it clear and is checked as clear.
Two successive tags that differ in bit 28 alone would be taken as a change alone, and no run makes such a pair.

In the release run of commit 753b9fa (run record Release 2.1) the sign-off of the change's configuration passed
``bench`` (14 of 14 items), ``coverage`` (886 of 886 lines, 338 of 338 branches), ``mutants`` (28 of 30 and 18 of 20,
the same four survivors) and ``gatesim`` (22 of 22 items on the synthesised and the change's final netlist), and the
copy's four-state and phase benches passed on the change's netlist with ``ID`` version 3 and latency 3 at every
``div_sync`` phase. ``make ci`` with the change's bench and mutants beside the flow passed from a clean clone of commit
c435a3b in 19.0 minutes on an otherwise idle machine, and of commit 3f29f5f in 23.3 minutes while other runs shared it.

Release 3.0 sources
~~~~~~~~~~~~~~~~~~~

From release 3.0 the change is part of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` as ``eco/saturated.patch`` had it,
so ``make ci`` runs the model tests, the unit benches, the bench, coverage and mutants on the changed sources directly,
and the copy, its make file and its sign-off configuration are gone. The bench's data (``tests/cases/search_*`` and
``tests/cases/unit``) and its list of pending items are locked, so ``signoff lock`` fails on any change to them. ``make bench THREADS=4`` on the folded working tree (signoff 1.6d, ``--out build/signoff/bench``) passed lock (3
of 3 items), design, bench (14 of 14 items) and coverage: 100% of lines (886 of 886) and of branches (338 of 338), the
figures of the patched copy, with ``bench_pass_cycles`` 512 and a latency of 3 ``clk_qtr`` cycles in every run. The 27
model tests and the seven unit benches passed (``make test-model test-unit``).

The two weaknesses of the top-level bench that release 2.1 found stay, since the bench is locked: ``SATURATED`` taken
one ``clk_half`` edge ahead of the rest of the tag passes it, and so does the range tagger that loads ``RANGE`` in every
cycle but an occasion end. Both are caught in the unit bench of ``tsu_range_tagger``. ``make unit-faults``
(``tests/unit/faults.sh``) applies each fault in ``tests/unit/faults`` to a copy of the sources, runs the unit bench on
it, and fails unless the bench fails with the message that belongs to the fault. ``make ci`` runs it.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check that catches it
     - Result of ``make unit-faults``
   * - ``SATURATED`` in a register of its own, loaded with reset at ``occasion_done`` from the comparison, so that bit
       28 changes one ``clk_half`` edge ahead of the rest of the tag
     - Bit 28 never changes at an edge at which the rest of the tag holds
     - 209 failing checks, the first ``FAIL tagger: SATURATED changed alone, tag 038000801003d98a after
       038000800003d98a``
   * - ``RANGE`` loaded in every cycle except at an occasion end (the surviving mutant of ``u_tagger.range_q``)
     - Every tag checked whole against the expected one
     - 315 failing checks, the first ``FAIL tagger occasion: tag 0283ffff0c3b81ed, expected 0283ffff0c4e0fec``
   * - The tracker's stop acts at once (``assign stop = ~track_enable_q;``)
     - ``check_stop_window`` of the unit bench of ``tsu_tracker``
     - ``FAIL tracker: stop seen 1 cycle after the last chip: occasion not completed whole, 1 completed, disc -9775
       (expected -10218)``
   * - The tracker holds a stop without ``stopping_q`` (``assign stop = ~track_enable_q & ~finishing;``)
     - ``check_stop_window`` of the unit bench of ``tsu_tracker``, one-cycle stops
     - ``FAIL tracker: stop seen for one cycle, 4 cycles after the last chip: tracking 1, rate -302304 and delay 99 +
       1096945958592 after it, where a start from lag 100 was due``

The script was seen to fail once, on a fault file that only declares an unused register: ``FAIL
tsu_range_tagger_saturated_early: the unit bench of tsu_range_tagger passed the faulty copy``, exit status 1.

The correlator lane of release 3.0 adds its four terms and carries by carry-save levels and selects the first word of
a pass behind the accumulator's adder (Akialoa-TSU specification, Speed grades). ``make lane-equiv``
(``tests/unit/lane_equiv.sh``) proves it equal to release 2.1's lane, register for register, with Yosys's
``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``: 306 of 306 equivalence cells proven. The script
failed, as it must, on a copy whose last carry-save level takes chip carry 2 of the I part twice and carry 3 not at all (11 cells unproven). On the
changed RTL ``make bench THREADS=3`` passed lock, design, bench (14 of 14 items) and coverage with 100% of lines (884
of 884) and of branches (342 of 342), and ``make mutants THREADS=3`` caught 28 of 30 and 18 of 20 with the same four
survivors. The draw put one mutant in the lane, bit 0 of the last carry vector inverted, which ``phase3`` caught.

Synthesized netlist against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off tool's ``rtl`` check failed on the layout of the RTL of commit 8ec5157 with 3287 of 6061 registers'
next states reported different, the first ``u_correlator.group_q[1][2]`` and ``group_q[2][2]``. The check can start
the RTL's duplicate registers apart. ``chip_q`` has no reset, its bits 1 and 0 stay 0 in every reachable state, and
synthesis keeps one flip-flop for both, so that start gives differences that no reachable state has. ``make rtl-proof``
(``tests/equiv/rtl_netlist.sh``) stands in for that check. It takes the netlist as ``NETLIST`` (the flow's
``1_2_yosys.v`` by default) and the RTL folder as ``RTL_DIR`` (``rtl`` by default), and it exits 0 only when every
compared point is proved.

Both designs are flattened to Yosys gate cells, the netlist through the functions of the ASAP7 Liberty files. Every
register and every blackbox cuts the logic. The blackboxes are the 20 SRAM macros, the ``ICGx1_ASAP7_75t_L`` clock gates
and the clock mux's ``AO22x2_ASAP7_75t_SL`` and ``INVx1_ASAP7_75t_SL`` cells, matched by instance name and cell type.
Registers are matched by name, with synthesis' four widened shift arrays renamed back. One combinational miter
compares the next state of every matched register, its clock net and edge, every blackbox input and every output
port, and ABC proves each of its outputs constant. A point that differs or stays undecided fails the run, and so
does a step that crashes or times out. By induction, the netlist then behaves as the RTL for every input sequence
from any start state in which the RTL's registers agree with it, as listed below.

The proof rests on these assumptions, which the script prints with its result:

- An RTL register that the netlist does not have starts at the constant or at the value of the netlist register that
  simulation found for it. That it stays there is proved (points K), but not that reset brings it there.
- RTL registers that are neither matched nor tied are free, as are an X and an undriven net of the RTL, with one free
  input per use. A net that nothing drives in the netlist reads 0.
- The RTL's arithmetic is lowered by Yosys ``alumacc`` and ``techmap`` with the Kogge-Stone carry map, as synthesis
  lowers it, and these passes are taken as correct. In the plain form ABC leaves the Farrow, squarer and range tagger
  multipliers undecided.
- A blackbox's function is not looked at. Initial values, delays and glitches are not compared.

``make rtl-proof NETLIST=<1_2_yosys.v of the flow's synthesis of the RTL of commit 8ec5157> THREADS=3`` passed in
420 s with three processes:

.. list-table::
   :header-rows: 1

   * - Points
     - Proved
   * - Register next states
     - 6034 of 6034
   * - Register clocks
     - 6034 of 6034
   * - Macro, clock gate and clock mux inputs
     - 2602 of 2602
   * - Output port bits
     - 266 of 266
   * - RTL registers the netlist lacks (K)
     - 255 of 255: 65 constants and 190 copies
   * - Undecided, differing
     - 0, 0

The RTL has 6295 registers and the netlist 6034. The 190 copies are the 155 duplicates, ``u_peak.total`` equal to
``u_peak.sums[271:238]`` and ``u_correlator.chip_q[1]`` equal to ``chip_q[0]``. Six registers stay free
(``u_correlator.head_prev_q[5:0]``), and 17,697 X bits and 108 undriven nets of the RTL were free inputs. Of the
15,191 points, 14,576 were proved in a first SAT pass with a budget of 300 conflicts, and the other 615 in 74 sweeps
of one register vector each. The run takes about 7 minutes, and ``make ci`` runs it after ``make place``, whose
synthesis writes that netlist.

It stands in for the sign-off's ``rtl`` check, which failed on the layout of that RTL with 3,287 of 6,061 registers
and 20 macro inputs reported to differ over random cycles while its proof was incomplete, first
``u_correlator.group_q[1][2]`` and ``group_q[2][2]``. Those two follow from ``u_correlator.chip_q[1:0]``: both bits
have no reset, are cleared by every search start and move together after it, and synthesis keeps one flop for both.
A comparison that starts the two RTL bits at different values finds a next state of ``group_q`` that no state after a
search start has; before the first search the netlist's value is one that the RTL allows for its unset registers.
Whether the rest of the check's list follows from such starts was not traced, since the check is the sign-off tool's
and not the project's. The row stays open in ``signoff/pending``.

The script failed, as it must, on two planted changes, each made in a copy. In a copy of the netlist
whose ``XNOR2x2_ASAP7_75t_L`` instance ``_50547_`` (driving ``u_tracker.u_late.sum1[20]``) was made an
``XOR2x2_ASAP7_75t_L``, one point differed, ``D:u_tracker.u_late.h1_q[10]`` with a counterexample that has every
input at 0 (``FAIL rtl_netlist: ... registers 6033/6034 ... undecided 0, differing 1``). In a copy of the RTL whose
tracker steps ``base_q`` by 2 instead of 1 between chips, the 32 bits of ``D:u_tracker.base_q`` differed (``FAIL
rtl_netlist: ... registers 6002/6034 ... undecided 0, differing 32``). The two runs took 438 s and 428 s.

Function repairs
~~~~~~~~~~~~~~~~

Seven faults of the RTL of commit aae40d6 were repaired together (Akialoa-TSU specification, Status decided in the core,
``tsu_correlator`` and ``tsu_tracker``). Each has checks of its own in the top-level bench, called from an existing
run, and each of them was run on the RTL before its repair, where it failed as below.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Fault
     - Check (run)
     - Result before the repair
   * - A capture whose ``CAPTURE_AT`` comes 0 to 2 samples after the arm never starts
     - ``check_capture_lead`` (``config``)
     - ``STATUS 0000000000000011 after its last sample`` at leads 0, 1 and 2 and in the middle of another capture
   * - A re-arm in the last cycles of a capture lets the old capture complete
     - ``check_rearm_at_end`` (``config``)
     - ``STATUS`` 0x15 with ``AUTO_SEARCH`` clear and 0x1d with it set at an arm 3 edges before the last sample, and
       ``COUNTERS`` off by one refusal or one search at 1 and 4 edges
   * - A core reset that meets a tracker replica read stops the tracker
     - ``check_core_reset_reads`` (``tracking``)
     - ``no tag update within 464 clk_qtr cycles`` at the first reset at an occasion's end
   * - A replica write taken as the core reset begins is neither performed nor counted
     - ``check_write_at_core_reset`` (``resets``)
     - ``PROFILE`` wrong after a write with ``rst_core_n`` low 2 cycles after it, ``CONFLICTS`` unchanged
   * - An occasion after a ``SEARCH_CONFIG`` write correlates with two replicas
     - ``check_replica_point`` (``beam_switch``)
     - an occasion whose tag and ``TRACK_DISC`` match no values that one point reads, after a ``REPLICA_SELECT`` and
       after a ``REPLICA_BASE`` write
   * - One point of the tracker takes a write in part
     - ``check_point_writes`` (``beam_switch``)
     - a mix of two moments in all three sequences, for example beam 2 with 132 chips
   * - A stop after an occasion's last sample completes it in part
     - ``check_stop_window`` (``tracking`` and ``resets``)
     - stops 9 and 10 samples after the last sample and ``rst_qtr_n`` at 6 and 7 left ``TRACK_RATE`` at 0 beside a new
       ``TRACK_DISC``

The repair of the core reset was checked once more on the repaired RTL as a whole, since the tracker now fetches the
next occasion's replica words only from the occasion's end: with the correlator's waiting read cleared by the core
reset again, ``tracking`` failed with ``no tag update within 464 clk_qtr cycles``.

On the repaired RTL, ``signoff run signoff/akialoa_tsu.toml --only bench,coverage`` (signoff 1.6d) passed the bench (14
of 14 items) and coverage with 100% of lines (866 of 866) and of branches (336 of 336), and ``--only mutants`` caught
28 of 30 and 18 of 20 with the same four survivors. The seven unit benches and ``make unit-faults`` passed. Two
cases that the interface states were checked afterwards, an arm just after a capture's last sample with
``AUTO_SEARCH`` set and the stop window of the tracker at the unit level.

``check_arm_after_end`` (``config``) sends ``CAPTURE_ARM`` 1, 2, 3, 4 and 5 edges after the last sample of a capture
with ``AUTO_SEARCH`` set, with a ``STATUS`` read on each of the 8 edges after the arm. The first read tells which of the
two outcomes of Requests that meet the block took, and every read must agree with it. Of ``CAPTURE_ARMED``,
``CAPTURING``, ``WINDOW_VALID`` and ``SEARCH_BUSY``, a taken arm shows ``CAPTURE_ARMED`` alone, and a refused one
``WINDOW_VALID`` and ``SEARCH_BUSY``. ``CONFLICTS`` must grow by exactly one and ``SEARCHES`` not at all, and after the
search ``SEARCHES`` must grow by one. A taken arm must then capture at its ``CAPTURE_AT``, and the automatic search of
the new window must give its ``PEAK`` and ``PROFILE``. After a refused arm nothing may be armed or captured once
its ``CAPTURE_AT`` has passed, and the search must give the old window's ``PEAK`` and ``PROFILE``. The new window is
the old one three samples later, so their peaks lie at lags 0 and 3. At 5 edges the arm falls outside the interface's
window of 4 cycles and meets the running search, so it must be refused. The repaired RTL takes the arm at 1 and 2
edges and refuses it at 3, 4 and 5. On the RTL of commit aae40d6 the check failed at 3, 4 and 5 edges, each with
``STATUS 0000000000000019 at edge 1 after the arm, expected 000000000000000c under mask f``, since the refused arm
showed in ``CAPTURE_ARMED`` beside ``SEARCH_BUSY``. On a copy of the repaired RTL whose automatic search was not
blocked by ``capture_go``, it failed at 1 edge with ``STATUS`` 0x19 on edges 2 to 8 and with ``COUNTERS
0000000a00050018, expected 24 header errors, 6 conflicts, 10 searches``.

The unit bench of ``tsu_tracker`` has a ``check_stop_window`` of its own. It clears ``track_enable`` in the second
occasion of 32 runs, 0 to 31 ``clk_half`` cycles after the issue of the fourth chip from the end, and judges each stop
by the cycle in which the tracker first samples it low. A stop seen in the cycle of the last chip or earlier must leave
``disc``, ``prompt_power``, ``rate`` and the tag as the first occasion left them. A stop seen later must complete the
occasion with all four equal to the bench's values, and ``tracking`` must be low 48 cycles after every stop. The
trials must include stops before the last chip, in its cycle, in the cycle after it, in the cycle of the occasion end
and after the end. On the repaired RTL they reached from before the last chip to 4 cycles after the occasion end,
which came 20 cycles after the last chip. Two more runs clear ``track_enable`` for one cycle, 4 and 16 cycles after the
last chip, with a new ``occasion_at`` ahead of the stream. The occasion must complete, and tracking must then start
again with ``rate`` 0 and the delay at the peak lag, which needs ``stopping_q``.

On a copy whose stop acts at once (``assign stop = ~track_enable_q;``) the bench failed with 23 errors, on each of the
19 stops seen 1 to 19 cycles after the last chip, on both one-cycle stops and twice on a tag in force before its
occasion's results. The first was ``FAIL tracker: stop seen 1 cycle after the last chip: occasion not completed whole,
1 completed, disc -9775 (expected -10218)``. From 17 cycles on, the copy completed the occasion in part, with a new
``disc`` and ``prompt_power`` beside the old ``rate`` and, at 17 cycles, the old tag. On a copy that holds the stop
without ``stopping_q`` (``assign stop = ~track_enable_q & ~finishing;``) it failed on both one-cycle stops alone, the
first with ``FAIL tracker: stop seen for one cycle, 4 cycles after the last chip: tracking 1, rate -302304 and delay
99 + 1096945958592 after it, where a start from lag 100 was due``.

With both checks, ``signoff run signoff/akialoa_tsu.toml -j 2 --only bench,coverage`` (signoff 1.6d, ``--out
build/signoff/bench``) passed the bench (14 of 14 items) and coverage with 100% of lines (866 of 866) and of branches
(336 of 336). The eleven runs took 7.2 s of simulation (``rtl_simulation_s``), and ``config`` grew from 198,880 to
269,672 ``clk_core`` cycles. ``make test-unit`` and ``make unit-faults`` passed. Mutants were not run.

Long core resets while tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``rst_core_n`` reset longer than a replica read's slack made the tracker issue chips whose samples had left its
buffer, so that the occasion's ``D``, ``TRACK_RATE`` and tag came from other samples. The tracker now drops such an
occasion (Akialoa-TSU specification, Dropped occasions). ``check_long_core_resets`` (``beam_switch``) runs on the
four-beam stream of that run, whose paths hold the delay at lag 21 with mu 0 (``KP_SHIFT`` 0, ``DISC_SHIFT`` 24,
``INTEG_LEN`` 314, occasions 1,024 samples apart), so that every occasion is exact. Each of 18 rounds starts tracking
and drops ``rst_core_n`` during occasion 2. Eight rounds drop it 0 to 2 samples after the issue of chip 32 *j* + 31,
where the tracker requests word *j* + 2, and hold it for 175, 178, 190, 196, 786, 806, 3,000 and 6,000 edges. Ten
rounds drop it after chip 100, write ``TRACK_BEAM`` during the reset and hold it until sample lag - 24 to lag + 12 of
occasion 3 in steps of 4. Each occasion is judged once its tag has had 64 cycles: a tag in that window must be exact
for the occasion's own samples on the beam that it names, with ``SEQUENCE`` one above the last, and ``TRACK_DISC`` and
``TRACK_RATE`` must then hold its ``D`` and prompt power and ``D``. An occasion may give no tag only where the reset met
it, from the previous occasion's last sample to its own, and it must leave both registers as they were. A round ends
once two occasions after the reset have completed. A last round holds the reset for 786 edges in a single occasion
(``OCCASION_PERIOD`` 0), which must give no tag and leave ``TRACKING`` clear. The bench's beam rule for tags accepts, after a ``clk_core`` reset
since the last tag, a ``TRACK_BEAM`` written up to 64 cycles after the reset's end, where the last skip lies.

On the RTL before the repair (commit 76e89fd) the run stopped at the first round on the tracker's assertion
``a_window_in_buffer``; built with ``--no-assert``, every one of the first four rounds (175 to 196 edges) failed on
``TRACK_DISC`` and ``TRACK_RATE``, the first with ``TRACK_DISC 0000044600000046 after occasion 2 (completed), expected
0000044600000058``, and the rounds of 786 edges and more on occasion 2's tag, which came after its 64 cycles. On a copy of the repaired RTL without the
rule on the edge after a skip, the rounds that release the reset at lag 0, 4 and 8 failed on ``TRACK_DISC``, the
occasion after the skip having taken its first samples from the old beam. On a copy whose skip does not end a single
occasion, the last round failed with ``TRACKING still set`` and the run then with no tag update. On the repaired RTL (commit 196638d) the run
passed with 24 occasions dropped, and ``beam_switch`` took 680,064 ``clk_core`` cycles (684,269 with the single
occasion's round, which was added afterwards and passed there too). ``signoff run
signoff/akialoa_tsu.toml -j 3 --only lock,design,bench,coverage`` (signoff 1.6d, ``--out build/signoff/bench``) passed
the bench (14 of 14 items) and coverage with 100% of lines (878 of 878) and of branches (342 of 342), with 7.7 s of
simulation (``rtl_simulation_s``). ``make test-unit`` and ``make unit-faults`` passed, the two tracker fault patches
rebased onto the changed lines.

On the synthesized netlist of commit 196638d, ``make rtl-proof`` passed (outputs 266/266, registers 6,036/6,036, clocks
6,036/6,036, macro inputs 2,602/2,602, constants and copies 255/255; undecided 0, differing 0; 218 s on 3 processes).
The sign-off's ``rtl`` check on the layout of that RTL reported 3,265 of 6,056 registers and 20 of 2,572 macro inputs
differing, first ``u_correlator.group_q[1][2]`` and ``[2][2]`` as before, and stays a ``tool:`` row.
``signoff run signoff/akialoa_tsu.toml -D final=eco -j 7 --record`` on that layout's ECO stage (working tree of commit
4d6613d) passed the bench (14 of 14 items), coverage (878 of 878 lines, 342 of 342 branches), the mutants (28 of 30 and
18 of 20, the known four survivors) and gatesim (22 of 22 items) with the single occasion's round in the bench.
