.. ============================================================================
.. specification.rst      CDFE design specification
.. ============================================================================

============================================
CDFE column readout front end: specification
============================================

1 Design
========

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight adjacent columns per pixel clock from the
column ADC array on its north edge and sends merged 16-bit HDR pixels to the
output formatter on its south edge. It is one flat block in IHP SG13G2,
closed at 140 MHz with spare cells (revision A0) and then changed in metal only
(revision A1).

Each sensor row is read twice, with a long and a short exposure. The short
read of a row comes three exposure-row slots after its long read, so the long
row is held in one of two delay banks until its short row arrives. Eight lanes
perform digital correlated double sampling (CDS), per-column offset and gain,
bad-column replacement, black-level and row-noise subtraction, in-row dynamic
defect correction and the long/short merge. A shared estimator keeps the black
level and the row-noise estimate.

The ports, the register map and every rule that is visible outside the block
are given in the CDFE interface specification. This document gives the
processing, the pipeline, the memories, the clocking and the physical plan.

2 Rows and beats
================

An exposure row is 264 beats of eight columns. Beats 0 to 7 carry the 64
optical-black (OB) columns and beats 8 to 263 carry the 2,048 active columns.
Active beat ``a`` (0 to 255) is beat ``a + 8`` of the row, and lane ``i`` of
active beat ``a`` is column ``c = 8a + i``. OB column ``o = 8k + i`` is lane
``i`` of beat ``k``.

Rows arrive in the order given by the sensor timing in the next table. Long
rows occupy even slots and short rows odd slots, and short row ``r`` follows
long row ``r + 1``. Consecutive frames may overlap, so the first long rows of
frame F+1 can arrive before the last short rows of frame F.

.. table:: Slot order at full rate

   ====  ===========  ==========================================
   Slot  Row          Note
   ====  ===========  ==========================================
   2r    long r       written to a delay bank
   2r+3  short r      merged with long r and sent to the output
   ====  ===========  ==========================================

Each exposure of a frame has 2 to 2,048 rows, OB rows included. The first
rows of each exposure of a frame are OB rows (``adc_ob_row`` set).
They feed the black-level and reference estimates and are not sent to the
output. The number of OB rows is free, and the first ``2^n`` of each exposure
are used (section 4.2).

Every row is assigned a row index, counted from 0 at the row that carries
``adc_frame_start`` for that exposure, OB rows included. Each exposure also
keeps a frame parity bit, which toggles at each processed frame start of that
exposure (section 8.3). Counting only processed frame starts keeps the two
parities in step after a reset that falls between a frame's long and short
frame starts.
The pair (frame parity, row index) is the row's tag.

3 Lane processing
=================

3.1 Arithmetic
--------------

Each lane processes one column of every active beat with the integer rules
below. Values are two's complement where signed, ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), and ``clamp(v, lo, hi)`` limits
``v`` to the closed range. ``G`` is the gain width (section 3.3).

.. table:: Lane arithmetic

   ======  ======================  ==================================================================
   Step    Result                  Rule
   ======  ======================  ==================================================================
   CDS     d, 13 bits signed       ``d = signal - reset``
   Offset  x, 14 bits signed       ``x = d - offset``, offset = 0 when COEF_EN is 0
   Gain    y, 16 bits signed       ``y = (x * g + 2^(G-3)) >>> (G-2)``, ``g = gain >> (14 - G)``
   Bad     y', 16 bits signed      ``y' = (yl + yr + 1) >>> 1`` when the column is bad, else ``y``
   Sub     z, 18 bits signed       ``z = y' - B - N``
   Clip    q, 12 bits unsigned     ``q = clamp(z, 0, 4095)``
   Defect  q', 12 bits unsigned    ``q' = (ql + qr + 1) >> 1`` when q is a defect, else ``q``
   ======  ======================  ==================================================================

The coefficient fields ``offset``, ``gain`` and ``bad`` are those of the
column's coefficient word (interface specification, section 5). With COEF_EN
cleared, the gain is 4,096 (1.0), the offset 0 and no column is bad, so that
``y = x``. A column is replaced as bad only when BADCOL_EN and COEF_EN are both
set.

``B`` is the applied black level of the row's exposure (0 when BLACK_EN is
clear) and ``N`` the row-noise estimate of the row (0 when ROWNOISE_EN is
clear), both from section 4.

A pixel ``q`` is a defect when DEFECT_EN is set and either ``q > max(ql, qr) +
T`` or ``q + T < min(ql, qr)``, with ``T`` the defect threshold. The comparison
is made without overflow.

3.2 Neighbours and row edges
----------------------------

``yl``, ``yr``, ``ql`` and ``qr`` are the values of the same-colour neighbours
at columns ``c - 2`` and ``c + 2`` of the same row, taken before their own
replacement. At the row edges the missing neighbour is mirrored: columns 0
and 1 use column ``c + 2`` for both neighbours, and columns 2,046 and 2,047 use
column ``c - 2`` for both. Neighbours never come from another row or from the
OB columns.

