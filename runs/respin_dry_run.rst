.. ============================================================================
.. respin_dry_run.rst      Revision A1 dry run on the pass-1 database
.. ============================================================================

====================================
Run record: revision A1 dry run
====================================

1 Run
=====

flow/respin.tcl was run on a copy of the pass-1 database after global
routing (build/flow_full/global_routed.odb with its cts.sdc), which has route
guides but no detailed wires. It mapped the A1 clamp, the saturation flag and
the PIX_STATUS read path onto spare cells, reconnected the nets, rerouted the
changed nets with incremental global routing and wrote the A1 database. The
script found every register, net and spare by query. A second run with
``RESPIN_DETAILED=1`` also started the detailed router on the same database
(section 5). No routed A0 database existed yet, so the dry run on a routed
database is still to do.

The commands were the following, with the Liberty files of both corners in
``RESPIN_SLOW_LIBS`` and ``RESPIN_FAST_LIBS`` and ``FLOW_HOME`` set to the
ORFS flow folder.

::

   RESPIN_A0_DB=build/respin/a0_pass1.odb RESPIN_A1_DB=build/respin/a1_pass1.odb \
   RESPIN_SDC=build/respin/a0_pass1.sdc RESPIN_REPORTS=build/respin/pass1 \
     openroad -exit -threads 4 flow/respin.tcl
   RESPIN_A0_DB=build/respin/a0_pass1.odb RESPIN_A1_DB=build/respin/a1_pass1.odb \
     openroad -exit scripts/respin_check.tcl
   scripts/respin_prove.sh build/respin/a0_pass1.odb build/respin/a1_pass1.odb

2 Logic
=======

The clamp takes the 13-bit mean and gives bits 12 to 9 the sign, bit 8 the
OR of the saturation and mean bit 8, and bits 7 to 0 the mean bits cleared on
saturation. A value above 256 has any of bits 11 to 9 set, or bit 8 with any
lower bit, and a value below -256 lacks one of bits 11 to 8. The flag is set
when the broadcast registers load a saturated value (the broadcast load enable
and the saturation), kept unless ``status_clear_strobe`` comes with command
write data bit 2, and a set in the cycle of a clear wins. On a PIX_STATUS read
the flag enters the read word at the register-side input of the coefficient
select mux of read data bit 2.

The netlist holds one 13-bit broadcast register, because synthesis merged the
two lane-group copies, so the clamp drives 13 D pins. The sign and the
saturation are split over two nets each (an inverter pair and an inverted
select on half of the low-bit muxes) to stay within the fanout limit of 8. A
first mapping had fanouts of 10 on both.

The cells used are given in the next table. Distances are from the centre of
the mean register for the clamp, from the enable tap for the event gate, from
the centre of the two status flags for the flag and from the read data mux for
the read path.

.. table:: Spare cells used

   ==========  =======================================================  ======  ===================================  ===============
   Group       Function                                                 Cells   Sites                                Distance (um)
   ==========  =======================================================  ======  ===================================  ===============
   Clamp       saturation detect, sign copy, bits 8 to 0                28      spare_321 to 326 (mean), spare_091   3.9 to 40.7
   Event       broadcast load AND saturation                            1       spare_117                            53.1
   Flag        sdfrbpq_1 register, clear NAND, two muxes                4       spare_327, 328 (status)              3.1 to 23.3
   Read path   NAND and mux ahead of u_pix_ctrl/_1823_ A0               2       spare_054                            30.0 and 33.7
   ==========  =======================================================  ======  ===================================  ===============

The clamp takes all 6 NOR2, all 6 NAND2, 4 of the 6 inverters and 11 of the
12 MUX2 of the six mean sites. Its twelfth MUX2 came from lattice site
spare_091, 40.7 um from the mean register, because the nearest-spare rule
found it closer than the last free mux of the mean sites (46.8 um). The mean
sites keep 2 inverters, 1 MUX2 and their 6 flops.

The broadcast load enable (``u_estimator/ob_last_mean``) lies on a path of
the black sum that fails by 15 ps at pass 1. Loading it with the event gate
made one more endpoint fail (``g_black_sum[1].total[31]``, -0.01 ns), so the
event gate takes the enable from the output of the scan hold buffer that it
already drives (``u_estimator/hold17468``), and the whole-design figures of A1
then equal those of A0 (section 6).

