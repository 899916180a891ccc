.. ============================================================================
.. b0_first_pass.rst      Revision B0, first pass
.. ============================================================================

=======================
Revision B0, first pass
=======================

1 Power of revision A0
======================

Revision B0 is judged on its power in the bench's coef run, at full rate with
COEF_EN set, between the figures ``coef_power_from_ns`` and
``coef_power_to_ns``. The released figure of revision A0, 104.8 mW, comes
from the workload run, which leaves COEF_EN clear and is measured over the
whole run. A0 was therefore measured again in both windows on its rebuilt
release layout.

1.1 Runs
--------

The layout was rebuilt by ``make final views FLOW_CORES=8`` from the A0
sources of commit 9d077bf. Both power runs started at 15:31 at commit
bc83980, whose changes since 9d077bf touch no A0 source, bench or sign-off
configuration. Each ran on 4 threads beside the other, on the sign-off's
database ``build/flow/results/ihp-sg13g2/cdfe/base/6_final.odb`` with the
typical-corner parasitics that the sign-off extracts itself.

.. table:: Power runs of revision A0

   ========  ============================================  ===================================  =======
   Window    Command                                       Output                               Time
   ========  ============================================  ===================================  =======
   workload  ``signoff run signoff/cdfe.toml --only        build/signoff/a0-power-workload      154 s
             power -j 4 --out build/signoff/a0-power-
             workload``
   coef      ``signoff run signoff/cdfe_a0_coef.toml       build/signoff/a0-power-coef          360 s
             --only power -j 4 --out build/signoff/a0-
             power-coef``
   ========  ============================================  ===================================  =======

signoff/cdfe_a0_coef.toml includes A0's own configuration and adds only the
``[power]`` table of the coef window, as B0's limits state it. ``signoff
validate`` accepts the include of a configuration.

::

   PASS  power        4 of 4 items passed, 154 s
   figures: power_mw=104.76
   PASS  power        4 of 4 items passed, 360 s
           note: activity is counted from 820587 to 1.3524e+06 ns of the run's 1.59634e+06
   figures: power_mw=120.78

1.2 Figures
-----------

Every figure that the power check gives is listed in the next table, from
report.json of each run. Both runs annotate 100% of 196,410 pins, in mode
func at corner typ_1p20V_25C, with the pixel clock at 7.142 ns.

.. table:: Power figures of revision A0 (mW unless stated)

   ===========================  ==============  ==============
   Figure                       workload        coef
   ===========================  ==============  ==============
   power_mw                     104.765         120.779
   macro_power_mw               28.055          32.267
   clock_power_mw               37.831          39.224
   sequential_power_mw          29.743          35.769
   combinational_power_mw       9.135           13.519
   leakage_power_mw             0.079           0.079
   switching_power_mw           20.502          25.673
   internal_power_mw            84.184          95.026
   workload_ns                  202,047.18      531,814.0
   workload_energy_nj           21,167.4        64,231.8
   ===========================  ==============  ==============

The coef window gives 120.8 mW, so B0's goal, a tenth below A0's figure in
that window, is 108.7 mW.

1.3 Power by unit
-----------------

The next table gives each unit's share in both windows, from
``scripts/power_breakdown.py`` on each run's ``power/instances.tsv`` and the
final database. Units follow the instance hierarchy. Cells that the flow adds
at the top are counted apart: the clock network holds every cell on a clock
path from a clock port to the register and SRAM clock pins (tree buffers,
balancing buffers, clock gates, taps and dummy loads), the repair buffers are
the resizer's and the ECO's, and the port buffers are the flow's own at the
ports. Other holds the reset synchronisers and the decap and filler cells.
The script's four parts equal the run's ``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw`` to the last digit in both runs.

