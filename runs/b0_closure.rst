.. ============================================================================
.. b0_closure.rst      Revision B0, closure
.. ============================================================================

====================
Revision B0, closure
====================

Revision B0's first pass (run record Revision B0, first pass) signed off B0
in A0's die at 98.38 mW in the coef window against A0's 120.78 mW, with setup
+0.231 ns at slow against A0's +0.480 ns and its pix_clk port registers up to
0.390 ns from their mean arrival against A0's 0.149 ns. This record gives the
locked power bound, the paths that lost the margin read by class, the fixes
put into B0's clock-tree stage and what each cost in power, B0's layout and
sign-off with those fixes (run b0-4), and power counted two ways.

1 The locked bound
==================

The locked limits now bound B0's ``power_mw`` at 108.7 mW in the coef window,
a tenth below A0's 120.78 mW measured in that window on A0's rebuilt release
layout (Revision B0, first pass, section 1). Commit 2bc69c4 copies the lock
in; ``signoff lock`` passes (9 locked files, no pending row that the lock
does not list), and nothing else in the lock changed.

2 Where the setup margin went
=============================

``scripts/path_classes.tcl`` (``make path-classes``) takes the worst setup
path to each endpoint at slow, sorts the paths by the unit that launches and
the unit that captures them, and prints for each class the number of paths,
those under 1 ns, the worst slack, and the launching and capturing clock
arrivals of the worst path (latest launch, earliest capture) and their
difference. It fails on a database, SPEF or Liberty file it cannot read, as
it did on ``/nonexistent.odb`` and ``/nonexistent.spef``.

2.1 Extracted, A0 against B0's first pass
-----------------------------------------

On the sign-off's own layout and slow-corner SPEF of A0's rebuilt release
(``build/signoff/a0-whole``) and of run b0-3 (``build/b0/signoff/compare``),
with each revision's func SDC (arrivals in ns):

::

   A0
     class                       paths  <1.0   worst  launch capture    skew  worst path
     u_estimator -> u_estimator    663    93  +0.427   2.739   2.260  -0.479  u_estimator/reference_row[1] -> u_estimator/clip_value[43]
     lane -> u_estimator            91    24  +0.494   2.653   2.260  -0.393  g_lane[5].u_lane/cds[5] -> u_estimator/clip_value[69]
     u_stage_control -> lane       733    15  +0.770   2.756   2.294  -0.462  u_stage_control/merge_ratio[2] -> g_lane[4].u_lane/ratio_low[15]
     sram -> u_delay_store         192     3  +0.801   1.993   1.919  -0.074  u_delay_store/g_bank[1].g_ram[0] A_CLK -> g_capture[1].capture[1]
     lane -> lane                 2632     1  +0.997   2.629   2.236  -0.393  g_lane[1].u_lane/scaled_difference[6] -> blend_low[21]

   B0, run b0-3
     class                       paths  <1.0   worst  launch capture    skew  worst path
     lane -> u_estimator            90    21  +0.277   2.903   2.376  -0.527  g_lane[6].u_lane/cds[4] -> u_estimator/clip_value[83]
     u_estimator -> u_estimator    670    91  +0.377   2.991   2.376  -0.615  u_estimator/reference_row[1] -> u_estimator/clip_value[43]
     u_stage_control -> lane       683    37  +0.557   2.931   2.466  -0.465  u_stage_control/merge_ratio[6] -> g_lane[3].u_lane/ratio_high[14]
     u_pix_ctrl -> lane             14     4  +0.670   3.117   1.940  -1.177  u_pix_ctrl/commit_state[2] -> g_lane[7] stage gate 1, GATE
     lane -> lane                 2734     9  +0.855   3.036   2.487  -0.549  g_lane[1].u_lane/bank_pixel[2] -> ratio_low[13]
     sram -> u_coef_store          256    64  +0.914   2.362   2.045  -0.317  u_coef_store/g_ram[1] A_CLK -> capture[127]

The script's worst slack lies 0.05 ns under the sign-off's (+0.427 against
+0.480 for A0, +0.277 against +0.231 for b0-3 on a neighbouring endpoint),
since it leaves the sign-off's own settings aside; the classes and their
order are what it is for. By class:

