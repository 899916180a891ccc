.. ============================================================================
.. release.rst      Revision A1 recut and release 1.0
.. ============================================================================

===============================================
Run record: revision A1 recut and release 1.0
===============================================

1 Cause
=======

The first A1 cut on the closing database of A0 (Closing run of revision A0,
section 8) failed the electrical check on one pin. The new RN_SATURATED flag
flop had taken its reset from the status flags' reset buffer, which then
drove 9 loads against the specification's fanout limit of 8.

::

   FAIL  electrical   13 of 19 items passed, 208 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_pix_ctrl/place12865/X 9 (at most 8)

Commit d945a14 made flow/respin.tcl take the reset, the clear strobe, the
write data bit and the status select from the nearest buffered copy of each
signal with room under the limit. A second cut with that change (08:33)
routed to 0 violations, but OpenROAD's fanout report of its database showed
one pin more than A0, and the pin was a real load count and not a diode.

::

   A0  fanout15550/X   (absent)
   A1  fanout15550/X   8   9   (VIOLATED)

The flag's scan enable came from the scan enable of the chain link it joined,
net15549, which already had 8 loads.

2 Fix
=====

The scan enable is now taken from the nearest copy with room as well, and the
respin stops before routing when any changed net has more loads than the
limit (commits 64b0e31 and 895596f). The guard counts neither antenna diodes
nor tie nets, because the timer holds neither to the limit. The A0 database
has 85 spare tie nets over 8 loads and passes the electrical check. A first
version of the guard that counted them stopped on spare_313_lo, the tie net of
a used spare group, which the respin had taken from 14 loads down to 9.

The guard was seen to fail on a copy of respin.tcl that takes the scan enable
as before, and to pass on the committed one.

::

   bad copy:   RESPIN FAIL: changed net net15549 has 9 loads, more than 8
   committed:  Tap scan_enable    net15558, 5 loads, for 1 more

3 Revision A1 on the closing database
=====================================

``make a1-signoff`` ran with commit 895596f on the final database of run
pass-5, in the build of that run, on 8 flow threads and 6 sign-off threads.
A first release run and a release check of A0 ran beside it (section 4), so
its times are those of a loaded machine, and its sign-off was stopped by the
kernel's out-of-memory killer. The respin took 56
minutes. It mapped the change onto the same 35 spares as the first cut, with
the flag's reset and scan enable now taken from copies with room.

::

   Tap status_reset   net12866, 7 loads, for 1 more
   Tap clear_strobe   u_pix_ctrl/status_clear_strobe, 3 loads, for 1 more
   Tap write_bit_2    coef_access_write_data\[2\], 2 loads, for 1 more
   Tap select_status  u_pix_ctrl/select_status, 6 loads, for 2 more
   Tap scan_enable    net15558, 5 loads, for 1 more
   Scan: flag inserted ahead of u_pix_ctrl/long_missing_flag$_DFF_PN0_ (6.1 um), after the register driving u_pix_ctrl/commit_request_sync
   Clock: spare_314_flop on clknet_1_0_0_pix_clk_regs leaf clknet_leaf_12_pix_clk_regs with 8 sinks
   Cells used: 35
   Nets changed: 68
   [INFO DRT-0199]   Number of violations = 0.
   Antenna round 1: 0 nets violate
   A1: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10

OpenROAD's fanout count, diodes among the loads, is now 10 in both
revisions. The A1 fill gave the densities of A0 within 0.01 point (Metal3
37.37% and Metal4 42.43%, the rest equal), with TopMetal2 empty.

``make gds-xor`` passed in 1,076 s on 3 threads. The differing areas are
given in the next table, in um2. Every other layer is identical, the
front-end layers, TopVia1, TopMetal1 with its fill, and the boundary
included.

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers

.. table:: Layers that differ between A0 and A1

   ==============  =========  ==============  ==========
   Layer           XOR        Layer           XOR
   ==============  =========  ==============  ==========
   Metal1          3.4        Metal2 fill     3,684.9
   Via1            16.3       Metal3 fill     4,365.7
   Metal2          719.8      Metal4 fill     32,628.1
   Via2            32.7       Metal5 fill     11,816.6
   Metal3          1,722.0
   Via3            8.4
   Metal4          692.2
   Via4            1.9
   Metal5          487.1
   ==============  =========  ==============  ==========

