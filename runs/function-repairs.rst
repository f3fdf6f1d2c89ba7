Layout of the repaired RTL, commit 8ec5157
==========================================

The RTL of commit 8ec5157, which carries the seven function repairs (Akialoa-TSU verification, Function repairs), was
built from synthesis to GDS with ``CORE_PERIOD=833.3`` and eight threads into a build folder that started empty
(``make finish``, 11:40 to 14:29 UTC). It shared the machine with a run of the earlier RTL that was stopped in its
detailed route at 12:50, and with ``make ci`` on four threads from 13:00 to 13:54. The ECO stage then ran on the
routed database with the flow scripts of the later commits named below. The ECO stage had not ended when this record
was written, and the sign-off of its database did not run here; both are in the run record ECO stage of the repaired
RTL.

.. image:: function-repairs.png
   :width: 600

The picture shows the routed database before the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, ``func``, 833.3 ps
     - Hold
     - Note
   * - Synthesis
     - -
     - -
     - 50,614 cells (50,704 before the repairs)
   * - Tree stage balance (placement estimates)
     - -
     - -
     - means 320 / 328 / 325 ps after 5 root buffers
   * - Hold stage at FF
     - -
     - +19.8 ps before, no delay cell needed
     -
   * - Global route, last setup stage
     - -51.4 ps
     - +10.9 ps at FF
     - no overflow
   * - Detailed route and final report
     - -43.4 ps
     - -
     - 0 violations, 583,970 vias, 57,136 cells

Crossing pairs and the clock report
-----------------------------------

The tracker's points now read ``OCCASION_AT``, ``OCCASION_PERIOD``, ``INTEG_LEN``, ``REPLICA_SELECT`` and
``REPLICA_BASE`` straight from the ``clk_qtr`` configuration registers, through the origin adder and the length clamp,
so the crossing pairs rose from 1,246 to 3,575 (2,562 of them from ``clk_qtr`` into ``clk_half``, 229 before). The
clock report of commit a60cd27, which reads each pair in both directions, on the routed database before the ECO stage
(``6_final.odb`` with its SPEF)::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2997     274.4     354.2     337.7     5.1    74.7     80      354.2    350  FAIL
   clk_half     2069     285.6     375.2     352.4    16.8    72.8     80      375.2    420  PASS
   clk_qtr      1222     276.5     367.1     345.8    22.4    68.2     80      367.1    420  PASS

   rank    spread late       launch  capture   crpr   spread   capture   launch   crpr   spread  from     to
       1     81.1 launch      365.9    279.7    5.1     81.1     323.3    312.8    5.1      5.5  clk_qtr  clk_core
             u_config.search_request$_SDFF_PP0_/CLK / u_correlator.replica_wdata[28]$_DFFE_PP_/D
       2     80.9 launch      365.7    279.7    5.1     80.9     323.3    312.7    5.1      5.6  clk_qtr  clk_core
             u_config.replica_write$_SDFF_PP0_/CLK / u_correlator.replica_wdata[28]$_DFFE_PP_/D

SLVT was 3.8% (2,229 of 58,875 standard cells). Both pairs and the insertion are the ECO stage's to mend.

ECO stage
---------

The balance round of commit f792675 stopped twice inside setup repair with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position``, first with rebuffering and, at commit d1b1830, with sizing and pin
swaps alone. Both times the late step had taken out two trim buffers and the wires of the nets that fed them. Setup at
833.3 ps does not bind the 1.0 GHz grade, and the routed rounds repair it again, so from commit 80a2f22 the balance
round repairs no setup. Its clock steps gave, at SS on the routed extraction::

   [INFO FLW-0989] eco late: clk_core latest sink u_peak.u_square_i.square[17]$_DFF_P_/CLK at 354.2 ps (aim 342.0),
                   clock_pad_221 taken out
   [INFO FLW-0989] eco late: clk_core latest sink u_correlator.peak_power[21]$_DFFE_PP_/CLK at 354.1 ps (aim 342.0),
                   clock_pad_162 taken out
   [INFO FLW-0998] eco late: clk_core latest sink spare_43_core_reg_0/CLK at 364.9 ps, no delay buffer on its path
   [INFO FLW-1030] eco crossing: pass 1: 3575 pairs, 5 over 76.0 ps, worst 81.1 ps (credit 5.1)
   [INFO FLW-0983] eco skew: clk_core clock_leaf_clk_core_free_55, 1 of 1 sinks, BUFx8_ASAP7_75t_SL, early 279.7 to
                   289.9 ps (floor 284.8), late 334.9 ps
   [INFO FLW-1030] eco crossing: pass 2: 3575 pairs, 3 over 76.0 ps, worst 76.3 ps (credit 5.1)