3.3 Gain width
--------------

The gain field of the coefficient word is 14 bits wide in unsigned Q2.12
format, so 4,096 is a gain of 1.0 and the largest gain is just under 4.0. The
lanes use its upper ``G`` bits. ``G`` is fixed at synthesis between 10 and 14,
and the lower ``14 - G`` bits of the field are ignored. The product ``x * g``
then needs ``14 + G`` bits. ``G`` is 10 (``cdfe_pkg::GAIN_WIDTH``), the width
that comes nearest the planned cell count. Section 6 of the run record First
synthesis and placement of the full CDFE gives the counts at 10, 12 and 14
bits.

4 Estimator
===========

4.1 Row noise
-------------

The row-noise estimate of a row is the clipped mean of the CDS values of its
64 OB columns, measured against the reference ``R`` of the row's exposure.

.. math::

   e_o = clamp(d_o - R, -W, W), \quad
   N = \left(\sum_{o=0}^{63} e_o + 32\right) >>> 6

``W`` is ROWNOISE.CLIP (0 to 4,095). The estimate is taken before the column
gain and subtracted after it, so a column with gain ``g`` keeps a residue of
``(g - 1) N``. With gains within 1.0 +- 0.05 and ``|N|`` at most 20 codes this
is at most one code.

Because ``R`` is the long-term mean of the OB columns of the OB rows, ``N`` has
a mean of zero, and the pedestal is removed once, by the black level.

Every row gets its own estimate, OB rows included. The estimate of a row is
applied to all of that row's active columns.

4.2 Reference and black level
-----------------------------

Each exposure keeps a reference ``R`` and a black level ``B``. Both are stored
with four fractional bits (``Rq`` and ``Bq``) and applied rounded:
``R = (Rq + 8) >>> 4`` and ``B = (Bq + 8) >>> 4``. Both reset to 0.

In each frame, the first ``2^n`` OB rows of an exposure are measured, with
``n`` = BLACK.OB_ROWS_LOG2 (0 to 4, larger values act as 4). Over those rows
the sum ``Ar`` of their OB-column CDS values ``d_o`` and the sum ``Ab`` of
``y' - N`` over their active columns are formed, with ``N`` as applied in
section 3.1. After the last measured row,
each state moves toward the new mean by ``2^-k``, with ``k`` = BLACK.SHIFT
(0 to 7):

.. table:: Frame update of the reference and the black level

   ======  ========================================  =================================
   State   Mean, four fractional bits                Update
   ======  ========================================  =================================
   Rq      ``Mr = (Ar + 2^(n+1)) >>> (n+2)``          ``Rq = Rq + ((Mr - Rq) >>> k)``
   Bq      ``Mb = (Ab + 2^(n+6)) >>> (n+7)``          ``Bq = Bq + ((Mb - Bq) >>> k)``
   ======  ========================================  =================================

The update uses ``Ar``, ``Ab``, ``n`` and ``k`` of the frame of its last
measured row. ``Ar``, ``n``, ``k`` and whether a measured row of the frame
broke are taken as the last active beat of that row leaves capture, before
the next row start can replace them, and ``Ab`` after that beat's sum, three
edges before the next row's OB beats can add to it. A row that follows at
once therefore does not change the update.

The new values apply to every later row of that exposure whose first beat is
captured at least 32 cycles after the last beat of the last measured row. A
row of that exposure that starts sooner may use either value. In the normal
interleave the next row of the same exposure starts 264 cycles later, so it
always uses the new values. A frame with fewer than ``2^n`` OB rows in an
exposure makes no update for that exposure.

The states are updated whether or not BLACK_EN and ROWNOISE_EN are set. A
broken OB row (interface specification, section 2) that is being measured
cancels the update of its exposure for that frame. The sums and states never
wrap: ``Ar`` needs 24 bits and ``Ab`` 32 bits, signed, and ``Rq`` and ``Bq``
21 bits, signed.

5 Merge
=======

Short rows that are not OB rows are merged with their long row and sent to the
output. Let ``S`` be the short pixel ``q'`` and ``L`` the long pixel ``q'`` of
the same column. ``rho`` is MERGE_RATIO.RATIO in unsigned Q5.4 (16 is 1.0, and
values above 256 act as 256), ``K`` is MERGE.KNEE and ``s`` is
MERGE.BLEND_SHIFT (0 to 10, larger values act as 10).

.. table:: Merge arithmetic

   ======  ======================  ===============================================
   Step    Result                  Rule
   ======  ======================  ===============================================
   Scale   S2, 16 bits unsigned    ``S2 = (S * rho + 8) >> 4``
   Weight  w, 0 to 2^s             ``w = clamp(L - K, 0, 2^s)``
   Blend   P, signed               ``P = (S2 - L) * w``
   Output  out, 16 bits            ``out = clamp(L + ((P + h) >>> s), 0, 65535)``
   ======  ======================  ===============================================

