.. ============================================================================
.. release_1_2.rst      Release 1.2 run of revisions A0, A1 and B0
.. ============================================================================

=========================================
Release 1.2 of revisions A0, A1 and B0
=========================================

1 The run
=========

Run release-1.2 is one ``make signoff FLOW_CORES=8`` in a clean clone of
commit 3e39ba6, with ``build/`` a link to an empty folder under /var/cache,
on a machine of 15 cores and 47 GB. No other make variable was given, so the
sign-offs ran on the default of 6 threads each. The locked limits lay beside
the clone, so each sign-off's ``lock`` check compared them. The run started
at 04:09:25 and ended at 08:08:50 UTC on 2026-12-23, 3 h 59 min in all, with
exit status 0. Beside it ran only the antenna probes of section 8,
one KLayout thread each at low priority, from 06:55.

The target does what Revision B0, closure, section 7 sets out: A0's
floorplan, then B0's layout and views (``make b0-views``) beside A0's
(``make final views``), A0's and B0's own checks, A1's cut, the three
``--release`` sign-offs in two lanes with at most two at a time, each
revision's ``--only drc`` with the kit's extra rules on the same build with
its own ``--out``, then the GDS XOR of A1 against A0 and the spare map. Every
``--release`` compared its figures with runs/signoff.csv as committed at
3e39ba6: A0's and A1's rows from release 1.1, B0's from run b0-4.

Release 1.2 is commit 3e39ba6, the commit that this run built. The commits
after it change documents and add the antenna probe of section 8
(scripts/antenna_strict.sh and its make target in scripts/handoff.mk), which
no layout stage, view or sign-off reads.

2 Stages
========

Times are of the main log (each line stamped as it came) or, for the B0 and
A1 steps that ran in the background, of the files that each step wrote.

.. table:: Steps of run release-1.2 (UTC)

   ================================================  ========  ========  ==================================
   Step                                              Start     End       Note
   ================================================  ========  ========  ==================================
   A0 synthesis and floorplan                        04:09:25  04:10:40
   A0 placement                                      04:10:40  04:16:07
   A0 clock tree                                     04:16:07  04:17:51
   A0 global and detailed route                      04:17:51  04:50:49  overflow 0, 0 violations
   A0 ECO rounds                                     04:50:49  05:18:16  92, 9 and 0 pins over limits
   A0 antenna closure                                05:18:16  05:18:33  0 nets over the ratio
   A0 fill, final database and GDS                   05:18:34  05:27:01
   A0 views                                          05:27:02  05:30:38
   B0 synthesis to clock tree (``make b0-views``)    04:10:40  04:22:14  beside A0, 8 threads each
   B0 global and detailed route                      04:22:14  04:58:09  overflow 0, 0 violations
   B0 ECO rounds and antenna closure                 04:58:09  05:13:06  87 and 0 pins over limits
   B0 fill, final database and GDS                   05:13:06  05:22:10
   B0 views                                          05:25:36  05:29:04
   A0 checks: floorplan, final, reset, clock, scan   05:30:38  05:35:33  all PASS
   B0 checks (``make b0-check``)                     05:35:33  05:40:05  all PASS
   Lane 1: A0 ``--release``                          05:40:06  06:08:09  SIGNOFF PASS, 30 checks
   Lane 2: A1 cut, fill, views, synthesis, checks    05:40:05  06:13:13  35 spares, 68 nets; all PASS
   Lane 1: A1 ``--release``                          06:13:15  06:45:12  SIGNOFF PASS, 31 checks
   Lane 2: B0 ``--release``                          06:13:13  06:48:32  SIGNOFF PASS, 32 checks
   Lane 1: A0 ``--only drc``, extra rules            06:45:22  07:28:00  PASS, 3 of 3 items, 2,558 s
   Lane 2: B0 ``--only drc``, extra rules            06:48:40  07:31:47  PASS, 3 of 3 items, 2,587 s
   Lane 2: A1 ``--only drc``, extra rules            07:31:49  08:06:51  PASS, 3 of 3 items, 2,101 s
   GDS XOR, spare map                                08:06:52  08:08:50  both PASS
   ================================================  ========  ========  ==================================

Both layouts side by side took 81 minutes (A0) and 79 minutes (B0), against
77 and 86 in B0's first pass.

