.. ============================================================================
.. interface.rst      CDFE ports, registers and ordering rules
.. ============================================================================

============================
CDFE interface specification
============================

1 Ports
=======

The block has the ports in the next table. Every port is synchronous to the
clock named, except the two resets and the test controls. Times are those of
the specification's port budgets, counted from the mean clock arrival at the
registers.

.. table:: Ports

   =====================  =====  ===  ========  ======  ==================================================
   Port                   Width  Dir  Clock     Edge    Description
   =====================  =====  ===  ========  ======  ==================================================
   pix_clk                1      in   \-        north   pixel clock, 140 MHz
   pix_rst_n              1      in   async     north   pixel-domain reset, active low
   adc_valid              1      in   pix_clk   north   a beat is on the bus
   adc_row_start          1      in   pix_clk   north   first beat of a row
   adc_frame_start        1      in   pix_clk   north   first row of an exposure of a frame
   adc_short              1      in   pix_clk   north   the row is a short exposure
   adc_ob_row             1      in   pix_clk   north   the row is an optical-black row
   adc_reset_sample       96     in   pix_clk   north   reset samples, lane i at bits 12i+11:12i
   adc_signal_sample      96     in   pix_clk   north   signal samples, lane i at bits 12i+11:12i
   fmt_valid              1      out  pix_clk   south   a merged beat is on the bus
   fmt_line_start         1      out  pix_clk   south   first beat of an output row
   fmt_line_end           1      out  pix_clk   south   last beat of an output row
   fmt_frame_start        1      out  pix_clk   south   first beat of output row 0
   fmt_frame_end          1      out  pix_clk   south   last beat of output row ACTIVE_ROWS - 1
   fmt_pixel              128    out  pix_clk   south   merged pixels, lane i at bits 16i+15:16i
   apb_pclk               1      in   \-        west    APB clock, 50 MHz
   apb_presetn            1      in   async     west    APB-domain reset, active low
   apb_psel               1      in   apb_pclk  west    APB select
   apb_penable            1      in   apb_pclk  west    APB enable
   apb_pwrite             1      in   apb_pclk  west    APB write
   apb_paddr              16     in   apb_pclk  west    APB byte address
   apb_pwdata             32     in   apb_pclk  west    APB write data
   apb_prdata             32     out  apb_pclk  west    APB read data
   apb_pready             1      out  apb_pclk  west    APB ready
   apb_pslverr            1      out  apb_pclk  west    APB error
   test_mode              1      in   static    west    bypasses the reset synchronisers, 0 in use
   scan_en                1      in   static    west    scan shift enable, 0 in use
   scan_in                9      in   scan      west    scan chain inputs, chain 8 in the APB domain
   scan_out               9      out  scan      west    scan chain outputs
   =====================  =====  ===  ========  ======  ==================================================

The sample and pixel pins of lane ``i`` lie above and below that lane, so
column ``8a + i`` enters and leaves through the pins of lane ``i``.

2 ADC port
==========

A beat is transferred in each cycle in which ``adc_valid`` is 1. A row is 264
beats on 264 consecutive cycles, and its first beat carries
``adc_row_start``. ``adc_short``, ``adc_ob_row`` and ``adc_frame_start`` are
read with the first beat only. ``adc_frame_start`` marks the first row of
each exposure of a frame, so it comes once with a long row and once with a
short row in every frame. Each exposure of a frame has 2 to 2,048 rows, OB
rows included. Beats with ``adc_valid`` at 1 outside a row are
ignored. Rows may follow each other with no gap, and there is no
backpressure.

A row start that arrives before the previous row has had its 264 beats, or
``adc_valid`` at 0 within a row, sets PIX_STATUS.ROW_ERROR and ends the row.
A broken row still counts for the row index, the OB row count and the output
row count, but the number and values of its output beats are undefined, as
are those of a short row whose long row was broken. The pipeline resumes
with the next row start. A row start with ``adc_valid`` at 0 is no row start,
and rows that are discarded (section 7) set no ROW_ERROR.

