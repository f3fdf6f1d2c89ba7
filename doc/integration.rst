Akialoa-TSU integration notes
=============================

Akialoa-TSU is delivered to the SoC as a hard macro, ``akialoa_tsu``, of 228.26 x 114.13 um in ASAP7. The SoC carries
four instances, one beside each four-beam sensing receiver. Each instance takes its beams from the adjacent beam
combiner on its west edge and passes them, tagged, to the range-Doppler processor across a channel on its east edge.
Every instance divides ``clk_core`` by 2 and by 4 itself, and ``div_sync`` aligns those dividers with the neighbors'
own.

These notes describe release 2.0. Every figure below comes from its release run (run record Release 2.0, commit
2346710), whose layout is signed off (SIGNOFF PASS) with every clock target met, and from the hand-off views and
integration trial that the run made from that database. The trial's TT figures and the parts of its largest difference
come from later runs on the release run's hand-off views (`Port timing`_). Release 2.0 has the pins, pin order, outline
and grid of releases 1.5 and 1.6, with the beam tag of release 1.6 in its RTL, a new layout and clock tree, and 45
groups of spare cells for later metal-only changes; release 1.6's figures are in its run record. Figures that rest on
the macros' typical-only Liberty views are estimates.

Release 2.1 changes the layout in metal only: tag bit 28 carries ``SATURATED`` from a port register in ``clk_qtr``, and
``ID`` reads version 3 (Akialoa-TSU interface, Tag). Pins, pin order, outline, grid and every cell stay release 2.0's.
Its views from the release run of commit 753b9fa (run record Release 2.1), equal to those of the change's development
run, give the same port group figures, ingress hold at the pin edge and power as release 2.0's, with an arc on
``egress_tag[28]`` added, and the trial passed on them with the same largest difference. The figures below are release
2.0's, which release 2.1's views repeat.

Release 3.0 adds a 1.2 GHz speed grade to the 1.0 GHz grade of these releases (`Speed grades`_). It is not signed off,
and no figure in these notes comes from its database.

Speed grades
------------

