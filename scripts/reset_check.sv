// ============================================================================
// reset_check.sv      Four-state check of the outputs around reset
// ============================================================================

`timescale 1ns/1ps

module reset_check;

  logic         pix_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [95:0]  adc_reset_sample = '0;
  logic [95:0]  adc_signal_sample = '0;
  logic         adc_valid = 1'b0;
  logic         adc_row_start = 1'b0;
  logic         adc_frame_start = 1'b0;
  logic         adc_short = 1'b0;
  logic         adc_ob_row = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic         fmt_valid;
  logic         fmt_frame_start;
  logic         fmt_frame_end;
  logic         fmt_line_start;
  logic         fmt_line_end;
  logic [127:0] fmt_pixel;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;
  int           failures = 0;

  cdfe dut (.*);

  always #3.571 pix_clk = ~pix_clk;
  always #10    apb_pclk = ~apb_pclk;

  // Every output is checked; the markers, valid, ready and error are control
  task automatic check_known(string when);
    // A reduction XOR is unknown when any bit is
    if ((^{fmt_valid, fmt_frame_start, fmt_frame_end, fmt_line_start, fmt_line_end, apb_pready,
           apb_pslverr}) === 1'bx) begin
      $display("FAIL %s: control output unknown: valid %b markers %b%b%b%b ready %b error %b", when,
               fmt_valid, fmt_frame_start, fmt_frame_end, fmt_line_start, fmt_line_end, apb_pready,
               apb_pslverr);
      failures++;
    end
    if ((^{fmt_pixel, apb_prdata, scan_out}) === 1'bx) begin
      $display("FAIL %s: data output unknown: pixel %h prdata %h scan_out %b", when, fmt_pixel,
               apb_prdata, scan_out);
      failures++;
    end
  endtask

  initial begin
    // Both resets from power-up
    repeat (4) @(posedge apb_pclk);
    check_known("in reset");
    pix_rst_n   = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    check_known("after reset");

    // Pixel reset alone
    #1 pix_rst_n = 1'b0;
    repeat (4) @(posedge pix_clk);
    check_known("in pixel reset");
    pix_rst_n = 1'b1;
    repeat (8) @(posedge apb_pclk);
    check_known("after pixel reset");

    // APB reset alone
    #1 apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    check_known("in APB reset");
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    check_known("after APB reset");

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL, %0d checks", failures);
    end
    $finish;
  end

endmodule