3 The layouts against earlier builds
====================================

The final databases of this run are equal byte for byte to those of earlier
builds of the same sources: A0's ``build/flow/final.odb`` to that of A0's
rebuild at commit fd0e953 (Revision B0, first pass, section 6), on which
A0's coef-window power was measured (Revision B0, closure, section 6), and
B0's
``build/b0/build/flow/results/ihp-sg13g2/cdfe/base/6_final.odb`` to that of
run b0-4 (Revision B0, closure, section 4). The ECO repaired the same pins in
the same rounds as in those builds:

::

   A0  Round 1: 92 pins over their limits on wires 1.3 times nominal, setup 0.688, hold -0.060
   A0  Round 2: 9 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.065
   A0  Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.080
   B0  Round 1: 87 pins over their limits on wires 1.3 times nominal, setup 0.581, hold -0.013
   B0  Round 2: 0 pins over their limits on wires 1.3 times nominal, setup 0.699, hold 0.053
   A0  Antenna closure: 0 nets over the ratio, 0 diodes placed
   B0  Antenna closure: 0 nets over the ratio, 0 diodes placed

B0's views (LEF, netlist, pin table, Liberty of each corner, SDC of each
mode) are equal byte for byte to run b0-4's; its SPEF files differ only in
the ``*DATE`` line. The GDS files were not compared with earlier builds.

The fill check held every filled layer to the specification's targets:

::

   metal_fill: layer        before     fill    after    min    max     boxes
   A0 Activ                 38.84%    1.05%   39.89%  35.0%  55.0%      5888
   A0 Metal3                23.98%   13.40%   37.38%  35.0%  60.0%    207811
   A0 TopMetal2              0.00%    0.00%    0.00%  25.0%  70.0%         0
   B0 Activ                 38.50%    1.05%   39.55%  35.0%  55.0%      5888
   B0 Metal3                23.94%   13.31%   37.25%  35.0%  60.0%    209039
   B0 TopMetal2              0.00%    0.00%    0.00%  25.0%  70.0%         0