The block has two speed grades, which differ only in their clock periods. One database serves both, and each grade has
hand-off views of its own. Every other figure in these notes, the port delays, uncertainties, derates and clock
targets among them, is absolute and holds at both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` (ps)
     - ``clk_half`` (ps)
     - ``clk_qtr`` (ps)
     - ``scan_clk`` (ps)
   * - 1.2 GHz
     - 833.3
     - 1666.6
     - 3333.2
     - 10000
   * - 1.0 GHz
     - 1000
     - 2000
     - 4000
     - 10000

``make handoff`` writes the views of the grade given as ``HANDOFF_PERIOD``, ``clk_core``'s period in ps (833.3 unless
set), into the folder given as ``HANDOFF_DIR``, for example::

   make handoff HANDOFF_PERIOD=833.3 HANDOFF_DIR=build/handoff
   make handoff HANDOFF_PERIOD=1000 HANDOFF_DIR=build/handoff_1g0

The views of one folder belong together, and a top level timed at one grade must take its views from that grade's
folder. Between the grades ``func.sdc``, the ``func`` port figures and the power differ, and each names its grade in
its first lines (`Hand-off views`_). ``func.sdc`` sets ``core_period`` to the grade's period and derives the divided
clocks and the reset pins' bound from it. The ``func`` abstracts name their grade too, but their arcs count from the
``clk_core`` edge at the pin and do not depend on the period. Their ``min_period`` is the grade's period less the
block's worst setup slack between its registers at that corner, so it stands above the grade's period where the block
misses setup at that grade.

The hand-off and the integration trial were run at both grades on release 2.1's routed database, which was closed at
1.0 GHz. At 1.0 GHz the views equal release 2.1's apart from the grade named in their headers, and the trial's figures
equal those of its release run. At 1.2 GHz hold and the ``func`` abstracts are unchanged apart from the header, while
the ``func`` setup figures are 166.7 ps lower at the ports timed against ``clk_core`` and 666.8 ps lower at ingress and
egress. That database misses setup at 1.2 GHz, as the SS abstract's ``min_period`` of 974.91 ps and the setup of
``div_sync`` at SS (-137.8 ps) show, and its power at SS is 133.43 mW against 118.49 mW. The trial passed at both
grades, since it compares the top level with the block and does not judge slack. Note that at 1.2 GHz the top level
read the setup of ``scan_in`` in ``func`` at SS as +0.2 ps against -0.9 ps in the block, within the trial's tolerance
but on the other side of zero.

Hand-off views
--------------

``make handoff`` writes the views of one speed grade from the routed database into the folder given as
``HANDOFF_DIR`` (``build/handoff`` unless set) and checks each one against the database and the grade. The files are
generated and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check
     - Speed grade
   * - ``akialoa_tsu.gds``
     - Layout
     - Identical to the flow's GDS
     - Same at both
   * - ``akialoa_tsu.lef``
     - Abstract: pins on their edges and layers, M1 to M7 obstructed over the outline, supply pins on M8 and M9
     - Every pin of the pin order on its layer at its place, every supply shape of the database and no other, the
       obstructions
     - Same at both
   * - ``akialoa_tsu.v``
     - Netlist without taps, fillers and decaps
     - Identical to the flow's netlist
     - Same at both
   * - ``akialoa_tsu_SS.spef``, ``_TT``, ``_FF``
     - Extracted parasitics. ASAP7 has one rule set, so the three are alike.
     - Design name and nets present
     - Same at both
   * - ``akialoa_tsu_func_SS_max.lib``, ``_min.lib``, and the same for TT and FF
     - Timing abstract of ``func``, late and early view at each corner
     - Ports as in the database, operating point of the corner, the arcs of `Port timing`_, the grade in the header
     - Named in the header
   * - ``akialoa_tsu_shift_SS_max.lib``, ``_min.lib``, and the same for TT and FF
     - Timing abstract of ``shift``, late and early view at each corner
     - Ports as in the database, operating point of the corner, the arcs of `Scan`_
     - Same at both
   * - ``func.sdc``
     - The block's ``func`` constraints, standalone
     - Timed on the hand-off netlist and parasitics, they give the sign-off figures (`Checks`_)
     - The grade's own, named in the header
   * - ``shift.sdc``
     - The block's ``shift`` constraints, standalone
     - As ``func.sdc``
     - Same at both
   * - ``akialoa_tsu_pins.txt``
     - Pin order: port, direction, edge, layer and place, by edge and along it
     - Written from the database
     - Same at both
   * - ``akialoa_tsu_ports.txt``
     - Worst slack of every port group in the block's own timing, by mode and corner
     - Written from the database
     - The grade's own in ``func``, named in the header
   * - ``akialoa_tsu_power.txt``
     - Power in ``func`` at SS, TT and FF with the workload's activity (`Power`_)
     - Every connected pin of the netlist has the workload's activity, and the workload ran at the grade's period
     - The grade's own, named in the header

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``ingress_data[127:0]``, ``ingress_valid``, in bit order from the south
     - M4
   * - East
     - ``egress_data``, ``egress_valid``, ``egress_tag``, ``egress_rdata``, ``egress_rvalid``, in bit order from the
       south
     - M4
   * - South, center
     - ``clk_core``, ``div_sync``, ``scan_clk``, the resets, ``scan_mode`` and ``scan_enable``, between x = 108.1 and
       120.1 um
     - M5
   * - South, west and east ends
     - ``scan_in[7:0]`` near x = 2 um, ``scan_out[7:0]`` near x = 220 um
     - M5

The LEF obstructs M1 to M7 over the whole outline, so the SoC routes no signal across the block below M8. Inside,
signals use M2 to M7. M8 and M9 carry only the block's supply grid, which forms its supply pins, and SoC wires on M8
and M9 may pass between the grid's stripes. The LEF carries no halo, and a pin is reached from outside the outline on
its own layer.

Clocks and div_sync
-------------------

``clk_core`` runs at the frequency of the speed grade and must reach the four ``clk_core`` pins from one balanced SoC
tree. The block makes ``clk_half`` (two ``clk_core`` periods) and ``clk_qtr`` (four) at a hub in the die center, and
both rise on one ``clk_core`` rising edge in four. ``scan_clk`` is used only in scan shift and must be held low in
functional operation, together with ``scan_mode`` and ``scan_enable``.

``div_sync`` is sampled on every ``clk_core`` rising edge. A pulse must be sampled high on at least four consecutive
edges. Let edge *k* be the first edge that samples it low again. Then ``clk_qtr`` rises at edge *k* + 1 + 4\ *n* and
``clk_half`` at *k* + 1 + 2\ *n*. A pulse only stretches the low phase of both divided clocks. The neighbors' dividers
must follow the same rule from the same ``div_sync``, so that their ``clk_qtr`` rises on the same ``clk_core`` edge as
every block's. ``div_sync`` must arrive at each block pin 0 ns to 0.5 ns after the ``clk_core`` edge there. It is
sampled by one register on the ``clk_core`` tree, whose setup and hold are in the abstract (`Port timing`_).

The insertion of each domain, at SS with the 5% late derate, from the ``clk_core`` pin, is the figure to balance the
neighbors' dividers and trees with.

.. list-table::
   :header-rows: 1

   * - Domain
     - Mean (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - ``clk_core``
     - 309.6
     - 325.7
     - 67.6
   * - ``clk_half``
     - 343.4
     - 357.0
     - 62.1
   * - ``clk_qtr``
     - 323.5
     - 341.6
     - 64.9

The latest sinks meet the specification's insertion limits (350 ps for ``clk_core``, 420 ps for the divided clocks),
and skew is within the 80 ps limit in every domain. The abstract's clock tree
arcs give the earliest and latest sink of all domains at each corner.

Resets
------

Each reset pin is asynchronous, synchronized in its own domain and applied synchronously. The pins are bounded by a
maximum delay to their synchronizers, one ``clk_core`` period of the speed grade in ``func`` and 1.0 ns in
``shift``, and have no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 8 ``clk_core`` rising edges
   * - ``rst_half_n``
     - 8 ``clk_half`` rising edges
   * - ``rst_qtr_n``
     - 8 ``clk_qtr`` rising edges

At power-up, all three resets must be asserted for at least four ``clk_core`` edges before ``div_sync`` is first
sampled high, and stay asserted while it is high. This loads the divider. Rising edges of ``clk_core`` during a
``div_sync`` pulse do not count toward a divided domain's reset length. The block accepts samples and packets from the
fourth ``clk_qtr`` edge after the edge that first samples ``rst_qtr_n`` high. The same sequence must follow every scan
shift.

Port timing
-----------

The ports are budgeted against the clock edge at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Against
     - Delay (ns)
   * - ``ingress_data``, ``ingress_valid``
     - ``clk_qtr`` at the pin
     - input 1.6 max, 0 min
   * - ``egress_data``, ``egress_valid``, ``egress_tag``, ``egress_rdata``, ``egress_rvalid``
     - ``clk_qtr`` at the pin
     - output 2.0 max, 0 min
   * - ``div_sync``
     - ``clk_core`` at the pin
     - input 0.5 max, 0 min
   * - ``scan_in``, ``scan_out``, in ``func``
     - the ``clk_core`` register arrival nearest the mean
     - input 0.5 max, output 0.1 max, 0 min
   * - every input / every output
     - driven by ``BUFx4_ASAP7_75t_L`` / loaded with 10 fF
     -

The timing abstract relates every arc to the rising edge of ``clk_core`` at the pin. The ingress setup and hold arcs
and the egress clock-to-output arcs hold at the edge on which ``clk_qtr`` rises, so the top level times them as
multicycle paths of four ``clk_core`` periods for setup and three for hold, from the neighbors' ``clk_qtr`` to
``clk_core`` and back. ``div_sync`` and the scan ports count from every edge. The reset arcs give the delay to the
first synchronizer stage for a ``set_max_delay -ignore_clock_latency`` bound. The arcs include the divided clocks'
insertion and the block's own 5% and 10% derates, so the top level sets no derate on them.

Every arc is a table, measured on the routed database with its extracted parasitics, in a session of its own for each
corner and mode. Setup and hold arcs are indexed by the transition at the clock pin (``clk_core`` in ``func``,
``scan_clk`` in ``shift``) and by the transition at the data pin. Clock-to-output arcs and output transitions are
indexed by the transition at the clock pin and the load on the output. The clock pin's minimum and maximum tree paths
are tables over its transition. The clock transitions are 5, 10, 20, 40 and 80 ps, the data transitions 4, 10, 20 and
40 ps, and the loads 1.44, 2.88, 5.76, 11.52, 23.04 and 46.08 fF, the kit's own breakpoints. Each input carries the
capacitance of its routed net and loads, each timed input the last point of its index as its ``max_transition``, and
each output a ``max_capacitance`` of 30 fF. The driving cell itself is left out of the arcs, and the top level adds the
delay of its own driver into the pin capacitance that the abstract gives. Outputs ``egress_tag[31:29]`` are tied low in
the layout and have no arc (``egress_tag[31:28]`` in release 2.0, before ``SATURATED``). Each corner has a late view for setup and an early view
for hold, read with ``read_liberty -max`` and ``-min``.

The arcs hold for any driver from ``BUFx2_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_L`` at every input, the clock pins
included, and for any load from 5 to 30 fF at every output. On the views of the layout of commit a839417's RTL these
drivers make at most 57.4 ps at the clock pins (``scan_clk``) and at most 20.5 ps at the data pins (``ingress_valid``,
2.66 fF at SS), both behind ``BUFx2_ASAP7_75t_L`` at SS, as the integration trial on that layout's hand-off views of
commit 122486b reports them. The integration trial times the block's netlist and the four-instance top level with the
same driver and load at the four corners of this range, at SS, TT and FF in both modes (`Checks`_). The table gives the
largest difference in either direction between a port group figure of the top level and the block's (ps), over 5 fF and
30 fF. The SS and FF figures are from the release run. TT was first timed in a later run of the trial on the release
run's hand-off views, which gave the same SS and FF figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx8_ASAP7_75t_L``
   * - ``func``
     - SS
     - 2.5
     - 0.8
   * - ``func``
     - TT
     - 1.5
     - 0.6
   * - ``func``
     - FF
     - 1.4
     - 0.6
   * - ``shift``
     - SS
     - 4.5
     - 2.8
   * - ``shift``
     - TT
     - 3.8
     - 2.2
   * - ``shift``
     - FF
     - 3.2
     - 1.7

The top level reads optimistic, most of all behind a weak driver on ``scan_clk`` in ``shift``. The largest difference is
the setup of ``ingress_valid`` in ``shift`` at SS behind ``BUFx2_ASAP7_75t_L``, 6113.66 ps at the top level against
6109.23 ps in the block (4.43 ps, shown as 4.5 because the trial compares with the block's figure rounded to 0.1 ps).
The setup of the other inputs and the hold of the outputs differ by 3.4 to 4.4 ps at that point. The cause is the wire
from the ``scan_clk`` pin to its three loads (1.2 to 1.4 kohm, 8.1 fF), which the timer handles in two ways. The
abstract's arcs are measured from a ramp at the pin, with no driver, and the timer then adds a delay on the wire after
the pin (4.8 ps to the first load in the early path) and slows the transition at the first load (79.1 ps from 63.0 ps at
the pin). Behind a driving cell, as in the trial's flat timing of the block, the same net gets no delay after the pin
and 65.7 ps at the first load, and its resistance raises the driver's own delay instead (27.7 ps, against 26.1 ps for
the same driver into the abstract's lumped 9.66 fF). The clock path in the abstract is therefore 6.5 to 6.9 ps later
than in the block, and the lumped pin capacitance takes 1.6 to 3.6 ps of that back, so the lumped capacitance is not the
cause and acts the other way. The parts of the difference (ps, top level less block) are:

.. list-table::
   :header-rows: 1

   * - Part
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx8_ASAP7_75t_L``
   * - ``scan_clk`` pin to register, ramp at the pin against the driven net
     - +6.8
     - +6.5
     - +6.9
   * - ``ingress_valid`` pin to register, the same
     - -0.5
     - -0.5
     - -0.5
   * - Driver into the lumped pin capacitance against the routed net, ``scan_clk``
     - -1.6
     - -2.8
     - -3.6
   * - The same, ``ingress_valid``
     - +0.5
     - +0.5
     - +0.5
   * - Transitions at the pins, lumped against routed
     - -0.4
     - -0.4
     - -0.4
   * - Interpolation in the tables
     - -0.4
     - -0.1
     - -0.2
   * - Setup slack of ``ingress_valid``
     - +4.4
     - +3.2
     - +2.7

These parts come from release 2.0's hand-off netlist and SS parasitics, timed with ``tests/integration/pin_arc.tcl`` in
``shift``: once behind the driver at every input, and once with ramps at ``scan_clk`` and ``ingress_valid`` of the
transitions that the driver gave at the pins and of those that the trial's top level gives there. The top level's
figures are those of the trial at the same point. From a ramp, the wire after ``scan_clk`` adds 5.0 ps in ``shift`` at
FF and the wire after ``clk_core`` adds 3.1 ps in ``func`` at SS. The largest differences in ``func`` and at TT and FF
were not split into parts. A smaller pin capacitance would offset part of the difference only by understating the load
on the SoC's driver, which the SoC's own transition and power checks read, and tables measured behind one driver would
hold for that driver's delay only. The views are therefore unchanged.

The figures below are the worst slack of each port group (ps) at the 1.0 GHz grade, at the block's pin edge as budgeted
above, in the block's own timing of the routed database and in the four-instance top level timed from the abstracts.
Hold does not depend on the grade. The sign-off
column is the block's sign-off figure. Its constraints count the ingress minimum and the egress maximum from the pin
edge, as the abstract does, but the ingress maximum, the egress minimum and the divided domains' resets from
``clk_qtr`` or ``clk_half`` at the divider output, which is pessimistic for those checks.

.. Generated by tools/port_table.py from the integration trial's top_SS.txt and top_FF.txt, instance tsu0.

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - SS block
     - SS top level
     - SS sign-off
     - FF block
     - FF top level
     - FF sign-off
   * - ``div_sync``
     - hold
     - 156.6
     - 157.5
     - 156.6
     - 51.8
     - 51.8
     - 51.8
   * - ``div_sync``
     - setup
     - 28.9
     - 30.0
     - 28.9
     - 291.6
     - 292.5
     - 291.6
   * - ``egress_data``
     - hold
     - 372.6
     - 373.7
     - 236.4
     - 227.7
     - 228.6
     - 148.1
   * - ``egress_data``
     - setup
     - 1358.2
     - 1358.5
     - 1358.2
     - 1578.0
     - 1577.6
     - 1578.0
   * - ``egress_rdata``
     - hold
     - 368.6
     - 369.7
     - 232.3
     - 222.7
     - 223.6
     - 143.2
   * - ``egress_rdata``
     - setup
     - 1356.4
     - 1356.8
     - 1356.4
     - 1572.5
     - 1572.2
     - 1572.5
   * - ``egress_rvalid``
     - hold
     - 382.2
     - 383.3
     - 246.0
     - 229.1
     - 230.0
     - 149.6
   * - ``egress_rvalid``
     - setup
     - 1418.9
     - 1419.3
     - 1418.9
     - 1603.5
     - 1603.1
     - 1603.5
   * - ``egress_tag``
     - hold
     - 372.2
     - 373.2
     - 235.9
     - 220.8
     - 221.7
     - 141.3
   * - ``egress_tag``
     - setup
     - 1262.4
     - 1262.7
     - 1262.4
     - 1535.7
     - 1535.3
     - 1535.7
   * - ``egress_valid``
     - hold
     - 420.5
     - 421.5
     - 284.2
     - 243.9
     - 244.8
     - 164.4
   * - ``egress_valid``
     - setup
     - 1372.4
     - 1372.8
     - 1372.4
     - 1587.5
     - 1587.2
     - 1587.5
   * - ``ingress_data``
     - hold
     - 83.5
     - 84.6
     - 105.9
     - 12.9
     - 13.0
     - 25.5
   * - ``ingress_data``
     - setup
     - 1844.4
     - 1845.5
     - 1708.1
     - 2094.6
     - 2095.6
     - 2015.1
   * - ``ingress_valid``
     - hold
     - 145.5
     - 146.7
     - 167.9
     - 36.0
     - 36.1
     - 48.6
   * - ``ingress_valid``
     - setup
     - 1900.8
     - 1901.9
     - 1764.5
     - 2118.7
     - 2119.6
     - 2039.2
   * - ``rst_core_n``
     - setup
     - 954.1
     - 954.1
     - 954.1
     - 977.8
     - 977.8
     - 977.8
   * - ``rst_half_n``
     - setup
     - 946.0
     - 946.0
     - 812.1
     - 974.3
     - 974.3
     - 894.3
   * - ``rst_qtr_n``
     - setup
     - 948.3
     - 948.2
     - 789.6
     - 975.5
     - 975.4
     - 883.4
   * - ``scan_in``
     - hold
     - 24.5
     - 25.5
     - 24.5
     - 12.3
     - 12.2
     - 12.3
   * - ``scan_in``
     - setup
     - 165.8
     - 166.9
     - 165.8
     - 242.4
     - 243.3
     - 242.4
   * - ``scan_out``
     - hold
     - 167.2
     - 168.3
     - 167.2
     - 90.2
     - 91.1
     - 90.2
   * - ``scan_out``
     - setup
     - 542.6
     - 543.0
     - 542.6
     - 686.9
     - 686.6
     - 686.9

Ingress hold at the pin edge is met by 83.5 ps at SS and by 12.9 ps at FF in the block's own timing (13.0 ps at the top
level), with the 10 ps hold uncertainty already counted. In release 1.5 it was 5.7 ps at FF (5.5 ps at the top level)
and in release 1.6 13.8 ps (13.6 ps). Since release 1.6 a buffer sits at the D pin of each ingress register that had
under 12 ps, so that the SoC's flat timing, which reads a few ps less than the block alone, keeps about 10 ps. Release
1.1 (commit b247f2f) missed it by 1.2 ps at FF, where its sign-off read +9.8 ps, because the sign-off credits clock
reconvergence pessimism on the path from the ``clk_core`` pin to the divider (Akialoa-TSU design review, finding 19).
The hold stages at global route now check ingress from the pin edge as well, and so do the ECO stage's ``func`` rounds.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` in the hand-off are the block's own constraints with every figure resolved, and they read
no other file. ``func.sdc`` sets ``core_period`` to ``clk_core``'s period of its speed grade, where the block's
constraints take it from ``CORE_PERIOD``. The scan ports in ``func``, and every data port in ``shift``, are timed
against the arrival of the clock at one register near the mean of its domain, which differs by corner, so
``akialoa_tsu_corner`` must be set to SS, TT or FF before either file is read. The top level uses its own
constraints. Top-level files written from these notes, as the integration trial uses them, are
``tests/integration/top.sdc`` and, for ``shift``, ``tests/integration/top_shift.sdc``.

