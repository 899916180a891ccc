.. ============================================================================
.. verification.rst      Testbench, reference model and their results
.. ============================================================================

=================
CDFE verification
=================

1 Testbench
===========

The top-level testbench (tb/cdfe_tb.sv, with its reference model in
tb/cdfe_tb_pkg.sv) is written from the specification and checks every output
beat of the block, pixels and markers, against its own bit-exact model. It
also checks that nothing else leaves the formatter port, that ``fmt_pixel``
holds while ``fmt_valid`` is 0, that the outputs are 0 in reset, and that the
latency of every beat is exactly 20 cycles. Frames are short in height (one or
two OB rows and a few active rows) but every row has its full 2,048 columns.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The runs are given in the next table with the findings of the
CDFE design review (section 1) that they cover.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 10 60 20

   * - Run
     - What it checks
     - Findings
   * - workload
     - five overlapping frames at full rate with back-to-back rows; prints row_cycles
     - throughput
   * - coef
     - load and read-back of all 2,048 words; gain, offset and bad columns at their extremes; an APB access on each of the 264 positions of a row
     - R3, R4, R12
   * - resets
     - each reset alone in mid-traffic; accesses in reset and on the first cycle after it; the reload of the committed set; short pixel reset pulses
     - R6
   * - handshake
     - APB resets while a coefficient write waits; requests cut after one pix_clk edge, at a row's end and in blanking; a stopped pix_clk; timeouts in exactly the 128th cycle; BLOCKED and its release
     - R5, R16
   * - config
     - reset values, masks, undefined addresses; a commit while one is pending; a ratio change across overlapping frames
     - R6, R15
   * - edges
     - extreme samples and settings; defects at columns 0 to 5, 1,022 to 1,025 and 2,042 to 2,047; the last beats before blanking
     - R3
   * - black
     - a known pedestal and row offsets; convergence over frames; every SHIFT and OB_ROWS_LOG2; the 32-cycle update rule; broken measured rows
     - R9
   * - banks
     - interleave across frame boundaries; blanking after the last long row; two short rows back to back; a short row with no long row
     - R10, R14
   * - status
     - sticky bits, set against clear, ROW_ERROR and recovery
     - \-
   * - golden
     - replays the vectors that the Python model wrote (tests/cases/golden)
     - model cross-check
   * - update,tags,commit,breaks
     - four tests in one run: frame updates with the next frame's row starting at once (BLACK_SHORT after each frame); long frame starts cut before their first active beat, then a short row with no long row (S2 and LONG_MISSING); a commit before a one-beat short frame start followed at once by a long frame start (COMMIT and the next frame's output); short rows cut after 13 to 19 beats just before the next long row (the following rows' output and LONG_MISSING, and B0's bank assertions)
     - R26 to R29

Each test of the last run resets both domains first, so it can also run
alone (``+test=breaks``). The tags and update tests drive frames with one long
row, as the conditions of their findings need, which is outside the rows per
frame that the interface allows. The eleven runs take about 35 s together on
the RTL in Verilator. The figures
they print are ``row_cycles`` 264 and ``latency_cycles`` 20 in every run.

2 Reference model
=================

The Python model (model/cdfe_model.py) follows the specification at beat
level, bit-exactly, and was written before the RTL. Its 44 pytest cases check
each arithmetic step against hand-worked values, the frame update, the bank
pairing at frame ends and the settings per frame. It writes the golden
vectors with model/make_golden.py, and ``make golden-check`` fails when the
committed vectors differ from what the model writes now.

3 Mutants
=========

``signoff run --only mutants`` plants single-bit mutants in the RTL and needs
26 of 30 caught over all modules and 14 of 20 in control logic. The next
table gives three draws, measured on commit 23932e5.

.. table:: Mutant draws

   =======  ============  ============
   Draw     All modules   Control
   =======  ============  ============
   default  28 of 30      16 of 20
   seed 2   28 of 30      17 of 20
   seed 3   28 of 30      19 of 20
   =======  ============  ============

