.. ============================================================================
.. release_1_1.rst      Release 1.1 run of both revisions
.. ============================================================================

============================================
Release 1.1 under the corrected block limits
============================================

1 Cause
=======

Release 1.0 left both revisions SIGNOFF OPEN on one DRC item, the kit's TM2.c
rule (global TopMetal2 density of 25% or more). The locked limits of that
release asked for the kit's density decks, which hold a whole filled chip,
while TopMetal2 belongs to the die and the block leaves it empty. The locked
limits no longer ask for those decks, so both TM2.c rows left
signoff/pending, which is now empty. The block's own fill check stays as it
was, and the specification's density section (section 14) now sets its
targets. No layout input changed.

The bench gained one case between the two releases. The handshake run cuts a
coefficient write's request after one ``pix_clk`` edge also in blanking, where
the write would be granted at once (CDFE verification, section 3).

Before the release run, ``signoff run signoff/cdfe.toml --only drc`` ran with
the new limits on the A0 GDS of run release-1.0, on 4 threads.

::

   PASS  drc          3 of 3 items passed, 5175 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

2 A first try, cut off
======================

A first try at the release run was made in a clean clone of commit 478080e,
with ``build/`` a link to an empty folder under /var/cache, on 15 cores and
47 GB. ``make final views FLOW_CORES=8`` built the A0 layout and views from
22:43, and the clone was brought to commit 3bd0997 while detailed routing
ran; the commits between change only tb/cdfe_tb.sv and documents, none of
them an input of a layout stage. ``make a1-final a1-views a1-synth`` then
built A1, and ``make signoff FLOW_CORES=8 SIGNOFF_CORES=7`` (``--record``)
found every layout stage built and started both sign-offs at 02:31. The
machine was shut down at about 04:25, while DRC ran in both sign-offs, and
every build folder and log was lost with it, so no verdict of that try
stands.

.. table:: Stages of the first try

   ==========================================  ===========  ==================
   Stage                                        Ended        Note
   ==========================================  ===========  ==================
   Synthesis, floorplan                         22:45
   Placement                                    22:56
   Clock tree                                   23:00
   Global route                                 23:19        overflow 0
   Detailed route                               00:14        0 violations
   ECO rounds, antenna closure                  01:13        as release 1.0
   Fill, final database and GDS                 01:28
   A0 views                                     01:35
   A1 respin                                    02:11        35 spares, 68 nets
   A1 fill, GDS, views, synthesis               02:31
   ==========================================  ===========  ==================

While the build folders were still there, the A0 final database of this try
was compared byte for byte with that of run release-1.0, and so was the A1
final database; both were identical. The GDS files of each revision differed
only in the dates of their library and structure headers: a record-by-record
comparison with those dates left out found no other difference. The fill
check gave the densities of release 1.0 in both revisions, and the respin
chose the same 35 spares and taps. By 04:08 every check of both sign-offs
but DRC had passed, the lock included; these results were not kept.

3 Release bars in the record runs, refused
==========================================

On a new machine of 15 cores and 47 GB, commit 482abc2 let ``make signoff``
pass ``SIGNOFF_FLAGS="--record --release"`` to both sign-offs, so that the
recorded runs would also be the release checks. A clean clone of that commit,
with ``build/`` a link to an empty folder under /var/cache, ran ``make
signoff FLOW_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS="--record --release"``
from 04:21. It built A0 and A1 and ran the project's checks, but the
sign-off command refused both sign-offs at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   A0 sign-off exit 2, A1 make a1-signoff exit 2

A release compares its figures with runs/signoff.csv, so it cannot also write
them. Commit 24fa869 takes the flag out again, so the tree of that commit is
the tree of 3bd0997. The flag's value also held a space, which left
``--release`` in the overrides line of every stage key, so a ``make signoff``
without it would have built every stage again in that folder.

