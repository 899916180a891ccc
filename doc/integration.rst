.. ============================================================================
.. integration.rst      Notes for chip integration and the neighbour blocks
.. ============================================================================

=======================
CDFE integration notes
=======================

1 Block
=======

The CDFE is one hard block, placed as a 5:1 strip between the column ADC
array on its north edge and the output formatter on its south edge, with the
APB and test pins at its west end. It uses Metal1 to Metal5 for signals,
Metal1, Metal5 and TopMetal1 for its grid, and leaves TopMetal2 to the die.
Its supply pins are the TopMetal1 straps.

The figures in this document come from run pass-5, the ``make signoff`` of
a clean checkout that ends at commit 2b96354 (run record of the closing run
of revision A0, section 5), and are read from its pin table, LEF and Liberty
views, scan flush and sign-off report. Pass-5 is the closing run of revision
A0, and its views are the ones handed over. The pins are placed by
flow/floorplan.tcl and the grid is drawn by flow/pdn.tcl. Neither script has
changed since that commit, so the positions below hold for the current
layout.

The main figures of the block are given in the next table.

.. table:: Block

   ======================  ===========================================================
   Item                    Value
   ======================  ===========================================================
   Outline                 3,893.40 x 778.68 um
   Signal pins             439, of which 199 north, 133 south and 107 west
   Supply pins             VDD and VSS, vertical TopMetal1 straps
   Signal layers           Metal1 to Metal5
   Grid layers             Metal1, Metal5, TopMetal1
   TopMetal2               empty, belongs to the die
   Density, filled         every layer but TopMetal2, see the next table
   Power                   104.8 mW at the typical corner on the bench's workload
   Static IR drop          0.086% (1.03 mV) on VDD, 0.071% (0.85 mV) on VSS, with
                           ideal supplies at the TopMetal1 pins
   ======================  ===========================================================

The power and the IR drop are those of the pass-5 sign-off (checks ``power``
and ``ir``). Runs release-1.0 and release-1.1 built the same database again
and gave the same figures.

The global density of each layer over the outline, as handed over, is given
in the next table, so that the die's own fill can be planned around it. The
figures come from the fill check of the final GDS (specification, section
14), with drawn shapes and macros counted. The A1 figures differ from A0's by
0.01 point at most, on Metal2 to Metal5, since A1 changes only metal, vias
and their fill.

.. table:: Layer density of the block

   ==========  ========  ========  ========  ================
   Layer       Drawn     Fill      Total     Kit limits
   ==========  ========  ========  ========  ================
   Activ       38.84%    1.05%     39.89%    35% to 55%
   GatPoly     23.88%    0.03%     23.91%    15% or more
   Metal1      40.70%    1.36%     42.06%    35% to 60%
   Metal2      20.28%    17.46%    37.74%    35% to 60%
   Metal3      23.98%    13.40%    37.38%    35% to 60%
   Metal4      28.56%    13.88%    42.44%    35% to 60%
   Metal5      31.66%    10.96%    42.62%    35% to 60%
   TopMetal1   30.98%    0.50%     31.47%    25% to 70%
   TopMetal2   0%        0%        0%        left to the die
   ==========  ========  ========  ========  ================

2 Pins
======

Signal pins are 0.2 um wide and reach 1 um into the block from its edge. The
north and south pins are on Metal4, on the 0.48 um track grid, the north
pins at y = 777.68 to 778.68 um and the south pins at y = 0 to 1 um. The west
pins are on Metal5 at x = 0 to 1 um. The positions below are pin centres, as
in the pin table ``build/views/cdfe_pins.csv`` that ``make views`` writes
(columns pin, direction, edge, layer, x_um and y_um). That table holds all
439 pins and is the reference for the neighbour blocks.

2.1 ADC side, north edge
------------------------