``h`` is ``2^(s-1)`` for ``s > 0`` and 0 for ``s = 0``. The output therefore
follows the long pixel below the knee and moves linearly to the scaled short
pixel over ``2^s`` codes above it.

A short row whose long row is not in either delay bank (section 7.2) has
``out = S2`` for every column, and sets PIX_STATUS.LONG_MISSING.

6 Pipeline and latency
======================

The pipeline advances every cycle. A beat on the ADC port in cycle ``t``
is captured on edge ``C = t + 1`` and leaves each stage on the edge given in
the next table. The two neighbour stages work one beat behind, because they
need lanes 0 and 1 of the next beat, and each costs one cycle.

.. table:: Stage map

   =====  ======  ============================================================
   Stage  Edge    Work
   =====  ======  ============================================================
   1      C       capture at the north pins
   2      C+1     CDS
   3      C+2     offset subtract
   4      C+3     gain multiply, first half
   5      C+4     gain multiply, second half
   \-     C+5     hold for the next beat, rounding
   6      C+6     bad-column replacement
   7      C+7     margin for the correction broadcast
   8      C+8     black-level and row-noise subtract
   9      C+9     clip
   \-     C+10    hold for the next beat
   10     C+11    defect detection
   11     C+12    defect replacement
   12     C+13    long row to its bank, or long pixel read back for a short row
   13     C+14    short pixel times ratio, first half
   14     C+15    ratio product done, blend weight
   15     C+16    blend multiply, first half
   16     C+17    blend multiply, second half
   17     C+18    sum and clip to 16 bits
   18     C+19    output register at the south pins
   =====  ======  ============================================================

The output of a beat is on the formatter port from cycle ``t + 20``, so the
latency is 20 cycles for every beat, within the 22 that the formatter allows.
Each stage's clock gate follows that stage's own valid bit, so the last beats
of a row drain into blanking at the same latency.

The row-noise estimate needs the whole OB part of its row. OB beat 7 is
captured on edge ``C0 + 7`` (``C0`` is beat 0's capture edge) and its CDS on
``C0 + 8``. The clip, the eight-value sum, the accumulation and the mean load
on edges ``C0 + 9`` to ``C0 + 12``, and the broadcast registers in each lane
group on ``C0 + 13``. The two lane groups' broadcast registers hold the same
value on the same clock, and synthesis merges them into one 13-bit register
whose outputs are buffered to all eight lanes. The first active beat (beat 8) loads stage 8 on
``C0 + 16``, which leaves two cycles of margin. The estimate of the row
before is used by that row's last beat on ``C0 + 7`` at the latest (row
before ending at beat 263 on ``C0 - 1``), so one broadcast register serves.

Each row is processed with the settings of its own exposure and frame
(section 8). The row context loads on the edge after each processed row
start's capture edge. The offset subtract reads COEF_EN and BADCOL_EN from it
on ``C + 2``, which is no later than the next row's context load. The later
stages use copies that load as the row's first active beat moves down, each
from the copy before it: the first on ``Ca + 2`` from the row context, the
next on ``Ca + 7`` and ``Ca + 10``, and the last four on ``Ca + 13``,
``Ca + 14``, ``Ca + 15`` and ``Ca + 18`` (``Ca`` is the capture edge of beat
8). The next row's first active beat is captured nine edges later at the
earliest, and no copy loads more than eight edges after its source, so a row
start never changes the settings of beats already captured.

7 Memories
==========

All eight memories are IHP single-port SRAMs in the pixel domain, behind
wrappers that tie the BIST inputs off and ``A_DLY`` to 1.

.. table:: Memories

   =================  ==================================  =============================================
   Instances          Macro                               Contents
   =================  ==================================  =============================================
   coef0 to coef3     RM_IHPSG13_1P_256x64_c2_bm_bist     coefficient words of lanes 2k (bits 31:0) and
                                                          2k+1 (bits 63:32), address = active beat
   delay0 to delay3   RM_IHPSG13_1P_256x48_c2_bm_bist     12-bit long pixels, lane 4m+j at bits
                                                          12j+11:12j, address = active beat
   =================  ==================================  =============================================

7.1 Coefficient store
---------------------

The coefficient of active beat ``a`` is read on edge ``Ca - L``, where ``Ca``
is the beat's capture edge and ``L = 1`` is the prefetch lead. The read data
is registered beside the macro on edge ``Ca`` and again at the lanes on
``Ca + 1``, next to the CDS result, so that stage 3 uses it with no further
delay registers. The reads of a row therefore occupy edges ``C0 + 7`` to
``C0 + 262``, and at full rate the eight edges ``C0 + 263`` to ``C0 + 270``
carry no read. A row start is known seven edges before its first read.

An APB coefficient access is performed on an edge that carries no read. A row
start that is captured after the access has been granted reads no earlier than
seven edges later, so the two never meet. At full rate an access waits at most
one row, 264 cycles or 1.9 us. With no row streaming, an access is
answered within 10 ``apb_pclk`` cycles at 140 and 50 MHz.

