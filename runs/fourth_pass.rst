.. ============================================================================
.. fourth_pass.rst     ECO rounds, make signoff from a clean checkout, A1 antenna
.. ============================================================================

==========================================================
Run record: ECO rounds, clean make signoff, A1 antenna
==========================================================

1 Cause
=======

Pass 3 left the electrical check open at its sign-off (Read multiplexer, clock
leaves and the ECO reroute, section 8), with 4 pins over the slew limit at
slow, the worst 0.720 ns against 0.595 ns on the ``A_ADDR[6]`` pins of both
delay SRAMs of bank 1, and 1 pin over the capacitance limit, 302.1 fF against
300 fF on a delay capture register. The ECO had already taken the drivers of
these nets one strength up. The A1 dry run left ``u_pix_ctrl/select_status``
over the Metal3 antenna ratio, and ``make signoff`` had not been run from a
clean checkout.

2 The slow SRAM address pins
============================

The net of ``A_ADDR[6]`` of bank 1 was read from the final database of pass
3, with OpenRCX at nominal and every resistance and capacitance taken 12% up:

- its driver, ``u_delay_store/place14997`` (``sg13g2_buf_8``), stands at
  (3,547, 548) um, in the channel of bank 0 (y 510 to 652 um), and its two
  loads are in the channel of bank 1 (y 126 to 269 um);
- the routed wire runs 872 um on Metal5, 493 um on Metal4, 34 um on Metal3
  and 4 um on Metal2: from the driver 440 um west on Metal5 to x = 3,109 um,
  past the west end of the delay stack (x = 3,287 um), down on Metal4 and
  back east on Metal5 at y = 213 um;
- the wire holds 246 fF, and the slew is 0.075 ns at the driver and 0.761 ns
  at the SRAM pin.

A stronger driver cannot mend a slew that the wire's resistance makes. The
capacitance pin was of the same kind: ``capture[82]`` at y = 520 um drove a
multiplexer at y = 244 um through 297 fF of wire.

3 ECO rounds
============

flow/eco.tcl now repairs in rounds (commits ed5086b, 4c30611 and 1520082).
Each round extracts the routed block, finds the slew and capacitance misses
on wires 1.3 times nominal (sign-off takes them 1.12 times nominal; the rest
is margin) and repairs each where its cause lies:

- a load pin whose slew is more than twice its driver's is slow through its
  wire, so a ``sg13g2_buf_4`` placed at the centre of the net's slow loads
  takes them over, one buffer for loads within 150 um of each other;
- any other miss takes its driver one drive strength up, or drives its net
  through a ``sg13g2_buf_4`` beside it where the cell comes in one strength.

Setup and hold are then repaired on the nominal wires, the changed cells
legalized with every other cell held, the changed nets rerouted, antennas
repaired, and fillers placed again. The nets routed in a round are new wires
that may detour in turn, so the next round judges them again: at most two
rounds repair, and a third only looks.

The first version (ed5086b) was tried on pass 3's routed database on 6
threads in a scratch folder. It judged the misses on wires 1.2 times nominal
and called a load slow through its wire when its driver's slew was under
half the load's limit. Round 1 took 35 drivers up and rerouted 142 nets,
round 2 buffered the bank-1 ``A_ADDR[6]`` pins, whose slew fell to 0.134 ns,
and took one more driver up, and round 3 still found 2 pins:
``A_DIN[25]`` of coefficient SRAMs 2 and 3, at 0.42 ns against 0.38 ns at
fast on wires 1.12 times nominal. Their driver had been taken from buf_8 to
buf_16 in round 2, since the test compared the driver's slow-corner slew
with the fast corner's limit; its slew was 0.102 ns, and 0.491 ns at the
pins at slow, through 309 fF of wire from one channel to the other.
Extracted twice, at 1.12 and 1.2 times nominal, the same database also put
``capture[89]``'s output at 0.32 and 0.31 pF against its 0.30 pF limit, so
the 1.2 scale left no margin for that pin. Commit 4c30611 changed the test
to the ratio of the two slews and grouped the slow loads, and commit 1520082
took the scale to 1.3.

4 make signoff from a clean checkout
====================================

The checkout was cloned anew at commit 4a03d69 into a build folder that
started empty, and ``make route FLOW_CORES=8`` built synthesis, floorplan,
placement, the clock tree and routing. The later commits change the ECO, the
A1 respin and the antenna scripts and add a stage after the ECO to
flow/full.mk. None of these files is an input of a stage up to routing, so
those stages' keys stayed the same and make kept their databases. The
checkout was brought forward three times: two ``make signoff`` runs were
stopped in the ECO when the trial of section 3 showed what to change, and
one after the ECO, when its antenna check was read (below). The last, at
commit 0a3ee47, was ``make signoff FLOW_CORES=8 SIGNOFF_CORES=12``. It ran
the ECO, the antenna closure, the last stage and its fill, the hand-off
views, the floorplan check, the four-state reset check, the clock report,
the scan flush and the whole sign-off with ``--record``.

