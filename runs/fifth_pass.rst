.. ============================================================================
.. fifth_pass.rst      Closing run of revision A0
.. ============================================================================

=============================================
Run record: closing run of revision A0
=============================================

1 Cause
=======

Pass 4 left revision A0 close to closure, with setup, hold, electrical,
antenna, IR drop, clocks and LVS passing and DRC open on the kit's TopMetal2
density rule alone. Three weaknesses remained in what it handed over:

- The spares were sized at global placement to 2% of the standard-cell area
  found there. The clock tree, repair, hold cells, the ECO and the antenna
  diodes then grew the logic from 858,480 um2 to 981,670 um2, so the final
  database held 17,516 um2 of spares, 1.75% of its standard-cell area.
  scripts/check_floorplan.tcl accepted 2% +-0.2 and ran on the placed
  database only.
- The synthesized cell count, 50,723, was read from the synthesis netlist
  with the buffers that ABC inserts and the floorplan removes.
- The Activ density of the filled GDS was 35.14% against the kit's 35%
  minimum.

2 Spare reserve
===============

The spares are now sized for the expected final area (commit 0176d27).
flow/spares.tcl takes the budget from the logic area at spare insertion
times ``CDFE_SPARE_GROWTH`` (flow/place.mk), 1.18 against the 1.144 that
pass 4 measured, and spends what the fixed groups leave on scan flops spread
evenly over the plain sites. scripts/check_floorplan.tcl now holds the share
to 2% or more, and with ``CHECK_STAGE=final`` (``make check-final``, part of
``make signoff``) it checks the final database over every placed cell but
fill and decaps, clock buffers, hold and ECO buffers and diodes included.
The utilization target is judged at placement only, and the scan chain trace
now follows hold cells as well as buffers. On the final database of pass 4
the new check fails as it should (the path is given relative to the
checkout):

::

   SKIP  utilization            56.0% against 52% +-2 (cells 982895, spares 17516, macros 656122 um2), judged at placement only, since the target is the starting utilization
   FAIL  spare area             17516 um2, 1.75% of 1000411 um2 of standard cells with the spares, 2% or more wanted
   PASS  spare reach            every one of 64730 placed cells within 60 um, farthest 56.9 um
   PASS  scan chains            lengths 743 743 743 743 744 740 745 737 258, 0 flops on no chain
   FLOORPLAN CHECK FAIL: 1 of the checks above failed on build/flow/final.odb

The outline stays the locked one, sized from the synthesized area with the
2% plan, so the added spare area raises the starting utilization. The
closing run placed 320 sites with 85 flops (41 before):

::

   Spare sites: 320 (lattice 243 channel 64 mean 6 status 2 reach 5), 85 with a flop
   Spare area: 20675 um2, 2.35% of 879155 um2 of standard cells, spares included
   Spare share expected in the final database: 2.00%, with the logic grown 1.180 times

3 Cell count
============

The count without synthesis buffers, by unit and at gain widths 10, 12 and 14,
is in section 6 of the run record First synthesis and placement of the full
CDFE. Width 10 stays the nearest to the requirements' estimate, at 48,436
cells, and the specification's budget carries the corrected plan by unit.

4 Activ density
===============

The standard-cell rows cover most of the die, and IHP's fill cells already
hold active and poly shapes, so the tiled fill finds room for Activ only in
the ring between core and die. A trial of the script with a tile ceiling of
65% in place of 50% on the pass-4 GDS reached 35.22%. The decap cells hold
more active area than the fill cells they replace (sg13g2_decap_4 49%, against
37% for sg13g2_fill_8 and 34% for sg13g2_fill_4), so flow/decaps.tcl now
replaces each sg13g2_fill_4, and each half of a sg13g2_fill_8, with a
sg13g2_decap_4 where no Metal1 signal shape lies within 0.3 um, before the
flow's finish. The Metal1 pin-access shapes that the router leaves in the
gaps are the reason the flow had used plain fill cells only. scripts/
metal_fill.py now fails when a filled layer comes within one point of its
minimum or maximum density.

A trial on the antenna-repaired database of pass 4 (run decap-trial) placed
161,845 decaps and kept 6 fill positions, and the finish and tiled fill then
gave the densities in the next table. ``signoff run --only drc,lvs`` on that
layout on 4 threads passed LVS (262,461 instances compared, 2,560 s), and
DRC, main and extra rules with density, found TM2.c alone (6,374 s).