The four macros share one 32-bit write-data bus, copied to both halves of the
word, and the bit mask selects the half that is written. A coefficient
written between a row's long and short reads corrects the two exposures of
that row differently, so coefficients are written in vertical blanking.

7.2 Delay banks
---------------

Bank 0 is ``delay0`` (lanes 0 to 3) and ``delay1`` (lanes 4 to 7), and bank 1
is ``delay2`` and ``delay3``. Each long row that is processed (section 8.3)
claims the bank chosen by a toggle, which changes at every such long row and
is never cleared by a frame start. At its row start the bank's tag becomes
the row's tag, whether or not any beat of the row is written. The row's
beats go to that bank from its first written beat, so the last beats of the
long row before still reach their own bank. Whether the beats of a broken
long row that were captured before the break are written is free. Both tags
are invalid after a pixel reset.

A short row reads the bank whose valid tag equals its own tag, and two banks
never hold the same valid tag. If neither tag matches, the row has no long row
and is merged by the missing-long rule of section 5. Selecting by tag keeps
the pairing right at the end of a frame with vertical blanking, where the last
short row follows two long rows in turn, and across overlapping frames.

The banks share one 96-bit write bus and one 96-bit read bus. A long row's
stage-12 value of beat ``a`` is registered beside the macros on ``Ca + 14`` and
written on ``Ca + 15``. A short row reads beat ``a`` on ``Ca + 11``, registers it
beside the macros on ``Ca + 12`` and at the lanes in stage 12 on ``Ca + 13``.
Long row ``r + 2``, which next writes the bank of long row ``r``, starts
after short row ``r``, so no read meets a write of the same bank.

8 Configuration
===============

8.1 Staging, commit and shadows
-------------------------------

Software writes the APB staging registers and then writes COMMIT. A commit
copies the staging registers into the commit registers, which have no reset and
stay unchanged until the pixel domain acknowledges. The pixel domain keeps two
shadow sets: the long set, used by long rows, and the short set, used by short
rows and the merge.

At the next long frame start (a row start with ``adc_frame_start`` set and
``adc_short`` clear) at which the pixel domain sees the commit request, the
long set and a short pending copy load from the commit registers and the
request is acknowledged. At the next short frame start the short set loads
from the pending copy. A new commit can be taken on that same edge, so a long
frame start in the next cycle already loads it. Each frame is therefore processed with one
configuration, and a short row of the frame before, arriving after the long
frame start, keeps its own.

A commit made while another is pending ends with PSLVERR and changes nothing.

8.2 Resets and the configuration
--------------------------------

A pixel reset alone clears both shadow sets to their reset values and marks
them stale. The APB side sees the pixel domain come out of reset and, if a
commit has been made since the last APB reset, sends the commit registers
again through the same handshake, so the shadows reload at the next long and
short frame starts.

An APB reset alone clears the staging registers and ends a pending commit
request. The pixel domain then has either loaded the whole committed set at a
frame start before it saw the request fall, or keeps its previous set. The
commit registers keep their contents, but they are not sent again until
software commits.

After both resets the shadows stay stale until the first commit.

8.3 Processed rows
------------------

A row is processed only when the shadow set of its exposure has been loaded
since the last pixel reset. Other rows are discarded at capture. They update
no estimate, write no bank, set no status bit and give no output. Output
therefore resumes at the first short frame start after a reload.

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

``pix_clk`` clocks the pipeline, the memories, the estimator and the
pixel-domain registers. ``apb_pclk`` clocks the APB slave and the staging and
commit registers. The two clocks are asynchronous.

9.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain, so the domain leaves reset on the second
rising edge of its clock after the reset input rises and accepts its first
transfer on the third. With ``test_mode`` set, the synchronisers are bypassed
and the reset inputs act directly.

The enable and write-enable registers of the coefficient macros clear on the
clock from the synchronised pixel reset rather than asynchronously, so a pixel
reset never moves ``A_MEN`` or ``A_WEN`` inside the macros' setup and hold
window, and the coefficient words survive it. The delay banks' enables clear
asynchronously, since a pixel reset discards their contents.

9.3 Crossings
-------------

Every crossing uses one of the handshakes in the next table. The held data of
each has no reset, loads only while its request is low and is stable while the
request is high. Each request and acknowledge passes a two-stage synchroniser.

.. table:: Crossings

   =================  ====================  =========================================================
   Handshake          Held data             Use
   =================  ====================  =========================================================
   access             command, address,     coefficient reads and writes, pixel-domain register reads
                      write data (APB);     and status clears
                      read data (pixel)
   commit             commit registers      configuration, section 8
   flush              none                  clears both handshakes after either reset
   =================  ====================  =========================================================

The access and commit handshakes are four-phase. The APB side raises a request
only while the synchronised acknowledge is low. The pixel side acts once, on
the request's rising edge, raises the acknowledge when done, and lowers it
after the request falls. An access that the pixel side has seen but not yet
performed is cancelled if its request falls, so a request whose fall the
pixel side sees before the next free SRAM edge is never performed.

