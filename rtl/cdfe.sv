// ============================================================================
// cdfe.sv      Column readout digital front end, top level
// ============================================================================

module cdfe (
  // Pixel clock and reset
  input  logic         pix_clk,
  input  logic         pix_rst_n,

  // ADC port
  input  logic         adc_valid,
  input  logic         adc_row_start,
  input  logic         adc_frame_start,
  input  logic         adc_short,
  input  logic         adc_ob_row,
  input  logic [95:0]  adc_reset_sample,
  input  logic [95:0]  adc_signal_sample,

  // Formatter port
  output logic         fmt_valid,
  output logic         fmt_line_start,
  output logic         fmt_line_end,
  output logic         fmt_frame_start,
  output logic         fmt_frame_end,
  output logic [127:0] fmt_pixel,

  // APB port
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  import cdfe_pkg::*;

  // The chains are stitched after placement
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic pix_reset_n;
  logic apb_reset_n;

  cdfe_reset_sync u_pix_reset_sync (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (pix_reset_n)
  );

  cdfe_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_reset_n)
  );

  // ==========================================================================
  // Capture and row tracking
  // ==========================================================================

  logic [95:0] reset_sample;
  logic [95:0] signal_sample;
  logic        row_start;
  logic        row_frame_start;
  logic        row_short;
  logic        row_processed;
  config_t     row_config;
  logic        context_begin;
  logic        context_frame_start;
  logic        context_short;
  logic        context_ob;
  logic        context_parity;
  logic [10:0] context_index;
  config_t     context_config;
  logic        frame_first_row;
  logic        frame_last_row;
  logic        row_error;
  logic        beat_load;
  logic        ob_valid;
  logic        ob_first;
  logic        ob_last;
  logic        active_valid;
  logic        active_first;
  logic        active_last;
  logic        output_valid;

  cdfe_capture u_capture (
    .clk                 (pix_clk),
    .rst_n               (pix_reset_n),
    .scan_en             (scan_en),
    .adc_valid           (adc_valid),
    .adc_row_start       (adc_row_start),
    .adc_frame_start     (adc_frame_start),
    .adc_short           (adc_short),
    .adc_ob_row          (adc_ob_row),
    .adc_reset_sample    (adc_reset_sample),
    .adc_signal_sample   (adc_signal_sample),
    .reset_sample        (reset_sample),
    .signal_sample       (signal_sample),
    .row_start           (row_start),
    .row_frame_start     (row_frame_start),
    .row_short           (row_short),
    .row_processed       (row_processed),
    .row_config          (row_config),
    .context_begin       (context_begin),
    .context_frame_start (context_frame_start),
    .context_short       (context_short),
    .context_ob          (context_ob),
    .context_parity      (context_parity),
    .context_index       (context_index),
    .context_config      (context_config),
    .frame_first_row     (frame_first_row),
    .frame_last_row      (frame_last_row),
    .row_error           (row_error),
    .beat_load           (beat_load),
    .ob_valid            (ob_valid),
    .ob_first            (ob_first),
    .ob_last             (ob_last),
    .active_valid        (active_valid),
    .active_first        (active_first),
    .active_last         (active_last),
    .output_valid        (output_valid)
  );

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [19:1] stage_load;
  logic        long_load;
  logic        gain_first;
  logic        gain_last;
  logic        clip_first;
  logic        clip_last;
  logic        rownoise_enable;
  logic        defect_enable;
  logic [11:0] defect_threshold;
  logic [8:0]  merge_ratio;
  logic [11:0] merge_knee;
  logic [3:0]  blend_scale;
  logic        blend_round;
  logic        long_missing;
  logic        corrected_last;
  logic        long_present;
  logic        write_valid;
  logic [7:0]  write_index;

  cdfe_stage_control u_stage_control (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .beat_load        (beat_load),
    .active_valid     (active_valid),
    .active_first     (active_first),
    .active_last      (active_last),
    .output_valid     (output_valid),
    .context_config   (context_config),
    .context_short    (context_short),
    .frame_first_row  (frame_first_row),
    .frame_last_row   (frame_last_row),
    .stage_load       (stage_load),
    .long_load        (long_load),
    .gain_first       (gain_first),
    .gain_last        (gain_last),
    .clip_first       (clip_first),
    .clip_last        (clip_last),
    .rownoise_enable  (rownoise_enable),
    .defect_enable    (defect_enable),
    .defect_threshold (defect_threshold),
    .merge_ratio      (merge_ratio),
    .merge_knee       (merge_knee),
    .blend_scale      (blend_scale),
    .blend_round      (blend_round),
    .long_missing     (long_missing),
    .corrected_last   (corrected_last),
    .long_present     (long_present),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .fmt_valid        (fmt_valid),
    .fmt_line_start   (fmt_line_start),
    .fmt_line_end     (fmt_line_end),
    .fmt_frame_start  (fmt_frame_start),
    .fmt_frame_end    (fmt_frame_end)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [255:0]     lane_coef;
  logic [95:0]      long_pixels;
  logic [95:0]      bank_pixels;
  logic [7:0][15:0] gain_hold;
  logic [7:0][15:0] gain_next;
  logic [7:0][11:0] clip_hold;
  logic [7:0][11:0] clip_next;
  logic [7:0][12:0] lane_cds;
  logic [7:0][17:0] lane_corrected;
  logic [1:0][12:0] noise_broadcast;
  logic [1:0][16:0] black_broadcast;

  // Neighbours at c - 2 and c + 2. Lanes 0 and 1 look back to lanes 6 and
  // 7 of the beat before, lanes 6 and 7 ahead to lanes 0 and 1 of the next.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int LEFT  = (i + 6) % 8;
    localparam int RIGHT = (i + 2) % 8;

    logic [15:0] gain_right;
    logic [11:0] clip_right;

    if (i < 6) begin : g_inner
      assign gain_right = gain_hold[RIGHT];
      assign clip_right = clip_hold[RIGHT];
    end else begin : g_wrap
      assign gain_right = gain_next[RIGHT];
      assign clip_right = clip_next[RIGHT];
    end

    cdfe_lane #(
      .LEFT_EDGE  (i < 2),
      .RIGHT_EDGE (i > 5)
    ) u_lane (
      .clk              (pix_clk),
      .rst_n            (pix_reset_n),
      .scan_en          (scan_en),
      .stage_load       (stage_load),
      .long_load        (long_load),
      .reset_sample     (reset_sample[12*i +: 12]),
      .signal_sample    (signal_sample[12*i +: 12]),
      .coefficient      (lane_coef[32*i +: 32]),
      .coef_enable      (context_config.coef_en),
      .badcol_enable    (context_config.badcol_en),
      .gain_first       (gain_first),
      .gain_last        (gain_last),
      .clip_first       (clip_first),
      .clip_last        (clip_last),
      .black_level      (black_broadcast[i / 4]),
      .row_noise        (noise_broadcast[i / 4]),
      .rownoise_enable  (rownoise_enable),
      .defect_enable    (defect_enable),
      .defect_threshold (defect_threshold),
      .merge_ratio      (merge_ratio),
      .merge_knee       (merge_knee),
      .blend_scale      (blend_scale),
      .blend_round      (blend_round),
      .long_missing     (long_missing),
      .long_pixel       (long_pixels[12*i +: 12]),
      .long_present     (long_present),
      .gain_left        (gain_hold[LEFT]),
      .gain_right       (gain_right),
      .clip_left        (clip_hold[LEFT]),
      .clip_right       (clip_right),
      .gain_hold        (gain_hold[i]),
      .gain_next        (gain_next[i]),
      .clip_hold        (clip_hold[i]),
      .clip_next        (clip_next[i]),
      .cds              (lane_cds[i]),
      .corrected        (lane_corrected[i]),
      .bank_pixel       (bank_pixels[12*i +: 12]),
      .pixel            (fmt_pixel[16*i +: 16])
    );
  end

  // ==========================================================================
  // Estimator
  // ==========================================================================

  logic [31:0] black_long;
  logic [31:0] black_short;
  logic [15:0] row_noise;

  cdfe_estimator u_estimator (
    .clk                 (pix_clk),
    .rst_n               (pix_reset_n),
    .scan_en             (scan_en),
    .row_start           (row_start),
    .row_short           (row_short),
    .context_begin       (context_begin),
    .context_frame_start (context_frame_start),
    .context_short       (context_short),
    .context_ob          (context_ob),
    .context_config      (context_config),
    .row_error           (row_error),
    .ob_valid            (ob_valid),
    .ob_first            (ob_first),
    .ob_last             (ob_last),
    .lane_cds            (lane_cds),
    .active_valid        (active_valid),
    .active_last         (active_last),
    .corrected_last      (corrected_last),
    .lane_corrected      (lane_corrected),
    .noise_broadcast     (noise_broadcast),
    .black_broadcast     (black_broadcast),
    .black_long          (black_long),
    .black_short         (black_short),
    .row_noise           (row_noise)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        coef_access_valid;
  logic        coef_access_write;
  logic [10:0] coef_access_column;
  logic [31:0] coef_access_write_data;
  logic        coef_access_done;
  logic [31:0] coef_access_read_data;
  logic        long_missing_row;

  cdfe_coef_store u_coef_store (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .row_start         (context_begin),
    .lane_coef         (lane_coef),
    .access_valid      (coef_access_valid),
    .access_write      (coef_access_write),
    .access_column     (coef_access_column),
    .access_write_data (coef_access_write_data),
    .access_done       (coef_access_done),
    .access_read_data  (coef_access_read_data),
    .scan_en           (scan_en)
  );

  cdfe_delay_store u_delay_store (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .row_start    (context_begin),
    .row_short    (context_short),
    .row_ob       (context_ob),
    .row_parity   (context_parity),
    .row_index    (context_index),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (bank_pixels),
    .read_data    (long_pixels),
    .long_present (long_present),
    .long_missing (long_missing_row),
    .scan_en      (scan_en)
  );

  // ==========================================================================
  // Configuration, status and the APB port
  // ==========================================================================

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        commit_request;
  config_t     commit_config;
  logic        commit_acknowledge;
  logic        flush_request;
  logic        flush_acknowledge;
  logic        pix_serving;
  logic        pix_stale;

  cdfe_pix_ctrl u_pix_ctrl (
    .clk                    (pix_clk),
    .rst_n                  (pix_reset_n),
    .row_start              (row_start),
    .row_frame_start        (row_frame_start),
    .row_short              (row_short),
    .row_processed          (row_processed),
    .row_config             (row_config),
    .long_missing           (long_missing_row),
    .row_error              (row_error),
    .black_long             (black_long),
    .black_short            (black_short),
    .row_noise              (row_noise),
    .coef_access_valid      (coef_access_valid),
    .coef_access_write      (coef_access_write),
    .coef_access_column     (coef_access_column),
    .coef_access_write_data (coef_access_write_data),
    .coef_access_done       (coef_access_done),
    .coef_access_read_data  (coef_access_read_data),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .commit_request         (commit_request),
    .commit_config          (commit_config),
    .commit_acknowledge     (commit_acknowledge),
    .flush_request          (flush_request),
    .flush_acknowledge      (flush_acknowledge),
    .serving                (pix_serving),
    .stale                  (pix_stale),
    .status_clear_strobe    (),
    .scan_en                (scan_en)
  );

  cdfe_apb u_apb (
    .clk                (apb_pclk),
    .rst_n              (apb_reset_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .commit_request     (commit_request),
    .commit_config      (commit_config),
    .commit_acknowledge (commit_acknowledge),
    .flush_request      (flush_request),
    .flush_acknowledge  (flush_acknowledge),
    .pix_serving        (pix_serving),
    .pix_stale          (pix_stale),
    .pix_reset_n        (pix_reset_n),
    .scan_en            (scan_en)
  );

endmodule