While the pixel domain is in reset the port accepts nothing. The first beat
that can be accepted is the one sampled on the third rising edge of
``pix_clk`` after ``pix_rst_n`` rises. Rows are processed only once the
configuration has been loaded (section 7).

3 Formatter port
================

Each processed short row that is not an OB row gives one output row of 256
beats, in column order, with ``fmt_valid`` at 1 on 256 consecutive cycles.
The first beat of an output row carries ``fmt_line_start`` and the last
``fmt_line_end``. Output rows are counted from 0 at each short frame start.
``fmt_frame_start`` comes with the first beat of output row 0 and
``fmt_frame_end`` with the last beat of output row ACTIVE_ROWS - 1.

Beat ``a`` of a short row on the ADC port in cycle ``t`` is on the formatter
port in cycle ``t + 20``. The latency is the same for every beat, including
the last beats before blanking. There is no backpressure.

While ``fmt_valid`` is 0 the four markers are 0 and ``fmt_pixel`` keeps the
value of the last valid beat. All formatter outputs are 0 in pixel reset.

4 APB port
==========

The APB port follows AMBA APB with PREADY and PSLVERR. Addresses are byte
addresses of 32-bit registers, and ``apb_paddr[1:0]`` is ignored.

An access to an APB-domain register completes in its first access cycle.
An access to a pixel-domain resource (PIX_STATUS, BLACK_LONG, BLACK_SHORT,
ROW_NOISE and the coefficient window) holds ``apb_pready`` at 0 until the
pixel domain has answered, and ends with PSLVERR in the cases of section 7.3.

An access to an undefined address ends with PSLVERR, reads 0 and writes
nothing. A write to a read-only register is ignored without error.

While the APB domain is in reset, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0. The APB domain leaves reset on the second rising edge of
``apb_pclk`` after ``apb_presetn`` rises. An access whose setup phase is
sampled on the third edge or later completes as usual. One whose setup phase
is sampled on the first or second edge, while the domain is still in reset,
is taken in its access phase and completes on the fourth edge.

5 Registers
===========

The registers are given in the next table. The configuration registers are
staging registers: they take effect at a commit (section 7).

.. table:: Register map

   ===============  ===========  =======  ======  ==============================================
   Address          Name         Domain   Access  Reset value
   ===============  ===========  =======  ======  ==============================================
   0x0000           ID           APB      RO      0xCDFE0001
   0x0004           CTRL         APB      RW      0x0000001E
   0x0008           MERGE_RATIO  APB      RW      0x00000040
   0x000C           MERGE        APB      RW      0x00090C00
   0x0010           DEFECT       APB      RW      0x00000100
   0x0014           ROWNOISE     APB      RW      0x00000080
   0x0018           BLACK        APB      RW      0x00000032
   0x001C           FRAME        APB      RW      0x00000600
   0x0020           COMMIT       APB      RW      0x00000000
   0x0024           APB_STATUS   APB      RW1C    0x00000000
   0x0040           PIX_STATUS   pixel    RW1C    0x00000000
   0x0044           BLACK_LONG   pixel    RO      0x00000000
   0x0048           BLACK_SHORT  pixel    RO      0x00000000
   0x004C           ROW_NOISE    pixel    RO      0x00000000
   0x2000-0x3FFC    COEF[c]      pixel    RW      none (SRAM)
   ===============  ===========  =======  ======  ==============================================

The fields are given in the next table. Bits not listed read 0 and are
ignored on write.