(Metal3 is each revision's lowest metal; the other layers lie between it and
the targets' maxima, as in the log.)

4 The project's checks
======================

::

   FLOORPLAN CHECK PASS: build/flow/placed.odb
   PASS  spare area             20675 um2, 2.06% of 1005092 um2 of standard cells with the spares, 2% or more wanted
   PASS  spare reach            every one of 64775 placed cells within 60 um, farthest 56.7 um
   FLOORPLAN CHECK PASS: build/flow/final.odb
   RESET CHECK PASS
   CLOCK REPORT PASS: 85 spare flops, each on an ungated leaf of at most 8 sinks
   SCAN FLUSH PASS
   B0  PASS  utilization        52.2% against 52% +-2 (cells 867648, spares 20675, macros 656122 um2)
   B0  FLOORPLAN CHECK PASS: build/b0/build/flow/placed.odb
   B0  FLOORPLAN CHECK PASS: build/b0/build/flow/final.odb
   B0  PASS  frame: die, core, 441 ports with their pin shapes and 8 macros equal to build/flow/final.odb
   A1  Cells used: 35
   A1  Nets changed: 68
   A1  [INFO DRT-0199]   Number of violations = 0.
   A1  Antenna round 1: 0 nets violate
   A1  A1: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10
   A1  RESET CHECK PASS
   A1  SCAN FLUSH PASS

The clock report of A0's final database, at slow, gives its port registers
0.149 ns at most from their mean arrival of 2.514 ns, as in release 1.1.

5 Release sign-offs
===================

Each ``--release`` run bars anything open, leaves the extra benches out and
has ``record`` compare the run's figures with runs/signoff.csv.

Revision A0, ``signoff run signoff/cdfe.toml -j 6 --release --out
build/signoff/a0-release``: **SIGNOFF PASS**, 30 checks passed, in 1,683 s.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 950 s
   PASS  rtl          7 of 7 items passed, 1114 s
   PASS  power        4 of 4 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1192 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      20 of 20 items passed, 1412 s
   PASS  routing      6 of 6 items passed, 1604 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision A1, ``signoff run signoff/cdfe_a1.toml -j 6 --release --out
build/signoff/a1-release``: **SIGNOFF PASS**, 31 checks passed, in 1,917 s.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  frozen       11 of 11 items passed, 244 s
   PASS  lvs          11 of 11 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1317 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1634 s
   PASS  gatesim      24 of 24 items passed, 1791 s
   PASS  mutants      2 of 2 items passed, 1917 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe_a1: 31 passed; not applicable: rebuilt, levels, faults

Revision B0, ``signoff run signoff/cdfe_b0.toml -D b0=build/b0 -j 6
--release --out build/b0/signoff/release``: **SIGNOFF PASS**, 32 checks
passed, in 1,938 s.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 1260 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1487 s
   PASS  power        4 of 4 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  routing      6 of 6 items passed, 1938 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 180 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe_b0: 32 passed; not applicable: rebuilt, levels

Every other check of the three runs passed; the whole outputs are in each
run's folder (``report.json``). The figures below are read from those
reports. Those that runs/signoff.csv holds equal their rows there in every
digit that the file keeps.

.. table:: Sign-off figures of run release-1.2

   ================================  ==============  ==============  ==============
   Figure                            A0              A1              B0
   ================================  ==============  ==============  ==============
   Setup, func, slow (ns)            +0.480          +0.479          +0.484
   Hold, fast (ns)                   +0.070          +0.067          +0.068
   Power, the run's window (mW)      104.76          104.77          98.49 (coef)
   Static IR drop                    0.086%          0.086%          0.098%
   Wire (m)                          3.058           3.063           3.061
   Standard-cell area (um2)          1,005,092       1,005,092       946,115
   Synthesized cells                 50,723          50,691          50,710
   Port-register skew (ns)           0.217           0.217           0.298
   Clock insertion, pix_clk (ns)     2.479           2.478           2.771
   Clock-pin slew (ps)               81.4            81.4            82.7
   Timed endpoints                   28,938          28,944          28,938
   Router violations, DRC            0, 0            0, 0            0, 0
   ================================  ==============  ==============  ==============

The mutants check kept the survivors of the recording runs: 14, 90, 92, 107
and 109 in A0 and A1, and 14, 91, 107 and 109 in B0 (CDFE verification,
section 3; Revision B0, closure, section 8).

6 The kit's extra DRC rules
===========================

A release of over 10,000 cells leaves the kit's extra DRC rules out of the
``drc`` check, so each revision's ``--only drc`` ran again on the same build,
without ``--release``, with its own ``--out``.

Each ran 862 KLayout rules, against 590 in the ``--release`` runs, and
found no marker:

::

   A0  signoff run signoff/cdfe.toml -j 6 --only drc --out build/signoff/a0-extra-drc
   PASS  drc          3 of 3 items passed, 2558 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   B0  signoff run signoff/cdfe_b0.toml -D b0=build/b0 -j 6 --only drc --out build/b0/signoff/extra-drc
   PASS  drc          3 of 3 items passed, 2587 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   A1  signoff run signoff/cdfe_a1.toml -j 6 --only drc --out build/signoff/a1-extra-drc
   PASS  drc          3 of 3 items passed, 2101 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

An ``--only`` run ends SIGNOFF PARTIAL, since it runs one check, and exits
0 when that check passes. The three items are the GDS against the database
(``gds/wires``, ``gds/cells``) and the deck. The density rules are left to the
die, as the locked limits ask (README, Status).

7 GDS XOR and spare map
=======================

Once both lanes had ended (08:06:52, every step's exit status 0), ``make
gds-xor`` compared A1's GDS with A0's layer by layer and ``make spare-map``
wrote the spare map from both final databases:

::

   A0 release exit 0, A1 release exit 0, A0 extra DRC exit 0, lane 2 exit 0
   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 30/22 Metal3.filler, 49/0 Via3.drawing, 50/0 Metal4.drawing, 50/22 Metal4.filler, 66/0 Via4.drawing, 67/0 Metal5.drawing, 67/22 Metal5.filler (110 s)
   SPARE MAP: 320 groups, 1778 cells, 20675.1 um2 (2.06% of 1005092.3 um2), 35 used in A1, 20197.9 um2 (2.01%) left

The spare map in the clone came out equal to doc/spare_map.rst as committed
(``git status`` clean after the run). Every base layer, TopVia1 and
TopMetal1 are the same in both revisions.

8 Antenna probe
===============

The kit's antenna deck, which the sign-off's ``drc`` check runs, counts a
net's driver as protecting it even where only a higher metal joins the
driver, so a net can pass that deck while its lower metals are etched with
only gates attached. ``scripts/antenna_strict.sh`` (``make antenna-strict``)
runs a run-time copy of that deck without this credit, in which only a diode
of more than 0.16 um2 exempts a net, and fails on any flagged gate. It is a
probe beside the sign-off, not a sign-off check. It ran on the final GDS of
each revision of this run, one KLayout thread each, at low priority:

::

   A0  make antenna-strict ANTENNA_GDS=build/flow/final.gds        07:30 to 07:48
   gate (13.015,118.465;13.015,119.45;13.145,119.45;13.145,118.465)  ratio 204.6  6 rules: Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (13.015,120.49;13.015,121.05;13.145,121.05;13.145,120.49)  ratio 204.6  6 rules: Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (13.015,273.85;13.015,274.41;13.145,274.41;13.145,273.85)  ratio 204.6  6 rules: Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (13.015,275.45;13.015,276.435;13.145,276.435;13.145,275.45)  ratio 204.6  6 rules: Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (3402.055,118.465;3402.055,119.45;3402.185,119.45;3402.185,118.465)  ratio 204.4  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   gate (3402.055,120.49;3402.055,121.05;3402.185,121.05;3402.185,120.49)  ratio 204.4  5 rules: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   6 gates flagged
   ANTENNA STRICT FAIL
   A1  make antenna-strict ANTENNA_GDS=build/a1/final.gds          07:30 to 07:48
   (the same 6 gates at the same ratios)
   ANTENNA STRICT FAIL
   B0  make antenna-strict ANTENNA_GDS=build/b0/build/flow/final.gds  07:30 to 07:48
   0 gates flagged
   ANTENNA STRICT PASS

(The three ran as ``scripts/antenna_strict.sh GDS OUT``, which the make
target calls, with each revision's own OUT.) The six gates lie inside three
SRAMs, under two data inputs of A0's routing, both driven by a placement
buffer and reaching no diode:

- ``u_coef_store/net13862``, from ``u_coef_store/place13863`` to
  ``A_DIN[0]`` of coefficient SRAMs 2 and 3 (two gates in each, cumulative
  ratio 204.6 against 200, almost all of it Metal2);
- ``u_delay_store/g_bank[1].g_ram[1].u_ram/net13679``, to ``A_DIN[10]`` of
  delay SRAM 1 of bank 1 (two gates, 204.4 against 200, most of it
  Metal3).

The ratios are 2.3% over the rule's 200, and the kit's own deck and the
router's antenna check, which the sign-off runs, pass both nets. B0's
routing of the same nets is clean under the probe. A1's respin did not
touch either net: neither is among the 68 nets that its log lists as changed.

9 Hand-off views
================

Each revision's views were written by this run: A0's in ``build/views``,
A1's in ``build/a1/views`` and B0's in ``build/b0/build/views``. Each holds
the GDS, the LEF, the netlist, the pin table, the SPEF and the Liberty model
of each corner (slow, typ, fast; each model written in a session of its own
with one corner loaded) and the SDC of each mode (func, shift). B0's LEF and
pin table are equal byte for byte to A0's, as ``frozen`` and ``make
b0-frame`` require; B0's SDCs differ from A0's only in the register pins that
the port budgets name as their reference, since B0's netlist names its port
registers differently (CDFE integration notes, section 7).

10 Not run or not checked
=========================

- No ``--record`` sign-off was run: the figures of record in
  runs/signoff.csv stay those of release 1.1 (A0, A1) and run b0-4 (B0), and
  every ``record`` check of this run found them repeated.
- The GDS files of this run were not compared record by record with those of
  earlier builds; the final databases were, byte for byte (section 3).
- ``rtl`` left 10 compare points of each revision, bits of
  ``u_estimator.clip_sum``, to random cycles.
- The mutant survivors of section 5 survived again; none of them is killed
  by a test of this release.
- The antenna probe's flagged gates of section 8 were not repaired: each
  revision's GDS is that of its recorded layout, and a repair would change
  A0's released layout. A0 and A1 each keep two nets at a cumulative ratio of 204.6 and 204.4
  against 200 under the probe; a diode at each of the three SRAM pins, or a
  layer change on the Metal2 run, would clear them in a later revision.