.. table:: Density of the pass-4 layout with decaps (run decap-trial)

   ==========  ========  ======  ========  =========
   Layer       Before    Fill    After     Minimum
   ==========  ========  ======  ========  =========
   Activ       38.83%    1.05%   39.88%    35%
   GatPoly     23.91%    0.03%   23.93%    15%
   Metal1      40.72%    1.36%   42.08%    35%
   Metal2      20.28%    17.54%  37.82%    35%
   Metal3      24.06%    13.34%  37.40%    35%
   Metal4      28.66%    13.81%  42.47%    35%
   Metal5      31.75%    10.84%  42.59%    35%
   TopMetal1   30.98%    0.50%   31.47%    25%
   ==========  ========  ======  ========  =========

The fill of the A1 dry run on the pass-4 final database, which has no decaps,
now stops as it should:

::

   metal_fill: error: global density out of range, no output written: Activ reaches 35.14% against the 35.0% minimum and its 1 point margin

5 make signoff from a clean checkout
====================================

The checkout was cloned at commit 0176d27 beside the working one, so that
the locked limits are compared, into a build folder that started empty, and
``make signoff SIGNOFF_CORES=12`` was run with the default 8 flow threads.
Before its views stage the checkout was brought to commit 2b96354, which
widens the hand-off LEF's obstructions (flow/views.tcl). The commits between
change no input of the layout stages, and their keys held, so ``make`` at
2b96354 rebuilds the same database. A trial of the decaps (section 4), the
A1 bench and synthesis, and the A1 respin ran beside it on 4 threads, so the
times below are longer than on an idle machine.

.. table:: Stages of run pass-5

   ======================  ======  ==============================================
   Stage                   Ends    Result
   ======================  ======  ==============================================
   Synthesis               00:37   50,723 cells with synthesis buffers
   Placement               00:47   52.2% utilization, 20,675 um2 of spares
   Clock tree              00:51   setup and hold met on estimated wires
   Global route            01:08   no overflow, setup +0.304 ns, hold +0.051 ns
   Detailed route          02:21   0 violations
   ECO                     03:22   three rounds, see below
   Antenna closure         03:22   0 nets over the ratio, no diode placed
   Decaps, fill and GDS    03:35   161,069 decaps, densities in section 6
   Views and own checks    03:47   every check passes
   ======================  ======  ==============================================

The ECO repaired on wires 1.3 times nominal, as in pass 4:

::

   Round 1: 92 pins over their limits on wires 1.3 times nominal, setup 0.688, hold -0.060
   Round 1: 50 drivers taken up, 1 nets buffered at their loads
   [INFO RSZ-0032] Inserted 57 hold buffers.
   Round 1: nets rerouted by the ECO: 214
   Round 2: 9 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.065
   Round 2: 0 drivers taken up, 5 nets buffered at their loads
   [INFO RSZ-0032] Inserted 14 hold buffers.
   Round 2: nets rerouted by the ECO: 19
   Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.080

Its two repair rounds placed 10 and 4 diodes, and the antenna closure found
no net over the ratio. The project's own checks on the final database gave
the following lines.

::

   PASS  spare area             20675 um2, 2.06% of 1005092 um2 of standard cells with the spares, 2% or more wanted
   PASS  spare reach            every one of 64775 placed cells within 60 um, farthest 56.7 um
   PASS  scan chains            lengths 743 743 743 743 744 740 745 737 258, 0 flops on no chain
   FLOORPLAN CHECK PASS: /work/closing/build/flow/final.odb
   RESET CHECK PASS
   SCAN FLUSH PASS

The logic grew from 858,480 um2 at spare insertion to 984,417 um2 in the
final database, 1.147 times, against the 1.18 allowed for.

6 Density of the closing run
============================

flow/decaps.tcl placed 161,069 decaps and kept 6 fill positions, and
scripts/metal_fill.py then gave the densities in the next table. Every filled
layer keeps more than one point from both of its limits. TopMetal2 is left
empty, since it belongs to the die.

.. table:: Density of the final GDS of run pass-5

   ==========  ========  ======  ========  =========  =========
   Layer       Before    Fill    After     Minimum    Maximum
   ==========  ========  ======  ========  =========  =========
   Activ       38.84%    1.05%   39.89%    35%        55%
   GatPoly     23.88%    0.03%   23.91%    15%        100%
   Metal1      40.70%    1.36%   42.06%    35%        60%
   Metal2      20.28%    17.46%  37.74%    35%        60%
   Metal3      23.98%    13.40%  37.38%    35%        60%
   Metal4      28.56%    13.88%  42.44%    35%        60%
   Metal5      31.66%    10.96%  42.62%    35%        60%
   TopMetal1   30.98%    0.50%   31.47%    25%        70%
   TopMetal2   0.00%     0.00%   0.00%     25%        70%
   ==========  ========  ======  ========  =========  =========

7 Sign-off
==========