.. table:: Register fields

   ===========  =======  =============  =====================================================================
   Register     Bits     Field          Meaning
   ===========  =======  =============  =====================================================================
   CTRL         0        COEF_EN        use the coefficient words; 0 gives gain 1.0, offset 0, no bad column
   CTRL         1        BADCOL_EN      replace bad columns
   CTRL         2        BLACK_EN       subtract the black level
   CTRL         3        ROWNOISE_EN    subtract the row-noise estimate
   CTRL         4        DEFECT_EN      correct dynamic defects
   MERGE_RATIO  8:0      RATIO          exposure ratio, unsigned Q5.4, values above 256 act as 256
   MERGE        11:0     KNEE           long-pixel level where the blend starts
   MERGE        19:16    BLEND_SHIFT    blend width is 2^BLEND_SHIFT codes, values above 10 act as 10
   DEFECT       11:0     THRESHOLD      defect threshold T
   ROWNOISE     11:0     CLIP           clip window W of the row-noise mean
   BLACK        2:0      SHIFT          frame update step 2^-SHIFT
   BLACK        6:4      OB_ROWS_LOG2   2^n OB rows are measured, values above 4 act as 4
   FRAME        10:0     ACTIVE_ROWS    output rows per frame, for fmt_frame_end
   COMMIT       0        COMMIT         write 1 to commit; reads 1 while a commit is pending
   COMMIT       1        VALID          a commit has been made since the last APB reset
   APB_STATUS   0        TIMEOUT        sticky, a pixel-domain access timed out
   APB_STATUS   1        BLOCKED        a timed-out access is still outstanding
   APB_STATUS   2        PIX_READY      the pixel domain is out of reset and flushed
   PIX_STATUS   0        LONG_MISSING   sticky, a short row found no long row; short OB rows never set it
   PIX_STATUS   1        ROW_ERROR      sticky, a row broke the ADC port rules
   PIX_STATUS   2        RN_SATURATED   reserved for revision A1, reads 0 in A0
   PIX_STATUS   4        LONG_LIVE      the long shadow set is loaded
   PIX_STATUS   5        SHORT_LIVE     the short shadow set is loaded
   BLACK_LONG   15:0     LEVEL          applied black level B of long rows, signed
   BLACK_LONG   31:16    REFERENCE      applied reference R of long rows, signed
   BLACK_SHORT  15:0     LEVEL          applied black level B of short rows, signed
   BLACK_SHORT  31:16    REFERENCE      applied reference R of short rows, signed
   ROW_NOISE    15:0     ESTIMATE       row-noise estimate N of the last processed row, signed
   ===========  =======  =============  =====================================================================

BLACK_LONG and BLACK_SHORT show the rounded states of specification section
4.2 whether or not BLACK_EN is set, and change as soon as an update is made.
ROW_NOISE shows the estimate of the last processed row of either exposure, OB
rows included, whether or not ROWNOISE_EN is set, from the cycle its mean is
formed. After a row broken before all of its OB beats have arrived, ROW_NOISE,
and in A1 RN_SATURATED, are undefined until the next row's estimate.

The coefficient of column ``c`` (0 to 2,047) is at address ``0x2000 + 4c``.
Its word has the fields in the next table. The layout does not change with
the gain width.

.. table:: Coefficient word

   =======  ======  ==========================================================
   Bits     Field   Meaning
   =======  ======  ==========================================================
   13:0     GAIN    column gain, unsigned Q2.12, upper G bits used
   14       \-      reserved, stored and read back
   15       BAD     the column is bad
   27:16    OFFSET  column offset, signed codes
   31:28    \-      reserved, stored and read back
   =======  ======  ==========================================================

6 Sticky bits
=============

A sticky bit is set by its event and cleared by writing 1 to it. When an event
and a clear of the same bit fall in one cycle of the bit's domain, the bit
stays set. A clear of PIX_STATUS is performed in the pixel domain when its
access is served.

7 Configuration and crossings
=============================

7.1 Commit
----------

A write of 1 to COMMIT copies the staging registers to the commit registers
and starts a commit. The long rows use the new values from the next long frame
start at which the pixel domain sees the commit, and the short rows from the
short frame start after it. COMMIT.COMMIT reads 1 until the pixel domain has
acknowledged. A write of 1 to COMMIT while a commit is pending ends with
PSLVERR and changes nothing.