``make spare-map`` gave the same reserve as the first cut, with the flag's
reset and scan enable on their new nets.

::

   SPARE MAP: 320 groups, 1778 cells, 20675.1 um2 (2.06% of 1005092.3 um2), 35 used in A1, 20197.9 um2 (2.01%) left

4 Sign-off of the recut, and a release run cut short
====================================================

The recut's ``signoff run signoff/cdfe_a1.toml --record`` on 6 threads was
stopped by the kernel's out-of-memory killer after 5,519 s. At that time the
machine also ran a first release run (sign-off of A0 and respin of A1 in a
clean clone) and ``signoff run signoff/cdfe.toml --release`` on the closing
build, that is three sign-offs of about 8 GB each, a respin and their DRC
decks on 47 GB. The checks that had finished had all passed, among them
electrical (19 of 19 items, every fanout pin within its limit), frozen (11 of
11), equiv (6 of 6), slack (39 of 39), bench (16 of 16), gatesim (24 of 24),
lvs, routing, antenna, ir, power, sdc, crossings and placement. DRC had not
finished. A second try with ``--release`` in place of ``--record``, started
under a raised out-of-memory score, had passed frozen and grid when the
machine was shut down.

The first release run was a ``make signoff`` in a clean clone at commit
60d413f, brought to commit 895596f before its A1 stages (the commits between
change only flow/respin.tcl and documents). Its A0 stages gave the pass-5
database again: the ECO rounds repaired the same 92 pins on 214 nets and 19
nets in round 2, and the project's own checks passed (spares 2.33% placed and
2.06% final, farthest cell 56.7 um, floorplan check, reset check, scan flush
of all nine chains). Its A1 respin chose the same spares and taps as the
recut of section 3. The machine was shut down at 12:10, when the A0 sign-off
had passed lvs, constrained and sdc, and every build folder was lost with it.
The release run was therefore made again on a new machine (section 5), and
the sign-off of A1 comes from that run alone.

5 The XOR on a bad input
========================

scripts/gds_move_cell.py writes a copy of a GDS with one cell instance of
the top cell moved, here the first standard cell that is neither fill nor
decap, a sg13g2_buf_16, moved 4.8 um east. ``scripts/gds_xor.py`` with the
A0 GDS of the release run (section 6) as A0 and that copy as A1 failed on
the cell's front-end layers, as it should, in 624 s on 3 threads:

::

   GDS MOVE: sg13g2_buf_16 from r0 *1 1941.12,400.68 to r0 *1 1945.92,400.68 in cdfe
     1/0    Activ.drawing                 1177394.787    1177390.820       13.889  ...  no         FAIL
     5/0    GatPoly.drawing                723910.810     723909.633       16.977  ...  no         FAIL
     6/0    Cont.drawing                   167591.994     167591.931        5.570  ...  no         FAIL
     8/0    Metal1.drawing                1231664.672    1231663.553       23.774  ...  yes        differs
   GDS XOR FAIL: 5 of 44 layers differ outside the metal, via and fill layers: 1/0 Activ.drawing, 5/0 GatPoly.drawing, 6/0 Cont.drawing, 14/0 pSD.drawing, 31/0 NWell.drawing (624 s)

The script's exit status was 1. The moved cell's Metal1 and pin shapes are
reported as differing, which the script allows on a metal layer, and the
front-end layers fail it.

6 Release run
=============

Run release-1.0 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=6`` in a clean
clone of commit d375aa8, the release commit, with ``build/`` a link to an
empty folder under /var/cache, on a new machine of 15 cores and 47 GB. It
started at 12:15. The release checks of section 7 ran beside it from 15:01,
so its later times are those of a loaded machine.

.. table:: Stages of run release-1.0

   ==========================================  ===========  ==================
   Stage                                        Ended        Note
   ==========================================  ===========  ==================
   Synthesis, floorplan, placement              12:29
   Clock tree, global route                     12:43        overflow 0
   Detailed route                               13:37        0 violations
   ECO rounds, antenna closure                  14:46        see below
   Fill, final database and GDS                 15:00
   Views and the project's own checks           15:16        all PASS
   A0 sign-off (``--record``)                   17:43        SIGNOFF OPEN
   A1 respin                                    16:26        35 spares, 68 nets
   A1 fill, GDS, views, synthesis               16:53
   A1 sign-off (``--record``)                   18:50        SIGNOFF OPEN
   GDS XOR, spare map                           18:54        both PASS
   ==========================================  ===========  ==================