``signoff run signoff/cdfe.toml -j 12 --record`` gave SIGNOFF OPEN, with 28
checks passed and DRC open on TM2.c alone, which signoff/pending lists as a
fault of the check for a block whose top layer belongs to the die. The lock
check passed against the locked limits, the die-area goal included.

::

   OPEN  drc          3 of 4 items passed, 5477 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe [open: tool: ...]
   SIGNOFF OPEN cdfe (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are given in the next table, from its report and
runs/signoff.csv.

.. table:: Sign-off figures of run pass-5

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup, func, slow               +0.480 ns
   Hold, func and shift, fast      +0.070 ns
   Setup, shift, slow              +23.645 ns
   Power, workload                 104.8 mW
   Static IR drop                  0.086% (1.03 mV)
   Wire                            3.06 m, 382,502 vias, 0 router violations
   Standard cells, final           1,005,092 um2, 64,775 placed cells
   pix_clk insertion, slow         2.479 ns mean
   apb_pclk insertion, slow        1.561 ns mean
   Clock skew, pix_clk, slow       0.621 ns over every register
   Port registers, skew            0.217 ns
   Clock-pin slew, typical         81 ps at worst
   ==============================  ===========================================

``make clock-report`` on the final database (placement parasitics) gave the
arrivals in the next table, in ns at the clock pins, and put every SRAM
clock 0.389 to 0.428 ns ahead of its registers at slow.

.. table:: Clock arrivals of run pass-5

   ==========  =========  ======  =========  =====  =====  =====  =====  ===========
   Group       Clock      Corner  Registers  Min    Mean   Max    Skew   Off mean
   ==========  =========  ======  =========  =====  =====  =====  =====  ===========
   all         pix_clk    slow    6,029      1.960  2.569  2.876  0.916  0.609
   ports       pix_clk    slow    348        2.420  2.514  2.663  0.244  0.149
   all         pix_clk    fast    6,029      1.009  1.234  1.558  0.549  0.324
   ports       pix_clk    fast    348        1.173  1.223  1.337  0.164  0.114
   all         apb_pclk   slow    260        1.629  1.872  2.113  0.484  0.243
   ports       apb_pclk   slow    167        1.629  1.892  2.113  0.484  0.263
   ==========  =========  ======  =========  =====  =====  =====  =====  ===========

The worst three paths of each mode, setup at slow and hold at fast, are given
in the next table from the sign-off's timing reports (build/signoff/cdfe/
timing, five paths per group). In shift mode the apb_pclk paths from the APB
inputs are the worst, with 40 ns periods.

.. table:: Worst paths of run pass-5

   =====  =====  ======  ========  =======================================  ======================================
   Mode   Check  Corner  Slack     Startpoint                               Endpoint
   =====  =====  ======  ========  =======================================  ======================================
   func   setup  slow    +0.480    u_estimator/reference_row[1]             u_estimator/clip_value[43]
   func   setup  slow    +0.501    u_estimator/reference_row[1]             u_estimator/clip_value[44]
   func   setup  slow    +0.513    g_lane[5].u_lane/cds[5]                  u_estimator/clip_value[69]
   func   hold   fast    +0.070    u_estimator/reference_state[25]          u_estimator/reference_final[4]
   func   hold   fast    +0.071    u_capture/next_index[17]                 u_capture/context_index[4]
   func   hold   fast    +0.073    u_stage_control/first_shift[15]          g_lane[0].u_lane/merged_hold[15]
   shift  setup  slow    +23.645   apb_paddr[14]                            u_apb/prdata[8]
   shift  setup  slow    +23.851   apb_paddr[14]                            u_apb/prdata[4]
   shift  setup  slow    +23.888   apb_paddr[14]                            u_apb/prdata[9]
   shift  hold   fast    +0.070    u_estimator/reference_state[25]          u_estimator/reference_final[4]
   shift  hold   fast    +0.071    u_capture/next_index[17]                 u_capture/context_index[4]
   shift  hold   fast    +0.073    u_stage_control/first_shift[15]          g_lane[0].u_lane/merged_hold[15]
   =====  =====  ======  ========  =======================================  ======================================

The setup paths end on the estimator's clip registers, from the OB reference
row and the lanes' CDS values across the strip, as in pass 4.

8 Revision A1 on the closing database
=====================================

``make respin a1-final a1-views`` ran on the final database of run pass-5,
on 4 threads beside its sign-off. The respin removed the 154,213 density fill
shapes of A0, mapped the A1 logic onto 35 spares, changed 68 nets, and
rerouted them to 0 router violations with no net over the antenna ratio, so
no layer change was needed.

::

   A0: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10
   Scan: flag inserted ahead of u_pix_ctrl/long_missing_flag$_DFF_PN0_ (6.1 um), after the register driving u_pix_ctrl/commit_request_sync
   Clock: spare_314_flop on clknet_1_0_0_pix_clk_regs leaf clknet_leaf_12_pix_clk_regs with 8 sinks
   A1: setup WNS 0.691 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 12

