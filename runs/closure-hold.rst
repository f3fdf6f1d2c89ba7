Setup and hold on div_sync, and slew after the hold stages
===========================================================

The flow of commit bfd6b93 was run from the final run's placement into variant ``fix2`` (``make route`` and
``make finish``, 7 threads), and ``signoff run -D final=fix2`` judged the result. It is not a clean-checkout run. It
follows the run of commit 0c9e312 in variant ``fix`` (``runs/closure-fix.rst``), which left ``div_sync`` setup at SS at
-35.5 ps and 60 slew misses at SS.

Cause
-----

The clock tree stage's own repair ran hold with both corners loaded. There a divided clock gets the slow corner's
latency up to its divider at the fast corner too, so the repair saw hold misses that a one-corner session does not
show. It inserted 375 hold buffers, about ten of them on ``div_sync``.

With that repair set to setup only, the same path came back at global route. ``div_sync`` is the one path on which
setup at SS and hold at FF both bind. Its port register is a ``clk_core`` sink about 275 ps from the pin edge at FF, so
hold needs about 290 ps of data delay. The ``HB4xp67`` delay cell gives about 31 ps at FF and 84 ps at SS, so nine
cells meet both checks and ten miss setup. The setup stage at SS removed the tenth (-35.5 ps to +0.1 ps), and the hold
stages at FF, whose 20 ps margin nine cells do not meet, put it back::

    u_clock_gen.div_sync_q$_DFF_P_/D   1331.12   1369.42   -38.30 (VIOLATED)     after the hold stages, SS
    hold at FF with ten cells             44.8 slack (MET)

The slew misses had the same shape. The hold stages choose delay cells at FF, where their slew at SS is not seen, and
no slew repair followed them.

Fix
---

- The clock tree stage repairs setup only (``repair_timing_helper -setup``). Hold is repaired by the later stages, one
  corner a session.
- Global route ends with a second slew, capacitance and setup stage at SS, after the hold stages at FF, with a setup
  margin of 10 ps in both setup stages. In ``fix2`` this last stage found 9 slew violations and 7 setup endpoints,
  removed the tenth delay cell on ``div_sync`` and left hold at FF on that path at +12.6 ps.

The variant ran one more slew-only stage at SS ahead of the last stage (27 slew violations there), and its last setup
stage used a margin of 0, not 10. The committed flow has neither difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant ``fix`` (0c9e312)
     - Variant ``fix2`` (bfd6b93)
   * - Setup at SS, ``func``
     - -35.5 ps (``div_sync``)
     - +20.3 ps (``u_peak.total[31]``)
   * - Hold, worst of both modes and three corners
     - +8.9 ps
     - +2.1 ps at FF (``u_config.peak_lag[7]`` to ``u_tracker.peak_lag_q[7]``)
   * - Slew misses at SS
     - 60, worst 0.410 ns
     - 0
   * - Hold buffers at the clock tree stages
     - 375 + 32 + 305
     - 0 + 4,527 + 858
   * - Hold buffers at global route
     - 227 + 25
     - 237 + 34
   * - Cell area
     - -
     - 7,704 um2, utilization 57.7%
   * - Skew, ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 96.3 / 97.3 / 86.6 ps
     - 89.7 / 80.9 / 77.0 ps
   * - Insertion
     - 437.3 / 431.0 / 429.2 ps
     - 427.4 / 414.1 / 418.6 ps
   * - Crossing pairs over 80 ps
     - 62 of 1,174
     - 0 of 1,174
   * - Sign-off
     - 25 passed; failed slack, electrical
     - 26 passed; failed slack and electrical only on their pending rows, which no longer had a miss, and record

The shift hold stage now inserts 4,527 buffers, where it inserted 32 after the clock tree stage's repair. At FF alone,
5,222 shift endpoints lie within the 20 ps hold margin before that stage (710 below zero), and the two-corner repair
had fixed most of them through buffers on shared nets. The area still came out below the final run's 7,999 um2.

The scan shift simulation (8 chains, 0 wrong bits, broken link caught), the four-state and phase benches and the
floorplan check passed on ``fix2``. The clock report failed on ``clk_core`` skew and insertion and ``clk_half`` skew
(0.9 ps over). Hold at +2.1 ps is thin. The hand-off views and the integration trial were not run on this variant.