- Lane to estimator and estimator to estimator (the clip sums). Both end on
  ``clip_value`` under the estimator's clip gate. In b0-3 the lanes' gated
  branches and the estimator's reference registers launch 0.25 ns later than
  in A0 while the clip gate captures 0.12 ns later, so the skew grew by
  0.13 ns on lane paths and 0.14 ns on estimator paths. The expanded path
  shows why: the tree builder balanced each gate's branch by its own delay
  model and gave the lane's stage-1 gate four delay buffers under the common
  node (``delaybuf_91``, ``92``, ``86``, ``87``) that the clip gate does not
  pass, and the leaf buffers were sized down after that balancing. The
  launching ``cds[4]`` (``sdfrbpq_1``) drives 177.9 fF across the lanes to
  the estimator at 1.12 ns slew.
- Stage control to lanes (the merge ratios) loses 0.21 ns, most of it in the
  data path, with the same skew as A0 (-0.465 against -0.462 ns).
- Pixel control to the lanes' stage gates: ``commit_state`` sits on an
  ungated leaf that arrives at 3.117 ns, 1.18 ns after the gate's clock.
- SRAM to coefficient capture: 64 paths under 1 ns with the macro's clock
  0.32 ns after the capture branch (A0: level), at +0.914 ns the class has
  room.

2.2 Port registers
------------------

``make clock-report`` on b0-3's clock-tree database puts the 348 pix_clk port
registers at 2.582 to 3.063 ns at slow, mean 2.673 ns. Sorted by the gate or
leaf that clocks them, the late ones are the formatter's five flags
(``u_stage_control/fmt_valid``, ``fmt_frame_start``, ``fmt_frame_end``,
``fmt_line_start``, ``fmt_line_end``) at 3.056 to 3.063 ns, each on a
``buf_2`` leaf of its own that the clock-tree stage gave them because their
shared leaf slewed over 0.11 ns, the pixel reset synchronizer at 2.819 ns,
and lanes 2, 3 and 5's output stage gates at 2.827 to 2.853 ns. In A0 the
five flags share a ``buf_16`` leaf at 2.59 ns.

3 Fixes in B0's clock-tree stage
================================

``b0/clock.patch`` adds ``flow/useful_skew.tcl`` to B0's copy; B0's
``cts.tcl`` sources it after the SRAM taps and before the tree's timing
repair, and B0's ``full.mk`` adds it to the clock-tree stage's key. A0's
``flow/`` is unchanged. The script works on the timer with placement
parasitics, in three steps:

1. Port registers. Each pix_clk port register (the clock report's set: the
   registers after an input that the func mode leaves free and those before
   an output) clocked more than 0.12 ns after the mean of those registers has
   its clock input hung one level up the tree, and again while that brings it
   nearer the mean. The clock input is the leaf buffer that drives the
   register alone, the clock pin of the gate above it, or the leaf buffer it
   shares. A move that does not bring it nearer is undone.
2. Useful skew. For each clock gate the script takes the worst setup slack
   into its branch (data inputs of its registers and the gate's own enable),
   the worst setup slack out of it, and the worst hold slack into it at the
   fast corner. A branch whose slack in is under 0.7 ns gets a ``buf_2``
   between its parent net and the gate's clock pin while half the difference
   of the two setup slacks and the hold slack into it are both over 0.04 ns,
   one buffer per round, three rounds, timed again after each. Branches that
   hold port registers take none.
3. Slow drivers. A driver whose output slews over 0.5 ns at slow on a path
   within 0.8 ns of setup slack takes the next stronger usable cell of its
   family (``DONT_USE_CELLS`` left out).

3.1 On b0-3's database
----------------------

Tried first on a copy of run b0-3's clock-tree database (after that stage's
repair, so hold repair had already run), with the project's flow SDC. With
the hold slack kept at 0.15 ns no branch could move: hold repair leaves most
branches at 0.08 to 0.15 ns.