After either reset, the APB side performs a flush before any access or
commit. It holds both requests low and raises the flush request. The pixel
side cancels any access it has not performed, waits until it sees both
requests low, and raises the flush acknowledge. The APB side then lowers the
flush request, and the pixel side lowers its acknowledge and starts serving
again. The pixel side serves nothing between its own reset and the end of a
flush, and that state is synchronised into the APB domain, so even a pixel
reset pulse too short for the APB side to see starts a flush. This ordering
keeps a request from before a reset from being taken for a new one.

The pixel domain's reset state is also synchronised into the APB domain. An
access to a pixel-domain resource while the pixel domain is in reset ends at
once with PSLVERR. An access made while a flush is in progress waits for it.
An access with no acknowledge within 128 ``apb_pclk`` cycles of its access
phase ends with PSLVERR and sets APB_STATUS.BLOCKED. Its request, or the
flush it waited for, then stays up, and every later pixel-domain access ends
at once with PSLVERR until that handshake has completed, the acknowledge of
the access before it has fallen, or a pixel reset is seen. A write that timed
out may still be performed.

10 Floorplan
============

The outline is a 5:1 strip between the ADC array and the formatter.
Utilization counts standard cells, spares included, plus macros over the core
area, measured after global placement before timing repair, and starts at 52%.
With the locked die and the spares sized for the final area, the placed
design starts at 52.4% (run mends-1).
The macro area is 656,122 um2. The die follows from the synthesized standard
cell area ``Ac`` (logic, scan flops and port buffers), a repair allowance of
9% measured on the first placement, and spares of 2% of the placed standard
cell area including themselves:

.. math::

   core\ area = \frac{1.09 A_c / 0.98 + 656{,}122}{0.52}

at 5:1. With the trial netlist this gives a die of 3,893.40 x 778.68 um
(First synthesis and placement of the full CDFE, section 2), 202 rows of
core. That outline is frozen: the flow keeps 202 rows whatever row count the
area gives, so an RTL change moves the starting utilization and not the die.

No signal can cross an SRAM north to south, because the macros block Metal1 to
Metal4 and only Metal5 runs over them, horizontally. The memories therefore
stand at the two ends of the strip, and the data runs north to south through
the middle.

.. table:: Regions from west to east

   ================  ==================================================================
   Region            Contents
   ================  ==================================================================
   West end          coef0 to coef3 stacked four high, flush with the west edge
   West of centre    coefficient staging, APB slave, configuration and handshakes
   Centre            lanes 0 to 7 as north-to-south columns from west to east, the
                     estimator between lanes 3 and 4
   East of centre    delay-bank control and long-pixel staging
   East end          delay0 to delay3 stacked four high, flush with the east edge
   ================  ==================================================================

In each stack the macros are R0, MX, R0 and MX from north to south, and the
outer two are flush with the core's north and south edges. Each pair faces its
pins (all on the bottom edge, Metal2) into a shared channel, which holds the
macros' capture and launch registers and two lines of spare sites. The middle
MX and R0 macros abut with only a power halo. The two channels share what is
left of the core height, 142.2 um each with the trial netlist. Every net of a
pair leaves its channel sideways on Metal3 and Metal5, about 350 to 420 nets a
channel, and a channel of 100 um left no routing reserve at its mouth (Clock
tree and routing of the trial netlist, section 3). Soft blockages keep other
logic out of the channels' mouths.

The ADC sample pins of lane ``i`` lie on the north edge above lane ``i``, and
the formatter pins of lane ``i`` on the south edge below it. Markers,
``pix_clk`` and ``pix_rst_n`` are at the centre of the north edge. APB and test
pins are on the west edge on Metal5 at the heights of the channels, the APB
inputs at the northern channel and the APB outputs and test pins at the
southern one, each 1 um clear of the grid's straps. The global router treats
Metal5 over a macro as blocked, since Metal4 below it is obstructed and the
layer above it is outside the signal range, so these nets cross the stack
through the channels. Their port buffers are fixed just east of each
channel's mouth before global placement, so that the APB logic is drawn east
of the stack and out of the channels, and the wire between pin and buffer is
kept from repair, because a repeater on it would land in a channel.

The block grid is given in the next table. The TopMetal1 straps are the
block's supply pins. TopMetal2 is the die's, and signals use Metal1 to Metal5
only.

.. table:: Block grid

   ==========  =======  =======================================  ==================================
   Layer       Width    Pitch                                    Role
   ==========  =======  =======================================  ==================================
   Metal1      0.44 um  every row                                rails
   Metal5      2.0 um   a VDD and VSS pair every 75.6 um         horizontal straps, centred in a row
   TopMetal1   2.2 um   each net every 37.8 um, interleaved      vertical straps, supply pins
   Metal5      2.0 um   a VDD and VSS pair every 20 um           crosses the SRAM Metal4 supply pins
   ==========  =======  =======================================  ==================================