.. table:: Stages of the make of commit 482abc2

   ==========================================  ===========  ==================
   Stage                                        Ended        Note
   ==========================================  ===========  ==================
   Synthesis, floorplan                         04:22
   Placement                                    04:27
   Clock tree                                   04:28
   Global route                                 04:34        overflow 0
   Detailed route                               05:00        0 violations
   ECO rounds, antenna closure                  05:27        as release 1.0
   Fill, final database and GDS                 05:33
   A0 views, the project's checks               05:41        all PASS
   A1 respin                                    06:01        35 spares, 68 nets
   A1 fill, GDS, views, synthesis, checks       06:14        all PASS
   ==========================================  ===========  ==================

The ECO repaired the same pins in the same rounds as in release 1.0, the fill
check gave the same densities, and the respin chose the same 35 spares and
taps.

::

   Round 1: 92 pins over their limits on wires 1.3 times nominal, setup 0.688, hold -0.060
   Round 1: nets rerouted by the ECO: 214
   Round 2: 9 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.065
   Round 2: nets rerouted by the ECO: 19
   Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.080
   metal_fill: layer        before     fill    after    min    max     boxes
   metal_fill: Activ        38.84%    1.05%   39.89%  35.0%  55.0%      5888
   metal_fill: GatPoly      23.88%    0.03%   23.91%  15.0% 100.0%       840
   metal_fill: Metal1       40.70%    1.36%   42.06%  35.0%  60.0%     12711
   metal_fill: Metal2       20.28%   17.46%   37.74%  35.0%  60.0%    211565
   metal_fill: Metal3       23.98%   13.40%   37.38%  35.0%  60.0%    207811
   metal_fill: Metal4       28.56%   13.88%   42.44%  35.0%  60.0%    130887
   metal_fill: Metal5       31.66%   10.96%   42.62%  35.0%  60.0%    138166
   metal_fill: TopMetal1    30.98%    0.50%   31.47%  25.0%  70.0%       306
   metal_fill: TopMetal2     0.00%    0.00%    0.00%  25.0%  70.0%         0
   Cells used: 35
   Nets changed: 68
   [INFO DRT-0199]   Number of violations = 0.
   Antenna round 1: 0 nets violate
   A1: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10

This build served the release checks of section 7: its clone was moved to
commit 3bd0997 once the make had ended, at 06:14, which changes only
Makefile, flow/flow.mk and flow/respin.mk, none of them named by the sign-off
configurations.

4 Release run
=============

Run release-1.1 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=7`` in a clean
clone on the machine of section 3, with ``build/`` a link to an empty folder
under /var/cache. It started at 05:48 at commit 3bd0997, beside the make of
section 3 and later the release checks of section 7, so its times are those
of a loaded machine.

Its A0 fill hung. The fill check of that commit filled the layers in a pool
of processes forked from KLayout. Metal1 to Metal5 reported their fill, and
then the parent waited from 07:08 on workers that sat on the pool's queue
(their stacks, read with gdb, in a semaphore wait of ``_multiprocessing``,
the parent in ``wait4``) and did not end on SIGTERM. The fill was stopped at
07:33, and make failed on ``final.gds``. Commit 6f3ac71 fills the layers one
job after another in the KLayout process, as the script already did on one
thread. On the GDS of section 3 before fill, that script wrote a GDS equal
record for record, dates left out, to the one the forked pool had written, in
191 s. 6f3ac71 is the release commit: its tree is that of 3bd0997 but for
scripts/metal_fill.py.

The clone was moved to 6f3ac71, and ``make signoff FLOW_CORES=8
SIGNOFF_CORES=7`` started again at 08:36 in the same build folder. The stages
before the fill were not run again, since their inputs had not changed; the
fill's key had changed, so the final stage, the A0 views, the A1 respin and
every later stage ran again.