.. table:: Stage times of the clean build, 8 threads

   =====================  ==========
   Stage                  Time
   =====================  ==========
   Synthesis (Yosys)      1.4 min
   Floorplan              0.3 min
   Placement              11 min
   Clock tree and repair  4 min
   Global route, repair   21 min
   Detailed route         46 min
   =====================  ==========

The routed database of the clean build is the same file, byte for byte, as
that of pass 3 (MD5 17e1f5cc95980ec5c52fe5a6799d2f6f), which had placed on 6 threads and
routed on 8: 3,047,996 um of wire after detailed routing in both.

The ECO of the clean build ran on 8 threads in 75 minutes:

.. table:: ECO rounds of pass 4, misses judged on wires 1.3 times nominal

   =====  ======  =======  ==============  =====  ========  ======
   Round  Misses  Drivers  Nets buffered   Hold   Nets      Diodes
                  taken    at their loads  cells  rerouted
                  up
   =====  ======  =======  ==============  =====  ========  ======
   1      86      43       3               40     170       29
   2      2       0        1               4      5         7
   3      0       \-       \-              \-     \-        \-
   =====  ======  =======  ==============  =====  ========  ======

Round 1 buffered the bank-1 ``A_ADDR[6]`` net and two coefficient data nets
at their loads, and round 2 the ``A_DIN[25]`` pins of coefficient SRAMs 2
and 3. Each detailed route after a reroute ended with 0 violations.

.. table:: Routed block before and after the ECO of pass 4, OpenRCX at nominal

   ==========================  ==================  ==================
   Figure                      Before              After
   ==========================  ==================  ==================
   Setup, slow                 +0.642 ns           +0.626 ns
   Hold, fast                  -0.032 ns           +0.082 ns
   Slew over the limit         17 pins             0
   Capacitance over the limit  6 pins              0
   ==========================  ==================  ==================

The ECO repairs antennas once after each reroute, with diodes placed from
the global route's estimate, and its check after round 2 found 2 nets still
over the Metal3 ratio: ``long_pixels[89]`` at 354.5 against 200, on a lane's
NAND input, and ``u_delay_store/net17149`` on a multiplexer input. The
antenna closure stage (flow/antenna_closure.tcl, ``make antenna``, commit
0a3ee47) was added between the ECO and the last stage, so that only it and
the stages after it ran again. It checks the detailed wires and places
diodes for up to three passes, then changes layer on any net left, with the
fillers out meanwhile. It placed 4 diodes, routed in 11 minutes, and its
second check found no net over.

.. table:: Stage times of the last make signoff, 8 flow threads, 12 sign-off cores

   =================================  ==========
   Stage                              Time
   =================================  ==========
   ECO, three rounds                  75 min
   Antenna closure                    17 min
   Last stage, fill and GDS           9 min
   Hand-off views                     8 min
   Floorplan, reset, clock, scan      8 min
   signoff run --record               94 min
   =================================  ==========

With the 83 minutes of synthesis to detailed routing, ``make signoff`` from
a clean checkout takes about 5 hours on this machine.

The project's own checks passed: floorplan (52.1%, spares 1.98%, farthest
cell 56.9 um from a group), four-state reset, clock report (41 spare flops
on ungated leaves; port registers within 0.194 ns of their mean at slow for
``pix_clk`` and 0.266 ns for ``apb_pclk``; every SRAM clock 0.35 to 0.45 ns
ahead of its registers at slow) and the scan flush through all 9 chains of
the final database. The pin definitions were written from the final
database, 439 pins.

.. table:: Sign-off of pass 4

   ===========================================  ==========================================================
   Check                                        Result
   ===========================================  ==========================================================
   design, size, structure                      pass
   bench, coverage, mutants, gatesim            pass; 99.0% of lines, 98.1% of branches; mutants 96.7%
                                                and 80.0% of control
   equiv, rtl, crossings                        pass
   slack, corners, parasitics                   pass, both modes, every corner
   clocks, sdc, constrained, exceptions         pass
   electrical                                   every item passed at every corner in both modes; failed
                                                only for its pending row, under which nothing failed
   placement, grid, macros, routing, antenna    pass
   power, ir                                    pass
   lvs                                          pass, the SRAMs as the kit's black boxes
   drc                                          open: 1 marker, TM2.c (TopMetal2 under 25%), on its
                                                pending row; every other rule of the main and extra decks
                                                clean
   lock                                         not applicable: the clean checkout has no locked limits
                                                beside it
   ===========================================  ==========================================================

