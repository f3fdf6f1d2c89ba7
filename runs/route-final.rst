Final run of the closure flow
=============================

One uninterrupted ``make signoff THREADS=8 FLOW_THREADS=8`` from a clean checkout of commit b75b369, started
2026-12-24 at 04:59 UTC, built the frozen RTL (36a532a) from synthesis to GDS and ran the sign-off and the project's
scripts. It is the first run with the fixed outline, the one-corner balance stages, the SLVT hub and clock gates, the
``scan_enable`` repair at global route, the pin-edge port delays of ``clk_qtr`` and the new hand-off. Its tree used
BUFx24 at the roots and BUFx16f cluster leaves with clusters of up to 30 sinks within 60 um.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - Synthesis
     - cells
     - 51,676
   * - Clock tree, SS alone, M5 estimate
     - means before and after the balance stage
     - 277 / 383 / 362, then 384 / 377 / 379 ps (11 buffers)
   * - Global route, SS alone
     - means, balance stage
     - 403 / 391 / 397 ps, within the 12 ps tolerance
   * - Global route
     - the flow's own repair, both corners loaded
     - 3,553 hold buffers, mostly on ingress
   * - Global route, own stages
     - setup at SS, hold at FF in shift and func
     - -7.0 to +0.1 ps; -36.3 to +12.7 ps; -11.7 to +20.0 ps
   * - Detailed route
     - violations, first iteration to last; wire
     - 17,888 to 0; 384,144 um

Sign-off
--------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 23 pins over; worst u_config.conflicts[8]$_SDFF_PP0_/SI 0.3625 ns (at most 0.32),
              _49757_/A 0.3555 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.098794 ns (at least 0), div_sync to u_clock_gen.div_sync_q$_DFF_P_/D
   FAIL  clocks       13 of 16 items passed
         fail slew/func/TT: 92.669 ps (at most 60), u_correlator.replica_read_data[47]$_DFFE_PP_/CLK; 47 of 6105 pins over
         fail port_skew/func/FF/clk_core: 0.05364 ns (at most 0.05), u_peak.u_square_i.magnitude[6]$_DFF_P_/CLK at
              0.3056, mean 0.2519; 2 of 8 port registers over
   figures: setup_slack_ns=-0.098794 hold_slack_ns=0.007857 power_mw=118.41 ir_drop_pct=2.25 clock_slew_ps=92.669
   SIGNOFF FAIL akialoa_tsu (not signed off): 24 passed; failed: slack, clocks; open: electrical; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean checkout, which has no copy of the locked limits beside it; ``signoff lock``
passes in the working tree. DRC, LVS, routing, IR (2.25% at SS), power (118.41 mW), equivalence, RTL
correspondence, crossings, gate simulation, bench, coverage and mutants passed.

Worst path of each clock group (slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup clk_core       -98.8  div_sync -> u_clock_gen.div_sync_q$_DFF_P_
   func  SS setup clk_half        75.8  scan_in[5] -> u_tracker.words_q[5]$_DFFE_PP_
   func  SS setup clk_qtr         81.5  scan_in[7] -> u_config.baseline[31]$_SDFFE_PP0P_
   func  SS setup path           805.5  rst_qtr_n -> u_clock_gen.u_sync_all_qtr.stage_q[0]$_DFF_P_
   func  FF hold  clk_core         7.9  u_peak.profile_wdata[13]$_DFFE_PP_ -> g_profile[1].u_profile.u_macro
   func  FF hold  clk_half        17.2  u_tagger.range_scale_q[3]$_DFF_P_ -> u_tracker.origin_q[11]$_DFFE_PP_
   func  FF hold  clk_qtr          8.6  u_writer.window_write_address[6]$_DFF_P_ -> g_window[4].u_window.u_macro
   shift SS setup scan_clk      5601.1  ingress_data[42] -> u_ingress.packet_word[42]$_DFF_P_
   shift FF hold  scan_clk         7.9  u_peak.profile_wdata[13]$_DFFE_PP_ -> g_profile[1].u_profile.u_macro

Causes
------

- ``div_sync`` setup. The flow's own repair at global route runs with both corners loaded, where the divided clocks'
  latency mixes the corners. It saw ingress hold at -144.7 ps, inserted 3,553 hold buffers, and put 12 delay cells
  (900 ps at SS) on ``div_sync``, whose window at SS between hold and setup is about 450 ps wide.
- Clock-pin slew. The BUFx16f cluster leaves of 30 sinks within 60 um drive up to 20 fF with long leaf wires.
- Port skew at FF. Two of the eight ``scan_out`` chain-end registers of ``clk_core`` arrive 53.6 ps after the
  domain's mean, in a domain of 125 ps skew.
- Slew. 23 pins at SS, scan data (``SI``) and logic pins, after the repairs at global route and detailed routing.

These were fixed in the flow of commit 0c9e312 (the third pass's tree settings, no repair by the flow at global
route, and a slew repair in the slow-corner stage at global route). That flow has not run in a ``make signoff`` from a
clean checkout (run record Closure flow from the final run's placement).

Clock report
------------

.. code-block:: text

   clock       sinks  earliest    latest      mean  credit    skew  limit  insertion  limit  result
   clk_core     2917     326.3     456.4     403.1     4.8   125.4     80      456.4    350  FAIL
   clk_half     2066     336.0     429.0     402.0    16.4    76.6     80      429.0    420  FAIL
   clk_qtr      1140     319.6     481.9     411.0    19.3   142.9     80      481.9    420  FAIL
   Pairs: 1174, over 80 ps: 4.
       1    100.1    445.2    340.3      4.8 clk_core   clk_half    u_correlator.replica_read_data[47]$_DFFE_PP_/CLK
   Utilization  58.9% (8145.7 um2 of standard cells and 6601.1 um2 of macros in 25031.8 um2 of core)
   SLVT         0.8% (467 of 62125 standard cells), limit 32%  PASS

The means are within 9 ps of each other, against 47 ps in the third pass, and the crossing pairs over 80 ps fell from
192 to 4. Skew and insertion grew with the larger clusters.

Project scripts
---------------

The four-state and phase benches passed on RTL and netlist (pass-through latency 3 and readback 5 at all four
``div_sync`` phases, netlist results equal to RTL; the fully four-state netlist search stays the listed miss
``PEAK x``), and the floorplan check passed. The scan shift simulation failed to compile: the flow now sizes the clock
gates to ``ICGx3_ASAP7_75t_SL``, which had no model in the bench. The bench now takes the clock gate's model under
each sized gate's name; run again on this database by hand (``tests/scan/run.sh``), every chain shifted with 0
wrong bits (762 or 763 flops a chain). The broken-link case of ``make scan-shift`` (``tests/scan/broken_link.sh``) was run on it too: the simulation fails the
broken chain only.

The hand-off (16 views) and the integration trial passed: at SS and FF all 92 port group figures of the four
instances within 5 ps of the block's own, every port constrained, the flat ``func`` and ``shift`` checks within 0.5 ps
of the sign-off figures, and both negative cases failed as they must (the abstract without one setup arc leaves
``ingress_data[0]`` unconstrained, and the FF abstract read as SS puts 92 of 92 figures out of tolerance).

``make signoff`` took 146.6 minutes and exited non-zero, on the sign-off verdict and the scan shift compile.

.. image:: route-final.png
   :width: 600
