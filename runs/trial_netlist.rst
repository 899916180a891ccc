.. ============================================================================
.. trial_netlist.rst      First synthesis and placement of the full CDFE
.. ============================================================================

=============================
Run record: trial netlist
=============================

1 Synthesis and the gain width
==============================

The first synthesis of the whole block (run trial-1, gain width 12) gave
52,041 cells, of which 6,167 were flops, against the 30,000 of the plan. The
gain width was then set from synthesis in Yosys with the flow's settings
(hierarchical, ``ABC_AREA = 1``), on the same RTL, as the next table shows.

.. table:: Cells against the gain width

   ==========  =============  ======================
   Gain width  Whole block    Each lane (lanes 2-5)
   ==========  =============  ======================
   10          50,671         4,651
   12          52,041         4,846
   14          about 53,000   about 4,970
   ==========  =============  ======================

The figures at 10 and 12 bits are the flow's own (1_2_yosys.v of trial-2 and
trial-1). The 14-bit figure is scaled from a separate Yosys run with the
default ABC script, which gave 41,398, 43,462 and 44,448 cells at 10, 12 and
14 bits. Ten bits comes nearest the planned size and was taken.

The count at 10 bits is still 69% over the plan. The next table compares the
units with their budgets. Each unit's figure leaves out its clock gates and
synchronisers, which synthesis counts as modules of their own.

.. table:: Cells by unit, gain width 10

   ===============================  =======  ===========
   Unit                             Cells    Plan
   ===============================  =======  ===========
   Lanes, eight                     37,512   25,600
   Estimator                        7,918    1,200
   Coefficient store                1,191    \-
   Delay store                      891      \-
   Pixel-side control               1,340    \-
   APB slave                        621      \-
   Capture and stage control        906      \-
   Stores, APB and crossings        \-       4,200
   ===============================  =======  ===========

In a lane, the three multipliers (14 x G gain, 12 x 9 ratio, 18 x 11 blend)
take about 2,400 cells, and 430 flops carry the 20-stage pipeline. The
estimator holds three eight-input adder trees (OB CDS values, clipped values
and the corrected values for the black sum), eight clip units, two 32-bit
accumulators and the shifters of the frame update, which the plan did not
count. Booth encoding saved under 1%. The function is kept whole, so the miss
stays open (signoff/pending, ``cell_estimate``). The locked bound of 60,000
cells, with its 1.5 factor for synthesis, is met.

2 Placement
===========

Run trial-2 placed the gain-width-10 netlist on the planned floorplan with the
block grid, 2% spares and the stitched scan chains. The next table gives its
figures, from ``make place`` and ``make check-floorplan`` on commit f24aa5d.

.. table:: Trial-2 placement

   =========================================  ========================================
   Figure                                     Value
   =========================================  ========================================
   Die                                        3,893.40 x 778.68 um (5:1)
   Utilization after placement                52.0%
   Placed standard cells, spares included     880,392 um2
   Spare sites, flops, share                  333 sites, 30 flops, 1.97%
   Farthest placed cell from a spare group    56.7 um
   Scan chains                                8 in pix_clk, 1 in apb_pclk
   WNS, TNS at slow, ideal clocks             +0.374 ns, 0
   Hold at fast, ideal clocks                 -0.480 ns (SRAM input pins, before the tree)
   Static drop at 127 mW, typical             0.53% VDD, 1.07% VSS
   =========================================  ========================================

The worst setup paths at the slow corner are:

::

   +0.374  u_stage_control/merge_ratio[1]  ->  g_lane[1].u_lane/ratio_low[16]
   +0.41   g_lane[5].u_lane/cds[1]         ->  u_estimator/cds_sum[13]
   +0.43   u_stage_control/merge_ratio[1]  ->  g_lane[1].u_lane/ratio_low[14]

The first runs from one register with a single-strength output through four
buffer levels to all eight lanes, 3.36 ns before the lane logic starts. A copy
of ``merge_ratio`` per lane would recover most of it. Since placed timing meets
the period with margin, no RTL path was changed for this run.

The hold misses before the clock tree are on the SRAM input pins, as finding
R2 expects. They are for the clock tree and the repair that follows it.

3 Grid
======

The first grid had no Metal5 straps in the core, because pdngen stopped on
them::

   [WARNING PDN-0178] Remaining channel (10.0800, 7.3400) - (3939.8400, 56.9200)
   on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs the same way as the Metal1 rails, so no via joins them, and a
2 um strap laid over a rail blocked that rail's via stack to TopMetal1 along
its whole length. The straps now sit in the middle of a row, 0.58 um clear of
the rails' via pads, and the rails join TopMetal1 directly. The static drop
with TopMetal1 straps every 75.6 um was 1.79% on VDD; at 37.8 um it is 0.53%
on VDD and 1.07% on VSS. A wider strap at the coarser pitch measured worse
(2.35%), because the via stacks, not the straps, set the drop.

4 Landing checks and their cost
===============================

``make place`` from an empty build folder took 15.0 minutes on 8 threads
(synthesis 1:15, floorplan 0:57, global placement 7:37, resizing 2:24,
detailed placement 2:29), ``make check-floorplan`` 1.5 and ``make early``
1.0. Turning off timing-driven placement saved 4.4 minutes but left WNS at
-5.16 ns, so it stays on.

5 Not checked
=============

Global routing was not run, so the overflow column of the run table is empty.
The clock tree, hold repair and the SRAM clock advance of finding R2 are not
yet built.
