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

6 Cell count without synthesis buffers
======================================

The cell figure of the sign-off record (``synth_cells``, 50,723) is read from
the synthesized netlist, which still holds the buffers that ABC inserts. The
floorplan removes them (``REMOVE_ABC_BUFFERS = 1``) together with logic that
drives nothing. The block was therefore synthesized again at gain widths 10,
12 and 14 on commit bf6c940, with ``GAIN_WIDTH`` set in rtl/cdfe_pkg.sv of a
clone and each width in a build folder of its own, and counted by unit with
scripts/cell_count.tcl:

::

   make synth FLOW_BUILD=$BUILD/wN FLOW_CORES=2
   CELL_DB=$BUILD/wN/synth.odb CELL_LIBS="$SLOW_LIBS" \
     openroad -exit -no_splash scripts/cell_count.tcl

``SLOW_LIBS`` is the flow's ``SLOW_LIB_FILES``. Yosys took 1.3 minutes at
each width. The script reads the synthesized database and counts its
instances by unit and kind. It then runs the floorplan's own
``eliminate_dead_logic`` and ``remove_buffers`` and counts again. A buffer is
a cell that the Liberty view marks as one, which is ``sg13g2_buf_1`` to
``sg13g2_buf_16`` and, in lanes 6 and 7, one ``sg13g2_dlygate4sd1_1`` each
that ABC used as a buffer. Units follow the first level of the instance path,
and clock gates, synchronisers and SRAM wrappers are taken by the module that
holds the cell. The SRAM macros are not counted, so the total at 10 bits is
the sign-off record's figure.

The buffer count agrees three ways. At 10 bits ``remove_buffers`` took 2,287
cells and the script found no other cell gone. The buffer instances of
1_2_yosys.v, counted by module, give the same figure for every unit. The
floorplan stage of the same build (``make floorplan``) logged the same
removal:

::

   Removed 74 unused instances and 74 unused nets.
   [INFO RSZ-0026] Removed 2287 buffers.

The whole block at each width is given in the next table. Dead cells are
those that ``eliminate_dead_logic`` takes, and kept cells are what the
floorplan goes on with.

.. table:: Whole block against the gain width

   ==========  ======  =======  ===============  ====  ======  =====
   Gain width  Cells   Buffers  Without buffers  Dead  Kept    Flops
   ==========  ======  =======  ===============  ====  ======  =====
   10          50,723  2,287    48,436           74    48,362  6,196
   12          52,889  2,427    50,462           58    50,404  6,236
   14          54,173  2,493    51,680           42    51,638  6,276
   ==========  ======  =======  ===============  ====  ======  =====

Buffers are 4.5 to 4.6% of the synthesized cells, so the order of the
widths is unchanged and the gain width stays at 10. The measured 14-bit count
replaces the scaled one of section 1. The dead cells are coefficient flops
whose bits no lane reads (bits 0 to 3, 14 and 28 to 31 of each lane's word at
10 bits, fewer at the wider gains) and two APB address flops. Hierarchical
synthesis keeps them because they drive a port of their module.

The units at 10 bits are given in the next table. Flops and tie cells are
counted after the clean-up.

.. table:: Cells by unit, gain width 10

   ==========================  ======  =======  ===============  ====  =====  ====
   Unit                        Cells   Buffers  Without buffers  Dead  Flops  Ties
   ==========================  ======  =======  ===============  ====  =====  ====
   Lanes 0 and 1, each         4,739   190      4,549            0     455    1
   Lanes 2 to 5, each          4,651   196      4,455            0     427    1
   Lanes 6 and 7, each         4,715   191      4,524            0     427    1
   Estimator                   7,954   549      7,405            0     687    1
   Coefficient store           1,197   52       1,145            72    607    1
   Delay store                 891     25       866              0     377    1
   Pixel-side control          1,340   72       1,268            0     314    1
   APB slave                   638     6        632              2     244    1
   Capture and stage control   906     28       878              0     473    2
   Top level                   10      9        1                0     0      1
   Clock gates                 207     0        207              0     0      0
   Synchronisers               36      0        36               0     22     2
   SRAM wrappers               32      0        32               0     0      16
   Total                       50,723  2,287    48,436           74    6,196  34
   ==========================  ======  =======  ===============  ====  =====  ====

Only the lanes and the coefficient store change with the gain width, as the
next table shows. Every other unit has the counts above at 12 and 14 bits.

.. table:: Units that change with the gain width

   ====================  =======  ===============  =====  =======  ===============  =====
   Unit                  Cells    Without buffers  Flops  Cells    Without buffers  Flops
                         12 bits  12 bits          12     14 bits  14 bits          14
   ====================  =======  ===============  =====  =======  ===============  =====
   Lanes 0 and 1, each   5,038    4,826            458    5,201    4,982            461
   Lanes 2 to 5, each    4,904    4,698            430    5,072    4,855            433
   Lanes 6 and 7, each   4,993    4,774            430    5,136    4,913            433
   Coefficient store     1,197    1,145            623    1,197    1,145            639
   Total                 52,889   50,462           6,236  54,173   51,680           6,276
   ====================  =======  ===============  =====  =======  ===============  =====

The buffers therefore explain little of the miss against the plan. To find
what does, the cells of lane 2 and of the estimator in the 10-bit database,
after the clean-up, were traced back from each register group to the
registers before it, and a cell shared by two groups was given to the
function that both serve. This query is not kept in the repository. The next
table gives the result.

.. table:: Lane 2 and the estimator by function, gain width 10

   ======================================================  =====
   Function                                                Cells
   ======================================================  =====
   Lane 2, gain product (two partial products)             812
   Lane 2, ratio product                                   532
   Lane 2, blend product                                   1,256
   Lane 2, subtracts, clip, defect test, neighbour sums    1,427
   Lane 2, flops and tie cell                              428
   Estimator, eight clip units                             1,529
   Estimator, three eight-input adder trees                1,767
   Estimator, frame update shifts and adders               1,877
   Estimator, two pairs of sum accumulators                631
   Estimator, control and the rest                         913
   Estimator, flops and tie cell                           688
   ======================================================  =====

The budget table of the CDFE specification (section 13.1) is corrected to
these counts.

The 10-bit build was also taken through ``make floorplan`` (2 threads) and
``make place`` (6 threads) to see what placement adds. The floorplan's tie
repair gives every constant pin a tie cell of its own, 6,508 in all, of which
5,297 hold the reset pins of flops that have no reset and 1,200 hold SRAM
pins. The placed database holds 60,768 standard cells, counted with a query
that is not kept, as the next table shows.

.. table:: Placed cells, gain width 10

   ======================  ======
   Kind                    Cells
   ======================  ======
   Logic                   41,925
   Flops                   6,196
   Clock gates             207
   Tie cells               6,499
   Buffers                 4,256
   Spare cells             1,685
   Total                   60,768
   ======================  ======

The clock tree and the hold repair after it were not run, so the SRAM hold
repair has no count here. The 12- and 14-bit netlists were neither placed nor
timed, and no bench ran on them. The split by function and the placed count
rest on the uncommitted queries, and only the counts by unit can be made
again with the committed script.
