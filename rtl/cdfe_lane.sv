// ============================================================================
// cdfe_lane.sv      One column lane, CDS to merged pixel
// ============================================================================

module cdfe_lane #(
  parameter int GAIN_WIDTH = cdfe_pkg::GAIN_WIDTH,
  parameter bit LEFT_EDGE  = 1'b0,
  parameter bit RIGHT_EDGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:1] stage_load,
  input  logic        long_load,

  // Samples and column coefficient
  input  logic [11:0] reset_sample,
  input  logic [11:0] signal_sample,
  input  logic [31:0] coefficient,
  input  logic        coef_enable,
  input  logic        badcol_enable,

  // Row edges
  input  logic        gain_first,
  input  logic        gain_last,
  input  logic        clip_first,
  input  logic        clip_last,

  // Corrections and row settings
  input  logic [16:0] black_level,
  input  logic [12:0] row_noise,
  input  logic        rownoise_enable,
  input  logic        defect_enable,
  input  logic [11:0] defect_threshold,
  input  logic [8:0]  merge_ratio,
  input  logic [11:0] merge_knee,
  input  logic [3:0]  blend_scale,
  input  logic        blend_round,
  input  logic        long_missing,
  input  logic [11:0] long_pixel,
  input  logic        long_present,

  // Same-colour neighbours
  input  logic [15:0] gain_left,
  input  logic [15:0] gain_right,
  input  logic [11:0] clip_left,
  input  logic [11:0] clip_right,
  output logic [15:0] gain_hold,
  output logic [15:0] gain_next,
  output logic [11:0] clip_hold,
  output logic [11:0] clip_next,

  // Results
  output logic [12:0] cds,
  output logic [17:0] corrected,
  output logic [11:0] bank_pixel,
  output logic [15:0] pixel
);

  import cdfe_pkg::*;

  localparam int G          = GAIN_WIDTH;
  localparam int GAIN_LOW   = G / 2;
  localparam int GAIN_HIGH  = G - GAIN_LOW;
  localparam int GAIN_SHIFT = G - 2 - GAIN_LOW;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [19:1] stage_clk;
  logic        long_clk;

  for (genvar e = 1; e <= 19; e++) begin : g_stage_gate
    cdfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[e]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[e])
    );
  end

  cdfe_clock_gate u_long_gate (
    .clk       (clk),
    .enable    (long_load),
    .scan_en   (scan_en),
    .gated_clk (long_clk)
  );

  // ==========================================================================
  // Stages 2 and 3: CDS and offset
  // ==========================================================================

  always_ff @(posedge stage_clk[1]) begin
    cds <= {1'b0, signal_sample} - {1'b0, reset_sample};
  end

  logic [11:0]  column_offset;
  logic [13:0]  offset_difference;
  logic [G-1:0] column_gain;
  logic [13:0]  offset_removed;
  logic [G-1:0] gain;
  logic         bad_offset;

  // COEF_EN clear gives offset 0 and gain 1.0. It selects after the
  // subtract, because it comes from the row context across the lane band.
  assign column_offset     = coefficient[COEF_OFFSET_LSB +: 12];
  assign offset_difference = {cds[12], cds} - {{2{column_offset[11]}}, column_offset};
  assign column_gain       = coef_enable ? coefficient[COEF_GAIN_LSB + 14 - G +: G] : G'(1 << (G - 2));

  always_ff @(posedge stage_clk[2]) begin
    offset_removed <= coef_enable ? offset_difference : {cds[12], cds};
    gain           <= column_gain;
    bad_offset     <= coef_enable & badcol_enable & coefficient[COEF_BAD_BIT];
  end

  // ==========================================================================
  // Stages 4 and 5: gain multiply
  // ==========================================================================

  // The gain splits into two halves, one partial product each. The rounding
  // term rides on the low half, whose bits below GAIN_LOW never carry.
  localparam int LOW_WIDTH  = 14 + GAIN_LOW;
  localparam int HIGH_WIDTH = 14 + GAIN_HIGH;

  logic signed [LOW_WIDTH-1:0]  product_low;
  logic signed [HIGH_WIDTH-1:0] product_high;
  logic signed [13:0]           low_part;
  logic signed [HIGH_WIDTH-1:0] high_part;
  logic                         bad_product;

  assign product_low  = $signed(offset_removed) * $signed({1'b0, gain[GAIN_LOW-1:0]}) +
                        LOW_WIDTH'(1 << (G - 3));
  assign product_high = $signed(offset_removed) * $signed({1'b0, gain[G-1:GAIN_LOW]});

  always_ff @(posedge stage_clk[3]) begin
    low_part    <= product_low[LOW_WIDTH-1:GAIN_LOW];
    high_part   <= product_high;
    bad_product <= bad_offset;
  end

  logic signed [HIGH_WIDTH:0] product_sum;
  logic                       bad_gain;

  assign product_sum = HIGH_WIDTH'(low_part) + high_part;

  always_ff @(posedge stage_clk[4]) begin
    gain_next <= product_sum[GAIN_SHIFT +: 16];
    bad_gain  <= bad_product;
  end

  // ==========================================================================
  // Stage 6: bad-column replacement, one beat behind
  // ==========================================================================

  logic        bad_hold;

  always_ff @(posedge stage_clk[5]) begin
    gain_hold <= gain_next;
    bad_hold  <= bad_gain;
  end

  logic [15:0] gain_left_now;
  logic [15:0] neighbour_left;
  logic [15:0] neighbour_right;
  logic [16:0] neighbour_sum;

  // Lanes 0 and 1 take the previous beat's lanes 6 and 7 from their own
  // register, because that wire crosses the whole lane band.
  if (LEFT_EDGE) begin : g_left_edge
    logic [15:0] left_previous;

    always_ff @(posedge stage_clk[5]) begin
      left_previous <= gain_left;
    end

    assign gain_left_now  = left_previous;
    assign neighbour_left = gain_first ? gain_right : gain_left_now;
  end else begin : g_left_inner
    assign gain_left_now  = gain_left;
    assign neighbour_left = gain_left_now;
  end

  if (RIGHT_EDGE) begin : g_right_edge
    assign neighbour_right = gain_last ? gain_left : gain_right;
  end else begin : g_right_inner
    assign neighbour_right = gain_right;
  end

  assign neighbour_sum = {neighbour_left[15], neighbour_left} + {neighbour_right[15], neighbour_right} + 17'd1;

  logic [15:0] replaced;

  always_ff @(posedge stage_clk[6]) begin
    replaced <= bad_hold ? neighbour_sum[16:1] : gain_hold;
  end

  // ==========================================================================
  // Stages 7 to 9: black level, row noise and clip
  // ==========================================================================

  logic [17:0] black_removed;
  logic [17:0] noise_removed;

  // The black level is taken one stage early. Its broadcast register loads
  // on the same edge as the noise one, so it is in place in time.
  always_ff @(posedge stage_clk[7]) begin
    black_removed <= {{2{replaced[15]}}, replaced} - {black_level[16], black_level};
  end

  // ROWNOISE_EN selects after the subtract, since it comes from the stage
  // control across the lane band
  assign noise_removed = black_removed - {{5{row_noise[12]}}, row_noise};

  always_ff @(posedge stage_clk[8]) begin
    corrected <= rownoise_enable ? noise_removed : black_removed;
  end

  always_ff @(posedge stage_clk[9]) begin
    if (corrected[17]) begin
      clip_next <= 12'd0;
    end else if (corrected[16:12] != 5'd0) begin
      clip_next <= 12'd4095;
    end else begin
      clip_next <= corrected[11:0];
    end
  end

  // ==========================================================================
  // Stages 10 and 11: defect detection and replacement, one beat behind
  // ==========================================================================

  always_ff @(posedge stage_clk[10]) begin
    clip_hold <= clip_next;
  end

  logic [11:0] clip_neighbour_left;
  logic [11:0] clip_neighbour_right;

  if (LEFT_EDGE) begin : g_clip_left_edge
    logic [11:0] clip_left_previous;

    always_ff @(posedge stage_clk[10]) begin
      clip_left_previous <= clip_left;
    end

    assign clip_neighbour_left = clip_first ? clip_right : clip_left_previous;
  end else begin : g_clip_left_inner
    assign clip_neighbour_left = clip_left;
  end

  if (RIGHT_EDGE) begin : g_clip_right_edge
    assign clip_neighbour_right = clip_last ? clip_left : clip_right;
  end else begin : g_clip_right_inner
    assign clip_neighbour_right = clip_right;
  end

  // Threshold applied once to q on each side, 13 bits wide so that it
  // never overflows
  logic [12:0] clip_minus;
  logic [12:0] clip_plus;
  logic        clip_minus_valid;
  logic        defect_high;
  logic        defect_low;
  logic [12:0] clip_sum;

  assign clip_minus       = {1'b0, clip_hold} - {1'b0, defect_threshold};
  assign clip_minus_valid = ~clip_minus[12];
  assign clip_plus        = {1'b0, clip_hold} + {1'b0, defect_threshold};

  assign defect_high = clip_minus_valid & (clip_minus[11:0] > clip_neighbour_left) &
                       (clip_minus[11:0] > clip_neighbour_right);
  assign defect_low  = (clip_plus < {1'b0, clip_neighbour_left}) & (clip_plus < {1'b0, clip_neighbour_right});
  assign clip_sum    = {1'b0, clip_neighbour_left} + {1'b0, clip_neighbour_right} + 13'd1;

  logic        defect;
  logic [11:0] clip_average;
  logic [11:0] clip_value;

  always_ff @(posedge stage_clk[11]) begin
    defect       <= defect_enable & (defect_high | defect_low);
    clip_average <= clip_sum[12:1];
    clip_value   <= clip_hold;
  end

  logic [11:0] fixed;

  always_ff @(posedge stage_clk[12]) begin
    fixed <= defect ? clip_average : clip_value;
  end

  // ==========================================================================
  // Stage 12: bank write value and long pixel
  // ==========================================================================

  logic [11:0] long_value;

  always_ff @(posedge stage_clk[13]) begin
    bank_pixel <= fixed;
  end

  // A short row without its long row takes L = 0, and the full weight then
  // gives S2 exactly.
  always_ff @(posedge long_clk) begin
    long_value <= long_present ? long_pixel : 12'd0;
  end

  // ==========================================================================
  // Stages 13 and 14: short pixel times ratio, blend weight
  // ==========================================================================

  // Stage 14 takes -16 L with the rounding term, so it gives D = S2 - L
  // directly.
  logic [16:0]        ratio_low;
  logic [15:0]        ratio_high;
  logic signed [12:0] knee_difference;
  logic [11:0]        long_ratio;

  always_ff @(posedge stage_clk[14]) begin
    ratio_low       <= bank_pixel * merge_ratio[4:0];
    ratio_high      <= bank_pixel * merge_ratio[8:5];
    knee_difference <= $signed({1'b0, long_value}) - $signed({1'b0, merge_knee});
    long_ratio      <= long_value;
  end

  logic signed [21:0] scaled_sum;
  logic [22:0]        knee_scaled;
  logic [10:0]        weight_now;

  assign scaled_sum  = $signed({5'd0, ratio_low}) + $signed({1'b0, ratio_high, 5'd0}) + 22'sd8 -
                       $signed({6'd0, long_ratio, 4'd0});
  assign knee_scaled = {11'd0, knee_difference[11:0]} << blend_scale;

  // Weight scaled to 2^10 so that the blend shift is a constant
  logic knee_below;
  logic knee_above;

  assign knee_below = (knee_difference <= 0);
  assign knee_above = (knee_scaled[22:10] != 13'd0);
  assign weight_now = (long_missing | (~knee_below & knee_above)) ? 11'd1024 :
                      knee_below                                   ? 11'd0    :
                                                                     knee_scaled[10:0];

  logic signed [17:0] scaled_difference;
  logic [10:0]        weight;
  logic [11:0]        long_weight;

  always_ff @(posedge stage_clk[15]) begin
    scaled_difference <= scaled_sum[21:4];
    weight            <= weight_now;
    long_weight       <= long_ratio;
  end

  // ==========================================================================
  // Stages 15 to 17: blend multiply and sum
  // ==========================================================================

  // L joins the low partial product as L * 2^10, so the sum below is the
  // merged pixel itself.
  logic signed [23:0] blend_low;
  logic signed [23:0] blend_high;

  always_ff @(posedge stage_clk[16]) begin
    blend_low  <= scaled_difference * $signed({1'b0, weight[4:0]}) + $signed({2'b00, long_weight, 10'd0}) +
                  (blend_round ? 24'sd512 : 24'sd0);
    blend_high <= scaled_difference * $signed({1'b0, weight[10:5]});
  end

  // The low five bits of blend_low cannot carry, since blend_high is zero
  // there. The blend lies between L and S2, both within 0 to 65520, so the
  // 16-bit sum needs no clamp.
  logic signed [24:0] blend_sum;
  logic [15:0]        merged_now;
  logic [15:0]        merged;
  logic [15:0]        merged_hold;

  assign blend_sum  = 25'($signed(blend_low[23:5])) + 25'(blend_high);
  assign merged_now = blend_sum[20:5];

  always_ff @(posedge stage_clk[17]) begin
    merged <= merged_now;
  end

  always_ff @(posedge stage_clk[18]) begin
    merged_hold <= merged;
  end

  // ==========================================================================
  // Stage 18: output register
  // ==========================================================================

  always_ff @(posedge stage_clk[19] or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 16'd0;
    end else begin
      pixel <= merged_hold;
    end
  end

endmodule