The crossing step put one buffer on ``u_correlator.replica_wdata[28]``'s clock and brought the worst pair to 76.3 ps in
that session. The 364.9 ps at ``spare_43_core_reg_0`` was read on a placement estimate of the net that the late step
had taken the wires of. The late step stops at a latest sink with no delay buffer on its path, so it took no third
buffer out.

The shift hold round at FF and the func hold round, which routed the 424 nets without wires with no violation, came
next (func at FF: setup +109.4 ps, hold +10.3 ps after the route). The clock report of commit a60cd27 on that routed
database with the slow check round's extraction::

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2997     274.6     351.9     337.6     5.1    72.2     80      351.9    350  FAIL
   clk_half     2069     285.4     375.4     352.2    16.8    73.3     80      375.4    420  PASS
   clk_qtr      1222     276.7     367.2     345.9    22.3    68.2     80      367.2    420  PASS

       1     76.2 launch      366.0    284.7    5.1     76.2     330.4    312.9    5.1     12.4  clk_qtr  clk_core
             u_config.search_request$_SDFF_PP0_/CLK / u_correlator.replica_base_q[2]$_DFFE_PP_/D

   FAIL  clk_core: insertion 351.9 ps over 350 ps at u_peak.u_square_i.low_square[11]$_DFF_P_/CLK

Every one of the 3,575 crossing pairs is within 80 ps there (worst 76.2 ps), and ``clk_core``'s latest sink, routed,
is 1.9 ps over its limit. The spare register's net, once routed, was not the latest, and the late step's estimate had
kept it from taking out the delay buffer above ``u_peak.u_square_i.low_square[11]``. The check and final rounds that
follow move no clock arrival. The ECO stage was still in its slow check round when this record was written, and its
last rounds, the sign-off of its database and the scripts did not run.

The routed database before the ECO stage was judged at 1.0 GHz as a development reading (``signoff run
signoff/akialoa_tsu.toml -D final=base -j 5``, no ``--record``): 26 checks passed, ``record`` was open (release 2.1's
figures), and two failed::

   FAIL  slack  hold/func/SS: -0.001733 ns (at least 0), scan_in[7] to u_writer.window_write_data[194]$_SDFF_PN1_/SI
                hold/shift/SS: -0.004799 ns, the same path
   FAIL  rtl    registers: 3287 of 6061 registers' next states differ from the RTL: u_correlator.group_q[1][2],
                u_correlator.group_q[2][2], u_tracker.disc_sum_q[0], ... ; macros: 20 of 2572 macro inputs differ
                (the window macros' ren_in, the replica macros' ce_in and we_in)

The hold miss is the kind that the ECO stage's hold rounds at SS mend. The ``rtl`` failure is new: on the first run of
the new base (RTL of commit aae40d6) the check passed. Its proof left 3,049 points unproved, and the random cycles then
found the differences. The same run passed ``gatesim`` (the bench on the synthesised and the final netlist, 22 of 22
items) and ``equiv`` (final against synthesised netlist), so the netlist runs the bench as the RTL does, but the cause
of the mismatch has not been traced and it stands as an open failure. Other figures of that reading: setup at SS
+123.3 ps, power 118.83 mW at SS with the workload, IR drop 2.07%, DRC 0, LVS and crossings passed, port register skew
30.7 ps, clock pin slew 54.6 ps at TT.

Open
----

- The ECO stage's end, the sign-off at both grades, the project's scripts, the hand-off of each grade and the
  integration trial on the repaired RTL's database.
- ``clk_core``'s insertion, 351.9 ps routed after the balance round against 350 ps. The late step should judge the
  latest sink on routed nets only, or pass over a sink with no delay buffer and take the next one.
- The setup repair of the balance round stops with GRT-0703 after the late step; the cause inside the router was not
  traced.
- The sign-off's ``rtl`` check fails on the repaired RTL's netlist (3,287 of 6,061 registers differ over random cycles)
  although ``gatesim`` and ``equiv`` pass; the cause is not known.