.. table:: Trials on b0-3's clock-tree database (ns, placement parasitics)

   =========================================================  =======  =======  ======
   Trial                                                      Setup    Hold     Port
                                                                                spread
   =========================================================  =======  =======  ======
   b0-3 as built                                              +0.215   -0.045   0.390
   skew: goal 0.45, hold kept at 0.15 (no branch moves)       +0.215   -0.045   0.390
   skew: goal 0.45, hold free, one round (5 buffers)          +0.314   -0.045   0.390
   skew: goal 0.7, hold free, three rounds (32 buffers)       +0.490   -0.074   0.390
   ports on flags and gates, then the above                   +0.490   -0.074   0.263
   ports also on shared leaves, then the above                +0.483   -0.074   0.103
   the same with hold kept at 0 (28 buffers)                  +0.448   -0.057   0.103
   and the slow-driver step (11 cells)                        +0.571   -0.057   0.103
   =========================================================  =======  =======  ======

The hold column is the trial's own timer load, whose worst hold endpoint is
an apb_pclk register at -0.045 ns before any change; the flow's stage reports
+0.077 ns on the same database. With the hold not limited, the paths that
went under were scan inputs (``SCD``) of the delayed branches. The settings
taken are the last row's: goal 0.7 ns, hold kept at 0 ns (the stage's hold
repair then restores its 0.08 ns margin), port spread 0.12 ns, slow drivers
over 0.5 ns within 0.8 ns of slack.

3.2 In the flow: clock-tree stage of run b0-4
---------------------------------------------