.. table:: Power by unit, revision A0 (mW)

   =========================  =======  =========  =======  =========
   Unit                       Cells    coef       Share    workload
   =========================  =======  =========  =======  =========
   Lane 0                     4,987    4.131      3.4%     3.330
   Lane 1                     4,987    4.137      3.4%     3.349
   Lane 2                     4,865    3.834      3.2%     3.081
   Lane 3                     4,865    3.838      3.2%     3.048
   Lane 4                     4,865    3.831      3.2%     3.078
   Lane 5                     4,865    3.846      3.2%     3.088
   Lane 6                     4,934    3.826      3.2%     3.070
   Lane 7                     4,934    3.818      3.2%     3.043
   Estimator                  7,862    2.747      2.3%     2.456
   Coefficient store logic    2,228    5.669      4.7%     2.665
   Coefficient SRAMs          4        26.292     21.8%    22.786
   Delay store logic          1,809    2.082      1.7%     1.950
   Delay SRAMs                4        5.974      4.9%     5.269
   APB and pixel control      2,188    0.377      0.3%     0.413
   Capture, stage control     1,217    2.637      2.2%     2.539
   Spares                     1,778    0.506      0.4%     0.506
   Clock network              2,642    39.224     32.5%    37.831
   Port buffers               437      0.199      0.2%     0.209
   Repair buffers             5,106    3.731      3.1%     2.972
   Other                      197,410  0.080      0.1%     0.080
   Total                      261,987  120.779    100%     104.765
   =========================  =======  =========  =======  =========

The coef window draws 16.0 mW more than the workload run. The coefficient
data now changes on the bus and in the lanes (coefficient store logic +3.0 mW,
lanes +6.2 mW), and every cycle of the window is at full rate, while the
workload run also counts its idle start and drain. The coefficient SRAMs are
read in both runs, 90.5% of cycles in the workload run against 97.0% in the
coef window.

1.4 Clock network
-----------------

The tree builder of A0 uses one buffer, ``sg13g2_buf_16``, for the root, the
trunk and every leaf, and 1,534 of its 2,256 clock cells sit behind a clock
gate. A pix_clk register is 14 to 22 clock cells from the port, 18.6 on
average, and an SRAM clock pin 13 to 14. The next table gives the clock
network of the coef window by kind, with each kind's switching the power of
the nets it drives. Leaf buffers drive register or SRAM clock pins, trunk
buffers drive other clock cells only, and gated means behind a clock gate.

.. table:: Clock network by kind, coef window (mW)

   ================================  =====  ========  =========  =======  ===========
   Kind                              Cells  Internal  Switching  Total    Cell
   ================================  =====  ========  =========  =======  ===========
   Leaf buffers, gated               1,139  12.688    3.831      16.521   buf_16
   Trunk buffers, gated              395    4.070     3.028      7.098    buf_16
   Trunk buffers                     212    4.166     2.459      6.625    buf_16
   Balancing buffers (delaybuf)      155    2.990     1.299      4.289    buf_16
   Leaf buffers                      103    1.993     1.155      3.148    buf_16
   Clock gates                       207    0.693     0.475      1.168    slgcp_1
   Dummy loads (clkload)             386    0.198     0          0.198    inv_1 to 4
   Leaf buffers for slew             34     0.095     0.013      0.108    buf_4
   SRAM clock taps                   8      0.040     0.008      0.048    buf_4
   Clock gates, cloned               3      0.011     0.009      0.020    slgcp_1
   Total                             2,642  26.943    12.278     39.224
   ================================  =====  ========  =========  =======  ===========

The register clock pins themselves are counted in sequential power. From the
clock pin's internal energy in the typical Liberty (mean over its states at
0.1 ns slew) and each pin's simulated toggle rate, the 6,281 register clock
pins draw about 10.8 mW in the coef window and 10.3 mW in the workload run.
This is an estimate, since the power check does not split a register's
internal power by pin. The instance table gives no net of its own, so a
clock wire's switching is inside the driving buffer's switching power, with
the pin loads of that net.

At full rate every beat is valid, so the stage gates are open in nearly
every cycle of the coef window. The gated part of the tree therefore draws
almost as much as the ungated part would (the gated leaf buffers draw 16.5 mW
in the coef window and 15.6 mW in the workload run).

1.5 SRAMs against their accesses
--------------------------------

At full rate with every 264-cycle slot holding a row, the specification
reads each coefficient macro on 256 of 264 cycles, and writes and reads each
delay macro 256 times every four slots. The typical Liberty of the macros
gives the energies of the next table.