The verdict was SIGNOFF FAIL: 26 checks passed, electrical failed for its
stale pending row alone, drc was open on its pending row, and lock, frozen,
rebuilt, levels, faults and record were not applicable. The electrical row
was written from pass 3 and has been taken out of signoff/pending since.
``signoff run signoff/cdfe.toml --only electrical`` then ran on the same
build at commit 3099346, with that list: PASS, 19 of 19 items, verdict
SIGNOFF PARTIAL as for any ``--only`` run.
The run recorded in runs/signoff.csv worst setup slack +0.400 ns (func, slow),
hold slack +0.073 ns (fast), 102.7 mW at the bench's workload, 3.04 m of wire,
0 router violations and 50,723 synthesized cells. The density of the filled
GDS, from scripts/metal_fill.py, is the same as in pass 3 to within 0.1%
(Activ 35.14%, Metal1 to Metal5 37.4 to 42.6%, TopMetal1 31.47%, TopMetal2
empty).

5 A1 antenna
============

A metal-only revision cannot add a diode. flow/antenna_jumpers.tcl (commit
5165d5a) is called by flow/respin.tcl after detailed routing. It reads
check_antennas' report, and for each violating net on Metal2 or Metal3 it
moves every wire guide on that layer longer than three global-routing cells
two layers up (Metal2 to Metal4, Metal3 to Metal5, which run the same way),
adds a via stack at both ends of each, marks the net as having jumpers, so
that the router keeps to its guides, removes the net's detailed wire and
routes again, for up to two rounds. A gate then sees only short stubs until
the layer that joins it to its driver's diffusion is made.

The script ran on the routed A1 database of pass 3
(``build/respin/a1_pass3.odb``) on 3 threads:

.. table:: u_pix_ctrl/select_status in A1

   ==========================  =========================  =========================
   Figure                      Before                     After
   ==========================  =========================  =========================
   Wire by layer               Metal2 93 um, Metal3       Metal2 81 um, Metal3
                               438 um, Metal4 341 um      41 um, Metal4 344 um,
                                                          Metal5 389 um
   Metal3 cumulative ratio     258.7 (limit 200)          no violation
   Antenna nets over           1                          0
   ==========================  =========================  =========================

Four guides were lifted. Detailed routing went from 371 violations after its
first pass to none after the sixth, in 25 minutes, and the second antenna
check found no net over. scripts/respin_check.tcl then found the same
188,151 instances and 441 ports as in A0, with only net connectivity
changed. This trial sourced the procedure into a session of its own, before
the net was also marked as having jumpers (in the committed script).

The A1 dry run was then made on the antenna-closed database of pass 4
(``build/flow/antenna.odb`` of the clean build), with flow/respin.tcl as of
commit 4f9a94f on 3 threads:

- 35 spare cells, 68 nets changed; detailed routing from 582 violations after
  its first pass to none;
- the antenna step found 2 nets over: ``u_pix_ctrl/select_status`` on Metal3
  (6 guides lifted) and ``row_noise[0]`` on Metal4, at 220.6 against 200 with
  168.2 of it on Metal3 (1 guide lifted); after their reroute, 0 violations
  and no net over;
- A1 on its extraction: setup +0.630 ns, hold +0.080 ns, no slew or
  capacitance pin over its limit (A0 on the same extraction: +0.631 ns and
  +0.081 ns); OpenROAD counts 9 pins over the fanout limit in A1 against 7 in
  A0, with antenna diodes counted as loads, which sign-off does not do; A1 has
  not been through sign-off;
- scripts/respin_check.tcl: the same 188,197 instances and 441 ports as A0,
  RESPIN CHECK PASS;
- scripts/respin_prove.sh: 238,592 checks with no miss, RESPIN PROOF PASS.

The first run of this dry run stopped when the antenna report named
``row_noise\[0\]``, which the script looked up without its escapes, and the
Metal4 violation had no rule to lift; commit 4f9a94f added both.

The report reader was seen to fail on a report with a violation line but no
net before it (FLW-0961) and on a missing report (FLW-0960).

A trial before this one ran ``repair_antennas -jumper_only`` on the routed
A1 database: it found the violation and changed nothing, since the router's
jumpers are made on global routes only.

6 Not checked
=============

- A1 has not been through the sign-off command, and no layer-by-layer XOR
  of A0 and A1 GDS has been made; the A1 database is metal-only by
  scripts/respin_check.tcl alone.
- The A1 antenna repair lifts guides only for violations on Metal2 to
  Metal4; a Metal5 violation would stay and be reported.
- Activ density has 0.14% to spare.
- The sign-off's lock check does not apply in a checkout without the locked
  limits beside it; ``signoff lock`` in the working checkout passed.
