.. ============================================================================
.. first_pass.rst      Clock tree and routing of the trial netlist
.. ============================================================================

===================================
Run record: clock tree and routing
===================================

1 Run
=====

Run pass-1 continued from the trial-2 placement (commit f24aa5d) with the
stages of flow/cts.mk and flow/route.mk, on 8 threads. It reached detailed
routing, which was stopped after three passes because it was converging too
slowly to finish within the session. No GDS was written. The scripts were
committed afterwards as 678aef2, with one report line of flow/cts.tcl changed.

2 Clock tree
============

The tree builder was given clusters of 8 and a buffer distance of 100 um. The
SRAM clock pins were taken off the tree before it was built, because the
builder puts macros on a tree of their own, and then hung on buffers in their
channels, each on an ungated leaf chosen over four timed rounds to be about
0.4 ns ahead of the registers around that SRAM. The figures after repair are
given in the next table, from scripts/clock_report.tcl with placement
parasitics.

.. table:: After the clock tree and repair

   =========================================  ========================================
   Figure                                     Value
   =========================================  ========================================
   Setup, slow                                WNS +0.076 ns, TNS 0
   Hold, fast and slow                        +0.050 ns and +0.07 ns, TNS 0
   Hold buffers inserted                      613
   pix_clk insertion, slow and fast           3.277 ns and 1.540 ns (mean)
   pix_clk skew over all registers, slow      0.817 ns
   Port registers, furthest from the mean     0.302 ns slow, 0.317 ns fast
   SRAM clock advance                         0.379 to 0.490 ns slow, 0.136 to 0.294 ns fast
   Spare flops                                30, all on ungated leaves of 2 to 8 sinks
   SRAM A_DOUT to capture, slow               +1.08 ns
   SRAM input hold, slow and fast             +0.07 ns and +0.05 ns
   =========================================  ========================================

The port registers lie up to 0.317 ns from the mean arrival, against the
300 ps that sign-off allows. The tree builder also works against this design:

::

   [INFO CTS-0011]  Clock net "pix_clk" for macros has 196 sinks.
   [INFO CTS-0011]  Clock net "pix_clk_regs" for registers has 528 sinks.
   [INFO CTS-0097] Characterization used 1 buffer(s) types.
   [INFO CTS-0036]  inserted 29 delay buffers
   [INFO CTS-0036]  inserted 195 delay buffers

It placed the 196 clock gates on a tree of their own, balanced it with 224
delay buffers and 344 dummy-load inverters, and used only the largest buffer,
which gives the 3.3 ns of insertion and the 0.82 ns of skew.

3 Global route
==============

The first attempt was still removing overflow after 27 of its 30 extra
iterations, and the second stopped with GRT-0116 and a total overflow of 6
(4 on Metal3, 2 on Metal5), all at the mouth of the south coefficient channel
(x 756 to 785 um, y 165 to 267 um). The logs of those two attempts were not
kept. The cause was twofold. This ORFS reads FASTROUTE_TCL only at the floorplan, so
the placement's routing reserve stayed in the database (Metal2 33.72%, Metal3
27.94%), and the channel mouth itself is narrow. flow/route_layers.tcl now
sets the reserve again before global routing, and the third attempt passed
with a reserve of 0.30 on Metal2 and 0.10 on Metal4 only. The next table
gives its figures.

.. table:: Global route

   ==========================  =======================================
   Figure                      Value
   ==========================  =======================================
   Overflow                    0
   Usage                       Metal2 31.9%, Metal3 31.4%, Metal4 4.3%,
                               Metal5 5.9%
   Wire length                 4.00 m
   Antenna faults              147 found, 0 after 132 jumpers and 71
                               diodes
   Setup, slow                 WNS -0.015 ns, TNS -0.024 ns
   Hold, fast                  WNS -0.207 ns, TNS -0.480 ns
   ==========================  =======================================

The worst hold path ends on ``u_coef_store`` capture bit 77, whose capture
leaf adds 0.795 ns once the global-route parasitics of the congested channel
are in. The antenna diodes came after the repair and leave 17 slew misses on
coefficient SRAM inputs (0.89 ns against 0.60 ns).

4 Detailed route
================

Detailed routing went from 26,487 violations after the first pass to 9,562
and 9,027 after the next two, mostly Metal2 spacing (3,697) and shorts
(3,705) and Metal3 shorts (1,003), at about 13 minutes a pass. No wire went
above Metal5. Metal2 is crowded because Metal3 and Metal5 had to run with no
reserve to clear the channel mouth.

5 Next
======

- Widen the SRAM channels or their mouths, then restore the routing reserve
  on Metal2 and Metal3.
- Give the tree builder buffers of sizes 4 and 8, build it without the gates'
  macro tree and its balancing, and without dummy loads, then balance the
  port registers to within 300 ps.
- Repair slew and hold again after the antenna repair at global route.
- Take the clock report from extracted parasitics on a routed database.
