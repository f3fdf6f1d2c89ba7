Release 2.0, development run with spare cells
=============================================

The first whole build of release 2.0's sources: the RTL of commit 165f2b1 through synthesis, floorplan and placement
with the spare groups of commit 67d20bc (``make finish THREADS=8 FLOW_THREADS=8``, 09:35 to 10:45 UTC), then ``make
signoff THREADS=8`` in the same working tree with the ECO stage of commit e207b3a and the hand-off of commit 23dd44d.
It is a development run, not the release: it ran in the working tree, and the three commits above were made while it
ran. Other runs shared the machine throughout.

Sign-off verdict: **SIGNOFF FAIL**, 27 checks passed and ``slack`` failed on one hold path at SS in ``func``, by
0.75 ps. Every other check passed, among them ``equiv``, ``rtl``, ``structure``, ``gatesim``, ``drc``, ``lvs``,
``routing``, ``electrical``, ``clocks`` and ``ir``. The cause and the fix are below.

.. image:: spares-development.png
   :width: 600

The picture shows the final database with the 45 spare groups ringed in red.

Spare groups
------------

The insertion after global placement placed 45 groups, 25 on the lattice and 20 added in the channels, the south gap
and beside the replica and profile columns: 993 cells, 228 of them registers (78 on ``clk_core``, 70 on ``clk_half``,
80 on ``clk_qtr``), of which 60 hang on a gated net, in the tracker and the correlator's lane groups. The detailed
placement legalised them and fixed them in place, and the spare report gave the same figures on the placed and on
the final database.

.. code-block:: text

   PASS  group_mix        45 of 45 groups hold the planned mix
   PASS  count            993 spare cells, 1.72% of 57771 placed cells (plan 1 to 2%)
   PASS  connections      0 spares with a pin off the plan
   PASS  fixed            0 spares not fixed in place
   PASS  reach_XOR2x1     45 spares, worst 23.8 um (u_tracker.u_late_sum.sum_i\[19\]$_DFFE_PP_), 0 registers beyond 30 um
   PASS  reach_register_half 70 spares, worst 21.8 um (u_tracker.integ_q\[9\]$_SDFFE_PP0P_), 0 registers beyond 30 um
         groups_in_reach  at least 1 (at u_clock_gen.phase_q\[0\]$_DFF_P_)

The worst reach of any type is 23.8 um against 30 um. Of the 6,111 registers, 629 have one group within 30 um, 1,962
two and 3,520 three to eight. The floorplan check read a starting utilization of 51.95% without the spares and 52.57%
with them, 54.18% after placement and 57.23% in the final database, tap, fill and decap cells aside.

Clock trees with spares
-----------------------

The first insertion, of commit 67d20bc as first written, put two registers of each clock in every group on the
clock's root net (90 on each). The tree stage then built leaves for them alone, and its estimate at SS moved as
below. The plan was changed before the run went on: a group takes registers only of domains with a register within
30 um, on the clock net of the nearest such register (design review, finding 24). Both trials share the placement up
to global placement; release 1.6's tree stage is on its own netlist.

.. list-table::
   :header-rows: 1

   * - Tree stage estimate at SS (ps), trim delay buffers
     - Release 1.6
     - Spares on the roots
     - Spares on their neighbours' nets
   * - Latest sink ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 245.7 / 335.1 / 332.6
     - 253.9 / 336.9 / 335.3
     - 255.0 / 333.0 / 334.5
   * - Free sinks ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 1,037 / 240 / 1,060
     - 1,127 / 332 / 1,152
     - 1,099 / 268 / 1,142
   * - Trim delay buffers
     - 164
     - 225
     - 175

On the neighbours' nets the spares cost 11 delay buffers and left the latest ``clk_half`` and ``clk_qtr`` sinks
within 2 ps of release 1.6. The latest ``clk_core`` sink came out 1 ps later than with the spares on the root, so the
9 ps against release 1.6 is not the spares' doing; it was not traced further, and the routed ``clk_core`` insertion
is 325.7 ps, below release 1.6's 334.2 ps.

Route and ECO stage
-------------------