``make b0-cts FLOW_CORES=8`` at commit 51bae19's B0 sources, on b0-3's
placement (B0's synthesis, floorplan and placement keys did not change), ran
the stage in 4.4 min. Its ECO stopped on the SPEF that OpenRCX wrote: the
useful-skew buffers were named after their gate, whose escaped brackets
reached the SPEF as escaped underscores, and the timer refused the file
(STA-1670). Commit 113fded names them ``skewbuf_N`` on nets ``skewnet_N``
and words two log lines; run b0-4 is B0 from that commit's sources, and its
clock-tree stage gave the same figures as the first. The script's log in
``build/b0/build/flow/logs/ihp-sg13g2/cdfe/base/4_1_cts.log``:

- Port registers: 14 moves of 9 clock inputs: the five flags' leaf buffers
  two levels up each (+0.38 to +0.46 ns from the mean to -0.06 to
  -0.09 ns), the output stage gates of lanes 2, 3 and 5 one level up (+0.17 to +0.20 ns to
  -0.01 to +0.02 ns), and the reset synchronizer's leaf one level up
  (+0.23 to -0.05 ns).
- Useful skew: 24 ``buf_2`` on 17 gates: the lanes' stage gates 14 and 15
  (merge ratios and blends), the estimator's black-sum, work and clip gates.
  Eleven gated branches hold port registers and took none. The clip gate got
  one buffer in round 1 and then stopped on its hold slack.
- Slow drivers: 11 cells one size up, among them ``g_lane[6].u_lane/cds[4]``
  and ``cds[2]`` (``sdfrbpq_1`` to ``sdfrbpq_2``; 1.051 ns slew),
  ``u_stage_control/merge_ratio[6]`` and ``blend_scale[0]``, and
  ``u_stage_control/_101_`` (``nand2_1`` to ``nand2_2``; 2.267 ns slew).

.. table:: Clock-tree stage, run b0-3 against run b0-4 (slack after the stage's repair, ns)

   ====================================  ==========  ==========
   Figure                                b0-3        b0-4
   ====================================  ==========  ==========
   Setup at slow                         +0.215      +0.573
   Hold at fast                          +0.077      +0.077
   Cells added by the stage's repair     603         641
   Port registers, spread off the mean   0.390       0.103
   Port registers, min to max (slow)     2.582 to    2.582 to
                                         3.063       2.747
   All pix_clk registers, skew (slow)    1.113       1.147
   Instances                             63,537      63,599
   Coef window power (mW)                98.932      99.069
   ====================================  ==========  ==========

The powers are ``scripts/stage_power.sh`` on each clock-tree database
(``build/stage_power/b0-3-cts`` and ``build/stage_power/b0-4-cts``) and
``scripts/power_breakdown.py`` on its output. The three steps cost 0.137 mW
in the coef window: the 24 useful-skew buffers 0.092 mW (the breakdown's
"other clock cells"), the trunk buffers that carry the moved leaves and gates
0.009 mW more, and the sized drivers and 38 more repair cells 0.039 mW in the
combinational part.

The worst classes on b0-4's clock-tree database (placement parasitics):

::

   class                       paths  <1.0   worst  launch capture    skew  worst path
   u_estimator -> u_estimator   1177    91  +0.573   3.009   2.597  -0.412  u_estimator/reference_row[1] -> clip_value[62]
   u_stage_control -> lane       716    30  +0.725   2.979   2.908  -0.071  merge_ratio[6] -> g_lane[6].u_lane/ratio_high[14]
   lane -> lane                 5646     7  +0.745   3.059   2.478  -0.582  g_lane[3].u_lane/weight[1] -> blend_low[20]
   u_capture -> lane             297     1  +0.785   2.866   1.950  -0.916  capture_valid -> g_lane[7] stage gate 1, GATE
   lane -> u_estimator            93     4  +0.919   3.006   2.641  -0.365  g_lane[1].u_lane/cds[2] -> u_estimator/cds_sum[15]

against b0-3's ``u_stage_control -> lane`` +0.215, ``lane -> u_estimator``
+0.451 and ``u_estimator -> u_estimator`` +0.471 on the same stage. What is
left is the estimator's reference registers, on a late ungated branch, into
the clip registers, whose gate stopped on its hold slack.

4 Layout of run b0-4
====================

Run b0-4 is ``make b0-views b0-check FLOW_CORES=8`` on commit 113fded's B0
sources, from 00:54 to 02:03, alone on the machine but for short analysis
runs. B0's synthesis, floorplan and placement are run b0-3's, whose keys did
not change; every stage from the clock tree on ran again. Times are the
differences of the databases' write times in ``build/b0/build/flow``:

.. table:: Stage wall times, run b0-4 (min)

   ==========================================  ======
   Stage                                       b0-4
   ==========================================  ======
   Clock tree, the three steps and repair      4.4
   Global route and repair                     10.5
   Detailed route                              22.2
   ECO rounds                                  14.7
   Antenna closure                             0.3
   Fill cells, report, final database          6.0
   Metal fill and GDS                          2.9
   Views                                       5.2
   ``make b0-check``                           3
   ==========================================  ======

.. table:: Layout figures of run b0-4 against run b0-3

   =====================================  ==================  ==================
   Figure                                 b0-3                b0-4
   =====================================  ==================  ==================
   Setup and hold, clock tree (ns)        +0.215, +0.077      +0.573, +0.077
   Setup and hold, global route (ns)      +0.244, +0.096      +0.302, +0.027
   Global-route repair                    144 setup           67 setup
                                          endpoints, 221      endpoints, 124
                                          hold buffers        hold buffers
   Global route overflow                  0                   0
   Detailed route violations by pass      14,735, 3,184,      14,587, 3,268,
                                          2,732, 51, 0        2,796, 65, 8, 6,
                                                              6, 0
   ECO rounds: pins over their limits     96, 4, 0            87, 0
   Setup and hold after the ECO (ns)      +0.570, +0.075      +0.699, +0.053
   Antenna violations                     0                   0
   Wire length (router)                   3.055 m             3.062 m
   =====================================  ==================  ==================

The global route and ECO figures are the flow's own, on its estimated and
1.3-times-nominal wires; sign-off's are in section 5. ``make b0-check`` on
b0-4's final database (paths relative to the checkout):

::

   FLOORPLAN CHECK PASS: build/b0/build/flow/final.odb
   PASS  frame: die, core, 441 ports with their pin shapes and 8 macros equal to build/flow/final.odb
   RESET CHECK PASS
   CLOCK REPORT PASS: 85 spare flops, each on an ungated leaf of at most 8 sinks
   SCAN FLUSH PASS

with scan chains of 743 x 5, 754, 732, 737 and 258 flops, and ``make
clock-report`` on the final database (placement parasitics, arrivals in ns,
mean of early and late, rising edge), beside A0's rebuilt release layout and
run b0-3 (Revision B0, first pass, section 4.3):

::

   B0, run b0-4
     group      clock      corner registers      min     mean      max     skew off mean
     all        pix_clk    slow        6031    2.047    2.781    3.194    1.147    0.734
     ports      pix_clk    slow         348    2.582    2.643    2.747    0.165    0.103
     all        pix_clk    fast        6031    0.960    1.244    1.511    0.552    0.284
     ports      pix_clk    fast         348    1.164    1.199    1.257    0.093    0.058
     all        apb_pclk   slow         258    1.562    1.827    2.098    0.537    0.272
     ports      apb_pclk   slow         167    1.584    1.846    2.098    0.514    0.262

   B0, run b0-3
     ports      pix_clk    slow         348    2.582    2.673    3.063    0.481    0.390

   A0, rebuilt release layout
     ports      pix_clk    slow         348    2.420    2.514    2.663    0.244    0.149
     ports      apb_pclk   slow         167    1.629    1.892    2.113    0.484    0.263

B0's pix_clk port registers now lie within 0.103 ns of their mean at slow
(A0: 0.149 ns; b0-3: 0.390 ns), and every SRAM clock still arrives 0.335 to
0.457 ns ahead of its registers at slow, as in b0-3. The apb_pclk tree is
b0-3's.

.. figure:: ../doc/images/cdfe_b0_routed.png

   Routed layout of revision B0, run b0-4, coloured by unit as the README's
   picture of A0: coefficient SRAMs at the west end and delay SRAMs at the
   east end (grey), lanes 0 to 7, estimator (red), coefficient store (blue),
   delay store (green), APB and pixel control (purple), capture and stage
   control (brown), spare groups (black).

5 Sign-off of run b0-4
======================

``make b0-signoff FLOW_CORES=8 SIGNOFF_CORES=10`` at commit 569a0bf (B0
sources as 113fded) on run b0-4's layout, which no stage rebuilt, ran the
whole ``signoff run signoff/cdfe_b0.toml -D b0=build/b0 -j 10 --record --out
build/b0/signoff/whole`` from 02:31 to 03:17 (46 min), beside B0's workload
power run and short analysis runs:

::

   PASS  frozen       4 of 4 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 234 s
   PASS  slack        39 of 39 items passed, 143 s
   PASS  electrical   19 of 19 items passed, 141 s
   PASS  power        4 of 4 items passed, 577 s
   PASS  drc          3 of 3 items passed, 2367 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 145 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfe_b0: 31 passed; not applicable: rebuilt, levels, record

signoff/pending is empty, so nothing is open under the locked bound. The
goals check reads ``power_mw 98.491 (at most 108.7)``. With ``--record`` the
command writes B0's figures to runs/signoff.csv rather than comparing them;
the row of run b0-3 gave way to b0-4's: setup 0.231404 to 0.483991 ns, hold
0.062388 to 0.068317 ns, power 98.3753 to 98.4909 mW, cell area 945,927 to
946,115 um2, wire 3.05536 to 3.06146 m, the other figures unchanged.

.. table:: Checks of run b0-4

   ===========  =================================================================
   Check        Result
   ===========  =================================================================
   frozen       outline, pins, pin order and ports unchanged against A0's final
                database (4 of 4)
   slack        setup +0.484 ns (func, slow), hold +0.068 ns (func and shift,
                fast); every corner and mode met
   clocks       16 of 16; insertion 2.771 ns (pix_clk, slow), skew 1.018 ns,
                port-register skew 0.298 ns (pix_clk) and 0.263 ns (apb_pclk)
                at slow, clock-pin slew 83 ps
   electrical   every pin within its limits at every corner (19 of 19); worst
                slew 0.505 ns against 0.595 ns, capacitance 281.9 fF against
                300 fF, fanout 7 against 8
   power        98.49 mW in the coef window, 100% of 196,322 pins annotated
   ir           0.098% of VDD (1.18 mV), 0.058% of VSS
   routing      3.061 m of wire on Metal2 to Metal5, 0 router violations, 0
                opens and shorts
   drc, lvs     drc 3 of 3 with the kit's main deck and extra rules, 0
                violations; lvs 11 of 11
   equiv        the final netlist equal to B0's synthesized one at every point:
                167 outputs, 6,196 registers, 2,000 macro inputs
   rtl          against B0's RTL: 6,211 of 6,221 register next states proved,
                the 10 others bits of ``u_estimator.clip_sum`` on random cycles
   bench        14 of 14 on B0's RTL; gatesim 20 of 20
   coverage     99.0% of lines, 98.1% of branches
   mutants      29 of 30 (all) and 17 of 20 (control); survivors 14, 91, 107,
                109, as in the first pass (section 5.4 there)
   faults       12 of 12 power faults fail the bench, each on its assertion
   goals        264 cycles a row, latency 20, spread 0, die area, power_mw
                98.491 against at most 108.7
   ===========  =================================================================

The worst setup path is now estimator to estimator, at +0.484 ns against
A0's +0.480 ns. The launching reference register sits on the estimator's
reference gate behind nine balancing buffers; the clip gate captures behind
one useful-skew buffer (``skewbuf_19``), whose 0.12 ns is part of the
capture's 2.590 ns:

::

   Startpoint: u_estimator/reference_row[1]$_DFF_P_
   Endpoint: u_estimator/clip_value[43]$_DFF_P_
   Path Group: pix_clk      Path Type: max      func, slow_1p08V_125C
        2   47.5602    0.0562    0.1408    2.2211 ^ clkbuf_leaf_14_pix_clk/X (sg13g2_buf_8)
        1    9.6707    0.0793    0.2016    2.7169 ^ u_estimator/u_reference_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.0896    0.0024    3.0288 ^ u_estimator/reference_row[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        7   45.5334    0.1874    0.5118    3.5406 ^ u_estimator/reference_row[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        ... the estimator's clip sum ...
                       0.0373    0.0003    8.8097 v u_estimator/clip_value[43]$_DFF_P_/D (sg13g2_sdfrbpq_1)
        2   51.6202    0.0591    0.1307    8.8259 ^ clkbuf_leaf_18_pix_clk/X (sg13g2_buf_8)
        1    6.8117    0.0409    0.1211    8.9470 ^ skewbuf_19/X (sg13g2_buf_2)
        1    9.1259    0.0757    0.1553    9.1023 ^ u_estimator/u_clip_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.0819    0.0009    9.7322 ^ u_estimator/clip_value[43]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    9.5322   clock uncertainty
                                 0.0884    9.6206   clock reconvergence pessimism
                                -0.3270    9.2937   library setup time
                                           0.4840   slack (MET)

The worst hold path is within the coefficient store's lane registers:

::

   Startpoint: u_coef_store/capture[123]$_DFF_P_
   Endpoint: u_coef_store/lane_coef[123]$_DFF_P_
   Path Group: pix_clk      Path Type: min      func, fast_1p32V_m40C
                       0.0459    0.0012    1.1462 ^ u_coef_store/lane_coef[123]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.1962   clock uncertainty
                                -0.0312    1.1650   clock reconvergence pessimism
                                -0.1097    1.0553   library hold time
                                -1.1236             data arrival time
                                           0.0683   slack (MET)

``make path-classes`` on the sign-off's layout and slow SPEF
(``build/b0/signoff/whole``), against the two tables of section 2.1:

::

   class                       paths  <1.0   worst  launch capture    skew  worst path
   u_estimator -> u_estimator   1188   103  +0.434   2.979   2.481  -0.498  reference_row[1] -> clip_value[43]
   u_capture -> lane             296     8  +0.664   2.813   1.952  -0.860  capture_valid -> g_lane[7] stage gate 1, GATE
   u_stage_control -> lane       699    41  +0.687   3.247   2.667  -0.580  blend_scale[0] -> g_lane[3].u_lane/weight[5]
   lane -> u_estimator            82     4  +0.777   2.965   2.500  -0.465  g_lane[1].u_lane/cds[1] -> cds_sum[15]
   lane -> lane                 5676     9  +0.852   3.405   2.790  -0.615  g_lane[3].u_lane/bank_pixel[0] -> ratio_high[14]
   sram -> u_coef_store          256    64  +0.946   2.326   2.040  -0.286  g_ram[1] A_CLK -> capture[127]

Lane to estimator went from +0.277 to +0.777 ns (the clip gate's buffer and
the stronger ``cds`` registers) and stage control to lanes from +0.557 to
+0.687 ns. The estimator's own clip sums, +0.377 to +0.434 ns here (+0.484 ns
in the sign-off), now set the margin: their launching reference gate is
0.50 ns later than the clip gate, and the clip gate's hold slack stopped its
delay after one buffer. A further step would have to make the reference
branch earlier (it hangs behind nine balancing buffers) or fix hold on the
clip registers' scan inputs so that the clip gate can take more delay; both
were not tried.

Port registers: the project's clock report puts B0's pix_clk port registers
within 0.103 ns of their mean at slow (A0 0.149 ns). The sign-off's own
measure, on extracted wires, gives 0.298 ns (A0 0.217 ns, b0-3 0.272 ns),
set by the ADC capture registers under ``u_capture/u_capture_gate``
(``reset_sample[69]`` at 2.473 ns against a mean of 2.771 ns): the port step
moves only late registers, and on placement parasitics the capture branch
lay 0.06 ns early, under the step's 0.12 ns. After routing the branch comes
out 0.30 ns early. This part of R22's aim is not met in the sign-off's
measure; delaying the capture gate by about 0.2 ns is the next step, which
its hold slack (``adc_*`` inputs to the capture registers) would have to
allow. It was not tried.

6 Power in both windows, two ways
=================================

B0's coef figure is run b0-4's whole sign-off. Its workload figure is
``signoff run signoff/cdfe_b0_workload.toml -D b0=build/b0 --only power -j 4
--out build/b0/signoff/power-workload`` on the same layout, from 02:44 to
02:52 (SIGNOFF PARTIAL, as an ``--only`` run is; power 4 of 4). A0's are
``signoff run signoff/cdfe_a0_coef.toml --only power -j 4 --out
build/signoff/a0-power-coef`` and ``signoff run signoff/cdfe.toml --only
power -j 4 --out build/signoff/a0-power-workload`` on A0's rebuilt release
layout at commit 2bc69c4 (01:00 to 01:10), which repeat the first pass's
120.78 and 104.76 mW.

.. table:: Power by part, A0 against B0 run b0-4 (mW)

   ==============  ========  ========  ========  =========  =========  ========
   Part            A0, coef  B0, coef  Change    A0,        B0,        Change
                                                 workload   workload
   ==============  ========  ========  ========  =========  =========  ========
   Macro           32.267    31.153    -1.114    28.055     4.494      -23.561
   Clock           39.224    18.330    -20.894   37.831     15.949     -21.882
   Sequential      35.769    35.439    -0.330    29.743     27.073     -2.670
   Combinational   13.519    13.569    +0.050    9.135      9.086      -0.049
   Total           120.779   98.491    -22.288   104.765    56.602     -48.163
   ==============  ========  ========  ========  =========  =========  ========

The parts are ``scripts/power_breakdown.py`` on each run's power folder
(leakage inside each part). B0 draws 98.49 mW in the coef window, 18.5%
under A0 and 10.2 mW under the bound of 108.7 mW; the R22 fixes cost
0.12 mW against run b0-3's 98.38 mW, 0.10 mW of it in the clock network.

The power check weighs each SRAM's clock-pin power states by the product of
its enables' duties, as if they were independent, and so counts the delay
macros at about half their access energy (Revision B0, first pass, section
1.5). ``scripts/power_breakdown.py`` now also prints each run's total with
every SRAM counted from its simulated reads and writes (the duty of ``A_REN``
and ``A_WEN`` in the run's activity) times the typical Liberty's read and
write energies, all other cells as measured:

.. table:: Power as signed off and with the SRAMs counted from their accesses (mW)

   ==================  ===========  =========  ===========  ==========  ===========
   Run                 SRAMs as     SRAMs by   Total as     Total by    Bound
                       measured     accesses   measured     accesses
   ==================  ===========  =========  ===========  ==========  ===========
   A0, coef window     32.267       38.741     120.779      127.253     \-
   B0, coef window     31.153       37.430     98.491       104.768     108.7
   A0, workload run    28.055       36.085     104.765      112.795     \-
   B0, workload run    4.494        9.971      56.602       62.079      \-
   ==================  ===========  =========  ===========  ==========  ===========

The goal is judged on the sign-off's figure, 98.49 mW against 108.7 mW. It
also holds on the access count: 104.77 mW against 108.7 mW, and against
nine tenths of A0's own access count (114.5 mW). In B0's coef window the
delay macros give 5.54 mW more by accesses (4.86 against 10.40 mW) and the
coefficient macros 0.74 mW more (26.29 against 27.03 mW).

7 The release run, as written
=============================

``make signoff`` is now the release run of all three revisions (README, Use).
From an empty build folder it makes A0's floorplan, then builds B0's layout
and views (``make b0-views``) beside A0's (``make final views``), runs A0's
own checks (floorplan, final spare share and reach, four-state reset, clock
report, scan flush) and B0's (``make b0-check``), and then signs off in two
lanes, at most two sign-offs at a time:

- lane 1: A0 ``--release`` (``build/signoff/a0-release``), A1 ``--release``
  once A1's cut and checks are done (``build/signoff/a1-release``), A0's
  ``--only drc`` with the kit's extra rules (``build/signoff/a0-extra-drc``);
- lane 2: A1's cut, fill, views, synthesis, reset check and scan flush
  (``make a1-final a1-views a1-synth a1-check``), B0 ``--release``
  (``build/b0/signoff/release``), B0's and A1's ``--only drc``
  (``build/b0/signoff/extra-drc``, ``build/signoff/a1-extra-drc``);

and last the GDS XOR of A1 against A0 and the spare map. Each ``--release``
compares its figures with runs/signoff.csv as committed, A0's and A1's rows
from release 1.1 and B0's from run b0-4. Any step that fails stops the target
after both lanes have ended.

From the times measured (A0 77 min and B0 86 min of layout side by side in
the first pass, whole sign-offs of 46 to 56 min, of which the drc check with
the extra rules takes about 40 min, A1's cut 26 min), the run should take
about four to four and a half hours. Only ``make a1-check`` has been run on its own
(on the first pass's A1 build: reset check and scan flush pass); the target
as a whole has not been run.

As a preview of the release bars, ``signoff run signoff/cdfe_b0.toml -D
b0=build/b0 -j 10 --release --out build/b0/signoff/release-preview`` ran on
run b0-4's layout at commit b9ccb1a, from 03:18 to 03:39 (21 min, beside CI):
SIGNOFF PASS, 32 checks passed, ``record`` finding 22 of 22 figures within
2% of runs/signoff.csv. Its drc check (878 s) notes that the kit's extra
rules were not run, as at any release of over 10,000 cells; the recording
run of section 5 ran them on the same layout and passed. This is not the
release run: that judges the release run's own build.

With a ``--release`` sign-off at about 21 min and an extra-rule DRC at about
40 min, lane 2 (A1's cut 26 min, B0's release, B0's and A1's extra DRC) is the
longer lane at about 127 min, so the whole run should take about four hours
after the 86 min of layout.

8 Not checked or open
=====================

- Release 1.2, the one ``make signoff`` of section 7 from an empty build
  folder with ``--release`` for A0, A1 and B0 on its own build, the extra
  DRC on the same build, the GDS XOR and the spare map, has not been run.
  B0's hand-off views of record will come from that run; run b0-4's are in
  ``build/b0/build/views``. (It was run afterwards as run release-1.2, at
  commit 3e39ba6: Release 1.2 of revisions A0, A1 and B0.)
- B0's port registers in the sign-off's measure: 0.298 ns at slow against
  A0's 0.217 ns, from the ADC capture branch arriving 0.30 ns before the mean
  (section 5). The project's clock report gives 0.103 ns.
- B0's setup margin, +0.484 ns, equals A0's; the estimator's clip sums set it
  (section 5).
- The useful-skew step judges each gate by placement parasitics at the
  clock-tree stage; it moved the lane-to-estimator class by 0.50 ns in the
  sign-off but cannot see what routing adds later.
- The mutants check runs without assertions, so B0's survivors 91, 107 and
  109 (and 14) stay; the faults check (12 of 12) stands in for power intent,
  on the RTL bench only.
- The sign-off's SRAM power model: both counts are given in section 6; no
  figure in the lock depends on the access count.
