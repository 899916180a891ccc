.. ============================================================================
.. third_pass.rst      Read multiplexer, clock leaves and the ECO reroute
.. ============================================================================

=================================================
Run record: read multiplexer, clock leaves, ECO
=================================================

1 Cause
=======

Pass 2 routed cleanly, but its sign-off (Channels, west ports and the routed
block, section 6) found four kinds of miss in the layout: setup -2.329 ns and
70 slew pins on the coefficient store's 256-to-32 read multiplexer, whose
gates spanned both coefficient channels; a scan-chain end far west in a
channel, 0.72 ns from the port registers' mean clock arrival; 617 ps of clock
slew at typical on capture registers in the channels; and hold -0.027 ns on
delay SRAM address pins. The ECO that repaired the routed block could not
reroute, because the detailed router stopped on DRT-1010.

Pass 3 was built with ``make route``, ``make eco`` and ``make final`` from
commits 75f1c65 to the one that records it, on 8 threads, in build folders
that started empty.

2 Changes
=========

The changes, in the order in which the runs called for them, were these.

- RTL (commit 75f1c65). The read word is chosen within each channel and then
  between the channels, one register stage each. An APB coefficient read is
  answered one ``pix_clk`` cycle later. The RTL bench, coverage and mutants
  pass (29 of 30, 16 of 20).
- Scan chain ends. Each chain starts and ends on the flop nearest its port
  buffer. The first placement with this change stopped in repair:

  ::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_6_port_buffer/A' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net g_lane\[2\].u_lane/gain\[2\]

  The chain end had been given a flop whose output drives a wide fanout.
  It is now the nearest flop with at most two loads of its own.
- Clock leaves. On a trial tree, 24 register clock pins had more than 150 ps
  of slew at typical (worst 497 ps), all of them spare flops, channel
  capture registers and stage-control registers on leaf nets up to 1,385 um
  long, where sinks are sparse. After the tree, each register clock pin
  slower than 0.11 ns at slow gets a sg13g2_buf_4 of its own (35 on the
  trial tree, worst typical slew then 96 ps).
- Repair margins on the global route: 0.3 ns setup, 0.12 ns hold and 20%
  slew and capacitance (flow/route_layers.tcl), for the losses that pass 2
  saw between the global-route estimate and the extracted wires.

3 Clock gates across a stack
============================

The first global route of the new tree failed after its repair:

::

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

Hold on the global-route estimate was -0.570 ns before repair, against
+0.080 ns on the placement estimate, and the worst paths all ended on
coefficient capture registers. The capture clock gate drove one tree for the
capture registers of both west channels, and the tree builder, which
clusters by distance, had made leaf nets that spanned both channels across
the SRAM stack (448 x 526 um). Routed round the stack, such a leaf reached
its registers about 0.8 ns later than the placement estimate:

::

   0.262  0.640  0.386  1.026 ^ u_coef_store/u_capture_gate/u_cell/GCLK (sg13g2_slgcp_1)
   ...
   0.357  0.023  0.056  1.848 ^ clkbuf_3_2_0_u_coef_store/capture_clk/X (sg13g2_buf_16)
   0.006  0.035  0.424  2.272 ^ clock_leaf_19/X (sg13g2_buf_4)
                 -0.521   slack (VIOLATED)

The hold repair then filled the channels with delay cells. Before the tree
is built, flow/clock_gates.tcl now clones every clock gate whose registers
lie in both channels of one stack, and the clone takes the registers south
of the stack's middle. Three gates were split (capture, lane and reply
select, 128, 10 and 17 registers moved).

.. table:: Timing before routing, slow setup and fast hold

   =================================  ===========  ===========
   Step                               Setup (ns)   Hold (ns)
   =================================  ===========  ===========
   Placement, ideal clocks            +0.483       -0.476
   Tree and repair (609 hold cells)   +0.271       +0.079
   Global route and repair            +0.301       +0.045
   =================================  ===========  ===========

With the split gates, the tree puts each SRAM clock 0.35 to 0.45 ns ahead of
its registers (0.03 to 0.44 ns on the trial tree), 38 clock pins get a leaf
buffer, and the worst register clock-pin slew at typical is 97 ps on the
placement estimate. The repair on the global route added 230 buffers for
165 slew and 32 capacitance misses, 22 buffers and 31 resized cells for
setup, and routed without overflow (Metal2 48.0%, Metal3 41.3%, Metal4
11.4%, Metal5 11.8%). The antenna repair put in 130 diodes.

4 Detailed route
================