Metal5 and the rails run the same way, so the rails join TopMetal1 through
via stacks. Each Metal5 strap is centred in a row, clear of those stacks. The
drop is set by the stacks (20 ohm a cut from Via1 to Via4), so the TopMetal1
pitch was halved rather than the straps widened. The static drop is at most
2% of the supply on each rail, and this block takes the whole share, since it
is flat.

11 Clock tree and scan
======================

The ``pix_clk`` tree has its root at the north-centre pin and a trunk along the
strip to the two stacks. Leaf clusters hold at most 8 sinks, from the Liberty
fanout limit. Each SRAM's clock pin is taken from the trunk about 0.4 ns ahead
of the register leaves around it, which eases both the input hold of the
macro and the ``A_DOUT`` setup. The ``apb_pclk`` tree is local to the west.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``. They gate each lane stage on its valid bit, the estimator
accumulators and the configuration registers.

Full scan covers every flop but the unused spares. Chains 0 to 7 are in the pixel
domain and chain 8 in the APB domain. They are stitched by location after
global placement, never mix clock domains and never end on a synchroniser's
first stage. In scan shift both clocks run at 25 MHz and ``scan_en`` and
``test_mode`` are 1.

12 Spares and the metal-only respin
===================================

Spares are at least 2% of the standard-cell area of the final database,
spares included, and are placed after global placement with inputs tied. The
clock tree, timing and hold repair, the ECO and the antenna diodes still add
cells after that point, so the budget is taken from the expected final area,
1.18 times the logic area at spare insertion. Pass 4 measured 1.144 (858,480
um2 at insertion, 981,670 um2 in the final database), and the margin covers a
new placement. The number of sites follows from the 60 um rule and their
contents from the budget. The sites are a staggered lattice between the two stacks,
dense enough that every point is within 56.5 um of a site, two lines along
each SRAM channel, and a site of its own for any cell still beyond 58.5 um. Every site holds a tie cell, an
inverter, a NAND2, a NOR2 and a MUX2 in one row. Six full sites, each with a
scan flop and a second MUX2, stand beside the estimator's mean register and
two beside the status register. The area left in the budget goes to scan
flops spread evenly over the other sites, where the metal-only change of a
later revision is most likely to need a register. With the frozen netlist
this gives 320 sites and 85 flops, 20,675 um2 or 2.33% of the placed
standard-cell area, and the farthest placed cell is 56.7 um from a site (run
pass-5, Closing run of revision A0, sections 2 and 5). The 60 um rule asks for so many sites that the
budget leaves a flop in about one site in four. The final database is held to
the 2% share and the 60 um rule by ``make check-final``, over every placed
cell but fill and decaps.

Revision A1 adds a clamp to +-256 codes between the estimator's mean register
and the lane-group broadcast registers, and the sticky write-one-to-clear bit
PIX_STATUS.RN_SATURATED. In A0 that path is only wire, and the status bit
reads 0 with its read select and clear strobe kept as nets that spares can
reach. In A1 the bit is set on every row whose mean is clamped when it loads
the broadcast register, OB rows included and whatever CTRL.ROWNOISE_EN holds.
It is reset with the other sticky bits, and a clamp in the same cycle as a
write-one clear leaves it set. ROW_NOISE keeps reading the unclamped mean.
The spare flop that holds the bit joins the nearest scan chain.

13 Budgets
==========

The budgets are given in the next table.

.. table:: Budgets

   ==============================  ============================================================
   Budget                          Figure
   ==============================  ============================================================
   Cells, whole block              48,436 synthesized at gain width 10 (section 13.1)
   Latency                         20 cycles, fixed, at most 22
   Setup, slow corner              7.142 ns less 0.2 ns uncertainty and 5% derate
   Hold, slow and fast corners     50 ps uncertainty and 5% derate
   ADC inputs                      2.9 ns input delay, minimum 0
   Formatter outputs               3.2 ns output delay, minimum 0
   APB ports                       8 ns input and output delay, minimum 0
   Port driver and load            sg13g2_buf_4 and 10 fF
   Static IR drop                  2% of the supply on VDD and on VSS
   Throughput                      264 cycles per exposure row, sustained
   ==============================  ============================================================

An SRAM's clock-to-``A_DOUT`` at the slow corner is up to 5.57 ns of the
7.142 ns period (5.85 ns with derate), so ``A_DOUT`` goes straight into a
register in the channel beside the macro.

13.1 Cells by unit
------------------

The requirements give about 30,000 placed cells, and the first budgets came
to about 33,000. The synthesized design is larger, and the next table
corrects the budgets to it. The figures are the standard cells of the
netlist synthesized with the flow's settings at gain width 10, less the
buffers that synthesis inserts and the floorplan removes. The SRAM macros are
not counted. Section 6 of the run record First synthesis and placement of the
full CDFE gives the run and the counts at 12 and 14 bits.

