.. ============================================================================
.. rtl_mends.rst      New layouts of A0, A1 and B0 after the RTL mends
.. ============================================================================

=================================================
RTL mends: new layouts of revisions A0, A1 and B0
=================================================

1 The change
============

Commit cf02ddc mends five faults of the shared RTL, so every revision needs a
new layout. The causes and fixes are in the CDFE design review, R26 to R30,
and the mechanisms as built in the specification, sections 4.2, 6, 7.2, 8.1
and 9.2. In short:

- the later stages' copies of the row settings load in a chain behind the
  row's first active beat, so a row start never changes the settings of
  beats already captured (``cdfe_stage_control``);
- a long row sets its bank's tag at its row start (``cdfe_delay_store``);
- the frame update takes its frame's sums and settings with the last
  measured row's last active beat (``cdfe_estimator``);
- a commit can be copied on the edge of the short set's load
  (``cdfe_pix_ctrl``);
- the coefficient macros' enable registers clear on the clock
  (``cdfe_coef_store``).

The bench gained one run, ``+test=update,tags,commit,breaks``. On the RTL
before the mends its update, tags and commit tests fail on A0, and breaks
stops B0's bench at ``p_capture_need``:

::

   ERROR [2220] BLACK_SHORT reads 003500ca after frame f+1, expected R 202 and B 202
   ERROR [4466] BLACK_SHORT reads 00010004 after frame f+1, expected frame f's R 500 and B 500
   ERROR [3136] short row 1 of R: 2048 of 2048 pixels differ from 301, first at beat 0:  3001 ...
   ERROR [1170] COMMIT reads 00000003 60 cycles after frame 1's long frame start, expected 2
   %Error: cdfe_delay_store.sv:287: Assertion failed in cdfe_tb.dut.u_delay_store.g_power_intent[1].p_capture_need

On the mended RTL the bench passes 15 of 15 items on A0 and on B0, and the
A1 copy 16 of 16.

2 Coefficient macro controls
============================

No RTL run can show the reset hazard of R30, because the kit's macro model
has no timing checks. ``make macro-drivers`` (scripts/macro_drivers.tcl)
lists the flops behind each coefficient macro's ``A_MEN``, ``A_WEN`` and
``A_REN`` with the source of each flop's reset pin. Each macro has the same
four rows, so macro 0's are shown.

Synthesized netlist before the mend (commit a22d952):

::

   Pin    Flop                                           Cell             Reset
   A_MEN  u_coef_store/ram_enable\[0\]$_DFF_PN0_/Q       sg13g2_dfrbpq_1  pix_reset_n (sg13g2_nand2_2)
   A_WEN  u_coef_store/ram_write$_DFF_PN0_/Q             sg13g2_dfrbpq_1  pix_reset_n (sg13g2_nand2_2)
   A_REN  u_coef_store/ram_write$_DFF_PN0_/Q             sg13g2_dfrbpq_1  pix_reset_n (sg13g2_nand2_2)
   A_REN  u_coef_store/ram_enable\[0\]$_DFF_PN0_/Q       sg13g2_dfrbpq_1  pix_reset_n (sg13g2_nand2_2)
   MACRO DRIVERS DONE: 16 flop pins behind 4 macros

Synthesized netlist after the mend:

::

   A_MEN  u_coef_store/ram_enable\[0\]$_SDFF_PN0_/Q      sg13g2_dfrbpq_1  u_coef_store/_0510_ (sg13g2_tiehi)
   A_WEN  u_coef_store/ram_write$_SDFF_PP0_/Q            sg13g2_dfrbpq_1  u_coef_store/_0510_ (sg13g2_tiehi)
   A_REN  u_coef_store/ram_write$_SDFF_PP0_/Q            sg13g2_dfrbpq_1  u_coef_store/_0510_ (sg13g2_tiehi)
   A_REN  u_coef_store/ram_enable\[0\]$_SDFF_PN0_/Q      sg13g2_dfrbpq_1  u_coef_store/_0510_ (sg13g2_tiehi)
   MACRO DRIVERS DONE: 16 flop pins behind 4 macros

A0's final database of this record, after scan replacement:

::

   A_MEN  u_coef_store/ram_enable\[0\]$_SDFF_PN0_/Q      sg13g2_sdfrbpq_1 net5283 (sg13g2_tiehi)
   A_WEN  u_coef_store/ram_write$_SDFF_PP0_/Q            sg13g2_sdfrbpq_1 net5288 (sg13g2_tiehi)

