.. ============================================================================
.. integration.rst      Notes for chip integration and the neighbour blocks
.. ============================================================================

=======================
CDFE integration notes
=======================

1 Block
=======

The CDFE is one hard block with its supply pins on TopMetal1. It uses Metal1
to Metal5 for signals and Metal5 and TopMetal1 for its grid, and leaves
TopMetal2 to the die. The outline is a 5:1 strip, placed between the column
ADC array on its north edge and the output formatter on its south edge. The
figures in this document come from the routed block of run pass-2
(runs/second_pass.rst), and ``make views`` writes every pin's position to
``build/views/cdfe_pins.csv``.

.. table:: Outline

   ======================  ======================================
   Item                    Value
   ======================  ======================================
   Die                     3,893.40 x 778.68 um
   Supply pins             VDD and VSS, TopMetal1 straps, vertical
   Supply strap pitch      each net every 37.8 um, interleaved
   Static drop share       2% per rail, all of it inside the block
   ======================  ======================================

2 ADC side
==========

The ADC array drives the north-edge pins, on Metal4, with the positions in
the next table. Lane ``i`` carries column ``8a + i`` of beat ``a``, so its
sample bits lie above the logic that first takes them.

.. table:: North-edge pins

   ====================================  ==============================
   Pins                                  x range (um)
   ====================================  ==============================
   adc_reset_sample[11:0], lane 0        1,393.9 to 1,534.1
   adc_signal_sample[11:0], lane 0       1,400.2 to 1,540.3
   each further lane                     about 153 um further east
   lanes 4 to 7                          from 2,082.2, east of the
                                         markers
   adc_valid, adc_frame_start,           2,007.8 to 2,073.6
   adc_row_start, adc_short, adc_ob_row
   pix_clk, pix_rst_n                    2,040.5 and 2,051.5
   ====================================  ==============================

The ADC owner keeps the following, measured at the block's pins against the
mean arrival of ``pix_clk`` at the block's registers.

.. table:: ADC port timing

   ==========================  =========================================
   Item                        Value
   ==========================  =========================================
   Clock                       ``pix_clk``, 140 MHz (7.142 ns)
   Input delay                 at most 2.9 ns, at least 0 ns
   Driver assumed              sg13g2_buf_4
   Protocol                    interface specification, section 2
   First beat after a reset    sampled on the third ``pix_clk`` edge after
                               ``pix_rst_n`` rises
   ==========================  =========================================

3 Formatter side
================

The formatter receives the south-edge pins, on Metal4, with lane ``i``'s
pixel bits under the lane and the markers at the centre.

.. table:: South-edge pins

   ====================================  ==============================
   Pins                                  x range (um)
   ====================================  ==============================
   fmt_pixel[15:0], lane 0               1,395.4 to 1,538.9
   each further lane                     about 153 um further east
   lanes 4 to 7                          from 2,083.7
   fmt_valid and the four markers        2,010.2 to 2,071.2
   ====================================  ==============================

The formatter's line timing rests on the fixed latency in the next table.

.. table:: Formatter port timing

   ==========================  =================================================
   Item                        Value
   ==========================  =================================================
   Latency                     20 ``pix_clk`` cycles from a short-row beat on the
                               ADC port to its merged beat on the formatter
                               port, for every beat, including the last beats
                               before blanking
   Output delay budget         3.2 ns at most, at least 0 ns, with 10 fF of load
   Output rows                 256 beats each, one per processed short row that
                               is not an OB row; none for long or OB rows
   Backpressure                none
   ==========================  =================================================

4 APB and test
==============

The APB and test pins lie on the west edge on Metal5, at the heights of the
two coefficient SRAM channels. PCLK, PRESETN, PSEL, PENABLE, PWRITE, PADDR and
PWDATA lie between 517 and 645 um, PRDATA, PREADY and PSLVERR between 184 and
262 um, and ``test_mode``, ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``
between 133 and 182 um. Their input and output budgets are 8 ns at 50 MHz.
In use, ``test_mode`` and ``scan_en`` are tied to 0. In scan shift both
clocks run at 25 MHz with both test controls at 1, and chain 8 is the
APB-domain chain.

5 Clocks and resets
===================

``pix_clk`` and ``apb_pclk`` are asynchronous to each other and need no
phase relation. Each reset may be asserted at any time, alone or together,
and is released inside the block through its own synchroniser. What each
reset alone does is given in section 7.3 of the interface specification.