Detailed routing went from 14,134 violations after the first pass to none
after the seventh, and after 55 more diodes for 33 antenna nets, to none
again. No antenna fault was left. Extracted with the flow's OpenRCX rules at
nominal, the routed block had setup +0.642 ns at slow and hold -0.032 ns at
fast on three SRAM input pins, 17 pins over their slew limit (most of them
SRAM data and address pins, whose limit is 0.595 ns at slow) and 6 over the
capacitance limit.

5 ECO reroute
=============

DRT-1010 came from the extraction. OpenRCX rewrites every routed wire in
place, and in the rewritten form a turn whose corner point carries an
extension, as at the truncated end on an SRAM pin, reads in the detailed
router as one diagonal segment. The rewrite also drops the router's patch
rectangles. flow/wire_repair.tcl therefore sets the routed wires aside
across each extraction and puts them back after the SPEF is read, and
rewrites any wire that is still in the extracted form before detailed
routing. With it the ECO's reroute ran to the end: the first run repaired
hold to +0.079 ns with 39 cells and rerouted 50 nets, from 1,180 violations
after the first pass to none after the seventh.

That first ECO ran repair_design for the slew and capacitance misses. It
sizes buffers on wire-load models once the parasitics come from a SPEF
(EST-0027), and it counts antenna diodes as fanout: it put a sg13g2_buf_1 in
front of a write-data net to three SRAMs, whose slew rose to 1.28 ns. The
ECO now takes each driver of a slew or capacitance miss one drive strength
up, or drives its net through a sg13g2_buf_4 where the cell comes in one
strength only, and finds the misses on the wires of the slow corner, 12%
above nominal, as sign-off extracts them.

The second ECO run took 26 drivers of misses one strength up (16 flops and
gates to their next size, and the one-strength ``sg13g2_a22oi_1`` of the
reply multiplexer through a buffer), added 39 hold cells and rerouted 119
nets, again with no DRT-1010, from 1,667 violations after the first pass to
none after the seventh, and to none again after 10 more diodes. A variable of
the new buffer step shadowed the output path, so the database was written
under the name of an ODB handle in the project folder. It was moved into
place by hand, and the fault is fixed (commit 5b101d3). The last stage was
then run with the same commands as ``make final``, since the keys of
synthesis and placement had been changed by a command-line setting
(section 7).

.. table:: Routed block before and after the ECO, OpenRCX at nominal

   ==========================  ==================  ==================
   Figure                      Before              After
   ==========================  ==================  ==================
   Setup, slow                 +0.642 ns           +0.638 ns
   Hold, fast                  -0.032 ns (3 pins)  +0.079 ns
   Slew over the limit         17 pins             2 pins
   Capacitance over the limit  6 pins              0
   ==========================  ==================  ==================

6 Fill and GDS
==============

The flow's density fill and GDS ran as before, and scripts/metal_fill.py
then filled the GDS in tiles of 100 um on 8 threads in 202 s.

.. table:: Density of the final GDS, after the fill

   ==========  ========  ======  ========  =========
   Layer       Before    Fill    After     Minimum
   ==========  ========  ======  ========  =========
   Activ       34.09%    1.05%   35.14%    35%
   GatPoly     24.03%    0.03%   24.06%    15%
   Metal1      26.89%    15.71%  42.60%    35%
   Metal2      20.25%    17.60%  37.85%    35%
   Metal3      24.08%    13.36%  37.44%    35%
   Metal4      28.63%    13.85%  42.48%    35%
   Metal5      31.82%    10.82%  42.64%    35%
   TopMetal1   30.98%    0.50%   31.47%    25%
   TopMetal2   0.00%     42.25%  42.25%    25%
   ==========  ========  ======  ========  =========