On commit 03c934d, whose RTL adds one reset, the default draw catches 29 of
30 and 16 of 20. Its survivor in the delay store's bank select
(``read_bank == b[0]`` stuck at 1 in ``bank_read``) was not drawn before. It
lets one bank read at the read phase while the other bank is read, in cycles
without a write to it, since the write keeps the address and the write
strobe. That bank's capture gate opens only for its own reads, so the extra
data is never loaded, which is the second kind in the table below. On commit 75f1c65, whose RTL chooses the
coefficient read word in two register steps, the default draw again catches
29 of 30 and 16 of 20, and its five survivors are all of kinds listed below
(the pixel-side cancel, the delay-store read enable and read counter, the
coefficient lane register load and the held APB bus load). Every survivor of
the three draws above was examined, and each one that no test kills changes
nothing at the ports, for the reasons in the next table.

.. list-table:: Equivalent survivors
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port can show it
   * - pixel-side cancel stuck at 0 in the execute step
     - the valid bit and the clear strobe still see the cancel, so the state passes through one cycle without acting; only a flush acknowledge can come one cycle later, and that timing is free
   * - extra SRAM reads that no capture register takes
     - the read data is never loaded
   * - delay-store read enable held during writes
     - a read and a write meet on one bank only in a broken row, whose beats are undefined
   * - coefficient lane register loading every cycle
     - the lanes use it only on the edge after the beat's own prefetch load, and the extra loads are overwritten before then
   * - held APB bus loading outside pixel accesses
     - APB keeps the address and data stable from setup to completion, and nothing loads while the request is high
   * - delay-store read counter running when idle
     - idle reads only refill capture registers that each short row loads again from phase 0
   * - clock-gate test pin stuck at 1
     - the registers behind it reload the same values, or are read only while they hold a valid beat
   * - lost reset on registers reloaded every edge
     - the reset holds their inputs at 0 over at least one pix_clk edge
   * - knee comparison with a signed one-bit constant
     - at a difference of 0 both forms give weight 0

The five survivors of the default draw in run release-1.0 are the same in
both revisions. They are given in the next table with what each one changes
inside the block.

.. table:: Survivors of run release-1.0

   ======  ===================================================  ==================================================
   Number  Mutant                                               Effect inside the block
   ======  ===================================================  ==================================================
   14      ``u_pix_ctrl.access_cancel`` stuck at 0 as the       a cancelled access spends one more cycle in the
           condition of the return to idle in the execute step  coefficient or reply step, with no valid bit, clear
                                                                strobe or acknowledge raised
   90      ``enable & ~write`` stuck at 1 in one delay SRAM     ``A_REN`` of that macro stays high, also with
           wrapper                                              ``A_MEN`` low and in write cycles
   92      ``u_coef_store.prefetch_captured`` stuck at 1        the lane coefficient registers are clocked on
                                                                every edge, also in blanking
   107     ``setup & is_pix_access`` stuck at 1 in              the held APB command is clocked on every edge
           ``u_apb.access_load``                                while no request is up
   109     ``u_delay_store.read_active`` stuck at 1 in its      the delay banks are read on every edge, also with
           own update                                           no short row
   ======  ===================================================  ==================================================

Four of them are faults of power alone, a wasted SRAM read or a register
group clocked for nothing. They show only at the macros' enable pins and at
the clock gates' enables, and sign-off does not let the bench reach inside
the design, so no bench case can see them. An assertion on those enables in
the RTL would catch them. The RTL has been frozen since before the routed
database and the A1 patches were made, so none was added, and the four stay
listed as survivors. Mutant 14 only delays the return to idle by one cycle.
The APB side cannot raise a new request in that cycle, and the flush request
that the cancel starts comes after it, so no port can show it.

