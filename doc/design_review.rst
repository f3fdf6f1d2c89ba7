Akialoa-TSU design review
=========================

The plan of Akialoa-TSU was reviewed against the requirements by reading alone, before design work started. Every
finding was shown with a concrete failing case, worked step by step through the plan, and the plan was corrected. The
Akialoa-TSU specification and the Akialoa-TSU interface follow the corrected plan. A later change to the architecture is
reviewed in the same way and added here. Findings 13 to 15 came from the routed passes rather than from reading, and
each changed the plan. Findings 20 to 22 came from a review of the release 1.6 change (the beam in the tag), each shown
by a trace of the patched tracker and ingress. They were fixed in the interface, the specification and the testbench,
and the RTL of the change stayed as it was. Findings 23 to 34 came from a review of the spare cell plan of release 2.0
by reading the requirements and the specification alone, before the base was built; finding 24's failing case was then
measured on a trial placement. Findings 35 to 42 came from a review of the change plan of release 2.1 (SATURATED in the tag) by
reading the requirements, the specification, the change script and release 2.0's spare and clock reports, with the gate
functions of the release 2.0 netlist worked through, after a first trial of the change had been routed. Finding 43 came
from the spare report on the development run of the change. Findings 44 to 50 came from a review of the speed grade plan of release 3.0
(Akialoa-TSU specification, Speed grades) by reading the requirements, the specification with the plan, release 2.1's
reports and its timing at 833.3 ps, before the RTL changed for the grade.

