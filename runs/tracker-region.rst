Tracker region
==============

The tracker is the largest unit, with 1,889 registers. Its replica reads and the peak results come from the east, and
its delay goes to the tagger at the east edge, so the data flow puts it east of the peak search. In the third routed
pass the placer, unconstrained, spread its registers along the whole band:

.. code-block:: text

   x (um)      40   60   80  100  120  140  160  180  200  220
   registers  120  224   90  316  268  240  233  164  175   59

Its gated ``clk_half`` tree (``u_tracker.clk_gated``, 1,826 sinks) was the deepest of the block, five levels below the
clock gate. Two runs tried a region east of the window rows, both from the frozen netlist's synthesis with the flow of
this closure (fixed outline, hub and tree settings of run ``ctsB`` below), to global route.

Region east of the window rows (fpB)
------------------------------------

The clock axis (south gap, clock pins and hub) moved 22 um west, which left 26.5 um west of the window rows and
35.4 um east of the profile macros, and an inclusive region held the tracker's registers east of x = 146.6 um, around
the replica and profile columns.

.. code-block:: text

   [INFO FLW-0913] floorplan: 26.5 um west of the window rows, 35.4 um east of the profile macros
   [INFO FLW-0915] floorplan: 1889 tracker cells held east of x = 146.6 um
   [INFO DPL-0034] Detailed placement failed on the following 71 instances:
   [INFO DPL-0035]  wire9325
   [INFO DPL-0035]  load_slew9311
   [ERROR DPL-0036] Detailed placement failed.

The global placer treated the region as a fence. It packed 1,661 tracker registers into x = 140 to 160 um and pushed
the peak search's registers to the west edge (814 of 968 at x = 0 to 40 um), against the data flow. The repair
buffers that the resizer added inside the region joined no group, and legalization could place 71 of them nowhere.

Region east of the profile macros, released before legalization (fpC)
-----------------------------------------------------------------------

The region was narrowed to the 35.4 um east of the profile macros (x >= 191.6 um) and released before the first
legalization (``flow/region_release.tcl``), so that it guides global placement only.

.. code-block:: text

   [INFO FLW-0915] floorplan: 1889 tracker cells held east of x = 191.6 um
   [INFO FLW-0916] placement: 1 region released before legalization
   [INFO GPL-0042] Number of overflowed tiles: 4315 (5.39%)
   [INFO FLW-0970] clock balance: target 387 ps, means before clk_core 276 clk_half 387 clk_qtr 310 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - No region (ctsB, third pass placement)
     - East of the profile macros (fpC)
   * - ``clk_half`` mean at the clock tree stage, SS, flow estimate
     - 358 ps
     - 387 ps
   * - Global placement, overflowed routing tiles (GPL-0042)
     - 0.57% (third pass)
     - 5.39%
   * - Global route
     - 0 overflow, 471,484 um (third pass)
     - overflow left after 24 extra iterations, stopped

The tracker's ``clk_half`` tree then starts about 100 um east of the hub, and its mean came out 29 ps later. Every
other tree is balanced to the latest mean, so the common mean rises with it. The region also crowded the east end,
where the peak search, tagger and egress registers already sit beside the macro columns, and global route did not
converge (the congestion report still listed about 6,000 congested edges at the 20th extra iteration). The run was
stopped there, so its wire length and crossing pairs at global route were not measured.

Decision
--------

The tracker is held to no region. The clock plan wants its large gated tree near the hub, where the unconstrained
placement leaves it on average, and the east end has no room for it beside the peak search and the egress band. The
specification's floorplan section records the reason. A fence sized for the tracker alone in the band, with the peak
search held east, was not tried.
