// ============================================================================
// cdfe_estimator.sv      Row noise, reference and black level
// ============================================================================

module cdfe_estimator (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Row start in stage 1
  input  logic                    row_start,
  input  logic                    row_short,

  // Row context
  input  logic                    context_begin,
  input  logic                    context_frame_start,
  input  logic                    context_short,
  input  logic                    context_ob,
  input  cdfe_pkg::config_t       context_config,
  input  logic                    row_error,

  // OB beats after CDS
  input  logic                    ob_valid,
  input  logic                    ob_first,
  input  logic                    ob_last,
  input  logic [7:0][12:0]        lane_cds,

  // Active beats after CDS and after the black and noise subtract
  input  logic                    active_valid,
  input  logic                    active_last,
  input  logic                    corrected_last,
  input  logic [7:0][17:0]        lane_corrected,

  // Lane group broadcast, group 0 for lanes 0 to 3
  output logic [1:0][12:0]        noise_broadcast,
  output logic [1:0][16:0]        black_broadcast,

  // Register reads
  output logic [31:0]             black_long,
  output logic [31:0]             black_short,
  output logic [15:0]             row_noise
);

  // ==========================================================================
  // Exposure state
  // ==========================================================================

  // Index 0 is the long exposure, 1 the short one
  logic signed [17:0] reference_state [2];
  logic signed [20:0] black_state     [2];
  logic signed [12:0] reference_level [2];
  logic signed [16:0] black_level     [2];

  assign black_long  = {{3{reference_level[0][12]}}, reference_level[0], black_level[0][15:0]};
  assign black_short = {{3{reference_level[1][12]}}, reference_level[1], black_level[1][15:0]};

  // ==========================================================================
  // Row decisions
  // ==========================================================================

  logic [2:0] rows_log2;
  logic [4:0] ob_seen [2];
  logic [4:0] seen_now;
  logic       measured_now;
  logic [1:0] intact;
  logic [2:0] frame_log2  [2];
  logic [2:0] frame_shift [2];

  assign rows_log2    = (context_config.ob_rows_log2 > 3'd4) ? 3'd4 : context_config.ob_rows_log2;
  assign seen_now     = context_frame_start ? 5'd0 : ob_seen[context_short];
  assign measured_now = context_ob & (seen_now < (5'd1 << rows_log2));

  logic               row_exposure;
  logic               row_measured;
  logic               row_first_measured;
  logic               row_last_measured;
  logic signed [16:0] black_row;
  logic               row_clk;

  cdfe_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (context_begin),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_exposure       <= context_short;
    row_measured       <= measured_now;
    row_first_measured <= measured_now & (seen_now == 5'd0);
    row_last_measured  <= measured_now & (seen_now == (5'd1 << rows_log2) - 5'd1);
    black_row          <= context_config.black_en ? black_level[context_short] : 17'sd0;
  end

  // A broken measured row stops the frame's update, and the next frame start
  // of that exposure arms it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_seen[0]     <= 5'd0;
      ob_seen[1]     <= 5'd0;
      intact         <= 2'b00;
      frame_log2[0]  <= 3'd0;
      frame_log2[1]  <= 3'd0;
      frame_shift[0] <= 3'd0;
      frame_shift[1] <= 3'd0;
    end else begin
      if (row_error && row_measured) begin
        intact[row_exposure] <= 1'b0;
      end

      if (context_begin) begin
        if (context_ob) begin
          ob_seen[context_short] <= (seen_now == 5'd16) ? seen_now : seen_now + 5'd1;
        end else if (context_frame_start) begin
          ob_seen[context_short] <= 5'd0;
        end

        if (context_frame_start) begin
          intact[context_short]      <= 1'b1;
          frame_log2[context_short]  <= rows_log2;
          frame_shift[context_short] <= context_config.black_shift;
        end
      end
    end
  end

  // ==========================================================================
  // Row noise
  // ==========================================================================

  logic signed [12:0] reference_row;
  logic               reference_clk;

  cdfe_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (row_start),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_row <= reference_level[row_short];
  end

  // Clip of each OB column against the reference
  logic signed [13:0] window;
  logic [7:0][12:0]   clip_now;
  logic signed [15:0] cds_wide [8];
  logic signed [15:0] cds_sum_now;

  assign window = $signed({2'b00, context_config.rownoise_clip});

  for (genvar i = 0; i < 8; i++) begin : g_clip
    logic signed [13:0] difference;

    assign difference  = $signed({lane_cds[i][12], lane_cds[i]}) - $signed({reference_row[12], reference_row});
    assign clip_now[i] = (difference > window)  ? window[12:0] :
                         (difference < -window) ? -window[12:0] :
                                                  difference[12:0];
    assign cds_wide[i] = 16'($signed(lane_cds[i]));
  end

  assign cds_sum_now = cds_wide[0] + cds_wide[1] + cds_wide[2] + cds_wide[3] +
                       cds_wide[4] + cds_wide[5] + cds_wide[6] + cds_wide[7];

  logic               ob_valid_clip;
  logic               ob_first_clip;
  logic               ob_last_clip;
  logic [7:0][12:0]   clip_value;
  logic signed [15:0] cds_sum;
  logic               clip_clk;

  cdfe_clock_gate u_clip_gate (
    .clk       (clk),
    .enable    (ob_valid),
    .scan_en   (scan_en),
    .gated_clk (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    clip_value <= clip_now;
    cds_sum    <= cds_sum_now;
  end

  // Eight-value sum
  logic signed [15:0] clip_sum_now;
  logic signed [15:0] clip_sum;
  logic               ob_valid_sum;
  logic               ob_first_sum;
  logic               ob_last_sum;
  logic               sum_clk;

  assign clip_sum_now = 16'($signed(clip_value[0])) + 16'($signed(clip_value[1])) + 16'($signed(clip_value[2])) + 16'($signed(clip_value[3])) +
                        16'($signed(clip_value[4])) + 16'($signed(clip_value[5])) + 16'($signed(clip_value[6])) + 16'($signed(clip_value[7]));

  cdfe_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (ob_valid_clip),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    clip_sum <= clip_sum_now;
  end

  // Accumulation over the eight OB beats
  logic signed [18:0] noise_sum;
  logic               ob_last_noise;
  logic               noise_clk;

  cdfe_clock_gate u_noise_gate (
    .clk       (clk),
    .enable    (ob_valid_sum),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_sum <= (ob_first_sum ? 19'sd0 : noise_sum) + 19'(clip_sum);
  end

  // Mean register and the lane group broadcast registers. Revision A1
  // places its clamp on the wire between them, so nothing else goes there.
  logic signed [12:0] noise_mean;
  logic signed [18:0] noise_rounded;
  logic               ob_last_mean;
  logic               mean_clk;
  logic               broadcast_clk;

  assign noise_rounded = noise_sum + 19'sd32;

  cdfe_clock_gate u_mean_gate (
    .clk       (clk),
    .enable    (ob_last_noise),
    .scan_en   (scan_en),
    .gated_clk (mean_clk)
  );

  // ROW_NOISE reads this register, and reads 0 after a pixel reset.
  always_ff @(posedge mean_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_mean <= 13'sd0;
    end else begin
      noise_mean <= noise_rounded[18:6];
    end
  end

  assign row_noise = {{3{noise_mean[12]}}, noise_mean};

  cdfe_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (ob_last_mean),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    noise_broadcast[0] <= noise_mean;
    noise_broadcast[1] <= noise_mean;
    black_broadcast[0] <= black_row;
    black_broadcast[1] <= black_row;
  end

  // OB flags, with the row decisions that the black correction needs
  logic measured_sum;
  logic exposure_sum;
  logic first_measured_sum;
  logic measured_noise;
  logic exposure_noise;
  logic first_measured_noise;
  logic measured_mean;
  logic exposure_mean;
  logic first_measured_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid_clip        <= 1'b0;
      ob_first_clip        <= 1'b0;
      ob_last_clip         <= 1'b0;
      ob_valid_sum         <= 1'b0;
      ob_first_sum         <= 1'b0;
      ob_last_sum          <= 1'b0;
      ob_last_noise        <= 1'b0;
      ob_last_mean         <= 1'b0;
      measured_sum         <= 1'b0;
      exposure_sum         <= 1'b0;
      first_measured_sum   <= 1'b0;
      measured_noise       <= 1'b0;
      exposure_noise       <= 1'b0;
      first_measured_noise <= 1'b0;
      measured_mean        <= 1'b0;
      exposure_mean        <= 1'b0;
      first_measured_mean  <= 1'b0;
    end else begin
      ob_valid_clip        <= ob_valid;
      ob_first_clip        <= ob_first;
      ob_last_clip         <= ob_last;
      ob_valid_sum         <= ob_valid_clip;
      ob_first_sum         <= ob_first_clip;
      ob_last_sum          <= ob_last_clip;
      ob_last_noise        <= ob_last_sum;
      ob_last_mean         <= ob_last_noise;
      measured_sum         <= row_measured;
      exposure_sum         <= row_exposure;
      first_measured_sum   <= row_first_measured;
      measured_noise       <= measured_sum;
      exposure_noise       <= exposure_sum;
      first_measured_noise <= first_measured_sum;
      measured_mean        <= measured_noise;
      exposure_mean        <= exposure_noise;
      first_measured_mean  <= first_measured_noise;
    end
  end

  // ==========================================================================
  // Reference sum over the measured rows
  // ==========================================================================

  logic signed [22:0] reference_sum [2];
  logic signed [22:0] reference_next;
  logic [1:0]         reference_sum_clk;

  assign reference_next = ((ob_first_clip & row_first_measured) ? 23'sd0 : reference_sum[row_exposure]) +
                          23'(cds_sum);

  for (genvar x = 0; x < 2; x++) begin : g_reference_sum
    cdfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (ob_valid_clip & row_measured & (row_exposure == x[0])),
      .scan_en   (scan_en),
      .gated_clk (reference_sum_clk[x])
    );

    logic signed [22:0] total;

    always_ff @(posedge reference_sum_clk[x]) begin
      total <= reference_next;
    end

    assign reference_sum[x] = total;
  end

  // ==========================================================================
  // Black sum over the measured rows
  // ==========================================================================

  // Each active beat carries its row's decisions down to the sum, so a row
  // broken early never adds to the next row's exposure.
  logic [9:2] accumulate;
  logic [9:2] accumulate_exposure;
  logic [9:2] accumulate_last_row;
  logic       corrected_last_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate          <= '0;
      accumulate_exposure <= '0;
      accumulate_last_row <= '0;
      corrected_last_sum  <= 1'b0;
    end else begin
      accumulate          <= {accumulate[8:2], active_valid & row_measured};
      accumulate_exposure <= {accumulate_exposure[8:2], row_exposure};
      accumulate_last_row <= {accumulate_last_row[8:2], row_last_measured};
      corrected_last_sum  <= corrected_last;
    end
  end

  logic signed [20:0] corrected_sum_now;
  logic signed [20:0] corrected_sum;
  logic               corrected_clk;

  logic signed [20:0] corrected_wide [8];

  for (genvar i = 0; i < 8; i++) begin : g_corrected
    assign corrected_wide[i] = 21'($signed(lane_corrected[i]));
  end

  assign corrected_sum_now = corrected_wide[0] + corrected_wide[1] + corrected_wide[2] + corrected_wide[3] +
                             corrected_wide[4] + corrected_wide[5] + corrected_wide[6] + corrected_wide[7];

  cdfe_clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (accumulate[8]),
    .scan_en   (scan_en),
    .gated_clk (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_sum <= corrected_sum_now;
  end

  // The sum of y' - N is the sum of z plus 2048 B of each row. The B term
  // is added at the row's OB beat 7, when no active beat is in the sum.
  logic               black_correction;
  logic               black_target;
  logic signed [31:0] black_base;
  logic signed [31:0] black_addend;
  logic signed [31:0] black_sum [2];
  logic [1:0]         black_sum_clk;

  assign black_correction = ob_last_mean & measured_mean;
  assign black_target     = black_correction ? exposure_mean : accumulate_exposure[9];
  assign black_base       = (black_correction & first_measured_mean) ? 32'sd0 : black_sum[black_target];
  assign black_addend     = black_correction ? {{4{black_row[16]}}, black_row, 11'd0} : 32'(corrected_sum);

  for (genvar x = 0; x < 2; x++) begin : g_black_sum
    cdfe_clock_gate u_gate (
      .clk       (clk),
      .enable    ((black_correction | accumulate[9]) & (black_target == x[0])),
      .scan_en   (scan_en),
      .gated_clk (black_sum_clk[x])
    );

    logic signed [31:0] total;

    always_ff @(posedge black_sum_clk[x]) begin
      total <= black_base + black_addend;
    end

    assign black_sum[x] = total;
  end

  // ==========================================================================
  // Frame update
  // ==========================================================================

  // The last active beat of the last measured row arms the update with its
  // frame's settings, intact flag and reference sum, in the cycle before the
  // next row start can replace them. The black sum is taken at step 1, three
  // cycles before the next row's first OB correction can reach it.
  //
  // Eight steps after the last beat of that row: load, rounding, mean, the
  // two differences through one state register, state and applied level.
  // Each step is one adder or one shifter deep, and the means fit 18 and 21
  // bits, so the differences are taken at those widths.
  logic               update_arm;
  logic               update_intact;
  logic               update_start;
  logic [8:1]         update_step;
  logic               update_exposure;
  logic [2:0]         update_log2;
  logic [2:0]         update_shift;
  logic signed [22:0] work_reference;
  logic signed [31:0] work_black;
  logic signed [20:0] work_state;
  logic               work_clk;

  assign update_arm   = active_valid & active_last & row_last_measured;
  assign update_start = accumulate[9] & corrected_last_sum & accumulate_last_row[9] & update_intact;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step     <= '0;
      update_intact   <= 1'b0;
      update_exposure <= 1'b0;
      update_log2     <= 3'd0;
      update_shift    <= 3'd0;
    end else begin
      update_step <= {update_step[7:1], update_start};
      if (update_arm) begin
        update_intact   <= intact[row_exposure];
        update_exposure <= row_exposure;
        update_log2     <= frame_log2[row_exposure];
        update_shift    <= frame_shift[row_exposure];
      end
    end
  end

  cdfe_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (update_arm | (|update_step[6:1])),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (update_arm) begin
      work_reference <= reference_sum[row_exposure];
    end else if (update_step[1]) begin
      work_black     <= black_sum[update_exposure];
    end else if (update_step[2]) begin
      work_reference <= work_reference + (23'sd1 <<< ({1'b0, update_log2} + 4'd1));
      work_black     <= work_black + (32'sd1 <<< ({1'b0, update_log2} + 4'd6));
    end else if (update_step[3]) begin
      work_reference <= work_reference >>> ({1'b0, update_log2} + 4'd2);
      work_black     <= work_black >>> ({1'b0, update_log2} + 4'd7);
    end else if (update_step[5]) begin
      work_reference <= 23'($signed(work_reference[18:0]) - 19'(work_state));
    end else if (update_step[6]) begin
      work_black     <= 32'($signed(work_black[21:0]) - 22'(work_state));
    end

    if (update_step[3]) begin
      work_state <= 21'(reference_state[update_exposure]);
    end else if (update_step[5]) begin
      work_state <= black_state[update_exposure];
    end
  end

  logic signed [22:0] reference_step;
  logic signed [31:0] black_step;
  logic signed [17:0] reference_next_state;
  logic signed [20:0] black_next_state;
  logic signed [17:0] reference_final;
  logic signed [20:0] black_final;
  logic signed [17:0] reference_rounded;
  logic signed [20:0] black_rounded;
  logic               final_clk;

  assign reference_step       = work_reference >>> update_shift;
  assign black_step           = work_black >>> update_shift;
  assign reference_next_state = reference_state[update_exposure] + reference_step[17:0];
  assign black_next_state     = black_state[update_exposure] + black_step[20:0];

  // The new states are kept for the rounding step
  cdfe_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (update_step[7]),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    reference_final <= reference_next_state;
    black_final     <= black_next_state;
  end

  assign reference_rounded = reference_final + 18'sd8;
  assign black_rounded     = black_final + 21'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_state[0] <= 18'sd0;
      reference_state[1] <= 18'sd0;
      black_state[0]     <= 21'sd0;
      black_state[1]     <= 21'sd0;
      reference_level[0] <= 13'sd0;
      reference_level[1] <= 13'sd0;
      black_level[0]     <= 17'sd0;
      black_level[1]     <= 17'sd0;
    end else begin
      if (update_step[7]) begin
        reference_state[update_exposure] <= reference_next_state;
        black_state[update_exposure]     <= black_next_state;
      end

      if (update_step[8]) begin
        reference_level[update_exposure] <= reference_rounded[16:4];
        black_level[update_exposure]     <= black_rounded[20:4];
      end
    end
  end

endmodule
