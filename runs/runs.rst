.. ============================================================================
.. runs.rst      Table of the CDFE implementation runs
.. ============================================================================

==========
CDFE runs
==========

Each run that decided something is listed in the next table, with the title
of its run record and a note on the run.
Slack is at the slow corner for setup and at the fast corner for hold, with
ideal clocks before the clock tree. Area is the placed standard-cell area,
spares included, before timing repair. A dash marks a figure that the stage
reached does not give.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 10 14 8 8 8 12 6 12 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - 6d9d6bb
     - placement
     - +0.571
     - 0
     - -0.495
     - \-
     - \-
     - 875,704
     - First synthesis and placement of the full CDFE, at gain width 12
   * - fences
     - 6d9d6bb
     - placement
     - -0.315
     - -1.121
     - -0.466
     - \-
     - \-
     - \-
     - Lane column fences tried at placement. The fences were rejected.
   * - trial-2
     - f24aa5d
     - placement
     - +0.374
     - 0
     - -0.480
     - \-
     - \-
     - 880,392
     - First synthesis and placement of the full CDFE, at gain width 10
   * - pass-1 tree
     - f24aa5d
     - clock tree
     - +0.076
     - 0
     - +0.050
     - \-
     - \-
     - \-
     - Clock tree and routing of the trial netlist
   * - pass-1 route
     - f24aa5d
     - detailed route, stopped
     - -0.015
     - -0.024
     - -0.207
     - 0
     - 9,027
     - \-
     - Clock tree and routing of the trial netlist, with global-route timing
   * - pass-2 A
     - 5aeabc9
     - global route, failed
     - +0.008
     - 0
     - +0.079
     - 75
     - \-
     - \-
     - Channels, west ports and the routed block. APB pins over the macros and APB logic in the channels.
   * - pass-2 B
     - 5aeabc9
     - global route, failed
     - \-
     - \-
     - \-
     - 39
     - \-
     - \-
     - Channels, west ports and the routed block. APB port buffers fixed east of the stack.
   * - pass-2
     - e4c2947
     - GDS
     - -2.329
     - -11.28
     - -0.027
     - 0
     - 0
     - 881,677
     - Channels, west ports and the routed block. APB pins at the channel heights, with sign-off figures.
   * - pass-3 A
     - 75f1c65
     - global route, failed
     - +0.212
     - 0
     - +0.077
     - after hold repair
     - \-
     - 885,019
     - Read multiplexer, clock leaves and the ECO reroute. Capture clock leaves across the west stack.
   * - pass-3
     - 5b101d3
     - GDS, ECO
     - +0.638
     - 0
     - +0.079
     - 0
     - 0
     - 885,019
     - Read multiplexer, clock leaves and the ECO reroute. Split clock gates and the ECO reroute, extracted at nominal after the ECO.
   * - pass-4
     - 0a3ee47
     - GDS, ECO rounds, antenna closure
     - +0.626
     - 0
     - +0.082
     - 0
     - 0
     - 885,019
     - ECO rounds, make signoff from a clean checkout, A1 antenna. Clean make signoff with a routed database identical to pass 3, extracted at nominal after the ECO.
   * - decap-trial
     - 0176d27
     - GDS of pass 4 with decaps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 885,019
     - Closing run of revision A0. Decaps in place of clear fill cells on the pass-4 layout, and DRC found TM2.c alone.
   * - pass-5
     - 2b96354
     - GDS, ECO rounds, antenna closure, sign-off
     - +0.690
     - 0
     - +0.080
     - 0
     - 0
     - 888,178
     - Closing run of revision A0. A0 built from a clean checkout, extracted at nominal after the ECO.
   * - pass-5 A1
     - 2b96354
     - respin, GDS, sign-off
     - +0.481
     - 0
     - +0.067
     - 0
     - 0
     - 888,178
     - Closing run of revision A0. A1 on 35 spares of the pass-5 database, metal-only, with one fanout pin over its limit.
   * - pass-5 A1 recut
     - 895596f
     - respin, GDS, XOR
     - +0.690
     - 0
     - +0.079
     - 0
     - 0
     - 888,178
     - Revision A1 recut and release 1.0. A1 cut again on the pass-5 database with each new load on a copy with room; its sign-off was stopped by the out-of-memory killer.
   * - release-1.0
     - d375aa8
     - GDS, ECO rounds, antenna closure, sign-off
     - +0.690
     - 0
     - +0.080
     - 0
     - 0
     - 888,178
     - Revision A1 recut and release 1.0. A0 from a clean checkout of the release commit, the database of pass-5 again; SIGNOFF OPEN on TM2.c.
   * - release-1.0 A1
     - d375aa8
     - respin, GDS, sign-off, XOR
     - +0.690
     - 0
     - +0.079
     - 0
     - 0
     - 888,178
     - Revision A1 recut and release 1.0. A1 in the same make signoff, from the release run's A0; SIGNOFF OPEN on TM2.c, GDS XOR PASS.
   * - release-1.1
     - 6f3ac71
     - GDS, ECO rounds, antenna closure, sign-off
     - +0.690
     - 0
     - +0.080
     - 0
     - 0
     - 888,178
     - Release 1.1 under the corrected block limits. A0 from a clean checkout, the figures of release 1.0; SIGNOFF PASS, 29 checks; --release SIGNOFF PASS, 30.
   * - release-1.1 A1
     - 6f3ac71
     - respin, GDS, sign-off, XOR
     - +0.690
     - 0
     - +0.079
     - 0
     - 0
     - 888,178
     - Release 1.1 under the corrected block limits. A1 in the same run, the figures of release 1.0; SIGNOFF PASS, 30 checks; --release SIGNOFF PASS, 31; GDS XOR PASS.
   * - a0-rebuild
     - fd0e953
     - GDS, ECO rounds, antenna closure, views, sign-off
     - +0.690
     - 0
     - +0.080
     - 0
     - 0
     - 888,178
     - Revision B0, first pass. A0 built again from its release sources in an empty build folder, as in the first B0 session at 9d077bf; SIGNOFF PASS, 30 checks, record 22 of 22, and A1 cut from it SIGNOFF PASS, 31; A0's power in both windows at bc83980.
   * - b0-1
     - 29ce3c3
     - GDS, ECO rounds, antenna closure, views, sign-off
     - +0.608
     - 0
     - +0.062
     - 0
     - 0
     - \-
     - Revision B0, first pass. B0 with its tree at 200 um between buffers; SIGNOFF FAIL on five clock roots over the fanout limit and on record (no B0 row yet); 97.30 mW in the coef window.
   * - b0-2
     - 0f77988
     - global route
     - +0.244
     - 0
     - +0.096
     - 0
     - \-
     - \-
     - Revision B0, first pass. B0 with 100 um between buffers again; not taken further on its machine.
   * - b0-3
     - fd0e953
     - GDS, ECO rounds, antenna closure, views, sign-off
     - +0.570
     - 0
     - +0.075
     - 0
     - 0
     - 888,323
     - Revision B0, first pass. B0 of commit 0f77988's sources from an empty build folder; sign-off setup +0.231 ns, hold +0.062 ns, 98.38 mW in the coef window, 56.49 mW in the workload run; SIGNOFF FAIL on two stale pending rows alone with B0's figures recorded, then SIGNOFF PASS, 31 checks, at 09a9954.
   * - b0-4
     - 113fded
     - GDS, ECO rounds, antenna closure, views, sign-off
     - +0.699
     - 0
     - +0.053
     - 0
     - 0
     - 888,323
     - Revision B0, closure. B0 with the clock-tree stage's port, useful-skew and slow-driver steps, on b0-3's placement; clock-tree stage setup +0.573 ns; sign-off setup +0.484 ns, hold +0.068 ns, 98.49 mW in the coef window under the locked 108.7 mW, 56.60 mW in the workload run; SIGNOFF PASS, 31 checks, with ``--record`` at 569a0bf.
   * - release-1.2
     - 3e39ba6
     - A0 and B0 from the RTL, A1 respin, views, sign-off, XOR
     - +0.690
     - 0
     - +0.080
     - 0
     - 0
     - 888,178
     - Release 1.2 of revisions A0, A1 and B0. One ``make signoff`` from an empty build folder; A0 and B0 final databases equal byte for byte to those of A0's rebuild at fd0e953 and of b0-4 (B0's ECO setup +0.699, hold +0.053, area 888,323); ``--release`` SIGNOFF PASS for A0 (30 checks), A1 (31) and B0 (32) on that build; each revision's DRC with the kit's extra rules PASS on the same build; GDS XOR PASS, spare map unchanged; 3 h 59 min.
   * - mends-1
     - cf02ddc, 5d36b2c, 400438f
     - A0 and B0 from the mended RTL, A1 respin, views, sign-off, XOR
     - +0.766
     - 0
     - +0.075
     - 0
     - 0
     - 892,944
     - RTL mends: new layouts of revisions A0, A1 and B0. Outline frozen at 202 rows after a first build came out one row taller; A0 ``--record`` SIGNOFF PASS, 29 checks (setup +0.554, hold +0.066, 104.98 mW); A1 SIGNOFF FAIL on ``equiv`` and ``rtl`` (one register), second cut with a ``select_coef`` mux passes ``equiv`` and ``rtl``; B0 routed without the repair after global routing (RSZ-3009), ``electrical`` fails on 24 pins; GDS XOR PASS.
   * - mends-2
     - 39d2c24, 41ad773
     - B0 routed again from its clock tree, A1 signed off on its second cut, ``--release`` of A0, A1 and B0
     - +0.464
     - 0
     - +0.071
     - 0
     - 0
     - 892,812
     - RTL mends: new layouts of revisions A0, A1 and B0, sections 9 to 12. B0 with design repair on its global routes: ECO from 107 misses to 0 in one round; B0 ``--release`` SIGNOFF PASS, 32 checks (setup +0.240, hold +0.049, 97.80 mW); A1 ``--record`` SIGNOFF PASS, 30 checks, and ``--release`` 31; A0 ``--release`` SIGNOFF PASS, 30 checks. Slack is B0's after its ECO stage, area B0's placed area.
