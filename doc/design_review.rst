.. ============================================================================
.. design_review.rst      Review findings against the plan
.. ============================================================================

==================
CDFE design review
==================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The next table gives each finding that held, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 100 um spare lattice leaves the SRAM channels' registers up to 700 um from a spare group.
     - serious
     - Sites come from the placed footprint: a staggered lattice with every point within 56.5 um of a site and a line along each channel, 333 sites, with the flops that the 2% budget leaves (30).
     - spare rule of scripts/check_floorplan.tcl on the placed database, shown to fail with one group removed
   * - R2
     - Delaying the SRAM clock raises the macros' input hold need to 1.2 ns at slow.
     - serious
     - SRAM clocks are advanced about 0.4 ns against their registers.
     - Run release-1.0 built the database of run pass-5 again. ``make clock-report`` on its final database puts every SRAM clock 0.389 to 0.428 ns ahead of its registers at slow (Closing run of revision A0, section 7, and the same figures in Revision A1 recut and release 1.0, section 6). The sign-off meets hold at every corner on extracted wires, SRAM inputs included, with the worst +0.070 ns at fast (Revision A1 recut and release 1.0, section 6).
   * - R3
     - Stage 6 loaded one cycle late, row edges took OB or next-row neighbours, and gated stages froze in blanking.
     - serious
     - 20-cycle stage map, mirrored neighbours, each stage gated on its own valid bit.
     - bench edges; every run checks the latency of every beat
   * - R4
     - An APB write granted on an OB beat displaced a prefetch read.
     - serious
     - Accesses use only edges without a prefetch read, with lead L = 1.
     - bench coef
   * - R5
     - An APB reset or a stopped pix_clk left the handshake out of step and wrote 0 to address 0.
     - serious
     - Held data without reset, action on the rising request, blocked after a timeout until the acknowledge or a pixel reset.
     - bench handshake
   * - R6
     - A one-sided reset returned the shadows to defaults while APB still read the committed values.
     - serious
     - Staging and commit registers; stale shadows reload at the next frame start; PSLVERR on a commit while one is pending.
     - bench resets, bench config
   * - R7
     - The A1 clamp had no single site and too little slack.
     - serious
     - One clamp between the mean and broadcast registers, six full spare sites beside the mean register.
     - The A1 respin of run release-1.0 on the routed A0 database uses 35 spares, changes 68 nets and routes them with 0 violations. 27 of the clamp's 28 cells are at the six mean sites and one is at lattice site 144 (CDFE spare cell map, section 2). The A1 sign-off meets setup at +0.479 ns and hold at +0.067 ns (Revision A1 recut and release 1.0, section 6).
   * - R8
     - The A1 flop would load a full clock leaf to 9 sinks.
     - serious
     - Spare flops are clocked from ungated leaves in A0, counted within the 8.
     - In run release-1.0 the clock report finds all 85 spare flops of A0 on ungated leaves of at most 8 sinks. The respin puts the A1 flag on spare_314_flop, whose leaf clknet_leaf_12_pix_clk_regs has 8 sinks with it, and the A1 sign-off finds the clock tree unchanged and every pin within its fanout limit (electrical, 19 of 19 items). The figures are in Revision A1 recut and release 1.0, sections 3 and 6.
   * - R9
     - The row noise removed the dark pedestal a second time.
     - serious
     - The estimate is measured against a per-exposure reference.
     - bench black
   * - R10
     - A frame-start slot counter paired the last short row of a frame with an overwritten bank.
     - serious
     - Free-running bank toggle with row tags.
     - bench banks
   * - R11
     - The reserved A1 status bit's read path would be optimised away.
     - minor
     - Its read select and clear strobe are kept as nets.
     - respin dry run on pass 1: every net reached, and the read path proved exhaustively
   * - R12
     - A coefficient write between a row's long and short reads corrects the two exposures differently.
     - minor
     - The interface specification states the outcome and that coefficients are written in vertical blanking.
     - interface specification, section 7.2
   * - R13
     - The SRAM access time was understated.
     - minor
     - 5.57 ns at slow; A_DOUT is registered with no logic.
     - placed setup report on the SRAM outputs
   * - R14
     - With blanking after a frame, the last short row read the bank that the next long row would write and lost its merge.
     - serious
     - A short row selects the bank whose tag matches its own.
     - bench banks
   * - R15
     - With overlapping frames, new settings reached the last short rows of the frame before.
     - serious
     - Long and short shadow sets load at their own frame starts, and settings travel with the row.
     - bench config
   * - R16
     - An APB reset during a waiting coefficient access let the next access complete with the old one's acknowledge.
     - serious
     - A flush handshake after either reset, before any new access.
     - bench handshake
   * - R17
     - The power goal was set on the workload run, which leaves COEF_EN clear while A0 reads all four coefficient macros on every active beat (about 26 mW that no output uses), so gating those reads alone would meet it with nothing saved in use.
     - serious
     - B0's power is judged in the coef run's full-rate window with COEF_EN set, from ``coef_power_from_ns`` to ``coef_power_to_ns``, and the goal is a tenth below A0's figure in that window. The workload figure is given beside it for both revisions.
     - A0 measured in both windows on the rebuilt release layout, 104.77 mW (workload) and 120.78 mW (coef), by part, unit and clock kind (Revision B0, first pass, section 1); B0's sign-off in the locked coef window and its workload figure (same record, section 5).
   * - R18
     - Most of the listed levers were already in A0 (gated stages, area mapping, clustered leaves, a Metal5 trunk), a trunk above Metal5 is not allowed, and no lever had an estimate.
     - serious
     - The budget is built lever by lever from A0's measured parts, only levers that differ from A0 are kept, each with an estimate, and each is judged on the clock-tree database before routing.
     - Lever table with estimates (Revision B0, first pass, section 1) and the coef-window power and slack of each lever on its clock-tree database (same record, section 3).
   * - R19
     - B0 parameters in A0's sources would stop A1's patches from applying, rebuild A0 and A1, and stay hidden from the bench, which instantiates the design without parameters.
     - serious
     - B0 is a patched copy in its own build folder with its own design file, as A1 is, and A0's rtl/, flow/ and constraints/ stay as released.
     - ``make b0`` and the patches in ``b0/`` (Revision B0, first pass, section 2); A0's whole sign-off on the rebuilt release layout and A1's recut (same record, section 6); B0's bench, coverage and mutants on B0's RTL (same record, section 5).
   * - R20
     - The outline was sized from the netlist and only the die area was held, so under 1% more cell area added a row and moved every pin.
     - serious
     - B0's die and core are taken from A0's floorplan, the macros and pins follow from them, and B0 is held to A0's final database.
     - Sign-off ``frozen`` (outline, pins, pin order, ports) and ``make b0-frame``, which fails on a pin moved by two tracks (``make b0-frame-fault``) (Revision B0, first pass, sections 2 and 5).
   * - R21
     - A release that built B0 after A0 and A1 would take most of a session, and three sign-offs at once had run the 47 GB machine out of memory.
     - serious
     - B0 has its own targets and build folder, A0 and B0 are built side by side, and at most two sign-offs run at a time, A0 with B0 and then A1.
     - Stage wall times and the release order in Revision B0, first pass, section 7.
   * - R22
     - B0's setup at slow fell from A0's +0.480 ns to +0.231 ns. The worst path, ``g_lane[6].u_lane/cds[4]`` to ``u_estimator/clip_value[86]``, loses 0.54 ns to skew between the lane's gated branch (3.016 ns) and the estimator's clip gate (2.475 ns), and its launching ``sdfrbpq_1`` drives 177.9 fF at 1.12 ns slew. The pix_clk port registers lie up to 0.390 ns from their mean arrival (A0: 0.149 ns), which the ADC and formatter interfaces see.
     - serious
     - B0's clock-tree stage gets three steps after the SRAM taps (``flow/useful_skew.tcl`` in B0's copy): port registers more than 0.12 ns late have their leaf buffer or branch gate hung higher up the tree; gated branches whose capture slack is short and launch slack long get buffers before their gate (useful skew), within the hold slack into them; and drivers slewing over 0.5 ns on paths within 0.8 ns of setup slack take the next stronger cell. Each step is judged on the clock-tree database with its stage power and slack.
     - B0's closing sign-off, run b0-4 (slack +0.484 ns; clocks, port-register skew 0.298 ns in the sign-off's measure, still above A0's 0.217 ns) and the project's clock report (0.103 ns against A0's 0.149 ns), with each step's figures and cost in mW (Revision B0, closure, sections 3 to 5).
   * - R23
     - The sign-off's mutant runs simulate the RTL as synthesis reads it, without assertions, so B0's assertions cannot kill the mutant survivors as B0's plan asked.
     - serious
     - The sign-off's faults check plants twelve power faults in B0's RTL and requires the bench to fail on each; B0's survivors 14, 91, 107 and 109 stay listed with their reasons.
     - Faults 12 of 12 in B0's sign-off, each caught by its assertion (Revision B0, first pass, section 5.4; Revision B0, closure).
   * - R24
     - Release 1.1's ``--release`` runs judged a second build of the same layout, not the release run's own.
     - moderate
     - ``make signoff`` builds A0, A1 and B0 and runs each revision's ``--release`` sign-off on that same build, and what ``--release`` leaves out (the kit's extra DRC rules on a block of over 10,000 cells) runs on the same build with its own ``--out``.
     - Run release-1.2 (Release 1.2 of revisions A0, A1 and B0, sections 5 and 6): ``--release`` SIGNOFF PASS for A0 (30 checks), A1 (31) and B0 (32) on the release run's own build, and each revision's DRC with the extra rules passing on the same build.
   * - R25
     - The power check weighs a macro's clock-pin states by the product of its enables' duties, as if they were independent, so it counts the delay macros at about half their access energy (B0 4.86 mW against 10.40 mW from its accesses, A0 5.97 mW against 11.71 mW) and the coefficient macros about 0.7 mW low.
     - moderate
     - The README gives A0's and B0's power both as the sign-off gives it and counted from the simulated accesses with the Liberty energies; the goal is judged on the sign-off's figure and checked on the access count.
     - README, Power; Revision B0, closure.
   * - R26
     - A short row broken after 13 to 19 beats by the next long row's start, which loaded the row context before the short row's first active beat reached stage 12, sent the short row's captured beats through stages 12 and 13 with that long row's settings. They were written to the bank that the short row was reading, under the long row's tag, and in B0 the capture of that bank loaded with no read.
     - serious
     - The stage copies of the row settings load as the first active beat moves down, each from the copy before it, and none more than eight edges after its source (specification, section 6).
     - bench ``update,tags,commit,breaks`` (breaks: short row 1 cut after 13 to 19 beats by ``adc_valid`` at 0 or by long row 3's start), which stops at ``p_capture_need`` on B0's previous RTL.
   * - R27
     - The frame update took ``n``, ``k``, the broken-row flag and the reference sum about ten cycles after the last measured row, so a row of the same exposure starting at once had already replaced them (BLACK_SHORT R 53 instead of 202).
     - serious
     - The last active beat of the last measured row takes them for the update (specification, section 4.2).
     - bench ``update,tags,commit,breaks`` (update, both inputs), which fails on the previous RTL.
   * - R28
     - A long row that wrote no beat left its bank's old tag valid, so a short row with no long row two frames later was merged with the long row of the frame before last.
     - serious
     - A long row sets its bank's tag at its row start (specification, section 7.2).
     - bench ``update,tags,commit,breaks`` (tags, with the long row cut after 5 and 15 beats by a row start and after 5 by ``adc_valid`` at 0), which fails on the previous RTL.
   * - R29
     - A commit seen before a one-beat short frame start was copied one edge after the short set loaded, too late for a long frame start in the next cycle, and waited a frame.
     - moderate
     - The commit can be copied in the cycle of the short set's load (specification, section 8.1).
     - bench ``update,tags,commit,breaks`` (commit), which fails on the previous RTL.
   * - R30
     - The asynchronous pixel reset cleared the registers behind the coefficient macros' ``A_MEN``, ``A_WEN`` and ``A_REN``, so its assertion could fall inside the macros' setup and hold window and leave a word undefined that software need not reload.
     - serious
     - Those registers clear on the clock from the synchronised reset (specification, section 9.2).
     - ``make macro-drivers`` on the synthesized and final netlists: the flops' reset pins go from ``pix_reset_n`` to a tie cell. The macro model has no timing checks, so no simulation can show the hazard.
   * - R31
     - B0 on the mended RTL skipped the flow's whole repair after global routing, whose hold repair stopped with RSZ-3009, so its design repair was lost too: the ECO started from 421 pins over their limits, and two rounds left 23 delay-SRAM data pins over the slew limit and one register over the capacitance limit at sign-off.
     - serious
     - B0's global-route hook runs the design repair itself, on the global routes and before the diodes, with 20% margins; setup and hold stay with the ECO, which may take four repair rounds in B0 (``b0/route.patch``).
     - Run mends-2: the ECO starts from 107 misses and ends at 0 after one round; B0's ``electrical`` passes in its ``--record`` and ``--release`` runs (RTL mends, sections 10 and 11).