3 Clock, reset and scan
=======================

The flag register is spare_328_flop, which A0 already clocks from the
ungated leaf ``clknet_leaf_75_pix_clk_regs`` of ``pix_clk``, the leaf of
``row_error_flag``. That leaf holds 8 sinks with the spare counted, and A1
changes no clock net. The register's RESET_B leaves its tie-high net for
``u_pix_ctrl/net13000``, the asynchronous pixel reset of LONG_MISSING and
ROW_ERROR, so the flag resets as they do.

In A0 the spare register's D, SCD and SCE are tied low with its group's
inputs, so it shifts nothing. A1 puts it into the pixel-domain chain link
nearest to it: SCD takes the net of ``u_pix_ctrl/long_config[1]`` that fed
``u_estimator/black_long[19]`` (7.3 um away), SCE takes that register's scan
enable net, and ``black_long[19]`` now shifts from the flag. Chain 2 grows
from 738 to 739 flops. A trace of the A1 chains with scripts/scan_flush.tcl
stops with "chain 2 reaches spare_328_flop a second time or as a spare",
because that script leaves every spare out of the chains. With that exclusion
limited to spares whose SCE is still tied, the trace reaches all 6,131 scan
flops in 9 chains, each ending on its scan_out with even inversion (a scratch
copy of the script, outside the repository). The
Icarus flush of the A1 chains was not run.

4 Nets
======

scripts/respin_check.tcl reads both databases and found 64,280 instances and
441 ports in each, none added, removed or changed in master, location,
orientation or placement status. It lists 68 nets whose connectivity changed,
which are summarized in the next table.

.. table:: Nets with changed connectivity

   =============================================  =====  ==========================================
   Nets                                           Count  Change
   =============================================  =====  ==========================================
   ``a1_*``                                       35     new nets of the spare cells
   ``row_noise[0]`` to ``row_noise[12]``          13     mean bits, broadcast D pins moved to the clamp
   ``spare_*_lo``, ``spare_328_hi``               12     tie nets that gave up spare inputs
   ``u_pix_ctrl/select_status``                   1      two loads added
   ``u_pix_ctrl/status_clear_strobe``             1      one load added
   ``coef_access_write_data[2]``                  1      command write data bit 2, one load added
   ``u_pix_ctrl/net13000``                        1      pixel reset of the flag
   ``u_pix_ctrl/_0425_``                          1      read word bit 2, now through the read path mux
   ``u_estimator/net17467``                       1      buffered load enable, event gate added
   ``u_pix_ctrl/long_config[1]``, ``net15589``    2      scan link and scan enable of the flag
   =============================================  =====  ==========================================

The check was shown to fail on a scratch copy of A1 in which
``u_pix_ctrl/select_status`` was moved one site to the east:

::

   instances  A0  64280  A1  64280  added 0  removed 0  changed 1
     changed  u_pix_ctrl/select_status$_DFF_P_ sg13g2_sdfrbpq_1 {512640 226800} R0 PLACED -> sg13g2_sdfrbpq_1 {513120 226800} R0 PLACED
   RESPIN CHECK FAIL: 1 instances differ

It also fails with "is no OpenROAD database" on a file of another kind.

5 Routing
=========

The script calls ``global_route -start_incremental`` before the first
connection change and ``-end_incremental`` after it, and all 68 changed nets
with two or more pins then had guides. Pass 1 has no detailed wires, so none
were removed and the script skipped detailed routing, which on this database
would route every net of the block.

To try the detailed router on the changed netlist, the run was repeated with
``RESPIN_DETAILED=1`` and one iteration on 4 threads, and stopped after it.
Pin access, track assignment and the first iteration ran on the A1 nets and
spares without error. Its violation count is compared in the next table with
the same iteration of pass 1 on A0 (8 threads), from the guides of each.

.. table:: Detailed routing, iteration 0 from guides

   ====================================  ========  ========
   Figure                                A0        A1
   ====================================  ========  ========
   Violations at 30% of the iteration    5,205     5,231
   Violations at 100% of the iteration   19,449    19,696
   Violations after the iteration        26,487    26,732
   ====================================  ========  ========

The 245 more violations (0.9%) come from a whole-block route of a block
that had not converged in A0 either, so they say little about the change. A
routed A0 is needed to measure what the incremental route of the 68 nets adds.


6 Timing
========