The sample pins are grouped by lane, in lane order from west to east, with
lanes 0 to 3 west of the centre pins and lanes 4 to 7 east of them. Lane ``i``
takes column ``8a + i`` of beat ``a`` (interface specification, section 1).
Within a lane
the pins run from west to east in bit order, lowest bit first, with the reset
and signal bits of the same index side by side:
``adc_reset_sample[12i]``, ``adc_signal_sample[12i]``,
``adc_reset_sample[12i+1]`` and so on up to ``adc_signal_sample[12i+11]``.
The 24 pins of a lane are 6.24 or 6.72 um apart. The lanes are given in the
next table, from west to east.

.. table:: ADC pins by lane

   ====  ==================  ===================  ======================
   Lane  adc_reset_sample    adc_signal_sample    x, first to last (um)
   ====  ==================  ===================  ======================
   0     11:0                11:0                 1,393.92 to 1,540.32
   1     23:12               23:12                1,546.56 to 1,693.44
   2     35:24               35:24                1,699.68 to 1,846.08
   3     47:36               47:36                1,852.80 to 1,999.20
   4     59:48               59:48                2,082.24 to 2,228.64
   5     71:60               71:60                2,234.88 to 2,381.76
   6     83:72               83:72                2,388.00 to 2,534.40
   7     95:84               95:84                2,541.12 to 2,687.52
   ====  ==================  ===================  ======================

The markers, the pixel clock and the pixel reset lie between lanes 3 and 4,
in the order of the next table.

.. table:: North-edge centre pins

   ===================  =========
   Pin                  x (um)
   ===================  =========
   adc_valid            2,007.84
   adc_frame_start      2,018.88
   adc_row_start        2,029.92
   pix_clk              2,040.48
   pix_rst_n            2,051.52
   adc_short            2,062.56
   adc_ob_row           2,073.60
   ===================  =========

2.2 Formatter side, south edge
------------------------------

The pixel pins are grouped by lane in the same way, each lane's pins close
below its sample pins. Within lane ``i`` they run from ``fmt_pixel[16i]`` at
the west to ``fmt_pixel[16i+15]`` at the east, 9.12 or 9.60 um apart. The
lanes are given in the next table.

.. table:: Formatter pins by lane

   ====  ==========  ======================
   Lane  fmt_pixel   x, first to last (um)
   ====  ==========  ======================
   0     15:0        1,395.36 to 1,538.88
   1     31:16       1,548.48 to 1,691.52
   2     47:32       1,701.12 to 1,844.64
   3     63:48       1,854.24 to 1,997.76
   4     79:64       2,083.68 to 2,227.20
   5     95:80       2,236.80 to 2,379.84
   6     111:96      2,389.44 to 2,532.96
   7     127:112     2,542.56 to 2,686.08
   ====  ==========  ======================

The valid bit and the four markers lie between lanes 3 and 4, in the order of
the next table.

.. table:: South-edge centre pins

   ===================  =========
   Pin                  x (um)
   ===================  =========
   fmt_valid            2,010.24
   fmt_frame_start      2,025.12
   fmt_line_start       2,040.48
   fmt_line_end         2,055.84
   fmt_frame_end        2,071.20
   ===================  =========

2.3 APB and test pins, west edge
--------------------------------

The APB inputs lie at the height of the northern SRAM channel, and the APB
outputs and test pins at the southern one (specification, section 10). They
run from north to south in the order of the next table, and within a bus bit
0 is the northmost. The pins use free Metal5 tracks and leave a gap at each
Metal5 strap of the grid, 1 um clear of it.

.. table:: West-edge pins, north to south

   ============================  ======================
   Pins                          y (um)
   ============================  ======================
   apb_pclk                      644.70
   apb_presetn                   643.02
   apb_psel                      640.50
   apb_penable                   637.98
   apb_pwrite                    636.30
   apb_paddr[0] to [15]          633.78 to 594.30
   apb_pwdata[0] to [31]         591.78 to 517.02
   apb_prdata[0] to [31]         261.24 to 188.16
   apb_pready                    185.64
   apb_pslverr                   183.96
   test_mode                     181.44
   scan_en                       179.76
   scan_in[0] to [8]             177.24 to 152.04
   scan_out[0] to [8]            150.36 to 133.56
   ============================  ======================

