// ============================================================================
// cdfe_capture.sv      ADC capture, row tracking and row context
// ============================================================================

module cdfe_capture (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ADC port
  input  logic                adc_valid,
  input  logic                adc_row_start,
  input  logic                adc_frame_start,
  input  logic                adc_short,
  input  logic                adc_ob_row,
  input  logic [95:0]         adc_reset_sample,
  input  logic [95:0]         adc_signal_sample,

  // Stage 1
  output logic [95:0]         reset_sample,
  output logic [95:0]         signal_sample,
  output logic                row_start,
  output logic                row_frame_start,
  output logic                row_short,
  input  logic                row_processed,
  input  cdfe_pkg::config_t   row_config,

  // Row context, loaded with beat 0 of a processed row
  output logic                context_begin,
  output logic                context_frame_start,
  output logic                context_short,
  output logic                context_ob,
  output logic                context_parity,
  output logic [10:0]         context_index,
  output cdfe_pkg::config_t   context_config,
  output logic                frame_first_row,
  output logic                frame_last_row,
  output logic                row_error,

  // Beat flags after stage 2 loads
  output logic                beat_load,
  output logic                ob_valid,
  output logic                ob_first,
  output logic                ob_last,
  output logic                active_valid,
  output logic                active_first,
  output logic                active_last,
  output logic                output_valid
);

  import cdfe_pkg::*;

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  logic capture_valid;
  logic capture_start;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_valid;
    end
  end

  cdfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (adc_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reset_sample    <= adc_reset_sample;
    signal_sample   <= adc_signal_sample;
    capture_start   <= adc_row_start;
    row_frame_start <= adc_frame_start;
    row_short       <= adc_short;
  end

  logic capture_ob;

  always_ff @(posedge capture_clk) begin
    capture_ob <= adc_ob_row;
  end

  // ==========================================================================
  // Row tracking
  // ==========================================================================

  logic       row_open;
  logic [8:0] beat_count;
  logic       processed_row;
  logic       start_beat;
  logic       next_beat;
  logic       row_broken;
  logic [8:0] beat_index;
  logic       beat_processed;

  assign start_beat     = capture_valid & capture_start;
  assign next_beat      = capture_valid & ~capture_start & row_open;
  assign row_broken     = row_open & (~capture_valid | capture_start);
  assign row_start      = start_beat;
  assign beat_index     = start_beat ? 9'd0 : beat_count;
  assign beat_processed = start_beat ? row_processed : processed_row;
  assign beat_load      = (start_beat | next_beat) & beat_processed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open      <= 1'b0;
      beat_count    <= 9'd0;
      processed_row <= 1'b0;
      row_error     <= 1'b0;
    end else begin
      if (start_beat) begin
        row_open      <= 1'b1;
        beat_count    <= 9'd1;
        processed_row <= row_processed;
      end else if (next_beat) begin
        row_open      <= (beat_count != 9'(ROW_BEATS - 1));
        beat_count    <= beat_count + 9'd1;
      end else begin
        row_open      <= 1'b0;
      end

      row_error <= row_broken & processed_row;
    end
  end

  // ==========================================================================
  // Beat flags
  // ==========================================================================

  logic beat_in_ob;
  logic output_row;

  assign beat_in_ob = (beat_index < 9'(OB_BEATS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid     <= 1'b0;
      ob_first     <= 1'b0;
      ob_last      <= 1'b0;
      active_valid <= 1'b0;
      active_first <= 1'b0;
      active_last  <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      ob_valid     <= beat_load & beat_in_ob;
      ob_first     <= beat_load & (beat_index == 9'd0);
      ob_last      <= beat_load & (beat_index == 9'(OB_BEATS - 1));
      active_valid <= beat_load & ~beat_in_ob;
      active_first <= beat_load & (beat_index == 9'(OB_BEATS));
      active_last  <= beat_load & (beat_index == 9'(ROW_BEATS - 1));
      output_valid <= beat_load & ~beat_in_ob & (start_beat ? (row_short & ~capture_ob) : output_row);
    end
  end

  // ==========================================================================
  // Row index, frame parity and output row count
  // ==========================================================================

  // Parity and the output row count restart only at a frame start that the
  // row's shadow set processes, so both exposures stay paired after a reset.
  logic [10:0] next_index [2];
  logic [1:0]  parity;
  logic [10:0] output_count;
  logic        new_frame;
  logic [10:0] index_now;
  logic        parity_now;
  logic [10:0] output_index_now;

  assign new_frame        = row_frame_start & row_processed;
  assign index_now        = row_frame_start ? 11'd0 : next_index[row_short];
  assign parity_now       = parity[row_short] ^ new_frame;
  assign output_index_now = (new_frame & row_short) ? 11'd0 : output_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index[0] <= 11'd0;
      next_index[1] <= 11'd0;
      parity        <= 2'b00;
      output_count  <= 11'd0;
    end else if (start_beat) begin
      next_index[row_short] <= index_now + 11'd1;
      parity[row_short]     <= parity_now;

      if (row_processed && row_short && !capture_ob) begin
        output_count <= output_index_now + 11'd1;
      end else if (new_frame && row_short) begin
        output_count <= 11'd0;
      end
    end
  end

  // ==========================================================================
  // Row context
  // ==========================================================================

  logic        context_load;
  logic        context_clk;
  logic        frame_clk;
  logic [10:0] output_index;

  assign context_load = start_beat & row_processed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_begin <= 1'b0;
    end else begin
      context_begin <= context_load;
    end
  end

  cdfe_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (context_load),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_frame_start <= row_frame_start;
    context_short       <= row_short;
    context_ob          <= capture_ob;
    context_parity      <= parity_now;
    context_index       <= index_now;
    context_config      <= row_config;
    output_row          <= row_short & ~capture_ob;
    output_index        <= output_index_now;
  end

  // Frame markers of the output row
  cdfe_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (context_begin),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_first_row <= (output_index == 11'd0);
    frame_last_row  <= (output_index == context_config.active_rows - 11'd1);
  end

endmodule