The pixel reset now reaches these flops only through their D logic, so the
macros' control pins change only just after a ``pix_clk`` edge. B0's final
database gives the same flops and tie cells.

3 Layout runs
=============

All layout runs were made with ``FLOW_CORES=8`` in the checkout's build
folder, A0 and B0 side by side as ``make signoff`` runs them (A0's floorplan,
then ``make final views`` beside ``make b0-views``).

The first build, from 16:49 UTC at commit cf02ddc, reached A0's and B0's
views. Its outline came out one row taller, 3,912.30 x 782.46 um, because the
mends' cells (about 80 flops for the settings chain) took the area that
``flow/outline.tcl`` sizes the die from over the rounding to 203 rows. That
exceeds the locked die area of 3,031,713 um2, and the floorplan check showed
it at the start of A0's sign-off:

::

   PASS  outline                die 3912.30 x 782.46 um, 5.000:1 against 5:1
   PASS  utilization            51.9% against 52% +-2 (cells 872180, spares 20771, macros 656122 um2)

The run was stopped. The outline is frozen from commit 5d36b2c at 202 rows of
core, 3,893.40 x 778.68 um, and the starting utilization moves instead:

::

   rows 203 at 52%, 202 frozen, starting utilization 52.3%
   die  0 0 3893.400 778.680
   PASS  utilization            52.4% against 52% +-2 (cells 872173, spares 20771, macros 656122 um2)

The second build started at 19:09. A0 reached its final database at 20:21
and its views at 20:29. B0 stopped at 19:20 in the repair after global
routing, where the installed resizer failed on its hold repair:

::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_coef_store/lane_coef\[233\]$_DFF_P_/Q'.

B0's first build had passed the same step. From commit 400438f B0 leaves out
that repair (``b0/route.patch``, ``SKIP_INCREMENTAL_REPAIR``), and its ECO
rounds on the routed database repair slew, capacitance, fanout and hold. B0
was routed again from its clock-tree database from 20:43.

.. table:: A0 layout of the second build (UTC)

   ======================================  ========  ========  ================================
   Step                                    Start     End       Note
   ======================================  ========  ========  ================================
   synthesis and floorplan                 19:09     19:10     frozen outline
   placement and clock tree                19:10     19:14
   global and detailed route               19:14     19:39     overflow 0, 0 violations
   ECO rounds and antenna closure          19:39     20:14     3 rounds, 0 nets over the ratio
   fill, final database, GDS and views     20:14     20:29
   ======================================  ========  ========  ================================

The A0 ECO rounds:

::

   Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.766, hold 0.075
   Antenna closure: 0 nets over the ratio, 0 diodes placed

4 A0 sign-off
=============

``make a0-signoff FLOW_CORES=8`` (the floorplan, final, reset, clock and
scan checks, then ``signoff run signoff/cdfe.toml -j 6 --record``) ran from
20:39 to 22:04 beside A1's cut and B0's routing. Every project check passed:

::

   FLOORPLAN CHECK PASS: /work/main/build/flow/placed.odb
   PASS  spare area             20771 um2, 2.05% of 1012637 um2 of standard cells with the spares, 2% or more wanted
   PASS  spare reach            every one of 64814 placed cells within 60 um, farthest 57.5 um
   FLOORPLAN CHECK PASS: /work/main/build/flow/final.odb
   RESET CHECK PASS
   CLOCK REPORT PASS: 87 spare flops, each on an ungated leaf of at most 8 sinks
   SCAN FLUSH PASS

The sign-off ran with the kit's extra DRC rules, since it was no release
run, and wrote A0's figures to runs/signoff.csv:

::

   PASS  slack        39 of 39 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  bench        15 of 15 items passed, 661 s
   PASS  lvs          11 of 11 items passed, 1756 s
   PASS  power        4 of 4 items passed, 2822 s
   PASS  gatesim      22 of 22 items passed, 3801 s
   PASS  rtl          7 of 7 items passed, 3849 s
           note: not a full proof: 12 of 20973 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 9 more)
   PASS  mutants      2 of 2 items passed, 4017 s
   PASS  drc          3 of 3 items passed, 4687 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against release 1.2's A0 are in the next table.