2.4 Supply pins
---------------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, over the full core
height. Each net has a strap every 37.8 um, and the two nets alternate
18.9 um apart. The straps are given in the next table, from the LEF of
run pass-5.

.. table:: Supply pins

   ====  ======  ===========================  ===========================
   Net   Straps  x of strap centres (um)      y (um)
   ====  ======  ===========================  ===========================
   VDD   102     42.58 to 3,860.38            7.34 to 771.34
   VSS   103     23.68 to 3,879.28            7.34 to 771.34, and 6.93 to
                                              771.75 for the straps at
                                              817.48 to 3,274.48
   ====  ======  ===========================  ===========================

The static IR drop of section 1 was computed with an ideal supply on each of
these 205 pin shapes.

3 Latency and markers
=====================

A beat on the ADC port in cycle ``t`` is on the formatter port in cycle
``t + 20`` (interface specification, section 3). The latency is fixed at 20
``pix_clk`` cycles for every beat, including the last beats before blanking,
within the specification's limit of 22. The beat is captured on edge ``t + 1``
and leaves the output register at the south pins on edge ``t + 20``
(specification, section 6). In the pass-5 sign-off the bench measured 20
cycles on all beats of all runs, with no spread.

A row on the ADC port is 264 beats on consecutive cycles, and beat 0 carries
``adc_row_start``. Beats 0 to 7 are the 64 optical-black columns, and active
beat ``a`` (0 to 255) is ADC beat ``a + 8`` (specification, section 2). Only a
processed short row that is not an OB row gives an output row, and only its
active beats are sent. The output markers then come with the beats given in
the next table, counted from the cycle ``t0`` in which the short row's
``adc_row_start`` is on the ADC port.

.. table:: Output markers

   ===================  ==========================================  ================================
   Output               Comes with                                  Cycle
   ===================  ==========================================  ================================
   fmt_valid            each of the 256 active beats of the row     ``t0 + 28`` to ``t0 + 283``
   fmt_line_start       active beat 0 (ADC beat 8)                  ``t0 + 28``
   fmt_line_end         active beat 255 (ADC beat 263)              ``t0 + 283``
   fmt_frame_start      active beat 0 of output row 0               ``t0 + 28`` of that row
   fmt_frame_end        active beat 255 of output row               ``t0 + 283`` of that row
                        FRAME.ACTIVE_ROWS - 1
   ===================  ==========================================  ================================

Output rows are counted from 0 at each short frame start, that is at the short
row that carries ``adc_frame_start``. ``adc_frame_start`` also comes once with
a long row in each frame, and that long frame start changes no output marker.
``adc_short``, ``adc_ob_row`` and ``adc_frame_start`` are read with beat 0 only
(interface specification, section 2).

The other rows and the gaps between rows behave as follows.

- A long row gives no output. It is held in a delay bank and merged into the
  output of its short row, which arrives three slots later (specification,
  section 2). At full rate short rows take every second slot, so output rows
  start 528 cycles apart.
- An OB row of either exposure gives no output. It feeds the black level, the
  reference and the row-noise estimate of that row.
- A short row whose long row is in neither bank is still sent, with the short
  pixel scaled by the exposure ratio, and sets PIX_STATUS.LONG_MISSING (specification, section 5).
- A row broken by an early row start or by ``adc_valid`` at 0 sets
  PIX_STATUS.ROW_ERROR. It still counts in the output row count, but the
  number and values of its output beats are undefined (interface
  specification, section 2).
- Rows that arrive before the configuration has been loaded after a pixel
  reset are discarded and give no output. Output resumes at the first short
  frame start after the reload (specification, section 8.3).
- In blanking and between output rows ``fmt_valid`` and the four markers are
  0 and ``fmt_pixel`` keeps the last valid beat. There is no backpressure.
- In pixel reset all formatter outputs are 0.

The interface specification (sections 1 and 3) and the specification
(sections 2, 6 and 13) agree on these rules and on the latency.