A finding of high severity would miss a requirement or a sign-off target, and one of medium severity would likely force a
re-spin. A finding whose covering runs pass is marked passed, with the runs. A covering test or run that has not been run
yet is marked planned. Bench runs are named by their ``+test`` value, and the four-state and phase benches by the run
names that their script prints.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The divider counter had no reset and ``div_sync`` could only hold it. A counter that starts unknown in four-state
       simulation stays unknown, so neither divided clock toggles, their reset synchronizers never run, and
       ``egress_valid`` is unknown after reset.
     - high
     - While all three resets are asserted, ``div_sync`` loads the count 1, which gives the divider a known state
       (Akialoa-TSU specification, Divider).
     - The four-state reset simulation. ``workload`` and ``phase0`` to ``phase3`` on RTL and in gate simulation.
     - passed in ``fourstate_rtl``, ``fourstate_netlist``, and ``workload`` and ``phase0`` to ``phase3`` on RTL. The
       bench in gate simulation is planned.
   * - 2
     - Crossing enables decoded from the raw count saw one count value for two or three ``clk_core`` cycles while the
       divider held. A tracker replica request was then served three times, and a readback word was popped three times
       while ``clk_qtr`` captured only the last.
     - high
     - Every crossing enable in ``clk_core`` logic is a one-cycle strobe that fires once per divided period and never
       during a hold (Akialoa-TSU specification, Crossings).
     - ``div_sync_traffic``, with pulses at every phase during readback and tracker traffic, and ``phase0`` to
       ``phase3``. The assertion that each strobe fires once per divided period, in every run.
     - passed in ``div_sync_traffic`` and ``phase0`` to ``phase3`` on RTL with the assertion, ``phase_rtl`` and
       ``phase_netlist``
   * - 3
     - With the phase count taken from the hub counter, which is clocked about 30 ps after the pin, and its loads on the
       ``clk_core`` tree at about 330 ps, that pair had about 300 ps of skew and about -240 ps of hold slack at SS.
     - high
     - The hub counter drives clocks only. A phase counter on the ``clk_core`` tree, fed by the same ``div_sync`` port
       register, gives ``clk_core`` logic its phase (Akialoa-TSU specification, Divider).
     - The assertion that the phase counter agrees with the hub counter, in every run. The clock script's skew report.
       Sign-off setup and hold at both corners.
     - planned. The assertion passes in every bench run on RTL.
   * - 4
     - Taken from the bits of a binary counter, ``clk_qtr`` rose when ``clk_half`` fell, 1 ns away from a ``clk_half``
       rising edge. Timing analysis assumed aligned clocks and gave transfers between them 2 ns where the silicon gives
       1 ns.
     - medium
     - ``clk_half`` is the inverse of counter bit 0, and its generated clock is defined with that sense, so both divided
       clocks rise together.
     - ``phase0`` to ``phase3`` and ``tracking`` in gate simulation, whose ``clk_half`` transfers rely on the common
       rising edge. The bench sees only the ports, so the alignment is checked through those transfers. The phase
       bench checks the common rising edges at the hub muxes.
     - passed in ``phase_rtl`` and ``phase_netlist``, and ``phase0`` to ``phase3`` and ``tracking`` on RTL. The bench
       in gate simulation is planned.
   * - 5
     - With 50 ps of skew around a common mean of 330 ps, the latest ``clk_core`` sink arrived at 355 ps, and at 373 ps
       with the 5% late derate, against the limit of 350 ps.
     - high
     - A common mean of at most 300 ps, 40 ps of ``clk_core`` skew, the hub counter and its muxes in SLVT, and the limit
       applied to the latest sink with the derate (Akialoa-TSU specification, Clock trees).
     - The clock script's insertion report at SS after clock tree synthesis and after routing.
     - planned
   * - 6
     - With the divider beside the clock pin, a crossing pair shared almost no clock path. The 5% derates on about 300
       ps
       of each side added about 30 ps to a nominal spread of 60 ps, about 90 ps against the limit of 80 ps.
     - high
     - One common trunk from the pin to a hub at the die center that holds the divider and the clock roots, shorter
       trees from the center, a nominal spread of 50 ps, and a spread report with the derates applied after common path
       pessimism removal (Akialoa-TSU specification, Clock trees).
     - The clock script's spread report at SS with the derates applied.
     - planned
   * - 7
     - Two extra ingress pins marked configuration words, so the bus was wider than the specified 128 bits plus valid.
       The beam combiner does not drive them, so at integration no configuration packet would ever be recognized.
     - high
     - A configuration packet is a word sent with ``ingress_valid`` low that carries a signature, a type and a check
       field (Akialoa-TSU interface, Configuration packets).
     - ``config``, with packets between samples, idle words of random data and corrupted headers. ``workload``.
     - passed in ``config``, ``workload``
   * - 8
     - A clock gate whose enable powered up low stopped every edge behind it. The synchronous reset then never reached
       the tracker, the writer, the lanes or the peak search, and they left reset in random states.
     - high
     - Each clock-gate wrapper ORs its domain's synchronized reset into the enable, and the minimum reset length counts
       the gate's latch cycle (Akialoa-TSU specification, Resets).
     - ``resets``, with each reset alone and all together at minimum length from a random start. Gate simulation from
       random and all-ones states.
     - passed in ``resets`` on RTL, ``fourstate_netlist`` from an unknown state and ``phase_netlist`` from a random
       state. The all-ones start is planned.
   * - 9
     - Coherent sums of 8-bit samples over 2,048 chips reach 2\ :sup:`19`, so the power over four beams reaches
       2\ :sup:`41`. A direct path at a quarter of full scale gave 2\ :sup:`36`, which wrapped the 32-bit profile entry
       and moved the reported lag.
     - high
     - Each beam's power is shifted right by ``POWER_SHIFT`` and added with saturation (Akialoa-TSU specification,
       Profile and peak).
     - ``search_edges``, with a full-scale direct path and with a weak path near the noise floor.
     - passed in ``search_edges``
   * - 10
     - 43 passes of 12 lanes cover lags 0 to 515. Lags 512 to 515 were added into entries 0 to 3, so a path at lag 513
       could be reported at lag 1.
     - medium
     - Lanes above ``LAST_LAG`` are masked in the last lag group (Akialoa-TSU specification, Passes).
     - ``search_edges``, with peaks at lags 0 and 511, in a partial last group and beyond ``LAST_LAG``, at 12 lanes,
       which do not divide 512.
     - passed in ``search_edges`` at 8 lanes. At 8 lanes the groups end at lag 511, and at lag 103 for ``LAST_LAG``
       100, so lags 101 to 103 are masked and the wrap of this finding cannot arise. 12 lanes are planned.
   * - 11
     - The IR budget was taken as 3% of 0.7 V, 21 mV. The target stands at SS, where 3% of 0.63 V is 18.9 mV, and a grid
       sized for 21 mV drops about 23 mV there at the same power.
     - medium
     - The grid is sized for 18.9 mV on each rail at SS (Akialoa-TSU specification, Power).
     - The sign-off IR check with its power corner set to SS.
     - failed in the second routed pass at 3.006%, passed in the third at 1.81% with M8 and M9 at a 10.8 um pitch
   * - 12
     - The south row of window macros, about 117 um long and starting east of the west band, covered the center of the
       south edge. The clock pins' registers and the reset synchronizers had no sites near their pins.
     - medium
     - The south row leaves a gap of about 20 um at the center of the south edge, kept by a macro blockage (Akialoa-TSU
       specification, Floorplan).
     - The floorplan check in CI (pin sides, keep-outs).
     - passed in ``south_gap``, ``clock_pins``, ``pin_sides`` and ``halo_clear`` of the floorplan check on the
       placement at ``LANES`` 8
   * - 13
     - The plan's LVT clock trees came out at means of 397, 447 and 449 ps at SS in the first routed pass, and their
       latest sinks at 498, 471 and 545 ps, over the insertion limits of 350 and 420 ps. The plan's common mean of
       300 ps was not reached by the tree builder on this floorplan.
     - high
     - The tree buffers are SLVT, with BUFx12 at the roots and cluster leaves, which took about 30 to 40 ps off each
       tree at SS (Akialoa-TSU specification, Clock trees and Vt). The common mean of 300 ps stays a target.
     - The project's clock script on the routed database.
     - passed in the final run of commit 7c95a30 (release 1.5): 334.7, 335.2 and 336.1 ps, with the clock trees
       built by the project, four stages below each hub mux, and the ECO stage's late step, which took out seven of
       the trim stage's delay buffers below a trunk net that the router had made 70 um longer than its span (run
       records Clock insertion, attempt 4, and Final run with the project's clock trees). The tool's trees reached
       428.2, 433.1 and 422.8 ps in the final run of commit d9984c7 (release 1.4) after three attempts recorded in the
       run record Clock closure. The means of the late arrivals, with the 5% late derate, are 311.9, 324.1 and
       323.0 ps; the plan's common mean of 300 ps is not judged by the clock script
   * - 14
     - In shift every tree starts at its scan mux from ``scan_clk``, without the divider's delay that the balance step
       matched on ``clk_core``, so the divided trees ran about 80 ps early. Functional paths between domains then run
       on one clock with that offset, and 44 endpoints missed hold at FF in shift by up to 18.5 ps in the first pass.
     - medium
     - A stage after the tree, timed with the shift constraints alone, delays ``scan_clk`` at the earlier muxes until
       the three trees meet in shift, then repairs hold in shift (Akialoa-TSU specification, Clock trees).
     - Sign-off hold in ``shift`` at SS, TT and FF.
     - passed in the second and third routed passes (worst hold in either mode +9.7 and +13.0 ps)
   * - 15
     - The plan's trunk rule of double width gives M4 and M5 wires of 48 nm, an even multiple of the minimum width,
       which the kit's W.3 rules bar on M4 to M7. The router's checker passes them, and the deck found two markers in
       the second routed pass.
     - medium
     - The trunk keeps double spacing at the minimum width (Akialoa-TSU specification, Clock trees).
     - The sign-off drc check.
     - passed in the third routed pass
   * - 16
     - The balance step measured the trees' means in the flow's session with the slow and fast corners loaded. There
       the timer gives a divided clock a latency up to its divider that mixes the corners, so the balance met within
       5 ps on its estimate while the sign-off, one corner at a time, saw the divided clocks about 40 ps later than
       ``clk_core`` in the third routed pass.
     - medium
     - The root balance runs in a stage of its own with the slow corner alone, after the tree on the placement
       estimate and again after global route on its parasitics, and may remove root buffers as well as add them
       (Akialoa-TSU specification, Clock trees).
     - The project's clock script on the routed database.
     - passed for the balance in the final runs of commits b247f2f, 527b47b, 5d9240a and d9984c7: the three means
       within 3.1, 1.5, 10.4 and 10.1 ps (408.2, 402.0 and 398.1 ps in the last, after the ECO stage's leaf step raised
       the early sinks) and 0 of 1,174 crossing pairs over 80 ps (worst 72.8, 72.3, 75.4 and 75.3 ps), against 192 in
       the third routed pass; in the final run of commit 7c95a30, with the project's trees and ``clk_core`` aimed 20 ps
       below the divided clocks, means of 311.9, 324.1 and 323.0 ps and 0 pairs over 80 ps (worst 64.5 ps)
   * - 17
     - The constraints timed ingress and egress against ``clk_qtr``, whose edge the timer places at the divider's mux,
       142 ps (early) to 167 ps (late) after the ``clk_core`` pin edge at SS. Ingress hold was credited with that
       delay: counted from the pin edge, as the specification counts port delays, it missed by 69 ps at SS and 62 ps
       at FF in the third routed pass, where the sign-off read +73.6 ps. The integration trial found it.
     - high
     - The ingress minimum delay moves earlier and the egress maximum later by ``clk_qtr``'s source latency, measured
       in the constraints once the tree is built, so both count from the pin edge (Akialoa-TSU specification, Timing
       budgets). Hold repair then adds the ingress delay that the budget table foresees.
     - Sign-off hold in ``func`` at SS, TT and FF, and the integration trial's port figures.
     - passed at sign-off in the final runs of commits b247f2f, 527b47b, 5d9240a, d9984c7 and 7c95a30: hold met at
       SS, TT and FF in both modes (worst +2.5, +2.6, +8.0, +8.0 and +6.5 ps), ingress included; the pin-edge count of
       ingress hold at FF, which missed in the earliest, passes in the later (finding 19)
   * - 18
     - The flow's own repair at global route runs with both corners loaded, where the divided clocks' latency mixes
       the corners. With the ingress delays counted from the pin edge it saw ingress hold at -144.7 ps, inserted 3,553
       hold buffers and put 12 delay cells on ``div_sync``, whose setup at SS then missed by 98.8 ps in the final
       run.
     - high
     - The flow does no repair at global route (``SKIP_INCREMENTAL_REPAIR``), and the clock tree stage repairs setup
       only. The project's stages repair slew and setup at SS and hold at FF in each mode, one corner a session, after
       the balance at global route, and a last slew and setup stage at SS follows the hold stages (Akialoa-TSU
       specification, Clock trees).
     - Sign-off setup and hold in both modes at SS, TT and FF.
     - passed in the final runs of commits b247f2f, 527b47b, 5d9240a, d9984c7 and 7c95a30: setup met at SS, TT and FF
       in both modes (worst +22.1, +15.6, +19.8, +24.1 and +5.1 ps at SS, not on ``div_sync``), 0 slew misses
   * - 19
     - The sign-off constraints count the ingress minimum delay from ``clk_qtr`` less its early source latency at the
       divider mux, so that the launch starts at the pin edge. The timer then credits clock reconvergence pessimism
       on the path from the ``clk_core`` pin to the divider, as if launch and capture shared it, which a neighbour's
       launch does not. On ``ingress_data[126]`` at FF in the final run of commit b247f2f that credit is 11.0 ps: the
       sign-off reads +9.8 ps, and the same path counted from the pin edge against a clock without latency, as the
       hand-off figures and the integration trial count it, reads -1.2 ps (-1.3 ps at the top level). The
       integration trial flagged the figure as negative and passed, since it compares figures.
     - high
     - The hold stages at global route and the ECO stage's ``func`` rounds check ingress from the pin edge as well,
       beside the sign-off's count (commit 7a95162).
     - The hand-off's pin-edge figures and the integration trial's top level at FF.
     - open in the final run of commit b247f2f (release 1.1); passed in the final run of commit 527b47b (release
       1.2), a clean-checkout ``make signoff``: +15.0 ps at the pin edge and +14.8 ps at the top level at FF, sign-off
       hold +2.6 ps (run record Final run of the closure flow at commit 527b47b); held in the final run of commit 5d9240a
       (release 1.3), with the ECO stage: +11.9 ps at the pin edge and +11.7 ps at the top level at FF; held in the
       final run of commit d9984c7 (release 1.4): +13.1 and +13.0 ps; held in the final run of commit 7c95a30
       (release 1.5): +5.7 and +5.5 ps; in the trial of the beam tag ECO, with a buffer at each ingress register
       under 12 ps (run record Beam tag ECO), and in its release run of commit 096f8b0 (release 1.6): +13.8 and
       +13.6 ps
   * - 20
     - Shrinking ``INTEG_LEN`` while tracking mixed beams within one occasion, although every register state met
       ``OCCASION_PERIOD`` >= ``INTEG_LEN`` + 64. From ``INTEG_LEN`` 1024, ``OCCASION_PERIOD`` 1088 and ``TRACK_BEAM``
       0, ``TRACK_CONFIG`` (``INTEG_LEN`` 960, ``TRACK_BEAM`` 1) and then ``OCCASION`` (``OCCASION_PERIOD`` 1028)
       were written during occasion 2. Occasion 2 had taken its 1,024 chips at the last chip of occasion 1, while its
       end added 1,028, so occasion 3 began reading 5 samples after the last one of occasion 2, before the new beam
       arrived. It read 50 taps of beam 0 and 4,750 of beam 1, and its tag named beam 1. The bound in the
       specification silently took both values from one occasion.
     - high
     - The interface gives the point that reads ``INTEG_LEN`` and ``OCCASION_PERIOD``, applies the 64-sample rule to
       each occasion's own values and gives the order of writes while tracking (Akialoa-TSU interface, Tracking and
       Requests that meet). The specification's bound states that it needs both values of one occasion (Tracker,
       Beam).
     - ``beam_switch``, which changes both while tracking in the allowed orders with a beam switch at each change and
       only 64 samples behind one occasion, and checks every occasion exactly on the beam that its tag names. With the
       shorter period written right after the shorter ``INTEG_LEN`` the run fails on mixed beams.
     - passed in ``beam_switch`` (release 1.6: ``make beam-tag-bench`` on the patched copy; release 2.0's sources:
       ``make bench``)
   * - 21
     - The interface tied the start of tracking, where ``TRACK_BEAM`` is read, to the packet that sets
       ``TRACK_ENABLE``, but the tracker starts once ``TRACK_ENABLE`` and ``PEAK_VALID`` are both set. With
       ``TRACK_ENABLE`` set while ``PEAK_VALID`` was clear, a ``TRACK_BEAM`` write before the search ended was read
       at the start, as the RTL should, while the interface placed it at the end of occasion 1. The bench's monitor
       had the same rule, so correct RTL would fail such a run.
     - medium
     - The start follows edge *s*, the latest of the ``TRACK_ENABLE`` packet, the first ``STATUS`` read that returns
       ``PEAK_VALID`` set and the end of a ``clk_half`` reset (Akialoa-TSU interface, Tracking). The monitor takes the
       start from the same edge, with ``PEAK_VALID`` placed between the last ``STATUS`` read that returned it clear
       and the first that returned it set.
     - ``beam_switch``, which sets ``TRACK_ENABLE`` before the search and writes ``TRACK_BEAM`` before ``PEAK_VALID``
       rises, and checks the beam of occasion 1 and that of occasion 2, written after the search. With the monitor's
       earlier rule the run fails on the tag of occasion 1.
     - passed in ``beam_switch`` (release 1.6: ``make beam-tag-bench`` on the patched copy; release 2.0's sources:
       ``make bench``)
   * - 22
     - After ``rst_half_n`` with ``TRACK_ENABLE`` still set, tracking started again by itself at the end of the reset,
       from ``PEAK_LAG`` and with the ``OCCASION_AT`` in force. That value was stale, so the samples of the first
       chips had left the 16-entry buffer (a margin of 1,198 against the asserted 9), and tags came out. A
       ``TRACK_BEAM`` write during the reset was read at that start. The interface said that this reset stops
       tracking, and its Tracking text had no start without a packet. Release 1.5 behaves the same.
     - medium
     - The interface states the start at the end of the reset and what it reads, and requires either a new
       ``OCCASION_AT`` at least 64 samples ahead of it or ``TRACK_ENABLE`` cleared before the reset ends (Akialoa-TSU
       interface, Tracking, Requests that meet and Resets). The monitor takes such a start from the end of the reset.
     - ``beam_switch``, with a ``clk_half`` reset while tracking, ``OCCASION`` and ``TRACK_BEAM`` written during it
       and the whole first tag after it checked on the new beam. With the monitor's earlier rule the run fails on
       that tag. A start with a stale ``OCCASION_AT`` is not run, since its outcome is undefined.
     - passed in ``beam_switch`` (release 1.6: ``make beam-tag-bench`` on the patched copy; release 2.0's sources:
       ``make bench``)
   * - 23
     - A group held 10 gates and four buffers, and on the lattice about 40% of the rows have only one group within
       30 um. Release 1.6's tracker place needed two registers and up to nine gates, its ingress place six hold
       buffers, so neither could be built from the groups in reach, and the mix had no OR-AND term and no constant 1.
     - high
     - The groups take registers only of the domains with a register within reach, and the cells saved go to an
       ``OAI22x1`` and a ``TIEHIx1``. The plan states that a place needing more than one group holds takes the next
       group's cells from up to about 50 um, or is not supported in metal only (Akialoa-TSU specification, Spare
       cells). The mix is not raised to a whole release 1.6 place, which would pass 2% of the placed cells.
     - The spare report's count of groups within reach of each register; a metal-only change on release 2.0.
     - partly passed: in the development run of release 2.0, 629 of 6,111 registers have one group within 30
       um and the rest two to eight. The change of release 2.1 took all it needed from three groups, each the
       nearest to its place, and used no second group (the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1)); finding 43 gives what it left
   * - 24
     - Spare registers hung on the three clock roots are sinks scattered 44 um apart over the die, with few of the
       design's ungated registers near them, so the tree builds leaves for them alone and balances every other sink
       to them. In a trial placement of release 2.0's sources with 90 spare registers on each root, the tree stage
       estimated the latest ``clk_core`` sink at 253.9 ps against 245.7 ps in release 1.6 and added 225 trim delay
       buffers against 164.
     - high
     - Each spare register takes the clock net of the nearest register of its domain within reach, so that the tree
       gives it a leaf among that register's neighbours, and a group takes registers only of domains with a register
       within reach.
     - The tree stage's estimate and the project's clock report on release 2.0.
     - passed in the development run of release 2.0 (run record Release 2.0, development run with spare cells) and
       in its release run (the same figures): the
       tree stage's latest sinks 255.0 / 333.0 / 334.5 ps with 175 trim buffers, against 253.9 / 336.9 / 335.3 ps and
       225 with the spares on the roots; routed skew 67.6 / 62.1 / 64.9 ps, insertion 325.7 / 357.0 / 341.6 ps
   * - 25
     - A change that needs a register behind a clock gate, as the beam register of release 1.6 did, was to use an
       ungated spare with a hold mux on ``D``. The gate's enable can run 90 um from the spare, and the mux needs
       inverters, since the register has ``QN`` only.
     - high
     - Where no ungated register of its domain is within reach, the spare takes the gated net of its nearest register,
       as in the tracker. The plan states the cells and the enable wire that a hold mux needs and the gating that it
       loses (Akialoa-TSU specification, Spare cells, Connections).
     - The spare report's list of gated spare registers; a metal-only change on release 2.0.
     - partly passed: 60 of 228 spare registers are gated in the development run of release 2.0. The change of
       release 2.1 needed two ungated registers and found them on free leaves in reach, so no hold mux was built
       (the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1))
   * - 26
     - The plan gave no procedure for the metal-only change. The ECO stage's late step, root balance, repair and
       legalisation and the fill step add, remove or move cells, any of which breaks a check that keeps every cell
       in its place.
     - high
     - The plan states that a metal-only change only takes pins off the ties, joins them, routes the changed nets and
       times the result, with hold and slew fixed by spare buffers in reach. The spares are fixed in place after
       their first legalisation.
     - A metal-only change on release 2.0, judged with the sign-off's ``base_layers``.
     - passed in the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1): ``frozen`` keeps base layers, placement, clock tree, ports, pins, pin order and outline, with
       no cell added, removed, moved or resized and 31 nets rerouted
   * - 27
     - Every unused input of a used gate was left on the tie low, so a ``NAND3x1`` used as a two-input gate or a
       ``NAND2x1`` used as an inverter settles to 1. The only constant 1 was a ``NAND2x1`` on the tie.
     - medium
     - A ``TIEHIx1`` in each group, which ties the registers' ``D``; unused inputs of a used AND or NAND term go to
       it, those of an OR or NOR term stay low, or they join a used input. The kit's tie cells have no load limit, so
       the tie nets are held by the sign-off's electrical check alone (31 pins on a ``TIELOx1``, up to 6 on a
       ``TIEHIx1``).
     - The spare report's connections item; the sign-off's electrical check.
     - passed in the spare report and electrical check of release 2.0's development and release runs
   * - 28
     - An LVT ``BUFx2`` delays about 12 ps at FF, so a group's three give about 40 ps of hold. A used spare register
       on another leaf than its partner can see up to the domain's skew, 73.5 ps in release 1.5.
     - medium
     - Stated as a limit: a hold fix beyond one group's buffers takes buffers of the next group, and a spare register
       is best used on the leaf of the registers it talks to, which its clock net gives near its neighbours.
     - A metal-only change on release 2.0.
     - passed in the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1): the change's new hold paths have +28.2 ps or more at FF after routing, and it took no spare
       buffer for hold
   * - 29
     - The plan counted one 30 um wire for a joined spare. A spare in series has a wire out and a wire back, about
       60 ps at SS behind a gate, and a used ``SDFHx1`` drives its wire from ``QN``.
     - medium
     - The plan states the cost of a spare in series and that a change at 1 GHz can take it only where the path has
       the slack (Akialoa-TSU specification, Spare cells, Count and spacing).
     - Timing at SS of a metal-only change on release 2.0.
     - passed in the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1): every new path has over 1.41 ns of setup slack at SS in ``clk_half`` or ``clk_qtr``, the
       egress path with a ``NOR2x1``, a ``BUFx4`` and a 95 um wire in series included
   * - 30
     - The reach is a sum of x and y distances between cell centres and ignores the macros, which block M1 to M4, so
       a register beside a window macro can be 20 um from a group behind it and need a longer wire.
     - medium
     - The plan states that such a wire climbs over the macro on M5 to M7 or runs round it, and that the reach does
       not count that detour.
     - Not measured on the base; the routed length of a metal-only change's wires.
     - partly passed: in the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1) the 92 um run east climbs over the ``fakeram`` macros on M6 and is 94.9 um long as
       routed; the reach still counts no detour
   * - 31
     - An unused spare has no timing path, so no crossing pair covers it. A change that makes a new crossing, such as
       release 1.6's tag bits from ``clk_half`` to the egress on ``clk_qtr``, could meet an arrival spread over 80 ps
       that no metal change can mend.
     - medium
     - Spare registers share their neighbours' clock net, so they arrive with the registers of their place, and the
       clock report's skew within each domain includes them.
     - The clock report's skew on release 2.0, and its crossing pairs on a metal-only change.
     - partly passed: the two pairs that the change of release 2.1 made spread 59.8 and 43.0 ps (the development and release runs of release 2.1 (run records Release 2.1, development run, and Release 2.1)); the spread to
       other future partners is not bounded
   * - 32
     - The final netlist holds spare registers that the RTL lacks, with ``QN`` on scan inputs, which the equivalence
       and structure checks could reject or count as unmatched.
     - medium
     - Spare cells carry the prefix ``spare_``, their outputs reach only scan inputs, which the sign-off holds off by
       ``scan_enable`` = 0, and their gates have no load.
     - The sign-off's ``structure``, ``equiv`` and ``rtl`` on release 2.0.
     - passed: ``structure`` and ``equiv`` on a trial placement with 270 spare registers on the clock roots, and
       ``structure``, ``equiv``, ``rtl`` and ``gatesim`` in the development and release runs of release 2.0
   * - 33
     - The spares were legalised again at every later stage, and a group in a 10 um channel can be pushed out of its
       8 um allowance by hold buffers at the macro pins, found only at sign-off.
     - low
     - The spares are fixed in place after the first detailed placement.
     - The spare report's ``fixed`` and reach items on the final database.
     - passed in the spare reports of release 2.0's development and release runs (the same reach after placement and in
       the final database)
   * - 34
     - The specification still gave chains of 762 or 763 flops, and the spare gates add faults that no pattern can
       test.
     - low
     - The Test section gives the chain lengths with the spares. The project computes no fault coverage, so no
       figure has to leave them out.
     - The scan shift simulation on release 2.0.
     - passed in release 2.0's development and release runs: 8 chains of 791 and 792 flops shift, and the broken
       link fails
   * - 35
     - The change's ``[frozen]`` table listed as ``layers`` the layers that the change uses, M1 to M7. The sign-off
       holds every listed layer unchanged, so each layer that a rerouted net crosses fails.
     - high
     - ``layers`` names what the change must not touch: V6, M7, V7, M8, V8 and M9. The plan states the layers that
       the change uses, M1 to M6 and V1 to V5.
     - The sign-off's ``frozen`` on the change.
     - passed in the development and release runs of release 2.1: ``frozen`` 13 of 13 items, with V6 to M9 unchanged
   * - 36
     - The ``TIELOx1`` that held ``egress_tag[28]`` low was left with its output open. A cell without a connected pin
       drops out of the netlist, so the sign-off counts it as removed and ``cells_removed`` is 1 against a goal of 0.
     - high
     - The tie keeps its output on a net of its own, ``saturated_tie28_open``, and stays in place.
     - The sign-off's ``frozen`` and ``goals`` (``cells_removed``) on the change.
     - passed in the development and release runs of release 2.1: ``cells_removed`` 0, and ``frozen`` and ``goals`` passed
   * - 37
     - The two used registers keep their spare names (``spare_30_half_reg_0``, ``spare_34_qtr_reg_0``), which match
       no register of the resynthesised RTL (``u_tagger.tag[28]``, ``u_egress.egress_tag[28]``). The proof must pair
       them by function, and an undecided point fails ``equiv``.
     - medium
     - Run ``equiv`` and ``rtl`` on the change. A register pair left undecided would be named through its nets.
     - The sign-off's ``equiv``, ``rtl`` and ``gatesim`` on the change.
     - passed in the development and release runs of release 2.1: ``equiv`` 6 of 6 items, ``rtl`` 7 of 7 and ``gatesim`` 22 of 22
   * - 38
     - The plan said that every other wire keeps its shapes, and the change script counted 28 rerouted nets. The
       router also rerouted three kept nets while it cleared its violations.
     - low
     - The count is the sign-off's ``nets_rerouted``, against a bound of 100 that the plan derives, and the script
       reports the nets that it opens and those that the router names apart.
     - The sign-off's ``goals`` (``nets_rerouted``).
     - passed in the development and release runs of release 2.1: ``nets_rerouted`` 31 of at most 100
   * - 39
     - The plan's timing came from before routing and from ``func`` alone. Three rerouted nets are scan links
       (``address_a_q[4]``'s ``QN`` and the two used registers' ``QN``), whose hold in ``shift`` was not measured.
     - low
     - The routed change is timed by the sign-off in both modes at every corner, and the change's timing script gives
       the new paths from the change's own extraction.
     - The sign-off's ``slack``; ``make saturated-timing``.
     - passed in the development and release runs of release 2.1: ``slack`` 36 of 36 items, hold in ``shift`` at FF +10.2 ps for the block, and the new paths
       +28.2 ps or more at FF in ``func``
   * - 40
     - The integration notes still said that ``egress_tag[31:28]`` are tied low with no arc, and the README gave
       version 2. The views of the change gain a clock-to-output arc on ``egress_tag[28]``, whose pin an ``INVx2``
       drives from 22.5 um away, where every other output has a port buffer at the pin.
     - low
     - The notes and the README describe release 2.1. The integration trial times the new arc with the other egress
       pins.
     - The integration trial on the change's views.
     - passed in the development and release runs of release 2.1: the integration trial passed on the change's views at SS, TT
       and FF, largest difference 4.5 ps as for release 2.0; the notes and the README describe release 2.1
   * - 41
     - The plan expected the run east on M4 to M7 and said that the tie wires ran on M1. In the trial the run is on M6,
       no M1 wire changes, and V1's enclosure changes M1 shapes.
     - low
     - The plan gives the layers that the trial used.
     - The sign-off's ``frozen`` layers on the change.
     - passed in the development and release runs of release 2.1: the layers from V6 up are unchanged, and the plan gives M6 for the run east
   * - 42
     - The plan's list of the 13 release 2.0 nets that gain loads named 14 items.
     - low
     - The list was written again.
     - Reading.
     - passed: the list in the specification names 13 nets
   * - 43
     - One change of 13 cells leaves holes in the reach. A group holds one ``OAI22x1``, ``AO22x1`` and ``BUFx4`` and
       two ``INVx2``, and the change of release 2.1 took those of ``spare_30`` and the ``OAI22x1`` and both inverters
       of ``spare_25``. After it, 420 of 6,111 registers have no unused spare of some type within 30 um: 400 lack an
       ``OAI22x1`` (worst 43.6 um), 377 an ``INVx2`` (42.8 um), 16 an ``AO22x1`` and 12 a ``BUFx4``.
     - medium
     - The reach is promised for the base only, and a second change at the same place takes the next group's cells.
       From release 3.0 each group has four ``INVx2`` and two ``OAI22x1`` (Akialoa-TSU specification, Spare cells,
       Mix), and the share allowed goes from 2% to 2.5% of the placed cells.
     - The spare report's reach over the unused spares with release 2.1's 13 cells taken (``SPARE_TAKEN``).
     - partly passed: on release 2.0's database with the 13 cells taken the report gives 420, as after the real
       change; on the placed trial 1 of release 3.0 (``runs/speed-grade-placement.rst``) 4 of 6,113 registers are
       short, each of an ``AO22x1`` at up to 30.1 um. The final database's figure comes from ``make signoff``.
   * - 44
     - The 1.2 GHz configuration runs the power check on the workload, which must clock ``clk_core`` at the period of
       its constraints within 1%. The sign-off appends the design's ``+period_ns=1``, so the workload would run 20% slow
       against 833.3 ps and the check would fail.
     - medium
     - The configuration names the workload with ``+period_ns=0.8333``, which the bench reads first (Akialoa-TSU
       specification, Speed grades, Power and IR drop).
     - The sign-off's power check at 1.2 GHz.
     - passed in the first run of the new base (133.85 mW at SS, ``runs/speed-grade-development.rst``)
   * - 45
     - The plan aimed the three clocks at one mean of 300 ps. ``clk_qtr`` has no balance buffer and ran at 323.5 ps in
       release 2.1, so no common mean lies below it. With equal means ``clk_core``'s latest sink, 16.1 ps above its
       mean, stands at 339.6 ps, 10.4 ps under its limit and 2.4 ps under the ECO stage's late step. The 78.4 ps pair
       came from the 27.3 ps root buffer that put ``clk_half`` 19.9 ps above ``clk_qtr``.
     - medium
     - ``clk_core`` aims 10 ps below the divided clocks, which keeps either clock from chasing the other within the
       balance tolerance of 7 ps (Akialoa-TSU specification, Speed grades, Clock trees).
     - The clock report on the new base: insertion, skew and every crossing pair.
     - failed in the first run of the new base: one pair at 82.0 ps, since a root buffer on ``clk_core`` moved the
       target and the balance delayed ``clk_qtr`` after it (``runs/speed-grade-development.rst``)
   * - 46
     - The peak search's fallback cut ``power`` and the beam sums only. The squarer (48 endpoints, -127.3 ps) and the
       compare into ``max_power`` and ``max_lag`` (39 endpoints, -104.8 ps), a one-cycle loop, were left out, and its
       120 registers with their tags would have taken the starting utilization over 53%.
     - medium
     - No cut is planned in the peak search. Vt and sizing close it, and a cut would be chosen from a placed trial
       with its tags and logic counted, the compare loop left out.
     - Placed trials at 833.3 ps, and the sign-off's timing at 1.2 GHz.
     - partly passed: the first run of the new base left one peak search path at -0.8 ps at 1.2 GHz
   * - 47
     - The NCO adds ``RATE`` once a ``clk_half`` cycle, 2.035 cycles a sample at 1.0 GHz and 2.441 at 1.2 GHz, so one
       configuration gives 1.2 times the delay step and loop gain at the higher grade, and ``ingress_valid`` is high
       in 81.9% of ``clk_qtr`` cycles rather than 98.3%.
     - medium
     - The specification states that ``RATE``, ``KP_SHIFT`` and ``KI_SHIFT`` are set for the grade in use.
     - Not covered: the bench is locked, streams in 58 of 59 ``clk_qtr`` slots and runs at 1.0 ns in every run.
     - open
   * - 48
     - The plan gave ``HB4xp67`` an SS to FF delay ratio of 2.7 and SLVT buffers 1.4. Edge for edge the figures are 2.0
       and 1.6, so 200 ps at FF costs about 354 ps at SS, within the 512 ps left for the chain. ``scan_in[7]`` in
       ``func`` runs through 464 ps of hold cells from ``shift``, which setup repair cannot remove.
     - low
     - The plan states the corrected ratios. Where ``scan_in`` falls short its hold delay is built from SLVT buffers
       too.
     - The sign-off's timing at 1.2 GHz in ``func`` at SS and in ``shift`` at FF.
     - partly passed: ``div_sync`` met setup and hold with 19 SLVT buffers in the first run of the new base;
       ``scan_in[7]`` missed setup by 20.3 ps after the ECO stage put an ``HB4xp67`` in its 72 ps window
   * - 49
     - The plan's crossing figure, +35.9 ps, was ``scan_in[6]`` into a scan input, and the worst crossing between
       registers has +249.2 ps. The tracker figure, +238.9 ps, ended at ``slot1_q``, not at the NCO. 107.16 mW was
       read as the macros' internal power, which put 141 mW at 1.2 GHz where the dynamic part alone scales to 133.5 mW.
     - low
     - Corrected in the plan's tables and power estimate.
     - The plan's tables against the timing run of release 2.1 at 833.3 ps.
     - passed
   * - 50
     - Two 3:2 levels leave free low bits for two of the four chip carries, and the final add's carry-in for a third.
     - low
     - A third level takes the remaining carries.
     - Equivalence of the lane against its release 2.1 form (``make lane-equiv``), and the unit bench of
       ``tsu_correlator``.
     - passed in ``make lane-equiv`` (306 of 306 proven) and the unit bench