Activ has 0.14% to spare, because the standard-cell rows cover 74.9% of the
die and the filler squares keep 1.0 to 1.1 um from the cells' active and
poly shapes. A decap in place of each sg13g2_fill_4 and sg13g2_fill_8 would
add about 5% (an estimate from the cells' active areas, not built). The
flow's own density fill takes room that the tiled fill could use: without
it, a trial of the script gave Metal2 and Metal3 about 40.5% and TopMetal1
40%. Neither change has been made.

The fill follows the kit's filler rules (1.0 um minimum width and 0.42 um
spacing on the metals, as the kit's deck checks them), and the kit's LVS
deck merges filler with the drawn layers, so the fill is neutral only because
it touches nothing. Sign-off's LVS passed on the filled GDS. The extracted
parasitics do not include the tiled fill, which exists only in the GDS.

TopMetal2 belongs to the die, but the kit's deck holds a block alone to
TM2.c, at least 25%. Pass 3 filled it to 42.25%. The flow has left it empty
since, which leaves TM2.c failing on the block alone, and signoff/pending
lists that as a fault of the check for a block whose top layer is the die's.

7 Differences from make
=======================

Pass 3 was made with the make targets of each stage, in a build folder that
started empty, with these differences from one ``make final``:

- Placement ran on 6 threads and the later stages on 8.
- A ``make early SIGNOFF_CORES=4`` rewrote the keys of synthesis and
  placement, because the keys then took every command-line setting, and ran
  both stages again on 8 threads after the tree had been built. The netlist
  it wrote is identical to the first, and the placed database has the same
  size, but it was not compared further. The keys now leave SIGNOFF_CORES
  out (commit 5b101d3).
- The ECO's database was moved into place by hand (section 5), and the last
  stage and the fill were run with the commands of ``make final``, since
  make would have rebuilt the tree on the newer placement.

8 Sign-off
==========

``signoff run signoff/cdfe.toml --record`` ran on the final database and the
filled GDS on 12 cores. The next table gives each check.

.. table:: Sign-off of pass 3

   ===========================================  ==========================================================
   Check                                        Result
   ===========================================  ==========================================================
   lock, design, size, structure                pass
   bench, coverage, mutants, gatesim            pass; 29 of 30 and 16 of 20 mutants, every run on both
                                                netlists
   equiv, rtl, crossings                        pass; rtl leaves 11 of 20,826 compare points of the
                                                estimator's clip sum to 20,000 random cycles
   slack, corners, parasitics                   pass, both modes, every corner
   clocks                                       pass
   sdc, constrained, exceptions                 pass
   electrical                                   open: 4 pins over the slew limit at slow (0.720 ns
                                                against 0.595 ns on delay SRAM A_ADDR[6] of bank 1,
                                                0.657 ns on coefficient SRAM A_DIN[10]), 2 at typical,
                                                2 at fast; 1 pin over the capacitance limit (302.1 fF
                                                against 300 fF)
   placement, grid, macros, routing, antenna    pass
   power, ir                                    pass
   lvs                                          pass, the SRAMs as the kit's black boxes
   drc                                          every deck clean, density included; failed for its
                                                pending row, under which nothing failed
   ===========================================  ==========================================================

The verdict was SIGNOFF FAIL, with 27 checks passed, electrical open and
drc failed only for its pending row. The run took 101 minutes, 90 of them in
the kit's extra DRC deck, which runs flat on one thread. It recorded worst
setup slack +0.410 ns, hold slack +0.072 ns, 102.7 mW at the bench's
workload, 3.05 m of wire and 50,723 synthesized cells in runs/signoff.csv.

The pending list that the run read still held rows for slack, clocks and
gatesim from pass 2 until an earlier sign-off run, on the layout of the
first ECO, passed those checks; they were taken out before this run. The
electrical and DRC rows were updated to the figures above afterwards.

9 A1 dry run on the routed database
===================================

flow/respin.tcl ran on a copy of the ECO database with ``RESPIN_DETAILED=1``
on 3 threads, with the Liberty files of both corners in ``RESPIN_SLOW_LIBS``
and ``RESPIN_FAST_LIBS``:

::

   RESPIN_A0_DB=build/respin/a0_pass3.odb RESPIN_A1_DB=build/respin/a1_pass3.odb \
   RESPIN_SDC=build/respin/a0_pass3.sdc RESPIN_REPORTS=build/respin/pass3 \
   RESPIN_DETAILED=1 RESPIN_THREADS=3 openroad -exit -threads 3 flow/respin.tcl

The script mapped the A1 clamp, the saturation flag and its read path onto
35 spare cells (16 MUX2, 8 NAND2, 6 NOR2, 4 inverters and 1 flop), as on
pass 1, rerouted the 68 changed nets and ran the detailed router on the
whole block, from 718 violations after the first pass to none after the
seventh, in 30 minutes, with no DRT-1010. scripts/respin_check.tcl found the
same 188,151 instances and 441 ports in A0 and A1, with only the
connectivity of 68 nets changed. The new paths have setup slack of 2.67 ns
or more at slow and hold slack of 0.24 ns or more at fast, and the whole A1
block has setup +0.639 ns and hold +0.081 ns on its extraction.

One net misses the antenna rule: ``u_pix_ctrl/select_status``, which the
respin extends to the status read path, has a cumulative Metal3 area ratio
of 258.7 against 200. A metal-only respin cannot add a diode, so its route
must change layer near the gate, which is the next work on the respin.

scripts/respin_prove.sh then simulated the A1 cones of kit cells (the clamp
on every mean value, the flag's next state and the status read bit) against
their intended function, with 238,592 checks and no miss, as on pass 1. The A1 database has not been through the sign-off command.

10 Not checked
==============

- The second ECO round for the remaining electrical pins has not run.
- The Activ density has 0.14% to spare.
- ``make signoff`` from a clean checkout has not run.
