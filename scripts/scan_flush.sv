// ============================================================================
// scan_flush.sv      Shift-mode flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush;

  localparam int          CHAINS  = 9;
  localparam int          PERIOD  = 40;
  localparam logic [15:0] MARKER  = 16'b1110_1000_1101_0010;
  localparam int          LEADING = 32;
  localparam int          WINDOW  = LEADING + 16 + 16;

  logic         pix_clk           = 1'b0;
  logic         apb_pclk          = 1'b1;
  logic         pix_rst_n         = 1'b1;
  logic         apb_presetn       = 1'b1;
  logic [95:0]  adc_reset_sample  = '0;
  logic [95:0]  adc_signal_sample = '0;
  logic         adc_valid         = 1'b0;
  logic         adc_row_start     = 1'b0;
  logic         adc_frame_start   = 1'b0;
  logic         adc_short         = 1'b0;
  logic         adc_ob_row        = 1'b0;
  logic         apb_psel          = 1'b0;
  logic         apb_penable       = 1'b0;
  logic         apb_pwrite        = 1'b0;
  logic [15:0]  apb_paddr         = '0;
  logic [31:0]  apb_pwdata        = '0;
  logic         test_mode         = 1'b1;
  logic         scan_en           = 1'b1;
  logic [8:0]   scan_in           = '0;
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

  cdfe dut (.*);

  // Clocks
  // The APB clock rises a quarter period after the pixel clock, so that a
  // pixel flop followed by an APB flop in one chain loses a bit here.
  always #(PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Stimulus
  // A 0011 run, the marker, then zeros; a chain that is shorter or longer
  // than traced misplaces the marker or shows its unloaded flops.
  function automatic logic stimulus(int bit_index);
    if (bit_index < 0 || bit_index >= LEADING + 16) begin
      return 1'b0;
    end
    if (bit_index < LEADING) begin
      return bit_index[1];
    end
    return MARKER[15 - (bit_index - LEADING)];
  endfunction

  int length    [CHAINS];
  int inverted  [CHAINS];
  int mismatches[CHAINS];
  int unknowns  [CHAINS];
  int first_bad [CHAINS];
  int longest;
  int failed;
  int argument;
  bit missing;

  initial begin
    missing = 1'b0;
    longest = 0;
    failed  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
        length[chain] = argument;
      end else begin
        $display("chain %0d  no traced length", chain);
        missing       = 1'b1;
        length[chain] = -1;
      end
      inverted[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), argument) ? argument : 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Shift
    // Each cycle samples scan_out after both clocks have risen and sets
    // scan_in for the next rising edges.
    for (int cycle = 0; cycle <= longest + WINDOW; cycle++) begin
      #(PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain];
        if (length[chain] < 0 || bit_index < 0 || bit_index >= WINDOW) continue;
        if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
          unknowns[chain]++;
        end
        if (scan_out[chain] !== (stimulus(bit_index) ^ inverted[chain][0])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = bit_index;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle);
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) continue;
      if (mismatches[chain] > 0) failed++;
      if (mismatches[chain] == 0) begin
        $display("chain %0d  length %4d  PASS", chain, length[chain]);
      end else begin
        $display("chain %0d  length %4d  FAIL  %0d of %0d bits wrong, %0d unknown, first at bit %0d",
                 chain, length[chain], mismatches[chain], WINDOW, unknowns[chain], first_bad[chain]);
      end
    end
    if (!missing && failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