Revision B0 adds these assertions in its own RTL (specification, section
15.3). Sign-off's mutant runs simulate the RTL without assertions, so in
B0's own draw the counterparts of 92 and 107 (B0 mutants 91 and 107) and
mutant 109 still survive there, and 90 is not drawn. The faults check of
B0's sign-off plants twelve power faults instead, each a patch in
``b0/faults/``, among them the counterparts of 90, 92, 107 and 109, and
requires the bench to fail on each. In run b0-3 all twelve fail it, and the
first error of each is a power-intent assertion (Revision B0, first pass,
section 5.4). B0's mutant 109 itself
wastes no access, because B0 reads a bank only for an output beat, and it
still survives.

The handshake run cuts a coefficient write's request right after one
``pix_clk`` edge has sampled it, at a row's end and in blanking. The pixel
side then sees the request for one cycle and its fall in the next, before
any SRAM edge of the write, so the write must never be performed
(specification, section 9.3). An RTL copy in which the execute step ignores
the cancel altogether fails both cases in Verilator. Mutant 14 passes them,
because its cancel still reaches the valid bit.

4 Coverage
==========

``signoff run --only coverage`` measures the lines and branches that the ten
runs reach. On commit 23932e5 they reach 99.0% of the lines and 98.1% of the
branches, against a bar of 90% each.

5 Four-state reset check
========================

scripts/reset_check.sh runs the RTL in Icarus from an unknown state and checks
that no output is unknown in or after either reset, alone or together. It
fails on a copy whose ``fmt_valid`` resets to an unknown value.

6 Scan flush
============

scripts/scan_flush.sh traces each chain from ``scan_in[k]`` to
``scan_out[k]`` in a database, writes its netlist and simulates shift mode in
Icarus with the kit's cell models (``test_mode`` and ``scan_en`` at 1, both
clocks at 25 MHz). Every chain shifts 32 bits of 0011 and a 16-bit marker, and
each ``scan_out`` must give exactly that pattern after exactly the traced
length, with no unknown bit. The kit's flop models have no delay, so a
run-time copy gives their outputs 1 ns, without which bits are lost behind a
clock tree.