The A0 stages gave the database of run pass-5 again. The ECO repaired the same
pins in the same rounds, and the project's own checks, the clock report
included, printed the figures of pass-5.

::

   Round 1: 92 pins over their limits on wires 1.3 times nominal, setup 0.688, hold -0.060
   Round 1: nets rerouted by the ECO: 214
   Round 2: 9 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.065
   Round 2: nets rerouted by the ECO: 19
   Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.080
   FLOORPLAN CHECK PASS: /work/release/build/flow/placed.odb
   FLOORPLAN CHECK PASS: /work/release/build/flow/final.odb
   PASS  spare area             20675 um2, 2.06% of 1005092 um2 of standard cells with the spares, 2% o[r more]
   PASS  spare reach            every one of 64775 placed cells within 60 um, farthest 56.7 um
   PASS  scan chains            lengths 743 743 743 743 744 740 745 737 258, 0 flops on no chain
   RESET CHECK PASS
   CLOCK REPORT PASS: 85 spare flops, each on an ungated leaf of at most 8 sinks
   SCAN FLUSH PASS

The A0 sign-off passed 28 checks and left DRC open on TM2.c alone, under its
'tool:' row, in 8,822 s. Its figures equal those of pass-5 in every digit
that runs/signoff.csv holds, so the record left that file unchanged.

