.. ============================================================================
.. second_pass.rst     Channels, west ports and the routed block
.. ============================================================================

===========================================
Run record: channels, west ports and route
===========================================

1 Cause
=======

Pass 1 could be globally routed only with no reserve on Metal3 and Metal5, and
detailed routing then stalled at 9,027 violations (Clock tree and routing of
the trial netlist, sections 3 and 4). A count of the guides of the pass-1
global route across vertical cut lines through the south coefficient channel
showed where the tracks went. At x = 750 um, 225 guides ran on Metal3 and 177
on Metal5 inside the 100.6 um channel, which has about 240 tracks on each
layer, while Metal5 over the macros next to it carried at most 5. The channel
held 1,416 cells, and 415 nets crossed its mouth. Besides the macros' own
nets, these included the APB logic, which global placement had drawn into the
channels after the port buffers of the west pins.

2 Attempts
==========

Three global routes were made from the same netlist, each from a new
floorplan and placement on 8 threads. All keep a routing reserve of 0.65 on
Metal2, 0.35 on Metal3, 0.15 on Metal4 and 0.10 on Metal5.

.. table:: Global route attempts

   =========  ==================================================  =============================  ========================
   Attempt    Floorplan                                           Overflow, Metal2 to Metal5     Where
   =========  ==================================================  =============================  ========================
   A          outer macros flush with the core edges, channels    14, 25, 19, 17 (75)            south coefficient
              142.2 um; APB pins on Metal5 over the macros                                       channel's east end, and
                                                                                                 the west edge
   B          as A, and the west port buffers fixed east of the   16, 10, 13, 0 (39)             west edge only, every
              stack before global placement                                                      source an APB pin net
   C          as B, with the APB pins at the channel heights      0                              none
   =========  ==================================================  =============================  ========================

Attempt A showed that Metal5 over a macro is not available to the global
router. The guides of the APB pin nets ran north and south in the 10 um
between the die edge and the macros, with a horizontal capacity of 0 over
the macros, for example:

::

   violation type: Horizontal congestion
           srcs: net:apb_pwdata[16]
           comment: capacity:0 usage:1 overflow:1
           bbox = (36.0000, 468.0000) - (43.2000, 475.2000) on Layer -

The router blocks a layer that is obstructed below and lies at the top of
the signal range, which is the case of Metal5 over the SRAMs. Metal5 loses
30% of its original resources in the resource table, about the area of the
eight macros plus the straps. Attempt B confirmed it: once the APB logic had
left the channels, all 39 overflows were on APB pin nets looking for a
channel. Attempt C put the pins at the channel heights and routed without
overflow.

.. table:: Attempt C, global route

   ==========  ========  ========  =========
   Layer       Resource  Demand    Usage
   ==========  ========  ========  =========
   Metal2      192,710   92,802    48.2%
   Metal3      484,671   206,430   42.6%
   Metal4      494,610   62,120    12.6%
   Metal5      611,029   75,181    12.3%
   ==========  ========  ========  =========

The placement of attempt C also gave the best timing, because the APB logic
no longer stretched across the channels. The next table compares the three
placements and their trees.

.. table:: Timing before routing, slow setup and fast hold

   =========  ======================  ===========================  ==================
   Attempt    After placement (WNS)   After tree and repair        Hold buffers
   =========  ======================  ===========================  ==================
   A          +0.351 ns               +0.008 ns, hold +0.079 ns    837
   C          +0.753 ns               +0.286 ns, hold +0.080 ns    683
   =========  ======================  ===========================  ==================

3 Global route step
===================

Two faults of the tools were met in the global route step and worked
around. The antenna repair refused the diodes of the west pin nets, which
are dont_touch to keep repeaters out of the channels (ODB-0373), so their
hold is lifted for the repair alone. A repair of slew and hold after the
diodes first failed on the global-route parasitics (EST-0104), and from
placement parasitics it crashed the detailed placer inside the router's
incremental update (signal 11 in ``GlobalRouter::addDirtyNet``). That repair
was therefore taken out, and the slew and hold that the diodes cost are left
to an ECO stage on the routed database.

4 Detailed route
================

Detailed routing of attempt C ran on 8 threads from the global route of
commit e4c2947's scripts. It went from 14,731 violations after the first
pass to 62 after the fourth and to none after the eleventh, in 62 minutes.
The antenna check then found one net, which took 2 diodes, and a second
round of routing ended clean too. No signal runs above Metal5.

.. table:: Detailed route

   ==========================  ======================================
   Figure                      Value
   ==========================  ======================================
   Violations after each pass  14,731, 3,077, 2,684, 62, 19, 14, 13,
                               13, then 0
   Wire length                 3.14 m
   Vias                        380,360
   Antenna faults after        0, with 166 diodes from the global
   routing                     route step and 2 from this one
   Elapsed time                69 minutes on 8 threads
   ==========================  ======================================

5 ECO on the routed block
=========================

The routed block was timed on OpenRCX parasitics of the flow's rules, with
the flow SDC read again for the built tree. Its port buffers had been named
after their bracketed ports (``apb_paddr[0]_port_buffer``), which the SPEF
reader missed on 829 lines, leaving the pin wires without parasitics. They
were renamed in the database without brackets before the ECO and the final
stage, and flow/port_buffers.tcl now names them so.