Power
-----

``make handoff`` measures the power in ``func`` at each corner, in a timer session with only that corner's libraries,
the hand-off netlist, its extracted parasitics of that corner and the hand-off ``func.sdc``. The activity is that of
the bench's workload run (175.3 us, 175,260 ``clk_core`` cycles) on the hand-off netlist, simulated by Verilator
without cell delays and written as SAIF, and the session stops unless every connected pin has it. The macros' Liberty
views hold only part of their power, so the stated power of each macro in the sign-off configuration (40.0 mW for the
twenty) is added on top, as the sign-off adds it. The macros have one typical view for all corners, so their share
does not change with the corner. The workload runs with ``clk_core`` at the period of the speed grade, given to the
bench as ``+period_ns`` ahead of its own, and the hand-off stops unless the run's mean ``clk_core`` period, its
duration over its ``clk_core`` cycles, is within 2 ps of the grade's. The bench keeps its ingress pattern in ``clk_qtr``
cycles, so at 1.2 GHz it carries more than 245.76 Msps and overstates the window writer's power (Akialoa-TSU
specification, Power and IR drop). The figures (mW) are those of the 1.0 GHz grade from the release run, in
``akialoa_tsu_power.txt``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Internal
     - Switching
     - Leakage
     - Liberty total
     - Macros in it
     - Macros' stated power
     - Total
   * - SS, 0.63 V, 100 C
     - 71.60
     - 3.46
     - 3.43
     - 78.49
     - 67.16
     - 40.00
     - 118.49
   * - TT, 0.70 V, 25 C
     - 72.70
     - 4.43
     - 2.68
     - 79.81
     - 67.16
     - 40.00
     - 119.81
   * - FF, 0.77 V, 0 C
     - 75.51
     - 5.67
     - 2.63
     - 83.82
     - 67.16
     - 40.00
     - 123.82