The fanout counts are OpenROAD's, with the antenna diodes among the loads.
The A1 fill and GDS gave the same front-end densities as A0 and Metal1 to
Metal5 within 0.02 point of them. The four-state reset check passed on the
patched RTL, and the scan flush passed on the A1 database with chain 5 one
flop longer (741), which holds the new flag.

``make gds-xor`` compared the two GDS files layer by layer over 44 layers
and datatypes in 723 s on 3 threads. The differing areas are given in the
next table, in um2, and every other layer, the front-end layers, TopMetal1,
TopMetal2 and the boundary included, is identical.

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers

.. table:: Layers that differ between A0 and A1 of run pass-5

   ==============  =========  ==============  ==========
   Layer           XOR        Layer           XOR
   ==============  =========  ==============  ==========
   Metal1          3.5        Metal2 fill     3,912.9
   Via1            16.4       Metal3 fill     4,175.2
   Metal2          729.4      Metal4 fill     43,840.8
   Via2            33.1       Metal5 fill     11,751.0
   Metal3          1,681.9
   Via3            8.5
   Metal4          713.4
   Via4            2.1
   Metal5          494.0
   ==============  =========  ==============  ==========

``make spare-map`` then gave 320 groups of 1,778 cells, 20,675 um2 or 2.06%
of the final standard-cell area in A0, of which A1 uses 35 cells and leaves
20,198 um2, 2.01%.

``make a1-signoff`` (``signoff run signoff/cdfe_a1.toml -j 12 --record``)
proved the A1 final netlist equal to its synthesized netlist (``equiv``, 6
of 6),
found placement, base layers, clock tree, pins, pin order, outline and ports
unchanged from A0 (``frozen``, 10 of 10), and passed the 16 bench runs of the
patched RTL, slack (setup +0.481 ns, hold +0.067 ns), LVS, routing and IR.
It failed the electrical check on one pin in every mode and corner:

::

   FAIL  electrical   13 of 19 items passed, 208 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_pix_ctrl/place12865/X 9 (at most 8)

The pin is the buffer of the status flags' reset, which had 8 loads in A0,
and the new flag flop took its reset from the same net. Commit d945a14 makes
flow/respin.tcl take each new load from the nearest buffered copy of its
signal with room under the limit; on the pass-5 database it takes the
flag's reset from net12866, the buffer's input, with 7 loads. DRC of the A1
GDS, main and extra rules with density, found TM2.c alone, as in A0, and
the cell goals of A1 (no cell added, removed, resized or moved) held.

::

   FAIL  drc          3 of 4 items passed, 6649 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL cdfe_a1 (not signed off): 28 passed; failed: drc, electrical; not applicable: rebuilt, levels, faults, record

The pending row of A1's TM2.c, the same fault of the check as in A0, was
added to signoff/pending after this run had started, so DRC counted as a
failure here. The electrical miss is the one to mend.

A1 has not been cut again with that change, so A1 stays unsigned.

9 Before and after
==================

The next table compares pass 4 with the closing run on the items of sections
2 to 4.

.. table:: Pass 4 and run pass-5

   ====================================  ==================  ==================
   Figure                                Pass 4              Pass 5
   ====================================  ==================  ==================
   Spare groups, with a flop             319, 41             320, 85
   Spare area                            17,516 um2          20,675 um2
   Spare share at placement              1.98%               2.33%
   Spare share, final database           1.75%               2.06%
   Farthest cell from a group, final     56.9 um             56.7 um
   Starting utilization                  52.1%               52.2%
   Synthesized cells                     50,723              48,436 without
                                                             synthesis buffers
   Activ density                         35.14%              39.89%
   Lowest margin to a density limit      0.14 point          2.38 points
   Decaps                                0                   161,069
   Setup, slow                           +0.400 ns           +0.480 ns
   Hold, fast                            +0.073 ns           +0.070 ns
   Power                                 102.7 mW            104.8 mW
   Sign-off verdict                      FAIL, 26 passed     OPEN, 28 passed
   ====================================  ==================  ==================

10 Not checked
==============

- The TopMetal2 density rule stays open, because the block leaves TopMetal2 to
  the die. The fill script's densities above and the empty TopMetal2 stand in
  for it, so revision A0 is not SIGNOFF PASS.
- The clock report uses placement parasitics, while sign-off's clock figures
  use the extracted ones, so the two give different skews.
- The respin with the fanout change of commit d945a14 has been run only up
  to its mapping, not through routing and sign-off.
- The decap trial's sign-off ran on 4 threads with the flow's other work
  beside it, and its times are not those of an idle machine.