On the placement of commit f24aa5d all 6,130 scan flops lie on the nine chains
(732 to 738 flops in each pixel-domain chain, 258 in the APB chain) and every
chain passes in about 30 s. It fails on a netlist with two flops swapped
between chains, on one with a cut link, and on a database with a pixel and an
APB flop exchanged between chains. The flush does not exercise a clock gate's
functional enable (every gate's test enable is ``scan_en``), capture mode or
shift timing, which static timing covers in the ``shift`` mode.

7 Gate-level runs
=================

Sign-off repeats each bench run on the synthesized and on the final netlist,
each from three seeded register states and from all ones. Each gate-level run
is named by its test and start state (seed1, seed2, seed3 or ones), as in
``run.test=banks.ones``. In run pass-2 every run passed on both netlists but
``config``, which read ROW_NOISE as 0x30A (synthesized) and 0x231 (final)
after reset where the register map gives 0. The estimator's mean register had
no reset, and the RTL bench starts every register at 0, so only the
gate-level runs could see it. The register now resets (commit 03c934d), and
the RTL runs, coverage and mutants pass with it. In run release-1.0 the ten
runs passed on both netlists of A0 from all four start states (``gatesim``,
20 of 20 items, Revision A1 recut and release 1.0, section 6).

The four-state reset check (section 5) watches the outputs without reading
any register, and ROW_NOISE leaves the block only through a PRDATA read, so it
could not see the fault either.

8 Revision A1
=============

The A1 change of specification section 12 is kept as three patches in eco/
(RTL, bench, model), so that the committed files still build A0. ``make a1``
copies rtl/, tb/, model/, tests/cases/ and design.json to build/a1, applies
the patches and writes the golden vectors again with the patched model, whose
scenario adds three bright-edge rows with clamped estimates. ``make a1-test``
runs the model's tests in the copy, nine more than in A0 for the clamp and the
bit, and ``make a1-bench`` runs the bench there with ``signoff run
signoff/cdfe_a1.toml --only design,bench``.

The patched bench models the clamp and RN_SATURATED in every run, so the
eleven runs of section 1 also hold the A1 RTL to them. It adds the two tests
in the next table, as one run (``+test=clamp,flag``).

.. list-table:: A1 bench runs
   :header-rows: 1
   :widths: 10 70

   * - Run
     - What it checks
   * - clamp
     - rows whose OB columns put the estimate at 0, +-255, +-256, +-257, +-1,000, +-3,000, 2,047 and -2,048 codes, in long and short rows, OB rows included, with ROWNOISE_EN set and clear; after each row ROW_NOISE reads the unclamped estimate and RN_SATURATED is set exactly when a row beyond 256 codes came since the last clear; every output beat against lanes that subtract the clamped estimate; a clip window of 200 that keeps the bit clear
   * - flag
     - set by a clamped row, kept by reads, by writes of 0 and 0x3 and by rows within the limit, cleared by a write of 0x4 or of all ones; a clamped row against a write of one, a PIX_STATUS read and a ROW_NOISE read at 24 offsets one cycle apart; a pixel reset alone with clamped rows in flight, which clears the bit, and an access in the first cycle after it; an APB reset alone in mid-traffic, which keeps it, and an access on the third apb_pclk edge after it

The offsets of the flag run are counted from an apb_pclk edge at a fixed
phase of pix_clk, so that every trial meets the synchronisers alike. The bit
must show one offset after ROW_NOISE changes, since the broadcast register
loads one edge after the mean (specification section 6). A clear is tied to
the service of its access but not to a cycle against a read, so the first
offset at which a write leaves the bit set must be the first at which a read
misses it, or the next one. On the A1 RTL a read first misses the bit at 23,
ROW_NOISE first keeps its old value at 24 and a write first leaves the bit
set at 24.

The twelve runs pass on the A1 copy and take about 40 s together in Verilator.
With the A0 RTL under the A1 bench, clamp, flag and golden fail, and so do
edges and black, whose rows reach estimates beyond 256 codes. Copies of the A1 RTL
with one fault each were also run, with the outcomes in the next table.

.. table:: Faults in the A1 RTL

   ============================================  ================================================
   Fault                                         Outcome
   ============================================  ================================================
   clear wins against a clamp in its cycle       flag fails, a write first keeps the bit at 25
   bit set on the mean load                      flag fails, the bit shows with ROW_NOISE
   bit without its reset                         flag fails after the pixel reset
   ROW_NOISE reads the clamped estimate          clamp and flag fail on ROW_NOISE
   ============================================  ================================================

``signoff run --only coverage,mutants`` on the copy reaches 99.0% of the
lines and 98.1% of the branches, and catches 29 of 30 mutants and 16 of 20 in
control logic. The five survivors are of the kinds in section 3. In run
release-1.0 the twelve runs passed on both A1 netlists from all four start
states (``gatesim``, 24 of 24 items), and the A1 sign-off passed every check
but DRC, which was open on the kit's TopMetal2 density rule alone (Revision
A1 recut and release 1.0, section 6).

9 Equivalence
=============

Sign-off compares the final netlist of each revision in two checks, both in
the functional mode (``scan_en`` and ``test_mode`` at 0) and without the scan
outputs. ``equiv`` compares it with the synthesized netlist, and ``rtl`` with
the RTL, which for A1 is the patched RTL. ``equiv`` proves every compare
point in both revisions. ``rtl`` proves every output, every register's clock,
edge, reset and set, every macro input and the next state of every register
but a few bits of three estimator sums. Those bits rest on 64 random runs of
20,000 cycles, which found no difference. The figures of run release-1.0 are
given in the next table.