Global route had no overflow (20.6% of the resources used). The repair stages at global route ended at +10.3 ps of
setup at SS and +27.5 ps of hold at FF, as in release 1.6. The ECO stage's rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Change
   * - ``balance`` (SS, ``func``)
     - setup +25.1, means 287.0 / 297.7 / 300.6 ps
     - one root buffer on ``clk_half`` (mean 311.5 ps); skew and late steps not wanted
   * - ``shift_hold`` (FF)
     - hold +3.5 ps
     - 7 hold buffers, +10.1 ps placed
   * - ``func_hold`` (FF)
     - hold +3.2 ps, ingress under 12 ps at the pin edge at 3 registers
     - 3 ingress buffers (``packet_word[3]``, ``[56]``, ``[2]``, at 3.2 to 11.3 ps) and hold buffers; +9.4 ps routed
   * - ``slow_check``, ``shift_check``, ``func_check``
     - setup +25.1, hold +10.2 and +9.4 ps
     - nothing

The launch guard of the leaf skew step (commit e207b3a) did not act, since no domain was over its skew target at the
stage.

Sign-off
--------

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 114 s
   hold/func/SS -0.000751 ns (at least 0), scan_in[5] to u_tracker.peak_lag_q[5]$_DFF_P_/SI; 1 of 14979 endpoints miss

.. code-block:: text

                              0.0000    0.2665 v input external delay
     1    0.5141    0.0126    0.0008    0.2673 v scan_in[5] (in)
     1   28.7997    0.0811    0.0403    0.3075 v scan_in_buffer_5/Y (BUFx4_ASAP7_75t_L)
                    0.1553    0.0430    0.3505 v u_tracker.peak_lag_q[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
    22   14.7329    0.0225    0.0291    0.3352 ^ clock_leaf_clk_half_free_10/Y (BUFx12_ASAP7_75t_SL)
                    0.0232    0.0021    0.3373 ^ u_tracker.peak_lag_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0008   slack (VIOLATED)

In ``func`` the scan inputs are timed against ``clk_core`` at its mean arrival. Chain 5 begins in the ``clk_half``
domain, and its first flop is a tracker register on a late ``clk_half`` leaf, 337.3 ps against the launch at 266.5 ps.
At SS that difference outgrows the scan input's wire and buffer, while at FF, where every hold round of the flow and
the ECO stage works, the path has margin. No hold round looked at SS. Commit aa6bc2e adds hold to the ECO stage's
``slow_check`` round, which repairs hold at SS when the worst is under half the 10 ps margin. The ECO stage of that
commit was run again on this run's routed database into a variant of its own (``make eco ECO_VARIANT=eco_fix
FLOW_THREADS=4``): ``slow_check`` put two hold buffers in at SS and read +24.9 ps after its route, the check rounds at
FF changed nothing, and ``signoff run -D final=eco_fix`` passed ``slack`` (36 of 36 items) with setup +25.1 ps at SS,
hold +24.5 ps at SS and +9.4 ps at FF. Its verdict was SIGNOFF FAIL with 28 checks passed and only ``record`` failed,
because ``runs/signoff.csv`` still held release 1.5's figures (setup 5.073 ps and 384,780 um of wire, against
25.092 ps and 372,750 um); it ran without ``--record``.