.. table:: SRAM energy per access, typical Liberty (pJ)

   ===================================  ======  ======
   Macro                                Read    Write
   ===================================  ======  ======
   RM_IHPSG13_1P_256x64_c2_bm_bist      49.634  63.436
   RM_IHPSG13_1P_256x48_c2_bm_bist      37.820  48.443
   ===================================  ======  ======

The next table compares each macro's power in the coef window with these
accesses. Simulated accesses are the duty of ``A_REN`` and ``A_WEN`` in the
run's activity. Both give the same accesses within 1%.

.. table:: SRAM power against accesses, coef window (mW)

   ================================  ==========  ==========  ===========  =========
   SRAM                              Reads,      Power of    Power of     Sign-off
                                     writes per  full-rate   simulated
                                     cycle       accesses    accesses
   ================================  ==========  ==========  ===========  =========
   coef0 to coef3, each              0.970, 0    6.739       6.757        6.573
   delay0, delay1, each              0.244,      2.928       2.948        1.511
                                     0.244
   delay2, delay3, each              0.241,      2.928       2.908        1.477
                                     0.241
   All eight                                     38.67       38.74        32.27
   ================================  ==========  ==========  ===========  =========

The sign-off counts the delay macros at half their access energy. The timer
weighs each state of the macro's clock-pin power (``A_MEN & A_WEN & !A_REN``
and so on) by the product of the pins' duties, as if the pins were
independent. For a delay macro that gives 0.488 x 0.244 x 0.756 = 0.090 of
the cycles as writes, where the macro writes in 0.244, and the same for
reads. The coefficient macros lose only 3%, since their enables are high in
97% of cycles. The accesses take 38.7 mW in the eight macros, and the
sign-off shows 32.3 mW. B0 is judged by the same timer, so a change in the
delay macros' enables moves their figure with the product of the enables'
duties rather than with the accesses.

In the workload run the coefficient reads, which no output uses there, draw
22.8 mW in the sign-off and 25.2 mW from the simulated accesses (90.5% of
cycles on each macro).

1.6 Buses and repair buffers
----------------------------

The 256-bit coefficient bus runs from the capture registers beside the
coefficient stack to the lane coefficient registers and on to stage 3, and
the bank buses run between the lanes and the delay store. The next table
gives the switching of the first net of each bit and the whole power of the
repeaters behind it, in the coef window.

.. table:: Coefficient and bank buses, coef window (mW)

   ==========================================  ====  =========  =======  =====  =========  =====
   Bus                                         Nets  Repeaters  Mean     Net    Repeaters  Total
                                                                span um
   ==========================================  ====  =========  =======  =====  =========  =====
   Coefficient, capture to lane registers      256   27         434      1.025  0.049      1.074
   Coefficient, lane registers to lanes        184   57         144      0.232  0.096      0.329
   Bank write, lanes to delay store            111   101        395      0.210  0.237      0.447
   Bank write, delay store to SRAMs            752   313        252      0.249  0.699      0.948
   Bank read, delay store to lanes             102   17         371      0.173  0.000      0.173
   ==========================================  ====  =========  =======  =====  =========  =====

The repair buffers draw 3.7 mW in the coef window, most of it the switching
of the nets they drive: 2,589 placement buffers (2.131 mW), 1,039 hold
buffers (0.927 mW), 177 wire repeaters (0.405 mW) and 1,214 fanout buffers
(0.193 mW). The ECO's own 11 buffers draw 0.034 mW.

1.7 Levers
----------

Each lever below differs from what A0 already does. Its base is computed by
``scripts/power_breakdown.py`` from the coef window's instances and activity:
the internal power of the cells that change, scaled by the typical Liberty's
internal energy of the new cell against the old (``buf_4`` draws 0.25 of
``buf_16``, ``buf_8`` 0.50), plus the switching of the input capacitance that
they give up on the net that drives them. The nets that the cells drive keep
their wire and pin load. The estimate is the base, combined where levers
overlap, and is marked as a ceiling where the part of the base that can go is
not known before a run. The base is the coef window's, and the estimate is
given for both windows.