.. table:: Cells by unit

   =============================================  ============  ===========
   Unit                                           First budget  Synthesized
   =============================================  ============  ===========
   Lanes 0 to 7                                   25,600        35,966
   Estimator                                      1,200         7,405
   Coefficient and delay stores, SRAM wrappers    2,700         2,043
   APB slave, pixel-side control, synchronisers   1,500         1,936
   Capture and stage control                      \-            878
   Clock gates and top level                      \-            208
   Total                                          31,000        48,436
   =============================================  ============  ===========

The first budgets also held 1,000 cells of SRAM hold repair and 600 spare
cells. Both are added after synthesis and are not in this count.

Each lane holds three multipliers (the gain, ratio and blend products) of
about 2,600 cells together, and 427 flops carry its pipeline. These alone
take about 3,000 of the 3,200 cells of its first budget, which left almost
nothing for the subtracts, the clip, the defect comparators and the neighbour
averages (about 1,400 cells). Lanes 0 and 1 add 28 flops for the previous
beat's neighbours, and lanes 6 and 7 add about 70 cells for the mirrored
neighbours at the right edge.

The estimator holds eight clip units (1,529 cells), three eight-input adder
trees (1,767), two pairs of sum accumulators (about 630), the shifts and
adders of the frame update (about 1,900) and 687 flops, against a first
budget of 1,200 cells.

The APB side exceeds its budget in the pixel-side control (1,268 cells), which
holds the pending, long and short copies of the 71-bit configuration set and
picks each row's set from them. The capture and stage control and the clock
gates had no first budget of their own.

14 Metal density
================

Activ, GatPoly and Metal1 to TopMetal1 are filled to a global density at
least one point inside the kit's minimum and maximum, so that a small change
of the layout, such as the metal-only respin, cannot bring a layer onto a
limit. The density of a layer is its drawn and fill area, macros included,
over the block's outline. TopMetal2 is left empty, because it belongs to the
die.

The kit's limits and the block's targets are given in the next table. The
kit sets no maximum for GatPoly.

.. table:: Density targets

   ================  ================  ============  ============
   Layer             Kit rules         Kit limits    Block target
   ================  ================  ============  ============
   Activ             AFil.g, AFil.g1   35% to 55%    36% to 54%
   GatPoly           GFil.g            15% or more   16% or more
   Metal1            M1.j, M1.k        35% to 60%    36% to 59%
   Metal2 to Metal5  M2.j to M5.k      35% to 60%    36% to 59%
   TopMetal1         TM1.c, TM1.d      25% to 70%    26% to 69%
   TopMetal2         TM2.c, TM2.d      25% to 70%    empty
   ================  ================  ============  ============

The fill check is part of ``make final``, and of ``make a1-final`` for
revision A1. After the flow's own fill, it fills the GDS in 100 um tiles on
every layer of the table but TopMetal2, with the kit's filler sizes and
spacings, and measures each layer over the outline. It fails, and writes no
GDS, when a filled layer misses its target. It takes the kit's limits from
the kit's own rule files. The implementation is scripts/metal_fill.py.

The kit's density rules hold a whole filled chip. Its global rules, TM2.c
among them, are therefore judged on the die, where TopMetal2 is drawn, and
so are its rules over 800 um windows, which the fill check does not measure.
The block's sign-off runs the kit's DRC without its density rules.

15 Revision B0
==============

Revision B0 is a lower-power revision of A0 in all layers, built from A0's
RTL with a patch. Its function, ports, latency, throughput, die, pins and
macro placement are A0's, and it passes the same testbench and golden
vectors. B0 changes only which memory accesses and register loads are made,
so every port carries exactly A0's values in every cycle.

15.1 Memory accesses
--------------------

A0 reads all four coefficient macros for every active beat of a processed
row, whether or not the row uses its coefficients, and reads a delay bank for
every beat of a short row whose long row is present, OB rows included. B0
leaves out the coefficient reads of rows with COEF_EN clear and the bank
reads of beats that are not sent to the output.

The coefficient prefetch reads the macros only for a row whose COEF_EN is
set. COEF_EN is taken from the row's own shadow set at its row start
(section 8.1), so a commit changes it only between rows, and a row reads
either all of its coefficients or none. With COEF_EN clear the prefetch still
keeps its slots, so an APB coefficient access waits for the same free edge as
in A0 and PREADY comes in the same cycle. APB coefficient reads and writes
are made whatever COEF_EN holds, because software loads the coefficients
before it sets COEF_EN (interface specification, section 7.2).

A short row reads a delay bank only for the beats that it sends to the
output. A short OB row therefore reads nothing, and a broken short row stops
reading at its first missing beat. Long rows are written as in A0, OB rows
included, because a short row that is not an OB row can still be paired with
a long OB row.

15.2 Power intent
-----------------