4 Clocks, modes, resets and port timing
=======================================

4.1 Clocks and modes
--------------------

``pix_clk`` (140 MHz, 7.142 ns) clocks the pipeline, the memories and the
pixel-domain registers, and ``apb_pclk`` (50 MHz, 20 ns) the APB slave and the
staging and commit registers. The two clocks are asynchronous and need no
phase relation. The APB timeout covers the longest wait for a coefficient
access only while ``pix_clk`` runs at 110 MHz or more, which leaves about one
``apb_pclk`` cycle of margin, so at a slower pixel clock software makes its
coefficient accesses in blanking (interface specification, section 7.3).

The block is signed off in the two modes of the next table. Both clocks carry
0.2 ns of setup and 50 ps of hold uncertainty, and cell and net delays carry
a derate of 5% either way.

.. table:: Modes

   ============  =================  =================  =========  =======  ===============
   Mode          pix_clk            apb_pclk           test_mode  scan_en  Constraints
   ============  =================  =================  =========  =======  ===============
   Functional    140 MHz, 7.142 ns  50 MHz, 20 ns      0          0        cdfe_func.sdc
   Scan shift    25 MHz, 40 ns      25 MHz, 40 ns      1          1        cdfe_shift.sdc
   ============  =================  =================  =========  =======  ===============

In use, ``test_mode`` and ``scan_en`` are tied to 0. ``test_mode`` at 1
bypasses the reset synchronisers, and ``scan_en`` at 1 shifts the chains and
opens the clock gates.

4.2 Port budgets
----------------

The port budgets are given in the next table. Each counts from the mean
arrival of its clock at the block's registers (interface specification,
section 1), and each minimum is 0.

.. table:: Port budgets, functional mode

   ========================  ====================================  ========  ===============================
   Interface                 Ports                                 Clock     Budget
   ========================  ====================================  ========  ===============================
   ADC, north                adc_valid, the four markers,          pix_clk   input delay at most 2.9 ns
                             adc_reset_sample, adc_signal_sample
   Formatter, south          fmt_valid, the four markers,          pix_clk   output delay at most 3.2 ns
                             fmt_pixel
   APB inputs, west          apb_psel, apb_penable, apb_pwrite,    apb_pclk  input delay at most 8 ns
                             apb_paddr, apb_pwdata
   APB outputs, west         apb_prdata, apb_pready, apb_pslverr   apb_pclk  output delay at most 8 ns
   Scan chains 0 to 7, west  scan_in[7:0], scan_out[7:0]           pix_clk   2.9 ns in, 3.2 ns out
   Scan chain 8, west        scan_in[8], scan_out[8]               apb_pclk  2.9 ns in, 3.2 ns out
   Resets                    pix_rst_n, apb_presetn                \-        at most one ``pix_clk`` period
                                                                             into the block, no hold check
   ========================  ====================================  ========  ===============================

In scan shift all input and output delays are 10 ns of the 40 ns period.
All inputs, clocks and resets included, are assumed to be driven by a
``sg13g2_buf_4``, and all outputs to drive 10 fF.

The mean arrival of each clock at its registers, measured from its pin in
A0's ``--release`` sign-off of run mends-2 (check ``clocks``), is given in
the next table. The budgets above hold when the ADC, the formatter and the
APB master are clocked in step with these arrivals. At the slow corner the
port registers lie within 0.213 ns of the mean for ``pix_clk`` and 0.219 ns
for ``apb_pclk``. A1 has A0's clock tree, and its sign-off gives the same
arrivals.

.. table:: Mean clock arrival at the registers

   ========  ========  ========  ========
   Clock     Slow      Typical   Fast
   ========  ========  ========  ========
   pix_clk   2.600 ns  1.660 ns  1.140 ns
   apb_pclk  1.575 ns  0.999 ns  0.676 ns
   ========  ========  ========  ========

4.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain (specification, section 9.2). Either may be
asserted at any time, alone or with the other. What each does alone is given
in the next table, from the interface specification, sections 2, 4 and 7.3.