.. table:: Levers against revision A0 (mW)

   ========================================  =====  ======  ========  ========  ==========================================
   Lever                                     Cells  Base    Coef      Workload  Basis
   ========================================  =====  ======  ========  ========  ==========================================
   Leaf clock buffers buf_16 to buf_4        1,242  13.09   13.1      12.5      leaf nets hold at most 8 sinks within
                                                                                60 um
   Ungated trunk halved and on buf_8         212    2.43    3.6       3.6       buffer distance 200 um instead of 100 um,
                                                    +2.43                       then buf_8 on the buffers left
   Gated trunk buffers buf_16 to buf_8       395    2.37    2.4       2.2       395 buffers behind 210 gates
   Balancing buffers                         155    3.49    2.7       2.7       kept as delay, on buf_4 (2.66); removed
                                                    2.66                        they give 3.49
   Dummy loads removed                       386    0.38    0.4       0.4       loads that only balance leaf capacitance
   Gate placement and cloning                3      0.02    0         0         gates are open in nearly every cycle at
                                                                                full rate
   Sizing on the +0.48 ns setup margin       1,090  0.03    0.03      0.01      A0 maps for area, so few cells are above
                                                                                drive 1
   Hold buffers                              1,039  0.76    ceiling   ceiling   hold is +0.070 ns at fast with the flow's
                                                                                0.08 ns margin
   Other repair buffers                      4,067  0.57    ceiling   ceiling   mostly the Liberty fanout of 8 and slew
   Coefficient reads with COEF_EN clear      4      0       0         22.8      the coefficient SRAMs' internal power in
                                                                                the workload run
   Coefficient and bank bus repeaters        515    0.35    ceiling   ceiling   the first nets' switching, 1.89 mW, stays
   ========================================  =====  ======  ========  ========  ==========================================

The clock estimates add up to 22.2 mW in the coef window (21.4 mW in the
workload run), of the 39.2 mW that the clock network draws, and the other
levers to 1.7 mW at most. B0 must remove 12.1 mW in that window, so the goal
rests on the clock tree. The
estimates assume that the smaller buffers still meet the slew, skew and SRAM
clock advance of A0, which only a clock-tree run can show. They leave out
the short-circuit power that slower clock edges add in the sinks.

1.8 Judging a lever before routing
----------------------------------

``scripts/stage_power.sh DATABASE`` estimates the coef window's power of a
placed or clock-tree database in about 4.5 minutes on 4 threads. It writes the
database's netlist with OpenROAD, builds the locked bench around it with
Verilator (cell models from the typical Liberty through Yosys, the kit's SRAM
models, and a model of the clock gate, whose Liberty state table Yosys does
not read), and runs the coef run once whole, which must end in BENCH PASS and
gives the window. A second run traces the device's nets to a SAIF file over
the window alone and stops at its end. OpenROAD then reads the typical
Liberty and the database, estimates parasitics from placement, sets every
pin's toggle rate and duty from the SAIF file, and takes only the port drivers
and loads from the functional SDC, so that no clock runs at an ungated rate.
It writes ``instances.tsv`` and ``pins.tsv`` in the form that
``scripts/power_breakdown.py`` reads. For B0, ``STAGE_DESIGN`` names B0's
design file, whose RTL package the bench needs. Verilator's SAIF writer
counts T0 from time zero although the trace starts at the window, so the duty
is taken as T1 over the window.

On A0 it was calibrated against the sign-off's coef run, as the next table
shows. On the final database it gives the sign-off's internal power within
0.01%, so the activity is the same, and 1.8 mW more switching, which is the
placement estimate of the wires against extraction. On the clock-tree
database it gives 1.0 mW more than the sign-off's final figure.