Release 1.6 read 118.65, 119.98 and 124.12 mW. The 993 spare cells take 0.13, 0.14 and 0.18 mW of the
Liberty totals at SS, TT and FF, mostly at the clock pins of the spare registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Static IR drop at SS, worse rail
     - 2.11% (13.3 mV, VDD)
   * - Limit, each rail
     - 3% of 0.63 V (18.9 mV)
   * - Left to the SoC grid and package
     - 0.89% (5.6 mV)

The IR drop was analysed at SS with each supply fed at the ideal voltage over its M9 pins, so the SoC's own drop to
those pins must stay within 0.89% of the supply, because the two drops add.

The block's grid has M1 and M2 rails, M5 straps at a 5.4 um pitch (2.16 um over the macros), M6 at 5.4 um and M7 at
10.8 um, and a mesh of M8 (horizontal) and M9 (vertical) stripes that forms its supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing VDD to VSS (um)
     - Pitch (um)
     - First stripe from the origin (um)
     - Pin shapes, VDD / VSS
   * - M8
     - 1.6
     - 1.6
     - 10.8
     - 2.0
     - 10 / 11
   * - M9
     - 1.6
     - 1.6
     - 10.8
     - 2.0
     - 21 / 21

The SoC's grid connects by stripes on M8 or M9 that overlap these pins at the same pitch and offset, or by vias to
them from the SoC's own layers, on as many of the pins as its drop allows.

