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
The release run (section 5) and the release check of A0 (section 6) ran
beside it, so its times are those of a loaded machine, and its sign-off was
stopped by the kernel's out-of-memory killer (section 4). The respin took 56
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