.. table:: Resets

   ===========  ==================================================  ==================================================
   Reset        Inside the block                                    At the ports
   ===========  ==================================================  ==================================================
   pix_rst_n    Clears the pipeline, the delay-bank tags, the       The ADC port accepts nothing in reset. Its first
                black level and reference, PIX_STATUS and both      beat is the one sampled on the third ``pix_clk``
                shadow sets. The coefficient words are kept.        rising edge after the release. Every formatter
                                                                    output is 0 in reset. An APB access to a
                                                                    pixel-domain resource ends with PSLVERR.
   apb_presetn  Clears the staging registers, APB_STATUS,           ``apb_pready``, ``apb_pslverr`` and
                COMMIT.VALID and any APB access in progress. The    ``apb_prdata`` are 0 in reset. The domain leaves
                pixel domain goes on with its current shadow sets.  reset on the second ``apb_pclk`` rising edge
                                                                    after the release.
   ===========  ==================================================  ==================================================

After a pixel reset the shadow sets are stale until the APB side has sent
the committed configuration again and a frame start has loaded it, so no row
is processed in that time (specification, section 8.2). After both resets
the shadow sets stay stale until software commits.

The coefficient macros' enables clear on ``pix_clk`` edges from the
synchronised reset, so a pixel reset asserted at any time keeps the
coefficient words (specification, section 9.2).

4.4 Test pins
-------------

There are nine scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 7 on ``pix_clk`` and chain 8 on ``apb_pclk``.
Their lengths on the final database of run pass-5, from its scan flush, are
given in the next table.

.. table:: Scan chains of run pass-5

   =====  ========  ======
   Chain  Clock     Flops
   =====  ========  ======
   0      pix_clk   743
   1      pix_clk   743
   2      pix_clk   743
   3      pix_clk   743
   4      pix_clk   744
   5      pix_clk   740
   6      pix_clk   745
   7      pix_clk   737
   8      apb_pclk  258
   =====  ========  ======

The chains are stitched by location after placement, so their lengths can
differ by a few flops in another run. A load of the longest chain takes 745
shift cycles, 29.8 us at 25 MHz.

5 Hand-off views
================

``make views`` writes the views of the A0 final database to ``build/views/``,
as given in the next table. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). The kit characterises the SRAMs'
fast corner at -55 C, and the fast views use it.

.. table:: Hand-off views

   ================================  ==============================================================
   File                              Contents
   ================================  ==============================================================
   cdfe.gds                          the final GDS with metal fill, TopMetal2 empty
   cdfe.lef                          abstract with the signal pins, the TopMetal1 supply straps as
                                     pins, and obstructions on Metal1 to TopMetal1
   cdfe.v                            netlist, without the fill and decap cells, which carry no signal
   cdfe_slow.spef and so on          OpenRCX extraction per corner, the nominal rules scaled by
                                     1.12, 1.00 and 0.88 as in sign-off
   cdfe_slow.lib and so on           timing model per corner, from the netlist and SPEF in the
                                     functional mode
   cdfe_func.sdc, cdfe_shift.sdc     the block's constraints per mode, with propagated clocks
   cdfe_pins.csv                     pin table, section 2
   logs/                             the log of each view
   ================================  ==============================================================

Chip integration uses the views as follows.

- The LEF and the GDS are the block in the chip's floorplan, routing and GDS
  merge. The LEF obstructs the whole outline, 0 to 3,893.40 um by 0 to
  778.68 um, on every layer from Metal1 to TopMetal1, so the chip's router
  places no wiring over the block below TopMetal2.
- The Liberty models time the block at chip level in the functional mode.
  Their arcs are referred to the block's clock pins and include its clock
  tree. The scan shift mode has no model, so it is timed with the netlist,
  the SPEF files and ``cdfe_shift.sdc``.
- The netlist and SPEF time the boundary paths flat. The SPEF header declares
  ``|`` as the divider, so that the flat names with slashes are taken whole,
  as in the netlist.