::

   OPEN  drc          3 of 4 items passed, 8822 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe [open: tool: ...]
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdfe (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of revision A0, run release-1.0

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup, func, slow               +0.480 ns (0.47962)
   Hold, fast                      +0.070 ns (0.070085)
   Power, workload                 104.8 mW
   Static IR drop                  0.086% of VDD (1.03 mV), 0.071% of VSS
   Wire                            3.06 m, 0 router violations
   Standard cells, final           1,005,092 um2, 64,775 placed cells
   pix_clk insertion, slow         2.479 ns mean
   apb_pclk insertion, slow        1.561 ns mean
   Clock skew, pix_clk, slow       0.621 ns over every register
   Port registers, skew            0.217 ns (pix_clk), 0.178 ns (apb_pclk)
   Clock-pin slew, typical         81 ps at worst
   Synthesized cells               50,723, synthesis buffers included
   ==============================  ===========================================

The A1 stages cut the same A1 as the recut of section 3: the respin chose
the same 35 spares and taps, changed the same 68 nets and routed them to 0
violations, with no net over the antenna ratio. The A1 fill gave the A0
densities within 0.01 point, and the reset check and the scan flush passed,
with chain 5 one flop longer (741), which holds the new flag.

::

   Tap status_reset   net12866, 7 loads, for 1 more
   Tap scan_enable    net15558, 5 loads, for 1 more
   Cells used: 35
   Nets changed: 68
   [INFO DRT-0199]   Number of violations = 0.
   Antenna round 1: 0 nets violate
   A1: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10
   chain 5  length  741  PASS
   SCAN FLUSH PASS

``make a1-signoff`` (``signoff run signoff/cdfe_a1.toml -j 6 --record``)
passed 29 checks and left DRC open on TM2.c alone, under A1's own 'tool:'
row, in 6,971 s. It proved the A1 final netlist equal to its synthesized netlist
(``equiv``, 6 of 6) and matched it to the patched RTL (``rtl``, 7 of 7, by
proof at 20,756 of 20,772 compare points and over random cycles at the other
16), found placement, base layers, clock tree, pins, pin order, outline, ports,
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged from A0 (``frozen``, 11
of 11, with no cell added, removed, resized or moved), and found every pin
within its slew, capacitance and fanout limits (``electrical``, 19 of 19).
The bench ran 16 of 16 on the patched RTL and gatesim 24 of 24 on both
netlists.

::

   PASS  bench        16 of 16 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  frozen       11 of 11 items passed, 602 s
   PASS  electrical   19 of 19 items passed, 608 s
   PASS  slack        39 of 39 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 5263 s
   OPEN  drc          3 of 4 items passed, 6971 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe [open: tool: ...]
   SIGNOFF OPEN cdfe_a1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures of revision A1, run release-1.0

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup, func, slow               +0.479 ns (0.479013)
   Hold, fast                      +0.067 ns (0.066785)
   Power, workload                 104.8 mW
   Static IR drop                  0.086% of VDD (1.03 mV), 0.071% of VSS
   Wire                            3.06 m (3,063,136 um)
   Synthesized cells               50,691, synthesis buffers included
   Cells added, removed, resized,  0, 0, 0, 0
   moved
   ==============================  ===========================================

The record wrote A1's figures to runs/signoff.csv, where setup, hold and wire
length changed in their last digits from the first cut's.

``make gds-xor`` then passed on 8 threads in 220 s, with the differing areas
of the recut in section 3, and ``make spare-map`` wrote the CDFE spare cell
map again, unchanged.

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers
   SPARE MAP: 320 groups, 1778 cells, 20675.1 um2 (2.06% of 1005092.3 um2), 35 used in A1, 20197.9 um2 (2.01%) left

7 Release checks
================

``signoff run signoff/cdfe.toml --release -j 4 --out
build/signoff/release_cdfe`` ran in the release run's checkout from 15:01,
once the A0 GDS was written, and ``signoff run signoff/cdfe_a1.toml
--release -j 4 --out build/signoff/release_cdfe_a1`` from 16:55, once the
A1 views were written. Each ran under a raised out-of-memory score, so that
the kernel would stop it before the sign-offs of ``make signoff``. At a
release nothing may stay open, so the TM2.c row of signoff/pending counts
as a failure.

Revision A0 failed on DRC alone, on TM2.c, and passed 29 checks, among them
``record``, which found the run's 22 figures within 2% of runs/signoff.csv.
Its DRC ran the kit's main deck with density, and not the extra rules, which
the tool leaves out of a release over 10,000 cells.

::

   FAIL  drc          3 of 4 items passed, 5963 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL cdfe (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Revision A1 failed on the same TM2.c marker alone and passed 30 checks, the
A1 cell goals, ``frozen`` (11 of 11 items, each with 0 changes) and
``record`` (22 of 22 figures within 2% of the first cut's A1 row in
runs/signoff.csv) among them.

::

   PASS  frozen       11 of 11 items passed, 744 s
   PASS  electrical   19 of 19 items passed, 507 s
   FAIL  drc          3 of 4 items passed, 5732 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1946.70, 389.34) in cdfe [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL cdfe_a1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

8 Before and after
==================

The next table compares the first cut of A1 on the pass-5 database (Closing
run of revision A0, section 8) with the recut of this run.

.. table:: First cut and recut of A1

   ========================================  ========================  ========================
   Figure                                    First cut (pass-5 A1)     Recut (release-1.0 A1)
   ========================================  ========================  ========================
   Respin commit                             2b96354                   d375aa8 (respin.tcl of
                                                                       895596f)
   Spares used, nets changed                 35, 68                    35, 68
   Flag's reset taken from                   place12865/X, 8 to 9      net12866, 7 to 8 loads
                                             loads
   Flag's scan enable taken from             net15549, 8 to 9 loads    net15558, 5 to 6 loads
   Fanout over the limit, OpenROAD's count   12 (A0: 10)               10 (A0: 10)
   with diodes
   Electrical, sign-off                      FAIL, 13 of 19 items      PASS, 19 of 19 items
   Frozen, sign-off                          10 of 10 items            11 of 11 items
   Setup, slow                               +0.481 ns                 +0.479 ns
   Hold, fast                                +0.067 ns                 +0.067 ns
   Layers that differ in the XOR             13 of 44                  13 of 44, the same
   Sign-off verdict                          FAIL, 28 passed           OPEN, 29 passed
   ========================================  ========================  ========================

9 Not checked
=============

- The TopMetal2 density rule stays open in both revisions, because the block
  leaves TopMetal2 to the die. It was tried again with signoff 1.6d in this
  run and failed as before. The fill script's densities and the empty
  TopMetal2 stand in for it, so neither revision is SIGNOFF PASS, and both
  release checks fail on it.
- The recut on the closing build (section 3) was not signed off there, since
  its sign-off was stopped by the out-of-memory killer; its database was the
  same cut as the release run's A1, whose sign-off stands for it.
- The release checks and the XOR of section 6 ran beside ``make signoff``, so
  their times and those of the A1 sign-off are those of a loaded machine.