.. table:: Routed block before the ECO, extracted

   ==================================  ====================================
   Figure                              Value
   ==================================  ====================================
   Setup, slow                         WNS -1.563 ns, TNS -6.396 ns
   Hold, fast                          WNS -0.030 ns, TNS -0.110 ns
   Slew over the limit                 worst 4.58 ns against 2.51 ns, on
                                       the coefficient read multiplexer
   ==================================  ====================================

The worst setup paths run from ``u_coef_store/access_lane`` through the
256-to-32 read multiplexer to ``access_read_data``. Their gates sit in the
coefficient channels next to the capture registers and drive wires that the
router detoured, with up to 0.25 pF on an ``a21oi_1``. The placement
estimate saw none of this, so an ECO first repaired from placement estimates
found 5 slew misses only. Repaired on the extracted parasitics, it fixed 34
slew, 28 capacitance and 5 fanout misses with 10 buffers and 16 resized
cells, took setup from -1.624 to -0.076 ns (two endpoints left, the
multiplexer again) and hold to +0.081 ns with 99 buffers.

Its reroute did not finish. The detailed router stopped on reading the
existing wiring (``DRT-1010 Unsupported non-orthogonal wire``) on nets that
end on SRAM pins and block pins, none of them changed by the ECO, for
example:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3324.715, 509.99)
                    end=(3322.08, 511.56), layer Metal2 on net net772

Destroying the wires of all 2,511 such nets as well gave 401,090 violations
after the first pass, because those nets had no new guides, and that run was
stopped. The A1 dry run on the routed database stopped on the same fault. So
the sign-off run below is of the routed block without the ECO. Routing the
ECO's nets needs the untouched nets' guides kept, or the faulty wires written
again from their own guides, which is the next work.

6 Sign-off
==========

``signoff run signoff/cdfe.toml --record`` ran on the final database and GDS
of pass 2, the routed block without the ECO, on 6 cores, in 94 minutes, most
of them in the DRC decks. Its verdict was SIGNOFF FAIL. The pending list it
read still held a row for every layout and timing check, and a row under
which nothing fails is itself a failure, so the list now holds just the
misses. Those are given in the next table. The run wrote its figures to
runs/signoff.csv, among them 103.4 mW at the bench's workload and 3.14 m of
wire. Every other check passed, among them
equiv, rtl, placement, macros, grid, routing, antenna, parasitics, corners,
power, ir (0.09% on VDD and 0.11% on VSS, fed at every TopMetal1 supply pin)
and lvs. The crossings check failed on 219 crossings with no scheme listed,
and passed once the schemes of specification 9.3 were entered in
signoff/cdfe.toml (``--only crossings``).

.. table:: Sign-off misses of pass 2

   ==========  ===========================================================================
   Check       Miss
   ==========  ===========================================================================
   slack       setup -2.329 ns at slow, 7 endpoints, ``access_lane`` to
               ``access_read_data``; hold -0.027 ns at fast, 7 delay SRAM address pins
   electrical  70 pins over the slew limit at slow (worst 5.12 ns against 2.51 ns),
               30 over the capacitance limit (worst 444 fF against 300 fF)
   clocks      port skew 0.721 ns against 0.5 ns on ``u_coef_store/capture[0]``, the end
               of chain 7; clock slew 617 ps at typical against 150 ps on 10 capture
               clock pins in the channels
   gatesim     bench run ``config`` reads ROW_NOISE as non-zero after reset on both
               netlists, from seeded and all-ones states
   drc         the density rules on the whole block: Metal1 to Metal5 at 20 to 31%
               against 35%, Activ 34.05% against 35%, TopMetal2 empty
   ==========  ===========================================================================

The slack and electrical misses are the coefficient read multiplexer of
section 5 and the hold on delay SRAM inputs, which the ECO repairs. The port
skew comes from the scan chain order: chain 7 ends on a capture register at
the far west end of a coefficient channel, whose clock arrives 0.72 ns after
the mean. The tree builder puts the 196 clock gates on a tree of their own
and balances the register tree against it with 12 delay buffers in series at
its root, 1.3 ns of the 3.3 ns insertion. The gate-level failure is an RTL
fault, fixed in commit 03c934d.

7 Differences from the committed scripts
========================================

The layout was made while the scripts were being corrected, and differs from
what ``make`` now rebuilds in these points only:

- flow/place.tcl ran a global_connect after the port buffers, and
  flow/port_buffers.tcl joined no supply pins, so the buffers' supplies were
  joined at global route (670 pins). The committed port_buffers.tcl joins them
  when it makes the buffer. A rebuild from the committed scripts gave the
  same scan chain lengths and the same slack after placement and after the
  tree (+0.753 and +0.286 ns), but +0.006 ns at global route against
  -0.387 ns, so the routed layouts are not the same. That rebuild, run with
  ``make final`` in a clean clone of commit 049258c, routed without
  overflow, ended detailed routing with no violation (3.14 m of wire) and
  wrote its GDS. It has not been signed off.
- flow/global_route.tcl ran a second, idle global_connect.
- The port buffers and their nets were renamed without brackets by a one-off
  script on the routed database, as described in section 5.

A clean ``make signoff`` has not been run, and these figures stand for run
pass-2 only.