Further cases
-------------

Four more cases were found by reading the plan, and the specification settles them as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 24 16

   * - Case
     - Failing case
     - Settled
     - Covered by
     - Status
   * - a
     - A ``div_sync`` pulse outside reset held the divider at whatever count it had, so the ``clk_qtr`` phase after the
       pulse depended on where the hold began.
     - Both counters run on to the load value 1 and hold there. Both divided clocks first rise at edge *k* + 1, where
       edge *k* is the first to sample ``div_sync`` low, and a pulse lasts at least four ``clk_core`` cycles
       (Akialoa-TSU interface, Divided clock phase. Akialoa-TSU specification, Divider).
     - ``phase0`` to ``phase3``, ``div_sync_traffic``.
     - passed in ``phase0`` to ``phase3``, ``div_sync_traffic``, ``phase_rtl``, ``phase_netlist``
   * - b
     - A reset of one domain during a search left the window locked (``rst_core_n``) or unprotected (``rst_qtr_n``).
     - The ``clk_core`` domain owns the search and the window lock. ``rst_core_n`` aborts the search, which releases the
       window. ``rst_qtr_n`` also aborts it, because the core sees the ``clk_qtr`` domain in reset, and the
       configuration arms a capture only while the core runs no search (Akialoa-TSU interface, Resets and Requests
       that meet).
     - ``resets``.
     - passed in ``resets``
   * - c
     - A reset of minimum length in a divided domain could pass unseen while ``div_sync`` stopped the divided clocks.
     - Minimum reset lengths are counted in rising edges of the domain's own clock after ``div_sync`` falls
       (Akialoa-TSU interface, Divided clock phase and Resets).
     - ``div_sync_traffic``, with a long ``div_sync`` pulse during reset, and ``resets``.
     - passed in ``div_sync_traffic``, ``resets``
   * - d
     - In zero-delay simulation a divided clock made by a register rises after the ``clk_core`` registers of the same
       edge have updated. A crossing launched or captured on that edge then takes another value in RTL than in the
       netlist and the silicon.
     - Rather than model the divider with blocking assignments, ``clk_core`` logic never launches or captures a
       crossing on an edge at which a divided clock rises. Its strobes fire at count 3 for ``clk_qtr`` and at counts 0
       and 2 for ``clk_half``. RTL, netlist and silicon then capture the same value (Akialoa-TSU
       specification, Crossings).
     - The bench's crossing checks on RTL and in gate simulation, which test the readback latency and the tracker's
       replica reads at every ``div_sync`` phase (``config``, ``tracking``, ``phase0`` to ``phase3``).
     - passed in ``config``, ``tracking``, ``phase0`` to ``phase3`` on RTL, and ``phase_rtl`` and ``phase_netlist``,
       which check that no reply from ``clk_core`` changes at a divided clock's rise. The bench in gate simulation
       is planned.
