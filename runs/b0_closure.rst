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
the stage in 4.4 min. The script's log in
``build/b0/build/flow/logs/ihp-sg13g2/cdfe/base/4_1_cts.log``:

- Port registers: 14 moves of 9 clock inputs (its last line counts moves as
  "leaf buffers hung higher"): the five flags' leaf buffers two levels up
  each (+0.44 to +0.46 ns from the mean to -0.06 to -0.09 ns), the output
  stage gates of lanes 2, 3 and 5 one level up (+0.17 to +0.20 ns to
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