A commit that reaches the pixel domain within a few cycles of a long frame
start is taken at that frame start or at the next one, and the order is free.
A commit that the pixel domain sees between a long frame start and the short
frame start after it waits for the next long frame start, so that a frame's
long and short rows always use one configuration. That is also the case when
the next long frame start follows the short frame start in the next cycle.

After a pixel reset the APB side sends the commit registers again (when
COMMIT.VALID is 1). COMMIT.COMMIT reads 1 from the end of the flush that
follows the pixel reset until the resend has been acknowledged, so a commit
made in that time ends with PSLVERR. A commit accepted before then is sent in
place of the old set.

7.2 Coefficients
----------------

A coefficient access is performed in a cycle in which the prefetch reads no
coefficient (specification, section 7.1), so it never delays or changes the
reads of a row. A write performed before a row's prefetch read of that column
is used by that row, and one performed after it is not. A read returns the
word as last written.

Coefficients are written in vertical blanking. A coefficient written between
a row's long and short reads corrects the two exposures of that row
differently.

Words of the coefficient store have no reset, so software writes every word
before it sets CTRL.COEF_EN.

7.3 Pixel-domain accesses and resets
------------------------------------

The outcome of each case where requests meet on one resource is given in the
next table.

.. table:: Meeting requests

   ======================================================  ================================================================
   Case                                                    Outcome
   ======================================================  ================================================================
   APB coefficient access against the prefetch             the access waits for a cycle without a read
   commit against a long frame start                       taken at this frame start or the next, order free
   sticky-bit set against its clear in one cycle           the bit stays set
   access while the pixel domain is in reset               ends at once with PSLVERR
   access while a flush is in progress                     waits for the flush, then proceeds
   access with no answer in 128 apb_pclk cycles            ends with PSLVERR, sets TIMEOUT and BLOCKED
   access while BLOCKED                                    ends at once with PSLVERR
   APB reset while an access waits for its SRAM cycle      the access is cancelled unless already performed
   APB reset while a commit is pending                     the pixel domain loads the whole set or keeps the old one
   pixel reset while an access is outstanding              the access ends with PSLVERR
   commit while a commit is pending                        ends with PSLVERR, nothing changes
   short row with no long row in either bank               out = S2, sets LONG_MISSING
   coefficient write between a row's long and short reads  each exposure uses the word read at its own prefetch
   ======================================================  ================================================================

The timeout of 128 ``apb_pclk`` cycles (2.56 us) covers the longest wait for
a free coefficient cycle only while ``pix_clk`` runs at 110 MHz or more. An
access that reaches the pixel domain just after the free edges between two
rows waits for the 256 reads of the next row. About 12 more ``pix_clk``
cycles go to the request synchroniser, the grant and the SRAM read, and about
5 ``apb_pclk`` cycles (100 ns) to the request, the acknowledge synchroniser
and the reply. The 268 ``pix_clk`` cycles fit the remaining 2,460 ns up to a
period of 9.18 ns (108.9 MHz), so 110 MHz leaves about one ``apb_pclk`` cycle
of margin. At a slower pixel clock, a coefficient access made while rows
stream at full rate can time out, so software then makes its accesses in
blanking.

The APB side sees the pixel domain's reset through a two-stage synchroniser,
so it sees a reset and its end two to three ``apb_pclk`` cycles late. An
access that ends its wait in the 128th cycle of its access phase carries
PREADY and PSLVERR in that cycle. APB_STATUS.PIX_READY cannot show a stopped
``pix_clk``, only the timeout does.

A pixel reset alone clears the pipeline, the delay-bank tags, the black level
and reference, PIX_STATUS and both shadow sets, which are then stale until
the APB side has sent the commit registers again and a frame start has loaded
them. The coefficient words are kept. An APB reset alone clears the staging
registers, APB_STATUS, COMMIT.VALID and any APB access in progress. The pixel
domain goes on processing with its current shadow sets.