- The netlist of each revision is proved equal to its synthesized netlist.
  Against its RTL it is proved at every output, clock, reset and macro input
  and at the next state of every register but 17 bits in A0 and 16 in A1.
  These are bits of three sums in the estimator, and they rest on random
  simulation and on the gate-level bench runs (CDFE verification, section 9).
- The SDC files give the block's budgets. Each budget is referred
  (``-reference_pin``) to the clock pin of the register whose arrival is
  nearest the mean.
- The pin table gives the ADC and formatter owners their pin positions.

6 Revision A1 respin
====================

Revision A1 adds a clamp to +-256 codes on the row-noise broadcast, between
the estimator's mean register and the lanes' broadcast register, and the
sticky write-one-to-clear bit PIX_STATUS.RN_SATURATED (bit 2). In A1 the bit
is set on every row whose mean is clamped, OB rows included and whatever
CTRL.ROWNOISE_EN holds, and ROW_NOISE keeps reading the unclamped mean
(specification, section 12). In A0 the bit reads 0. A1 is made from spare
cells, and only metal and via layers change. No cell is added, moved or
resized, and the pins, the outline and the supply straps stay as in A0, so
sections 2 to 4 hold for both revisions. The spare flop of the new bit joins
the nearest pixel-domain scan chain, which is one flop longer in A1.

The respin is run from the A0 final database of the closing run with the
steps of the next table. The A1 RTL, bench and model are patches in eco/,
which are applied to a copy of the checkout, so the committed files still
build A0.

.. table:: Respin steps

   ========================================  ======================================================================
   Step                                      What it does
   ========================================  ======================================================================
   ``make final``                            Builds the A0 final database, GDS and SDC in ``build/flow/``.
   ``make respin``                           Runs flow/respin.tcl on the A0 final database. The script finds the
                                             registers, nets and free spares by query, maps the A1 logic onto the
                                             nearest spares, reroutes the changed nets and repairs their antennas
                                             by a change of layer, since no diode can be added. It writes
                                             ``build/a1/respin.odb`` and its reports in ``build/a1/reports/``.
   ``make a1-final``                         Runs the flow's finish on the A1 database with the fill rules of A0,
                                             then the metal fill, and writes ``build/a1/final.odb``,
                                             ``final.sdc`` and ``final.gds``.
   ``make a1``, ``make a1-synth``            Make the patched copy in ``build/a1/`` and synthesize it, for the
                                             sign-off's comparison with the A1 RTL.
   ``signoff run signoff/cdfe_a1.toml``      Signs off A1.
   ========================================  ======================================================================

flow/respin.tcl refuses a database that has already been changed. It writes
the spares it used, the changed nets and the timing of the new paths to its
log and to ``build/a1/reports/respin_timing.rpt``. The spare-cell map of both
revisions is the CDFE spare cell map, which scripts/spare_map.tcl generates
from the A0 and A1 final databases. signoff/cdfe_a1.toml is the A1 sign-off
configuration, with the limits of A0.

In release 1.0, A1 is cut by ``make signoff`` from the A0 final database of
the same run, run release-1.0, which is the database of the closing run of
A0, pass-5, built again (Revision A1 recut and release 1.0, sections 3 and
6). It uses 35 spare cells and
changes 68 nets, detailed routing ends with 0 violations, and no net is over
the antenna ratio. Each new load is taken from the nearest buffered copy of
its signal with room under the fanout limit, and the respin stops before
routing when a changed net would exceed it. A first cut without that rule
put the flag's reset on a buffer at 9 loads and failed the electrical check.
The layer-by-layer XOR of the A0 and A1 GDS finds differences on 13 metal,
via and metal-fill layers only, and TopMetal1 is identical. ``make a1-views``
writes the A1 views to ``build/a1/views/``. The sign-off of that run left
both revisions SIGNOFF OPEN on the kit's TopMetal2 density rule alone, since
TopMetal2 belongs to the die and the block leaves it empty, and every other
check passed. The locked limits now leave the kit's density rules to the die
(specification, section 14).