.. table:: Stages of run release-1.1

   ==========================================  ===========  ==================
   Stage                                        Ended        Note
   ==========================================  ===========  ==================
   Synthesis, floorplan                         05:49
   Placement                                    05:57
   Clock tree                                   05:59
   Global route                                 06:06        overflow 0
   Detailed route                               06:32        0 violations
   ECO rounds, antenna closure                  07:01        as release 1.0
   Fill at 3bd0997                              stopped      hung, see above
   Fill, final database and GDS at 6f3ac71      08:43
   A0 views, the project's checks               08:50        all PASS
   A0 sign-off (``--record``)                   09:44        SIGNOFF PASS
   A1 respin                                    09:06        35 spares, 68 nets
   A1 fill, GDS, views, synthesis, checks       09:17        all PASS
   A1 sign-off (``--record``)                   10:03        SIGNOFF PASS
   GDS XOR, spare map                           10:08        both PASS
   ==========================================  ===========  ==================

The ECO repaired the same pins in the same rounds as in release 1.0 and
section 3, and the project's checks passed with the figures of release 1.0.

::

   Round 1: 92 pins over their limits on wires 1.3 times nominal, setup 0.688, hold -0.060
   Round 2: 9 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.065
   Round 3: 0 pins over their limits on wires 1.3 times nominal, setup 0.690, hold 0.080
   FLOORPLAN CHECK PASS: /work/rel11b/build/flow/placed.odb
   PASS  spare area             20675 um2, 2.06% of 1005092 um2 of standard cells with the spares, 2% or more wanted
   PASS  spare reach            every one of 64775 placed cells within 60 um, farthest 56.7 um
   FLOORPLAN CHECK PASS: /work/rel11b/build/flow/final.odb
   RESET CHECK PASS
   CLOCK REPORT PASS: 85 spare flops, each on an ungated leaf of at most 8 sinks
   SCAN FLUSH PASS

The A0 GDS of this run and that of section 3 are equal record for record,
with the dates of the library and structure headers left out (a one-off
comparison script, which reports the A0 and A1 GDS of section 3 as
different). The two A0 final databases differ in 78 bytes. Their DEF files
differ on three lines, the nets ``eco_wire_2_0_net``, ``eco_wire_2_3_net``
and ``eco_wire_2_4_net``, each of which lists its two loads, the ``A_ADDR``
pins of the two delay SRAMs of bank 1, in the other order. With the loads of
each net sorted, the DEF files are equal. The layout, the cells and the
connections are therefore the same, and the release checks of section 7
judged this layout.

5 Sign-off of A0
================

The A0 sign-off (``signoff run signoff/cdfe.toml -j 7 --record``) is SIGNOFF
PASS: 29 checks passed, in 2,581 s. Its DRC ran the kit's main deck and the
extra rules. Its 20 figures equal those of release 1.0 in every digit that
runs/signoff.csv holds, so the record left that file unchanged.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 82 s
   PASS  gatesim      20 of 20 items passed, 1480 s
   PASS  rtl          7 of 7 items passed, 1531 s
           note: not a full proof: 10 of 20826 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 7 more)
   PASS  mutants      2 of 2 items passed, 1749 s
   PASS  drc          3 of 3 items passed, 2581 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of revision A0, run release-1.1

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup, func, slow               +0.480 ns (0.47962)
   Hold, fast                      +0.070 ns (0.070085)
   Power, workload                 104.8 mW (104.76)
   Wire                            3.06 m (3.0579e+06 um)
   Standard cells, final           1,005,092 um2, 64,775 placed cells
   Synthesized cells               50,723, synthesis buffers included
   Timed endpoints                 28,938, 2,478 of them under 10 exceptions
   Latency, ADC port to output     20 cycles, spread 0
   Rows                            264 cycles per exposure row
   ==============================  ===========================================

6 Sign-off of A1, XOR and spare map
===================================

The respin chose the same 35 spares and taps as release 1.0 and section 3.
The A1 sign-off (``signoff run signoff/cdfe_a1.toml -j 7 --record``) is
SIGNOFF PASS: 30 checks passed, in 2,737 s. Its figures equal release 1.0's
A1 row, so runs/signoff.csv is unchanged.