.. table:: Equivalence in run release-1.0

   ========  =================  ============================================  ==========================
   Revision  Check              Proved                                        On random cycles only
   ========  =================  ============================================  ==========================
   A0        ``equiv``          167 outputs, 6,196 registers, 2,000 macro      none
                                inputs
   A0        ``rtl``            20,752 of 20,769 compare points               17 register bits
   A1        ``equiv``          167 outputs, 6,197 registers, 2,000 macro      none
                                inputs
   A1        ``rtl``            20,756 of 20,772 compare points               16 register bits
   A1        ``rtl``, release   20,828 of 20,838 compare points               10 register bits
   ========  =================  ============================================  ==========================

The last row is the release check of A1, which ran beside the record run
(Revision A1 recut and release 1.0, section 7). It counted 6,225 registers
and left only the clip-sum bits to the random runs. The release check of A0
gave the figures of its record run.

The A0 sign-off notes it as follows, and the A1 sign-off in the same words
with its own counts.

::

   not a full proof: 17 of 20769 compare points rest on 20000 random cycles (u_estimator.cds_sum[10], u_estimator.clip_sum[10], u_estimator.clip_sum[11] and 14 more)

The bits that rest on the random runs are given in the next table.
``clip_sum`` is the eight-value sum of the clipped OB columns for the
row-noise estimate, ``cds_sum`` the eight-value sum of the OB CDS values for
the reference, and ``corrected_sum`` the eight-lane sum of ``y' - N`` for the
black level (specification, sections 4 and 6).

.. table:: Bits not proved against the RTL

   ==============================  ===================  ===================  ==================
   Register                        A0                   A1                   A1, release check
   ==============================  ===================  ===================  ==================
   ``u_estimator.clip_sum``        [6] to [15]          [6] to [15]          [6] to [15]
   ``u_estimator.cds_sum``         [10]                 [10], [11]           none
   ``u_estimator.corrected_sum``   [6] to [10], [12]    [7], [10] to [12]    none
   ==============================  ===================  ===================  ==================

Run release-1.1 made the same netlists again. Its A0 sign-off left 10 of
20,826 compare points to the random runs, the ``clip_sum`` bits [6] to [15]
alone, and its A1 sign-off 10 of 20,838, the same bits. The number of
compare points and of the bits left undecided therefore varies between runs
on identical netlists, and the ``clip_sum`` bits [6] to [15] were left
undecided in every run.

On the mended RTL (run mends-2, the ``--release`` checks of RTL mends: new
layouts of revisions A0, A1 and B0, section 11) ``equiv`` proves 167
outputs, every register (6,264 in A0 and B0, 6,265 in A1) and 2,000 macro
inputs in each revision, and ``rtl`` leaves to the random runs 8 of 21,030
compare points in A0 (``clip_sum`` [8] to [15]), 9 of 21,042 in A1
(``clip_sum`` [7] to [15]) and 8 of 21,030 in B0 (``clip_sum`` [9] to [15]
and ``corrected_sum`` [17]), with no difference in the 64 random runs.

The gate-level runs of section 7 also exercise these bits, on both netlists
of each revision, with every output beat checked. Every run loads the three
sums on its OB rows, most of them with small row offsets. The runs below
drive the sums far from zero, with ROWNOISE_EN set in most of their frames.

- ``edges`` uses clip windows of 4,095 and 2,048 codes on extreme and random
  samples, and reads ROW_NOISE and both black-level registers after each
  frame.
- ``black`` uses row offsets of +40 and -90 codes against a 64-code window,
  and pedestals from -40 to 500 codes against a 400-code window, and reads
  the same registers after each frame.
- ``clamp``, in A1 only, drives the estimate to +-3,000 codes with a
  4,095-code window, and reads ROW_NOISE after every row.

They ran from all four start states, for example ``run.test=edges.seed1``
and ``run.test=black.ones``. No count of the toggles of these bits on the
netlists was made, so the runs show only that no difference reached a
checked output or register.