In release 1.1 (commit 6f3ac71, run release-1.1) both revisions are SIGNOFF
PASS, A0 with 29 checks passed and A1 with 30, and the ``--release`` checks
are SIGNOFF PASS for both (Release 1.1 under the corrected block limits,
sections 5 to 7).

7 Revision B0
=============

Revision B0 is an all-layer revision of A0 for lower power, with the same
function, ports, clocks, modes, latency and throughput (specification,
section 15). It is built in A0's die: the die, core, macro placement and pins
come from A0's floorplan, and B0's constraints are A0's files unchanged, so
sections 2 to 4 hold for B0 as they stand, with the clock arrivals of the
next table in place of A0's. The sign-off's ``frozen`` check holds B0's
outline, pins, pin order and ports to A0's final database, and ``make
b0-frame`` finds B0's die, core, 441 ports with their pin shapes and eight
macros equal to A0's. The bench runs on B0's RTL and netlists give 20 cycles
of latency on every beat and 264 cycles a row, as in A0 (Revision B0,
closure, section 5; RTL mends, section 11). The pin definitions script writes B0's pin table from
its final database (439 pins, ``make b0-views``).

B0's views are made by ``make b0-views`` in ``build/b0/build/views/``, in the
form of section 5. Its clock tree differs from A0's, so its Liberty models
and its mean clock arrivals differ:

.. table:: Mean clock arrival at the registers, B0 (``--release`` sign-off of run mends-2)

   ========  ========  ========  ========
   Clock     Slow      Typical   Fast
   ========  ========  ========  ========
   pix_clk   2.731 ns  1.693 ns  1.123 ns
   apb_pclk  1.710 ns  1.058 ns  0.698 ns
   ========  ========  ========  ========

The port budgets of section 4.2 count from these arrivals. At the slow corner
B0's port registers lie within 0.236 ns of the mean for ``pix_clk`` and
0.245 ns for ``apb_pclk`` in the sign-off's measure (A0: 0.213 and 0.219 ns);
the earliest pix_clk port registers are the ADC capture registers.

B0's views of record are those of run mends-2's build (RTL mends: new
layouts of revisions A0, A1 and B0, section 10): the GDS, the LEF, the netlist, the
pin table, the SPEF and the Liberty model of each corner (slow, typ, fast;
each model written with one corner loaded) and the SDC of each mode. The pin
and latency definitions of sections 2 and 3 hold for B0 unchanged: its LEF
and pin table are equal byte for byte to A0's, ``frozen`` holds its outline,
pins, pin order and ports to A0's final database, and B0's bench runs give
20 cycles from ADC port to output port on every beat. B0's SDC
files differ from A0's only in the register pins that the port budgets name
as their reference, since B0's netlist names its port registers
differently.

8 Provided by chip integration
==============================

The block relies on the chip for the following.

- The die's TopMetal2 grid over the block, joined to each TopMetal1 strap.
- The check of the kit's density rules on the die. The block leaves
  TopMetal2 empty, and the kit's global density rules, TM2.c among them, are
  judged on the die, where TopMetal2 is drawn, as are its rules over 800 um
  windows. The block fills Activ, GatPoly and Metal1 to TopMetal1 to the
  specification's density targets, a point or more inside the kit's limits
  (specification, section 14), with the densities of section 1.
- A share of the static IR drop. The specification's limit is 2% per rail,
  and the block's sign-off counts it with ideal supplies at the TopMetal1
  pins, where the block used 0.086% on VDD and 0.071% on VSS in run pass-5.
  The die's drop down to the pins adds to these, and the sum is held within
  the chip's limit.
- Input drivers as strong as the assumed ``sg13g2_buf_4`` and output loads
  within the assumed 10 fF. Other drivers or loads are timed again with the
  Liberty views, or with the netlist and SPEF views.
- ADC, formatter and APB master clocks balanced to the block's mean arrivals
  of section 4.2.
- ``test_mode`` and ``scan_en`` tied to 0 in use.
- No chip wiring on Metal1 to TopMetal1 over the outline.