::

   Cells used: 35
   Nets changed: 68
   [INFO DRT-0199]   Number of violations = 0.
   A1: setup WNS 0.690 ns TNS 0.000 ns, hold WNS 0.079 ns, violations slew 0 capacitance 0 fanout 10
   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  frozen       11 of 11 items passed, 189 s
   PASS  rtl          7 of 7 items passed, 1680 s
           note: not a full proof: 10 of 20838 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 7 more)
   PASS  gatesim      24 of 24 items passed, 1730 s
   PASS  mutants      2 of 2 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 2737 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cdfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.479 ns (0.47901), hold +0.067 ns (0.066785), 104.8 mW,
3.06 m of wire, 50,691 synthesized cells. ``make gds-xor`` and ``make
spare-map`` then passed, and doc/spare_map.rst came out unchanged.

::

   GDS XOR PASS: 44 layers compared, 13 differ, all on metal, via and fill layers
   SPARE MAP: 320 groups, 1778 cells, 20675.1 um2 (2.06% of 1005092.3 um2), 35 used in A1, 20197.9 um2 (2.01%) left


7 Release checks
================

``signoff run signoff/cdfe.toml --release -j 4 --out
build/signoff/release_cdfe`` ran in the clone of section 3, moved to commit
3bd0997, from 06:14, and ``signoff run signoff/cdfe_a1.toml --release -j 4
--out build/signoff/release_cdfe_a1`` from 06:15. Both ran under a raised
out-of-memory score and at a lower priority, beside the first stages of the
release run of section 4. At a release nothing may be open, the extra benches
do not count, and ``record`` compares the run's figures with
runs/signoff.csv, here the file of release 1.0.

Revision A0 is SIGNOFF PASS at the release bars: 30 checks passed, in
2,798 s. Its DRC ran the kit's main deck, and not the extra rules, which the
command leaves out of a release of over 10,000 cells. ``record`` found the
run's 22 figures within 2% of those of release 1.0.

::

   PASS  rtl          7 of 7 items passed, 2355 s
           note: not a full proof: 10 of 20826 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 7 more)
   PASS  drc          3 of 3 items passed, 2551 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      20 of 20 items passed, 2639 s
   PASS  mutants      2 of 2 items passed, 2793 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision A1 is SIGNOFF PASS at the release bars: 31 checks passed, in
2,897 s, with ``frozen`` (11 of 11 items), the A1 cell goals (8 of 8) and
``record`` (22 of 22 figures within 2% of release 1.0's A1 row) among them.

::

   PASS  frozen       11 of 11 items passed, 594 s
   PASS  electrical   19 of 19 items passed, 1082 s
   PASS  slack        39 of 39 items passed, 1083 s
   PASS  bench        16 of 16 items passed, 2465 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  rtl          7 of 7 items passed, 2660 s
           note: not a full proof: 10 of 20838 compare points rest on 20000 random cycles (u_estimator.clip_sum[10], u_estimator.clip_sum[11], u_estimator.clip_sum[12] and 7 more)
   PASS  gatesim      24 of 24 items passed, 2773 s
   PASS  mutants      2 of 2 items passed, 2891 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cdfe_a1: 31 passed; not applicable: rebuilt, levels, faults

Both kept the five survivors of release 1.0 (CDFE verification, section 3).

8 Not checked
=============

- The ``--release`` checks ran on the build of section 3, not on the
  release run's own build. Section 4 gives why that build stands for the
  same layout; no ``--release`` run was made on the release run's build.
- At a release of over 10,000 cells the command leaves out the kit's extra
  DRC rules; the ``--record`` runs of sections 5 and 6 ran them.
- ``rtl`` left 10 compare points of each revision, bits [6] to [15] of
  ``u_estimator.clip_sum``, to random cycles (CDFE verification, section 9).
- The five mutant survivors of release 1.0 survived in all four runs.
- The cause of the hang in the forked fill pool was read from the process
  stacks only; the pool is no longer used, and no run of the old script was
  made again to see how often it hangs.
