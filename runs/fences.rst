.. ============================================================================
.. fences.rst      Lane column fences tried at placement
.. ============================================================================

=================================
Run record: lane column fences
=================================

1 Question
==========

The plan sets lanes 0 to 7 as north-to-south columns from west to east, with
the estimator between lanes 3 and 4, so that the neighbour exchange and the
row-noise broadcast stay short. With no region constraints the global placer
forms compact blobs in no lane order (free run below). The run tested placement
fences built from the die, the macro positions and each unit's synthesized
area: one column per lane at 55% local density, the estimator with the capture
and stage control in a centre column, the coefficient store with the APB and
pixel control next to the west stack, the delay store next to the east stack,
and the SRAM capture registers fenced into their channels. The fences held for
global placement only and were removed before detailed placement, so that
spares and repair buffers, which join no group, could move.

Both runs used the same netlist (gain width 12, commit 6d9d6bb) and the
committed flow of that commit, at the slow corner after detailed placement and
before repair.

2 What the tool did
===================

OpenROAD's global placer treats every region as a hard fence and keeps all
other cells out of it. It also counts the whole core's blockage area as fixed
area inside each region, so a column sized at 55% was packed at 73 to 83%::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free
   area. Automatically setting it to 0.8274.

The narrow delay-store column first stopped the placer with GPL-0301 and had to
be widened.

3 Results
=========

The fenced columns came out as planned, but every class of path got slower and
the congestion estimate doubled, as the next table shows.

.. table:: Free placement against fenced columns

   =====================================  ==========  ===========
   Figure                                 Free        Fenced 55%
   =====================================  ==========  ===========
   WNS, slow (ns)                         +0.571      -0.315
   TNS, slow (ns)                         0           -1.121
   Routing overflow, first placer pass    586 tiles   1,531 tiles
   Weighted congestion, final             1.15        2.16
   HPWL after detailed placement (um)     2.37e6      3.76e6
   Estimator to lanes, worst slack (ns)   1.42        1.00
   Lane to lane, worst slack (ns)         0.73        0.60
   Lanes to estimator, worst slack (ns)   0.57        0.19
   =====================================  ==========  ===========

A lane is about 5,200 cells, which in a 175 x 760 um column gives longer nets
than the blob the placer forms freely. The estimator's adder trees then span a
column as tall as the core, and the broadcast nets span a 1.78 mm band instead
of the 1.3 mm of the plan, because the synthesized lanes are larger than the
plan's estimate.

4 Decision
==========

The fences are not used. The macros, channels, blockages and pin sides stay as
planned, and the placer places the logic between the stacks freely. The
pictures of both runs are runs/free_placed.png and runs/fences_placed.png. The
worst fenced paths ran from ``u_capture/context_config`` into
``u_estimator/clip_value``, so a retry of fences would first need that path
pipelined and the centre column widened.