.. table:: Stage power of A0 against the sign-off, coef window (mW)

   ===========================  ====================  =========  ========  =========  =======
   Run                          Database              Total      Internal  Switching  Clock
                                                                                      network
   ===========================  ====================  =========  ========  =========  =======
   Sign-off, a0-power-coef      6_final.odb,          120.779    95.026    25.673     39.224
                                extracted
   ``stage_power.sh``           6_final.odb,          122.578    95.035    27.465     40.092
                                placement
   ``stage_power.sh``           build/flow/cts.odb,   121.786    94.674    27.098     40.089
                                placement
   ===========================  ====================  =========  ========  =========  =======

::

   Database build/flow/cts.odb, run test=coef, window 820587 to 1352401 ns
   Pins with simulated activity: 194884 of 194884 (100.00%)
   Window power: 121.786 mW

A clock-tree database of B0 is therefore compared with A0's 121.8 mW from
the same script. The goal of 108.7 mW after routing corresponds to about
109.7 mW at the clock tree, if B0's routing and repair add what A0's did.
The clock network is where that holds least well, since its wires are
estimated from placement and the ECO has not yet run.

The same script was run on B0's first clock-tree database,
``build/b0/build/flow/cts.odb`` of 15:28 (its tree on ``buf_8`` with 200 um
buffer distance, leaves sized to the slew limit and no dummy loads), with
``STAGE_DESIGN=build/b0/signoff.json``. The coef run passed on its netlist.
The next table sets it beside A0's clock-tree database.

.. table:: Stage power of the clock-tree databases, coef window (mW)

   ===========================  =========  =========  ==========
   Part                         A0         B0         Change
   ===========================  =========  =========  ==========
   Clock network                40.089     17.615     -22.474
   Sequential                   36.038     35.758     -0.280
   Combinational                13.383     13.279     -0.104
   SRAMs                        32.276     31.164     -1.112
   Total                        121.786    97.816     -23.970
   ===========================  =========  =========  ==========

The clock network fell by 22.5 mW, against 22.2 mW estimated for the clock
levers in section 1.7, and B0's delay macros read in 0.18 of cycles instead
of 0.24. At 97.8 mW the B0 tree is 11.9 mW under the 109.7 mW that marks the
goal at this stage. Routing, repair and B0's own sign-off are still to come.

1.9 Scripts
-----------

``scripts/power_breakdown.py`` reads a power folder's ``instances.tsv``, the
clock tree and buffered nets of the database (``scripts/power_nets.tcl``,
run by the script with ``--database``), the pin activity (the sign-off's
``activity/activity.tcl`` or a stage power ``pins.tsv``) and the run's
``report.json``, and prints the tables of this section and the lever bases.
The tables above come from

::

   python3 scripts/power_breakdown.py build/signoff/a0-power-coef/power \
     --database build/flow/results/ihp-sg13g2/cdfe/base/6_final.odb \
     --activity build/signoff/a0-power-coef/activity/activity.tcl \
     --report build/signoff/a0-power-coef/report.json

and the same for a0-power-workload. The script stops on a line it cannot
read or a missing column. It was run on a copy of the coef run's
``instances.tsv`` without its ``total_w`` column, with one power replaced by
text, and on a clock tree file with a short row.

::

   POWER BREAKDOWN FAIL: /tmp/pw/badtsv/instances.tsv has no column total_w
   POWER BREAKDOWN FAIL: /tmp/pw/badtsv/instances.tsv line 5000 holds a power that is no number: g_lane[1].u_lane/_4418_ ...
   POWER BREAKDOWN FAIL: /tmp/pw/badtsv/nets.tsv line 1 is no cell, sink or route row: cell	x

1.10 Open points
----------------

These points were not checked or rest on estimates:

- The register clock pin power (10.8 mW) is an estimate from the Liberty mean
  over the pin's states at 0.1 ns slew.
- The lever estimates are not yet measured. None was run through the clock
  tree builder here, so slew, skew, hold and the SRAM clock advance with
  smaller buffers are unchecked.
- The sign-off's model of the SRAM clock-pin power (section 1.5) counts the
  delay macros at about half their access energy. No figure here corrects it.
- The stage power's traced run ends at the window's end, so its bench verdict
  comes from the whole run before it, on the same netlist.
- The workload figure is over the whole run, as released, and so includes the
  run's idle start and drain. Its SRAM access counts are the simulated ones
  only.