The next table gives the edges on which each SRAM enable may be high and on
which each changed register group may load. ``Ca`` is the capture edge of
active beat ``a`` (section 6), a macro enable is counted on the edge at which
the macro samples it, and ``k`` is bits 2:1 of the accessed column. An enable
that the table does not allow in a cycle must be low in it.

.. table:: Enables of revision B0

   ==========================  ======================  =============  ================================
   Enable                      COEF_EN set             COEF_EN clear  APB coefficient access
   ==========================  ======================  =============  ================================
   A_MEN of coef0 to coef3     ``Ca - 1``, all four    never          coefk alone, on one edge that
                                                                      carries no prefetch read
   A_WEN of coefk              never                   never          with A_MEN, for a write
   Coefficient capture         ``Ca``                  never          the edge after its read
   Lane coefficients           ``Ca + 1``              never          never
   A_MEN and A_WEN of a bank   ``Ca + 15`` for a long  as when set    never
                               beat to that bank
   A_MEN of a bank, read       ``Ca + 11`` for an      as when set    never
                               output beat whose long
                               row is in that bank
   Capture of a bank           ``Ca + 12``, after its  as when set    never
                               own read
   A_REN of every macro        with A_MEN high and     as when set    with A_MEN high and A_WEN low
                               A_WEN low
   ==========================  ======================  =============  ================================

The held APB command (``access_write``, ``access_address`` and
``access_write_data``) loads only in the setup cycle of an APB transfer to
the coefficient memory or to a pixel-domain register, and only while no
access request is up. Every other clock gate is as in A0. It opens for the
valid bit of its own group (sections 6 and 11), and the configuration gates
also open in reset so that their registers take their reset values.

The prefetch runs one beat ahead of the capture, so it cannot see a beat that
is missing. In a broken row with COEF_EN set it keeps reading until the row's
last beat or the next row start, and the intent allows those reads.

15.3 Assertions
---------------

The RTL asserts the intent with the assertions in the next table. They are
checked on every rising edge of their clock outside reset, in every RTL run
of the testbench, and a failure ends the run with an error. The testbench
therefore fails on a wasted SRAM access or register load of these kinds. The
assertions are immediate ones with their own history registers, because the
simulator of the four-state reset check takes neither concurrent assertions
nor ``$past``.

.. table:: Power-intent assertions

   ==================  ================================  ================================================
   Assertion           Module                            Fails when
   ==================  ================================  ================================================
   p_macro_need        cdfe_coef_store                   a coefficient macro is enabled with neither a
                                                         granted APB access nor a prefetch step of a
                                                         row with COEF_EN set on the edge before
   p_access_macro      cdfe_coef_store                   an APB access enables other than exactly one
                                                         macro
   p_write_need        cdfe_coef_store                   a coefficient macro is written with no APB write
   p_capture_need      cdfe_coef_store                   the coefficient capture loads on an edge that
                                                         does not follow a macro read
   p_lane_need         cdfe_coef_store                   the lane coefficients load other than three
                                                         edges after a prefetch step with COEF_EN set
   p_read_need         cdfe_delay_store                  a bank is read with no output beat at stage 9 on
                                                         the edge before
   p_write_need        cdfe_delay_store                  a bank is written with no long beat, or A_WEN is
                                                         high with A_MEN low
   p_capture_need      cdfe_delay_store                  a bank's capture loads with no read of that bank
                                                         on the edge before
   p_read_strobe       cdfe_sram_coef, cdfe_sram_delay   A_REN is high with A_MEN low or A_WEN high
   p_held_need         cdfe_apb                          the held command loads outside the setup cycle of
                                                         a pixel-domain access, or while a request is up
   ==================  ================================  ================================================

Synthesis and the equivalence checks read the RTL without its assertions,
and then remove the unread history registers, so the assertions add no cell.
The mutant runs of sign-off also simulate the RTL as Yosys
reads it, without assertions, so a mutant that changes only an SRAM or
clock-gate enable is not caught there by these assertions (CDFE verification,
section 3).

15.4 Clock tree
---------------

B0's clock tree is built on ``sg13g2_buf_8`` trunk buffers and leaf buffers
sized down to the clock-pin slew limit, without dummy loads. Smaller
buffers leave more of the insertion delay to the tree builder's own
balancing, so B0's clock-tree stage holds three targets of its own, each
judged on the timer as it builds:

- The pix_clk registers that meet a port lie within 0.12 ns of their mean
  arrival at slow on the clock-tree database, as A0's tree gave them, so
  that the port budgets of section 4 count from one arrival.
- A gated branch may be clocked later than the tree builder left it, by a
  buffer before its gate, where the setup slack of the paths it captures is
  short and that of the paths it launches is long, as long as the hold slack
  of the paths it captures stays positive before hold repair. Branches that
  hold port registers are not moved this way.
- A driver whose output slews over 0.5 ns at slow on a path within 0.8 ns of
  the setup limit takes the next stronger cell of its family.

These steps aim at A0's setup margin and port-register spread within
the power bound; the figures reached are in Revision B0, closure.