Scan
----

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``, of 791 or 792 flops each with the 228 spare
registers, ordered by clock domain (``clk_core``, then ``clk_half``, then ``clk_qtr``) and by placement. Chains 0 to 3
start in ``clk_core`` and chains 4 to 7 in the divided domains. The hub divider counter and the first stage of every
synchronizer are left out.

To shift, ``scan_mode`` is set high, which selects ``scan_clk`` at every clock root and holds the divider, and then
``scan_enable`` is set high. ``scan_clk`` runs at up to 100 MHz. Every data port is driven and sampled by the tester
within 3.0 ns of the ``scan_clk`` arrival near its mean (``shift.sdc``). The scan flops have an inverting output only,
so a bit is inverted once for each flop it passes, and patterns allow for the parity of each flop's place in its
chain. Shift starts and ends with ``clk_core`` low. After a shift the power-up sequence of `Resets`_ must be repeated
before the block is used.

The ``shift`` abstract relates every arc to the rising edge of ``scan_clk`` at the pin, with ``scan_mode`` high and
``clk_core`` low. ``scan_in``, ``scan_enable``, ``ingress_data``, ``ingress_valid`` and ``div_sync`` have setup and hold
arcs, ``scan_out`` and the egress outputs have clock-to-output arcs, and the resets give the delay to the first
synchronizer stage, as in ``func``. ``scan_mode`` and ``clk_core`` are held and have no arc. The arcs include the
insertion of ``scan_clk`` and the block's own 5% and 10% derates, and they are tables over the same indices as the
``func`` arcs, checked over the same range (`Port timing`_). The integration trial times four instances in ``shift``
from these abstracts with ``tests/integration/top_shift.sdc``, in which the tester drives and samples every data port as
``shift.sdc`` states, and in the release run every port group agreed with the block's own figure within 3.3 ps at SS and
2.5 ps at FF. The later run with TT gave 2.9 ps at TT. The scan ports' worst slack (ps, instance tsu0) is:

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - SS block
     - SS top level
     - FF block
     - FF top level
   * - ``scan_enable``
     - hold
     - 96.4
     - 95.4
     - 56.4
     - 54.9
   * - ``scan_enable``
     - setup
     - 6259.4
     - 6262.7
     - 6448.2
     - 6450.6
   * - ``scan_in``
     - hold
     - 50.3
     - 50.2
     - 21.0
     - 20.2
   * - ``scan_in``
     - setup
     - 6532.3
     - 6534.7
     - 6622.2
     - 6624.7
   * - ``scan_out``
     - hold
     - 159.7
     - 162.9
     - 86.1
     - 88.5
   * - ``scan_out``
     - setup
     - 6505.3
     - 6504.2
     - 6631.5
     - 6630.3