The slack of the new paths is given in the next table, with parasitics
estimated from the global routes, propagated clocks and the pass-1 SDC. Setup
is at the slow corner and hold at the fast corner.

.. table:: Slack of the A1 paths at pass 1

   ==============================================  ===========  ==========
   Path                                            Setup (ns)   Hold (ns)
   ==============================================  ===========  ==========
   Mean register through the clamp to broadcast    +2.906       +0.494
   Mean bit 12 to broadcast bits 9 to 12           +4.917       +0.401
   Any path to the flag D pin                      +2.427       +0.508
   Clear strobe and write data bit 2 to the flag   +3.329       +0.569
   Read path into access_read_data[2]              +2.344       +0.401
   Flag to the next register of its chain          +5.722       +0.328
   ==============================================  ===========  ==========

The worst clamp path runs from ``noise_mean[5]`` through 9 spare cells,
``saturated`` with 6 loads and 0.299 ns slew, and the lattice mux spare_091.
The largest new load is on command write data bit 2, whose register stands at
the west end by the coefficient store: its net now runs about 1.2 mm to the
status sites and carries 0.220 pF with 1.38 ns slew at the slow corner,
within the 2.51 ns slew limit.
The whole-design figures before and after the change are given in the next
table. The misses are those of pass 1 and do not involve A1 nets.

.. table:: Whole design, pass 1

   ======================================  ========  ========
   Figure                                  A0        A1
   ======================================  ========  ========
   Setup WNS, slow (ns)                    -0.015    -0.015
   Setup TNS, slow (ns)                    -0.024    -0.024
   Hold WNS, fast (ns)                     -0.207    -0.207
   Max slew violations                     17        17
   Max capacitance violations              1         1
   Max fanout violations                   2         2
   ======================================  ========  ========

7 Function
==========

scripts/respin_prove.sh extracts from the A1 database the logic cones behind
the broadcast D pins, the flag D pin and read data bit 2, and behind read data
bit 2 of A0, as Verilog of kit cells, and simulates them in Icarus with the
kit's cell models. Every one of the 8,192 mean values was checked on all 13
broadcast D pins against the clamp, every mean value with every combination of
load enable, clear strobe, write data bit 2 and flag against the flag's next
state, and all 1,024 input combinations of the read cone against the A0 read
bit ORed with the flag on a status read that is not a coefficient read.

::

   Clamp: 8192 mean values, 7679 saturate, 13 D pins
   Checks: 238592, misses: 0
   RESPIN PROOF PASS

On a scratch copy with one clamp mux input moved from mean bit 3 to bit 4 it
reported 256 misses and failed.

8 Review items
==============

The review items that this run covers are given in the next table.

.. table:: Review items

   ====  =========================================================================  ==========================
   Item  Finding of this run                                                         Status
   ====  =========================================================================  ==========================
   R7    Clamp in 27 cells of the six mean sites and one lattice mux at 40.7 um,    holds at pass 1
         +2.906 ns setup and +0.494 ns hold; 2 inverters and 1 mux left there
   R8    Flag register on an ungated leaf of 8 sinks, its own included, no clock    holds
         net changed
   R11   select_status, status_clear_strobe, command write data bit 2, the pixel    holds
         reset and the read word bit 2 net were all reached
   ====  =========================================================================  ==========================

9 Not checked
=============

The following was not run or did not pass:

- the dry run on a routed database. It was started on the routed block of run
  pass-2 (Channels, west ports and the routed block, section 5) and stopped in
  detailed routing, which cannot read back the unchanged wires at the SRAM and
  block pins (DRT-1010), the same fault that stops the ECO stage. Its timing
  figures on a routed database would also have lacked parasitics, since the
  timer takes extracted parasitics only through a SPEF, which flow/respin.tcl
  now writes and reads back;
- the Icarus scan flush of the A1 chains. scripts/scan_flush.tcl now takes a
  spare register whose scan enable is no longer tied as a chain member, but
  it has not been run on an A1 database;
- equivalence of the A1 netlist against an A1 RTL patch, since no such patch
  exists yet; the cones were checked against a model of the A1 function;
- the layer XOR of A1 against A0 and sign-off of A1.

10 Routed database
==================

The dry run on a routed database was made on pass 3, once the detailed
router could read the routed wires again. It is recorded in section 9 of the
run record Read multiplexer, clock leaves and the ECO reroute.