Worst paths of each clock and mode (ps), from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - ``clk_core`` +25.1 (``u_correlator.g_chip[6].chip_reg[0]`` to a lane's ``word_q[10]``), ``clk_qtr`` +165.8,
       ``clk_half`` +262.4
     - ``clk_half`` -0.8 (``scan_in[5]``), ``clk_qtr`` +34.9, ``clk_core`` +39.8
   * - ``func`` FF
     - ``clk_qtr`` +242.4, ``clk_core`` +291.6, ``clk_half`` +318.4
     - ``clk_half`` +9.4 (``u_ingress.track_sample_count[1]`` to ``u_tracker.sample_count_q[1]``), ``clk_core``
       +10.2, ``clk_qtr`` +12.1
   * - ``shift`` SS / FF
     - ``scan_clk`` +6,041.9 / +6,411.2 (``ingress_data[14]``); reset bound +946.0 / +974.3
     - ``scan_clk`` +25.8 / +10.2

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2995     253.2     325.7     309.5     5.0    67.6     80      325.7    350  PASS
   clk_half     2140     278.3     357.0     343.4    16.6    62.1     80      357.0    420  PASS
   clk_qtr      1222     254.3     341.6     323.5    22.4    64.9     80      341.6    420  PASS

   rank    spread   launch  capture     crpr from       to          launch clock pin / capture pins
       1     78.4    355.6    272.2      5.0 clk_half   clk_core    u_tracker.replica_read_word[1]$_SDFFE_PP0P_/CLK / u_correlator.track_word_q[1]$_DFFE_PP_/D

Every crossing pair lies within 80 ps, the worst at 78.4 ps against 64.6 ps in release 1.6. The ECO stage's root
balance aims ``clk_core``'s mean 20 ps below the divided clocks'. ``clk_core`` came out at 287.0 ps, so the aim for the
divided clocks was 307.0 ps, and ``clk_half``, at 297.7 ps, got a root buffer that put it 14 ps later. The tracker's
replica read registers, among the latest ``clk_half`` sinks, then launch at 355.6 ps into ``clk_core`` registers that
capture at 272.2 ps. The 1.6 ps left of the 80 ps is the thinnest margin of the clock targets in this run.

Scan shift passed on all eight chains (791 and 792 flops), and the broken link failed as it must. The four-state and
phase benches passed on the routed netlist (latency 3 at every phase).

Hand-off and integration trial
------------------------------

The hand-off views were written from this run's database before the fix, with the tabulated abstracts of commit
23dd44d (57 minutes, four threads). Power in ``func`` with the workload's activity is 118.49 / 119.81 / 123.82 mW at
SS / TT / FF, of which the 993 spare cells take 0.13 / 0.14 / 0.18 mW (0.11 to 0.15%), mostly the clock pins of the
spare registers. The integration trial passed. The largest difference of any port group figure, top level less
block, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - At the sign-off's driver and load
     - ``BUFx2``, 5 and 30 fF
     - ``BUFx8``, 5 and 30 fF
   * - ``func`` SS
     - 1.2
     - 2.5 (``ingress_valid`` hold)
     - 0.8
   * - ``func`` FF
     - 1.0
     - 1.4
     - 0.6
   * - ``shift`` SS
     - 3.3
     - 4.5 (``ingress_valid`` setup)
     - 2.8
   * - ``shift`` FF
     - 2.5
     - 3.2
     - 1.7

The five negative cases failed as they must. Ingress hold at the pin edge at FF is +12.9 ps in the block and +13.0 ps
at the top level.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - This run
   * - Setup at SS, ``func``
     - +4.96 ps
     - +25.1 ps
   * - Hold at FF / at SS
     - +6.46 / met
     - +9.4 / -0.75 ps
   * - Ingress hold at the pin edge at FF
     - +13.8 ps
     - +12.9 ps in the block, +13.0 ps at the top level
   * - Skew ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 72.9 / 51.9 / 51.0 ps
     - 67.6 / 62.1 / 64.9 ps
   * - Insertion
     - 334.2 / 335.2 / 336.4 ps
     - 325.7 / 357.0 / 341.6 ps
   * - Worst crossing pair
     - 64.6 ps
     - 78.4 ps
   * - Port register skew at FF, ``clk_core``
     - 25.7 ps
     - 5.2 ps
   * - Clock-pin slew at TT
     - 41.7 ps
     - 40.3 ps
   * - IR drop VDD / VSS at SS
     - 2.11 / 1.47%
     - 2.03 / 1.43%
   * - Power at SS (sign-off)
     - 118.65 mW
     - 118.5 mW
   * - Placed cells, cell area
     - 57,299, 7,606.5 um2
     - 57,771 with 993 spares, 7,724.8 um2
   * - Utilization, final
     - 57.3%
     - 57.23%
   * - Scan chains
     - 762 to 765 flops
     - 791 and 792 flops

Not checked here
----------------

This run is not the release. It ran in the working tree while commits were made, and its sign-off failed on the one
hold path above. The fix was checked by the sign-off alone on a second ECO variant of the same routed database. The
clock report, scan shift, four-state, floorplan check, spare report, hand-off and integration trial ran on the
database before the fix, which differs from the fixed one by two hold buffers at SS. The TT views are not timed in
the integration trial. The worst range difference, 4.5 ps in ``shift`` at SS with ``BUFx2``, leaves 0.5 ps of the 5 ps
tolerance. No metal-only change was tried on the spares.
