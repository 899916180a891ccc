// ============================================================================
// cdfe_stage_control.sv      Stage valid bits, row settings and output markers
// ============================================================================

module cdfe_stage_control (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Beats leaving stage 2
  input  logic                beat_load,
  input  logic                active_valid,
  input  logic                active_first,
  input  logic                active_last,
  input  logic                output_valid,
  input  cdfe_pkg::config_t   context_config,
  input  logic                context_short,
  input  logic                frame_first_row,
  input  logic                frame_last_row,

  // Lane register enables, index is the edge after capture
  output logic [19:1]         stage_load,
  output logic                long_load,

  // Row edges at the two neighbour stages
  output logic                gain_first,
  output logic                gain_last,
  output logic                clip_first,
  output logic                clip_last,

  // Row settings aligned with each stage
  output logic                rownoise_enable,
  output logic                defect_enable,
  output logic [11:0]         defect_threshold,
  output logic [8:0]          merge_ratio,
  output logic [11:0]         merge_knee,
  output logic [3:0]          blend_scale,
  output logic                blend_round,
  output logic                long_missing,

  // Beats leaving the black and noise subtract, for the estimator
  output logic                corrected_last,

  // Delay banks
  input  logic                long_present,
  output logic                write_valid,
  output logic [7:0]          write_index,

  // Formatter port
  output logic                fmt_valid,
  output logic                fmt_line_start,
  output logic                fmt_line_end,
  output logic                fmt_frame_start,
  output logic                fmt_frame_end
);

  // ==========================================================================
  // Valid bits and row edges
  // ==========================================================================

  // Index e holds the beat that left its stage on edge C + e
  logic [13:2] active_shift;
  logic [18:2] merging_shift;
  logic [18:2] first_shift;
  logic [18:2] last_shift;
  logic [13:1] active;
  logic [18:1] merging;
  logic [18:1] first;
  logic [18:1] last;

  assign active  = {active_shift, active_valid};
  assign merging = {merging_shift, output_valid};
  assign first   = {first_shift, active_first};
  assign last    = {last_shift, active_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_shift  <= '0;
      merging_shift <= '0;
      first_shift   <= '0;
      last_shift    <= '0;
    end else begin
      active_shift  <= active[12:1];
      merging_shift <= merging[17:1];
      first_shift   <= first[17:1];
      last_shift    <= last[17:1];
    end
  end

  assign stage_load = {merging[18:13], active[12:1], beat_load};
  assign long_load  = merging[12];

  assign gain_first = first[5];
  assign gain_last  = last[5];
  assign clip_first = first[10];
  assign clip_last  = last[10];

  assign corrected_last = last[8];

  // ==========================================================================
  // Row settings
  // ==========================================================================

  // Each copy loads as the row's first active beat enters its stage, and
  // takes the row's settings from the copy before it. The row context can
  // change from the next row start, nine cycles after a first active beat at
  // the earliest, so no copy is more than nine stages behind its source.
  logic [3:0] blend_shift;
  logic       row_short;
  logic [6:0] settings_clk;

  assign blend_shift = (context_config.blend_shift > 4'd10) ? 4'd10 : context_config.blend_shift;

  cdfe_clock_gate u_settings_gate_2 (
    .clk       (clk),
    .enable    (active[1] & first[1]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[0])
  );

  cdfe_clock_gate u_settings_gate_7 (
    .clk       (clk),
    .enable    (active[6] & first[6]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[1])
  );

  cdfe_clock_gate u_settings_gate_10 (
    .clk       (clk),
    .enable    (active[9] & first[9]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[2])
  );

  cdfe_clock_gate u_settings_gate_13 (
    .clk       (clk),
    .enable    (active[12] & first[12]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[3])
  );

  cdfe_clock_gate u_settings_gate_14 (
    .clk       (clk),
    .enable    (merging[13] & first[13]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[4])
  );

  cdfe_clock_gate u_settings_gate_15 (
    .clk       (clk),
    .enable    (merging[14] & first[14]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[5])
  );

  cdfe_clock_gate u_settings_gate_18 (
    .clk       (clk),
    .enable    (merging[17] & first[17]),
    .scan_en   (scan_en),
    .gated_clk (settings_clk[6])
  );

  // Row settings as the first active beat leaves the capture
  logic        entry_rownoise_enable;
  logic        entry_defect_enable;
  logic [11:0] entry_defect_threshold;
  logic [8:0]  entry_ratio;
  logic [11:0] entry_knee;
  logic        entry_short;
  logic [3:0]  entry_blend_scale;
  logic        entry_blend_round;
  logic        entry_frame_first;
  logic        entry_frame_last;

  always_ff @(posedge settings_clk[0]) begin
    entry_rownoise_enable  <= context_config.rownoise_en;
    entry_defect_enable    <= context_config.defect_en;
    entry_defect_threshold <= context_config.defect_threshold;
    entry_ratio            <= (context_config.ratio > 9'd256) ? 9'd256 : context_config.ratio;
    entry_knee             <= context_config.knee;
    entry_short            <= context_short;
    entry_blend_scale      <= 4'd10 - blend_shift;
    entry_blend_round      <= (context_config.blend_shift != 4'd0);
    entry_frame_first      <= frame_first_row;
    entry_frame_last       <= frame_last_row;
  end

  always_ff @(posedge settings_clk[1]) begin
    rownoise_enable <= entry_rownoise_enable;
  end

  // Defect settings, and the later settings on their way to stage 13
  logic [8:0]  middle_ratio;
  logic [11:0] middle_knee;
  logic        middle_short;
  logic [3:0]  middle_blend_scale;
  logic        middle_blend_round;
  logic        middle_frame_first;
  logic        middle_frame_last;

  always_ff @(posedge settings_clk[2]) begin
    defect_enable      <= entry_defect_enable;
    defect_threshold   <= entry_defect_threshold;
    middle_ratio       <= entry_ratio;
    middle_knee        <= entry_knee;
    middle_short       <= entry_short;
    middle_blend_scale <= entry_blend_scale;
    middle_blend_round <= entry_blend_round;
    middle_frame_first <= entry_frame_first;
    middle_frame_last  <= entry_frame_last;
  end

  logic [3:0] late_blend_scale;
  logic       late_blend_round;
  logic       late_frame_first;
  logic       late_frame_last;

  always_ff @(posedge settings_clk[3]) begin
    merge_ratio      <= middle_ratio;
    merge_knee       <= middle_knee;
    row_short        <= middle_short;
    late_blend_scale <= middle_blend_scale;
    late_blend_round <= middle_blend_round;
    late_frame_first <= middle_frame_first;
    late_frame_last  <= middle_frame_last;
  end

  // The lanes scale the weight to 2^10, so they take 10 - BLEND_SHIFT
  always_ff @(posedge settings_clk[4]) begin
    blend_scale <= late_blend_scale;
  end

  always_ff @(posedge settings_clk[5]) begin
    blend_round <= late_blend_round;
  end

  logic frame_first;
  logic frame_last;

  always_ff @(posedge settings_clk[6]) begin
    frame_first <= late_frame_first;
    frame_last  <= late_frame_last;
  end

  // ==========================================================================
  // Delay banks
  // ==========================================================================

  logic missing_clk;
  logic long_absent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 8'd0;
    end else if (active[12]) begin
      write_index <= first[12] ? 8'd0 : write_index + 8'd1;
    end
  end

  assign write_valid = active[13] & ~row_short;

  cdfe_clock_gate u_missing_gate (
    .clk       (clk),
    .enable    (merging[12] | merging[13]),
    .scan_en   (scan_en),
    .gated_clk (missing_clk)
  );

  always_ff @(posedge missing_clk) begin
    long_absent  <= ~long_present;
    long_missing <= long_absent;
  end

  // ==========================================================================
  // Formatter markers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_valid       <= 1'b0;
      fmt_line_start  <= 1'b0;
      fmt_line_end    <= 1'b0;
      fmt_frame_start <= 1'b0;
      fmt_frame_end   <= 1'b0;
    end else begin
      fmt_valid       <= merging[18];
      fmt_line_start  <= merging[18] & first[18];
      fmt_line_end    <= merging[18] & last[18];
      fmt_frame_start <= merging[18] & first[18] & frame_first;
      fmt_frame_end   <= merging[18] & last[18] & frame_last;
    end
  end

endmodule