ECO
---

An ECO is made on the routed database and never by editing the frozen RTL or the flow's scripts, so that ``make``
rebuilds the same database. ``make eco`` copies the routed variant into one of its own and repairs in rounds, each in a
session of one mode and one corner: slew and capacitance with ``scan_enable`` free, the root balance, a late step that
takes delay buffers off the path of a domain's latest sink while that sink is later than its insertion limit less 8 ps
and then resizes the tree's buffers on that path, and a leaf skew step at SS on the routed block's extraction, then hold at FF in ``shift`` and in ``func``. The ``func``
round routes only the nets of new or changed cells and their neighbours' signal nets from their guides, keeps every
other wire (the neighbours' clock nets among them), and routes the nets that the router reports in violation again until
none is left. Check rounds at SS and FF repair what the route left, and setup repair in every round sizes cells and
swaps Vt only, so that every net keeps the connections it was routed with. The stage writes the final report and GDS for
the variant. ``make signoff`` runs the stage after the flow, judges its database and writes the hand-off views from it;
in release 1.5's final run its late step took seven delay buffers out and brought the latest ``clk_core`` sink from
351.1 to 339.2 ps in its session, and that database has insertion 334.7 / 335.2 / 336.1 ps and skew 73.5 / 51.9 / 50.6
ps (run record Final run with the project's clock trees). A later ECO is made the same way, and the hand-off views are
then written again with ``make handoff`` from the new database, and the integration trial is run again.

The first such ECO, release 1.6, put the tracked beam into tag bits 27:26 (``BEAM``) and moved ``ID`` to version 2
(Akialoa-TSU interface, Tag). At commit 096f8b0 its RTL, bench and model change was a patch applied to a copy of the
sources, and a script mapped it by hand onto the signed-off database of release 1.5 (6 scan registers on existing
chains, 28 gates, the ingress sample select moved to the tracker's beam register, and a buffer at each ingress register
under 12 ps of hold at the pin edge), followed by the ECO rounds above. In its release run (run record Release 1.6) no
start cell moved, 45 cells were added and 518 nets routed again, and the sign-off passed. From release 2.0 the change
is part of the RTL, and the block is built again from synthesis with spare cells for later metal-only changes
(Akialoa-TSU specification, Spare cells). For the SoC the pins, pin order, outline and grid stay those of release 1.5.
Release 2.1 is the first change made in metal only with those spares (Akialoa-TSU specification, Metal-only change of
release 2.1): ``make saturated`` joins 13 spares to the design's nets and routes the 28 changed nets again, with no
repair, placement or fill step, and ``make signoff-saturated`` writes its views into ``build/saturated/handoff`` and runs
the trial on them.

Checks
------

``tests/integration/run.sh`` reads only the hand-off folder and the ASAP7 kit. It places four instances in a small top
level, each with its own ``clk_core``, ``scan_clk``, ``div_sync``, ``scan_enable`` and reset ports standing for the ends
of the SoC's trees, and times it at SS, TT and FF from the ``func`` abstracts with ``tests/integration/top.sdc`` and
from the ``shift`` abstracts with ``tests/integration/top_shift.sdc``. It fails on a port that is not constrained, on an
unconstrained endpoint, and on a port group whose top-level slack is more than 5 ps from the block's figure. The
abstract and the block differ in how the net behind a pin is timed (from a ramp at the pin when the arcs are measured,
from the SoC's driver through the lumped pin capacitance at the top level), which moves a figure by up to 4.5 ps in the
trial (`Port timing`_), while an arc from another corner or clock edge moves a figure by tens of ps. The script also
times the hand-off netlist and parasitics with the hand-off ``func.sdc`` and ``shift.sdc`` at SS, TT and FF, within 0.5
ps of the block's sign-off figures. For the range of the arcs it times the netlist and parasitics with another driver
and load in each mode, with ingress, egress and the divided domains' resets counted from the pin edge as the abstract
counts them, and the top level with the same driver and load, at the four corners of the range at SS, TT and FF, and
fails on a port group more than 5 ps apart or on a pin beyond the abstracts' ``max_transition`` or ``max_capacitance``.
Seven cases must fail: the SS ``func`` abstract without the setup arc of ``ingress_data[0]``, the SS ``shift``
abstract without the setup arc of ``scan_in[0]``, the FF abstract read as SS, the SS abstract read as TT, the SS
``func`` abstract in a top level at the other grade's ``clk_core`` period, a load of 60 fF, beyond the abstracts'
limit, and the SS ``func`` abstract with ``egress_valid``'s clock-to-output table raised by 20 ps from 23.04 fF up,
timed at 30 fF. The Liberty check of each view fails on a scalar arc or on a load index that does not span 5 to 30 fF,
and on a ``func`` view whose header names another grade than the hand-off's.

The trial takes the speed grade from ``core_period`` in the hand-off's ``func.sdc``. In ``func`` the top level runs
``clk_core`` at that period and the neighbors' ``clk_qtr`` at four periods, and bounds the reset pins at one period. In
``shift`` the reset bound stays 1.0 ns, as in the block's own ``shift`` constraints.

The script takes the hand-off folder and a work folder, which it empties first, as its two arguments (the work folder
also as ``INTEGRATION_WORK``). They default to ``build/handoff`` and to ``integration`` beside the hand-off folder, so
the views of a second database, such as those of a metal-only change in a folder of their own, are checked without
touching the first database's trial. The views of the two speed grades lie beside each other, so the second grade's
trial needs a work folder of its own (``tests/integration/run.sh build/handoff_1g0 build/integration_1g0``). It stops
before timing anything if a view that it reads is missing, or if the work folder holds the hand-off folder or lies
inside it. It runs at most four timer sessions at once, each on one thread. On the release run's views it took 12 to 13
minutes in two runs with TT, and 9 minutes with TT left out, on a machine shared with other work.

The abstracts are not checked against the SoC's real loads, drivers or clock trees. At 60 fF the arcs extrapolate to
within 2.5 ps of the block, so beyond the table only the limit stops a load.