.. table:: A0 before and after the mends

   ================================  ==============  ==============
   Figure                            release-1.2     this record
   ================================  ==============  ==============
   Setup, func, slow (ns)            +0.480          +0.554
   Hold, fast (ns)                   +0.070          +0.066
   Power, workload (mW)              104.77          104.98
   Static IR drop                    0.086%          0.096%
   Wire (m)                          3.058           3.084
   Standard-cell area (um2)          1,005,092       1,012,637
   Synthesized cells                 50,723          50,650
   Timed endpoints                   28,938          29,181
   Port-register skew, pix_clk (ns)  0.217           0.213
   Clock-pin slew (ps)               81.4            75.8
   Starting utilization              52.2%           52.4%
   ================================  ==============  ==============

The setup path is ``g_lane[5].u_lane/cds[0]`` to ``u_estimator/clip_value[72]``
(+0.554 ns). The mutant survivors are those of
earlier draws, renumbered by the changed RTL: 14, 91, 93, 108 and 110.

5 A1 cut and sign-off
=====================

A1 was cut from A0's final database of section 3 with ``make a1-final
a1-views a1-synth a1-check FLOW_CORES=8`` (20:39 to 22:04, beside A0's
sign-off and B0's routing):

::

   Cells used: 35
   Nets changed: 68
   Antenna round 2: 0 nets violate
   A1: setup WNS 0.765 ns TNS 0.000 ns, hold WNS 0.075 ns, violations slew 0 capacitance 0 fanout 5
   RESET CHECK PASS
   SCAN FLUSH PASS

``signoff run signoff/cdfe_a1.toml -j 6 --record`` (22:04 to 22:55) failed
on two checks, both on one register:

::

   FAIL  equiv        5 of 6 items passed, 2023 s
           fail registers: 1 of 6265 registers' next states differ from the synthesised netlist: u_pix_ctrl.access_read_data[2]
   FAIL  rtl          5 of 6 items passed, 2458 s
           fail registers: 1 of 6293 registers' next states differ from the RTL: u_pix_ctrl.access_read_data[2]
   PASS  frozen       11 of 11 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL cdfe_a1 (not signed off): 28 passed; failed: equiv, rtl; not applicable: rebuilt, levels, faults, record

The respin joins RN_SATURATED to the PIX_STATUS read word ahead of the
coefficient-select mux of read-data bit 2 where the netlist keeps that mux.
The mended A0 netlist no longer has it, so the bit joined at the read
register's D pin, ``(select_status & flag) | D``. The RTL gives the status
bit only when ``select_coef`` is clear. The two selects come from one
address and never hold together, but the equivalence checks treat register
states as free, so the next states differ where both are set. The gate-level
runs, which keep the selects exclusive, passed 24 of 24.

The commit that adds this section makes ``flow/respin.tcl`` add a mux on
``select_coef`` when the bit joins at the D pin, so coefficient reads keep
A0's bit, as in the RTL. That cut uses 36 spares and changes 71 nets. Its
equivalence is given in section 8, and A1's whole sign-off was not run again.

The figures of the failed run are in runs/signoff.csv under ``cdfe_a1``:
setup +0.549 ns, hold +0.067 ns, 104.99 mW, frozen 11 of 11 (no cell added,
removed, resized or moved), 424 nets rerouted against A0.

6 B0 layout and sign-off
========================

B0, routed again without the repair after global routing (section 3), had
many more pins over their limits at its ECO rounds than in its earlier
builds (Revision B0, closure: 75, then 2, then 0), and the ECO stage's two
repair rounds left 65 on wires 1.3 times nominal:

::

   Round 1: 421 pins over their limits on wires 1.3 times nominal, setup 0.461, hold -0.059
   Round 2: 128 pins over their limits on wires 1.3 times nominal, setup 0.456, hold 0.012
   Round 3: 65 pins over their limits on wires 1.3 times nominal, setup 0.456, hold 0.066
   [WARNING FLW-0953] 65 electrical misses left after 2 rounds
   Antenna closure: 0 nets over the ratio, 1 diodes placed

B0's own checks passed (floorplan, final, frame against A0's new final
database, reset, clock report and scan flush). ``make b0-signoff
FLOW_CORES=8 SIGNOFF_CORES=8`` ran from 22:32. Its electrical check fails on
the delay macros' data inputs and one capture register:

::

   FAIL  electrical   11 of 19 items passed, 183 s
           fail slew/func/slow_1p08V_125C: 23 pins over; worst u_delay_store/g_bank[0].g_ram[1].u_ram/u_macro/A_DIN[36] 0.821 ns (at most 0.5952), u_delay_store/g_bank[0].g_ram[1].u_ram/u_macro/A_DIN[39] 0.693 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_store/g_capture[0].capture[92]$_DFF_P_/Q 329.9 fF (at most 300)
   PASS  slack        39 of 39 items passed, 188 s
   PASS  frozen       4 of 4 items passed, 258 s
   PASS  lvs          11 of 11 items passed, 927 s

7 GDS XOR, spare map and antenna probe
======================================

On the first A1 cut of section 5 and A0 of section 3:

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 30/22 Metal3.filler, 49/0 Via3.drawing, 50/0 Metal4.drawing, 50/22 Metal4.filler, 66/0 Via4.drawing, 67/0 Metal5.drawing, 67/22 Metal5.filler (315 s)
   SPARE MAP: 319 groups, 1777 cells, 20771.3 um2 (2.05% of 1012636.6 um2), 35 used in A1, 20294.1 um2 (2.00%) left, written to /work/main/doc/spare_map.rst

The antenna probe of Release 1.2 of revisions A0, A1 and B0, section 8, on
A0's new GDS (``make antenna-strict``, one thread at low priority beside the
sign-offs):

::

   gate (3379.575,273.85;3379.575,274.41;3379.705,274.41;3379.705,273.85)  ratio 204.0  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (3379.575,275.45;3379.575,276.435;3379.705,276.435;3379.705,275.45)  ratio 204.0  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   2 gates flagged
   ANTENNA STRICT FAIL

The two gates are one input pin of a delay SRAM at the east end. The sign-off's
``antenna`` check passes it, as before.

The rest of B0's sign-off (22:32 to 23:25) passed, with the kit's extra DRC
rules, so ``electrical`` is B0's one miss:

::

   PASS  drc          3 of 3 items passed, 2648 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 122 s
   SIGNOFF FAIL cdfe_b0 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

.. table:: B0 before and after the mends

   ================================  ==============  ==============
   Figure                            run b0-4        this record
   ================================  ==============  ==============
   Setup, func, slow (ns)            +0.484          +0.230
   Hold, fast (ns)                   +0.068          +0.052
   Power, coef window (mW)           98.49           97.66
   Static IR drop                    0.098%          0.073%
   Wire (m)                          3.061           3.023
   Standard-cell area (um2)          946,115         945,756
   Synthesized cells                 50,710          50,615
   Port-register skew, pix_clk (ns)  0.298           0.249
   Clock-pin slew (ps)               82.7            79.8
   ================================  ==============  ==============

B0's setup margin fell with the repair after global routing left out. Its
figures are in runs/signoff.csv under ``cdfe_b0``. The next step is more
repair rounds in B0's ECO stage (``flow/eco.tcl`` stops after two), or the
repair after global routing back with another hold margin, on B0's routed
database.

8 A1 cut again
==============

A1 was cut again at commit 41ad773 with the ``select_coef`` mux (``make
a1-final a1-synth FLOW_CORES=6``, 23:00 to 23:39):

::

   Cells used: 36
   Nets changed: 71
   Antenna round 2: 0 nets violate
   A1: setup WNS 0.764 ns TNS 0.000 ns, hold WNS 0.075 ns, violations slew 0 capacitance 0 fanout 5

``signoff run signoff/cdfe_a1.toml -j 6 --only equiv,rtl --out
build/signoff/a1-equiv`` then found every point equal. Both checks still
failed, but only on the two pending rows of section 5, which nothing failed
under any more:

::

   FAIL  equiv        6 of 7 items passed, 19 s
           fail pending/*: nothing fails under the pending row cdfe_a1:equiv: remove the row
   FAIL  rtl          7 of 8 items passed, 92 s
           fail pending/*: nothing fails under the pending row cdfe_a1:rtl: remove the row
           note: not a full proof: 9 of 21042 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 6 more)

The rows were removed. The GDS XOR and the spare map were run again on this
cut:

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 30/22 Metal3.filler, 49/0 Via3.drawing, 50/0 Metal4.drawing, 50/22 Metal4.filler, 66/0 Via4.drawing, 67/0 Metal5.drawing, 67/22 Metal5.filler (124 s)
   SPARE MAP: 319 groups, 1777 cells, 20771.3 um2 (2.05% of 1012636.6 um2), 36 used in A1, 20275.9 um2 (2.00%) left, written to /work/main/doc/spare_map.rst

9 A1 signed off on the second cut
=================================

``make a1-signoff FLOW_CORES=8 SIGNOFF_CORES=6`` on the cut of section 8, at
commit dccade3 (00:06 to 00:59, beside B0's routing), wrote A1's views, ran
the reset check and the scan flush (chains as A0's, chain 5 one flop longer)
and then ``signoff run signoff/cdfe_a1.toml -j 6 --record``:

::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 196 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  frozen       11 of 11 items passed, 238 s
   PASS  rtl          7 of 7 items passed, 1758 s
           note: not a full proof: 9 of 21042 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], ...)
   PASS  gatesim      24 of 24 items passed, 2411 s
   PASS  drc          3 of 3 items passed, 3009 s
   SIGNOFF PASS cdfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.547 ns (func, slow), hold +0.067 ns (fast), 104.99 mW, IR drop
0.096%, 3.088 m of wire, 425 nets rerouted against A0, no cell added,
removed, resized or moved. Its figures replace the first cut's under
``cdfe_a1`` in runs/signoff.csv.

10 B0 routed again with design repair on the global routes
==========================================================

Section 6 left B0 with 24 electrical misses because its routing skipped the
flow's whole repair after global routing, design repair included, to avoid
the hold repair's crash. From commit 39d2c24, ``b0/route.patch`` keeps that
step skipped but runs the resizer's design repair itself at the start of
B0's global-route hook (``flow/global_route.tcl`` in B0's copy), on the
global routes, before the antenna diodes, with 20% slew and capacitance
margins, followed by an incremental legalisation and reroute. Setup and hold
stay with the ECO, whose round limit B0 raises from two repair rounds to
four (``flow/eco.tcl`` in B0's copy). A0's ``flow/`` is unchanged.

``make b0-views b0-check FLOW_CORES=8`` rerouted B0 from its clock-tree
database (00:03 to 01:04):

::

   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0036] Found 38 capacitance violations.
   [INFO RSZ-0038] Inserted 216 buffers in 184 nets.
   Total                1783020        421511           23.64%             0 /  0 /  0
   Round 1: 107 pins over their limits on wires 1.3 times nominal, setup 0.470, hold -0.062
   Round 1: 62 drivers taken up, 3 nets buffered at their loads
   Round 2: 0 pins over their limits on wires 1.3 times nominal, setup 0.464, hold 0.071
   Antenna closure: 0 nets over the ratio, 0 diodes placed

.. table:: B0 layout of the second routing (UTC)

   ======================================  ========  ========  ================================
   Step                                    Start     End       Note
   ======================================  ========  ========  ================================
   global route and design repair          00:03     00:08     overflow 0, 216 buffers
   detailed route                          00:08     00:31     0 violations
   ECO rounds                              00:31     00:47     1 repair round, 0 misses left
   antenna closure, fill, final, GDS       00:47     00:56
   views and B0's own checks               00:56     01:04     all pass
   ======================================  ========  ========  ================================

The ECO started from 107 misses, against 421 in section 6, and one round
cleared them. B0's own checks passed: floorplan and final checks, the frame
against A0's final database, the reset check, the clock report and the scan
flush.

``make b0-signoff FLOW_CORES=8 SIGNOFF_CORES=8`` (01:10 to 01:57) then
failed on ``electrical`` alone, and only on the stale pending row of
section 6, under which nothing failed any more:

::

   FAIL  electrical   19 of 20 items passed, 119 s
           fail pending/*: nothing fails under the pending row cdfe_b0:electrical: remove the row
   SIGNOFF FAIL cdfe_b0 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

The row was removed and B0's whole sign-off run again on the same layout
(section 11).

11 Sign-off of the three revisions, run mends-2
===============================================

With signoff/pending empty, each revision was signed off on the builds of
the working folder: A0 of section 3, A1 of section 8, B0 of section 10.

``make b0-signoff FLOW_CORES=8 SIGNOFF_CORES=6`` (whole run with
``--record``, the kit's extra DRC rules included) from 02:06:

::

   PASS  electrical   19 of 19 items passed, 183 s
   PASS  slack        39 of 39 items passed, 189 s
   PASS  frozen       4 of 4 items passed, 216 s
   PASS  drc          3 of 3 items passed, 3342 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 130 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfe_b0: 31 passed; not applicable: rebuilt, levels, record

It ended at 03:10. Its figures equal those that the run of section 10 wrote
under ``cdfe_b0`` in runs/signoff.csv, the same layout.

``signoff run --release`` of each revision, with its own ``--out``:

::

   signoff run signoff/cdfe.toml --release -j 6 --out build/signoff/a0-release             (01:12 to 01:35)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/cdfe_a1.toml --release -j 5 --out build/signoff/a1-release          (01:40 to 02:11)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe_a1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/cdfe_b0.toml -D b0=build/b0 --release -j 6 --out build/signoff/b0-release   (02:14 to 02:44)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 129 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe_b0: 32 passed; not applicable: rebuilt, levels

At a release the sign-off leaves out the kit's extra DRC rules for designs
over 10,000 cells; each revision's ``--record`` run above or in section 3
(A0) and 9 (A1) ran them, on the same layout.

.. table:: Figures of the mended layouts (``--release`` runs)

   =================================  ==========  ==========  ==========
   Figure                             A0          A1          B0
   =================================  ==========  ==========  ==========
   Setup, func, slow (ns)             +0.554      +0.547      +0.240
   Hold, fast (ns)                    +0.066      +0.067      +0.049
   Power, sign-off's run (mW)         104.98      104.99      97.80
   Static IR drop                     0.096%      0.096%      0.073%
   Wire (m)                           3.084       3.088       3.045
   Standard-cell area (um2)           1,012,637   1,012,637   947,315
   Synthesized cells                  50,650      50,572      50,615
   Port-register skew, pix_clk (ns)   0.213       0.213       0.236
   Port-register skew, apb_pclk (ns)  0.219       0.219       0.245
   Clock-pin slew (ps)                75.8        75.8        80.3
   =================================  ==========  ==========  ==========

A0's and A1's power is the workload run's, B0's the coef window's, as each
revision's limits judge it. In the coef window A0 draws 121.03 mW
(``signoff run signoff/cdfe_a0_coef.toml --only power``, 127.51 mW with the
SRAMs counted from their accesses), and in the workload run B0 draws
55.94 mW (``signoff run signoff/cdfe_b0_workload.toml --only power``,
61.41 mW). B0's locked bound of 108.7 mW was set from A0's 120.78 mW before
the mends; nine tenths of A0's new figure would be 108.93 mW.

B0's worst setup path, func, slow, from the ``--release`` run's report:

::

   Startpoint: u_estimator/reference_row[1]$_DFF_P_
   Endpoint: u_estimator/clip_value[56]$_DFF_P_
        1    9.7972    0.0814    0.2512    2.5678 ^ u_estimator/u_reference_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.1006    0.0016    2.8914 ^ u_estimator/reference_row[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           9.0935   data arrival time
        1    8.8301    0.0740    0.1536    9.3229 ^ u_estimator/u_clip_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.0580    0.0007    9.8190 ^ u_estimator/clip_value[56]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    9.6190   clock uncertainty
                                -0.3748    9.3333   library setup time
                                           0.2398   slack (MET)

The launch is 0.21 ns later than the capture, and the clip-sum logic takes
6.2 ns, so B0's margin is set by the estimator as in Revision B0, closure,
section 5.

12 Antenna probe on A1 and B0
=============================

``make antenna-strict`` (one thread at low priority beside the sign-offs) on
A1's and B0's final GDS:

::

   A1: gate (3379.575,273.85;...)  ratio 204.0  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   A1: gate (3379.575,275.45;...)  ratio 204.0  5 rules: ...
   A1: 2 gates flagged
   B0: gate (1883.38,595.91;...)   ratio 201.2  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   B0: gate (1884.265,594.18;...)  ratio 201.2  5 rules: ...
   B0: gate (2726.09,318.11;...)   ratio 200.1  4 rules: Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   B0: gate (2726.09,319.595;...)  ratio 200.1  4 rules: ...
   B0: 4 gates flagged

A1's are A0's two gates of section 7. B0's lie in
``u_stage_control/entry_defect_threshold[7]`` (sg13g2_sdfrbpq_1) and in
``g_lane[4].u_lane/_7025_`` (sg13g2_inv_1), found by the cell boxes of B0's
final database at those points. The sign-off's ``antenna`` check passes all
three layouts.

13 Not run or not checked
=========================

- No ``make signoff`` from a clean clone was made on the mended RTL. The
  ``--release`` runs of section 11 ran on the builds of the working folder,
  which were made step by step in runs mends-1 and mends-2.
- B0's placement and clock tree are those of section 6; only its routing
  and later stages were made again.
- The layout runs shared the machine with sign-offs, so their stage times
  are longer than alone and are no guide to a release run's length.
