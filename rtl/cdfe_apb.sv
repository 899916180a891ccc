// ============================================================================
// cdfe_apb.sv      APB slave, staging, commit and flush
// ============================================================================

module cdfe_apb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [15:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              access_request,
  output logic              access_write,
  output logic [15:0]       access_address,
  output logic [31:0]       access_write_data,
  input  logic              access_acknowledge,
  input  logic [31:0]       access_read_data,
  output logic              commit_request,
  output cdfe_pkg::config_t commit_config,
  input  logic              commit_acknowledge,
  output logic              flush_request,
  input  logic              flush_acknowledge,
  input  logic              pix_serving,
  input  logic              pix_stale,
  input  logic              pix_reset_n,
  input  logic              scan_en
);

  import cdfe_pkg::*;

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================

  localparam logic [13:0] WORD_ID          = 14'h0000;
  localparam logic [13:0] WORD_CTRL        = 14'h0001;
  localparam logic [13:0] WORD_MERGE_RATIO = 14'h0002;
  localparam logic [13:0] WORD_MERGE       = 14'h0003;
  localparam logic [13:0] WORD_DEFECT      = 14'h0004;
  localparam logic [13:0] WORD_ROWNOISE    = 14'h0005;
  localparam logic [13:0] WORD_BLACK       = 14'h0006;
  localparam logic [13:0] WORD_FRAME       = 14'h0007;
  localparam logic [13:0] WORD_COMMIT      = 14'h0008;
  localparam logic [13:0] WORD_APB_STATUS  = 14'h0009;
  localparam logic [13:0] WORD_PIX_STATUS  = 14'h0010;

  localparam logic [31:0] ID_VALUE      = 32'hCDFE0001;
  localparam logic [6:0]  TIMEOUT_LAST  = 7'd126;

  // ==========================================================================
  // Synchronisers from the pixel domain
  // ==========================================================================

  logic access_acknowledge_sync;
  logic commit_acknowledge_sync;
  logic flush_acknowledge_sync;
  logic serving_sync;
  logic stale_sync;
  logic pix_reset_sync;

  cdfe_sync u_access_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (access_acknowledge_sync)
  );

  cdfe_sync u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_sync)
  );

  cdfe_sync u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_acknowledge),
    .q     (flush_acknowledge_sync)
  );

  cdfe_sync u_serving_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_serving),
    .q     (serving_sync)
  );

  cdfe_sync #(.RESET_VALUE(1'b1)) u_stale_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_stale),
    .q     (stale_sync)
  );

  // Taken as out of reset until seen otherwise, so that the first access
  // after an APB reset waits for the flush instead of failing.
  cdfe_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_reset_n),
    .q     (pix_reset_sync)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_WAIT,
    TRANSFER_DONE
  } transfer_state_t;

  transfer_state_t transfer_state;
  logic [13:0]     word;
  logic            setup;
  logic            is_apb_register;
  logic            is_pix_register;
  logic            is_coef;
  logic            is_pix_access;
  logic            is_undefined;

  assign word  = paddr[15:2];
  // An access phase seen while idle had its setup phase in reset, and is
  // taken as a late setup, one wait state later.
  assign setup = psel & (transfer_state == TRANSFER_IDLE);

  assign is_apb_register = (word <= WORD_APB_STATUS);
  assign is_pix_register = (word[13:2] == WORD_PIX_STATUS[13:2]);
  assign is_coef         = (word[13:11] == 3'b001);
  assign is_undefined    = ~is_apb_register & ~is_pix_register & ~is_coef;

  // Writes to the read-only pixel registers end here without a crossing
  assign is_pix_access = is_coef | (is_pix_register & (~pwrite | (word == WORD_PIX_STATUS)));

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  config_t     staging;
  logic [4:0]  staging_ctrl;
  logic [8:0]  staging_ratio;
  logic [11:0] staging_knee;
  logic [3:0]  staging_blend_shift;
  logic [11:0] staging_threshold;
  logic [11:0] staging_clip;
  logic [2:0]  staging_black_shift;
  logic [2:0]  staging_ob_rows_log2;
  logic [10:0] staging_active_rows;
  logic        write_ctrl;
  logic        write_merge_ratio;
  logic        write_merge;
  logic        write_defect;
  logic        write_rownoise;
  logic        write_black;
  logic        write_frame;
  logic        ctrl_clk;
  logic        merge_ratio_clk;
  logic        merge_clk;
  logic        defect_clk;
  logic        rownoise_clk;
  logic        black_clk;
  logic        frame_clk;

  assign write_ctrl        = setup & pwrite & (word == WORD_CTRL);
  assign write_merge_ratio = setup & pwrite & (word == WORD_MERGE_RATIO);
  assign write_merge       = setup & pwrite & (word == WORD_MERGE);
  assign write_defect      = setup & pwrite & (word == WORD_DEFECT);
  assign write_rownoise    = setup & pwrite & (word == WORD_ROWNOISE);
  assign write_black       = setup & pwrite & (word == WORD_BLACK);
  assign write_frame       = setup & pwrite & (word == WORD_FRAME);

  // Each gate also opens during reset. A simulator that starts the reset
  // low sees no falling edge, so these registers then reset on the clock.
  cdfe_clock_gate u_ctrl_gate        (.clk(clk), .enable(write_ctrl | ~rst_n),        .scan_en(scan_en), .gated_clk(ctrl_clk));
  cdfe_clock_gate u_merge_ratio_gate (.clk(clk), .enable(write_merge_ratio | ~rst_n), .scan_en(scan_en), .gated_clk(merge_ratio_clk));
  cdfe_clock_gate u_merge_gate       (.clk(clk), .enable(write_merge | ~rst_n),       .scan_en(scan_en), .gated_clk(merge_clk));
  cdfe_clock_gate u_defect_gate      (.clk(clk), .enable(write_defect | ~rst_n),      .scan_en(scan_en), .gated_clk(defect_clk));
  cdfe_clock_gate u_rownoise_gate    (.clk(clk), .enable(write_rownoise | ~rst_n),    .scan_en(scan_en), .gated_clk(rownoise_clk));
  cdfe_clock_gate u_black_gate       (.clk(clk), .enable(write_black | ~rst_n),       .scan_en(scan_en), .gated_clk(black_clk));
  cdfe_clock_gate u_frame_gate       (.clk(clk), .enable(write_frame | ~rst_n),       .scan_en(scan_en), .gated_clk(frame_clk));

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_ctrl <= {RESET_DEFECT_EN, RESET_ROWNOISE_EN, RESET_BLACK_EN,
                       RESET_BADCOL_EN, RESET_COEF_EN};
    end else begin
      staging_ctrl <= pwdata[4:0];
    end
  end

  always_ff @(posedge merge_ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_ratio <= RESET_RATIO;
    end else begin
      staging_ratio <= pwdata[8:0];
    end
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_knee        <= RESET_KNEE;
      staging_blend_shift <= RESET_BLEND_SHIFT;
    end else begin
      staging_knee        <= pwdata[11:0];
      staging_blend_shift <= pwdata[19:16];
    end
  end

  always_ff @(posedge defect_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_threshold <= RESET_DEFECT_THRESHOLD;
    end else begin
      staging_threshold <= pwdata[11:0];
    end
  end

  always_ff @(posedge rownoise_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_clip <= RESET_ROWNOISE_CLIP;
    end else begin
      staging_clip <= pwdata[11:0];
    end
  end

  always_ff @(posedge black_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_black_shift  <= RESET_BLACK_SHIFT;
      staging_ob_rows_log2 <= RESET_OB_ROWS_LOG2;
    end else begin
      staging_black_shift  <= pwdata[2:0];
      staging_ob_rows_log2 <= pwdata[6:4];
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_active_rows <= RESET_ACTIVE_ROWS;
    end else begin
      staging_active_rows <= pwdata[10:0];
    end
  end

  // Staging set
  assign staging.coef_en          = staging_ctrl[0];
  assign staging.badcol_en        = staging_ctrl[1];
  assign staging.black_en         = staging_ctrl[2];
  assign staging.rownoise_en      = staging_ctrl[3];
  assign staging.defect_en        = staging_ctrl[4];
  assign staging.ratio            = staging_ratio;
  assign staging.knee             = staging_knee;
  assign staging.blend_shift      = staging_blend_shift;
  assign staging.defect_threshold = staging_threshold;
  assign staging.rownoise_clip    = staging_clip;
  assign staging.black_shift      = staging_black_shift;
  assign staging.ob_rows_log2     = staging_ob_rows_log2;
  assign staging.active_rows      = staging_active_rows;

  // ==========================================================================
  // Flush
  // ==========================================================================

  typedef enum logic [1:0] {
    FLUSH_NEED,
    FLUSH_REQUEST,
    FLUSH_RELEASE,
    FLUSH_IDLE
  } flush_state_t;

  flush_state_t flush_state;
  logic         pix_lost;
  logic         flushed;

  // A pixel reset too short to be seen here still drops the serving flag
  assign pix_lost = ~pix_reset_sync | ~serving_sync;
  assign flushed  = (flush_state == FLUSH_IDLE) & ~pix_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state   <= FLUSH_NEED;
      flush_request <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_NEED: begin
          if (!access_request && !commit_request && !flush_acknowledge_sync) begin
            flush_request <= 1'b1;
            flush_state   <= FLUSH_REQUEST;
          end
        end

        FLUSH_REQUEST: begin
          if (flush_acknowledge_sync) begin
            flush_request <= 1'b0;
            flush_state   <= FLUSH_RELEASE;
          end
        end

        FLUSH_RELEASE: begin
          if (!flush_acknowledge_sync) begin
            flush_state <= FLUSH_IDLE;
          end
        end

        default: begin
          if (pix_lost) begin
            flush_state <= FLUSH_NEED;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Pixel-domain access
  // ==========================================================================

  logic       blocked;
  logic       timeout;
  logic [6:0] wait_count;
  logic       pix_refused;
  logic       access_load;
  logic       access_complete;
  logic       access_lost;
  logic       access_timeout;
  logic       access_request_next;
  logic       held_clk;

  assign pix_refused     = ~pix_reset_sync | blocked;
  assign access_load     = setup & is_pix_access & ~pix_refused & ~access_request;
  assign access_lost     = (transfer_state == TRANSFER_WAIT) &
                           (~pix_reset_sync | (access_request & ~serving_sync));
  assign access_complete = (transfer_state == TRANSFER_WAIT) & ~access_lost &
                           access_request & access_acknowledge_sync;
  assign access_timeout  = (transfer_state == TRANSFER_WAIT) & ~access_lost & ~access_complete &
                           (wait_count == TIMEOUT_LAST);

  // Held command, loaded only while the request is low
  cdfe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (access_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_write      <= pwrite;
    access_address    <= paddr;
    access_write_data <= pwdata;
  end

  // A request rises only while the acknowledge is low, and a timed-out
  // request stays up until its acknowledge or a pixel reset.
  always_comb begin
    access_request_next = access_request;
    if ((flush_state != FLUSH_IDLE) || pix_lost) begin
      access_request_next = 1'b0;
    end else if (access_request && access_acknowledge_sync) begin
      access_request_next = 1'b0;
    end else if ((transfer_state == TRANSFER_WAIT) && !access_request && !access_acknowledge_sync &&
                 !access_timeout) begin
      access_request_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      blocked        <= 1'b0;
      wait_count     <= 7'd0;
    end else begin
      access_request <= access_request_next;

      // A timeout blocks until the request or flush it waited on completes,
      // or a pixel reset is seen. The acknowledge may still be up from the
      // access before, with no request raised, when pix_clk stopped.
      if (!pix_reset_sync) begin
        blocked <= 1'b0;
      end else if (access_timeout) begin
        blocked <= 1'b1;
      end else if (blocked) begin
        blocked <= access_request_next | access_acknowledge_sync | (flush_state != FLUSH_IDLE);
      end

      if (setup) begin
        wait_count <= 7'd0;
      end else if (transfer_state == TRANSFER_WAIT) begin
        wait_count <= wait_count + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic commit_pending;
  logic commit_valid;
  logic commit_write;
  logic commit_accept;
  logic commit_refused;
  logic commit_resend;
  logic commit_clk;

  assign commit_write   = setup & pwrite & (word == WORD_COMMIT) & pwdata[0];
  assign commit_accept  = commit_write & ~commit_pending & ~commit_request;
  assign commit_refused = commit_write & ~commit_accept;

  // The pixel shadows came out of reset stale, so the last commit is sent again
  assign commit_resend  = flushed & stale_sync & commit_valid & ~commit_pending &
                          ~commit_request & ~commit_acknowledge_sync;

  cdfe_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_accept),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_config <= staging;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_valid   <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      if (commit_accept) begin
        commit_valid <= 1'b1;
      end

      if (commit_accept || commit_resend) begin
        commit_pending <= 1'b1;
      end else if (commit_request && commit_acknowledge_sync) begin
        commit_pending <= 1'b0;
      end

      if ((flush_state != FLUSH_IDLE) || pix_lost) begin
        commit_request <= 1'b0;
      end else if (commit_request && commit_acknowledge_sync) begin
        commit_request <= 1'b0;
      end else if (commit_pending && !commit_request && !commit_acknowledge_sync) begin
        commit_request <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic pix_ready;
  logic timeout_clear;

  assign pix_ready     = pix_reset_sync & serving_sync & (flush_state == FLUSH_IDLE);
  assign timeout_clear = setup & pwrite & (word == WORD_APB_STATUS) & pwdata[0];

  // An event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 1'b0;
    end else begin
      timeout <= access_timeout | (timeout & ~timeout_clear);
    end
  end

  // ==========================================================================
  // Transfer
  // ==========================================================================

  logic [31:0] register_value;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic        reply_clk;

  always_comb begin
    case (word)
      WORD_ID:          register_value = ID_VALUE;
      WORD_CTRL:        register_value = {27'd0, staging_ctrl};
      WORD_MERGE_RATIO: register_value = {23'd0, staging.ratio};
      WORD_MERGE:       register_value = {12'd0, staging.blend_shift, 4'd0, staging.knee};
      WORD_DEFECT:      register_value = {20'd0, staging.defect_threshold};
      WORD_ROWNOISE:    register_value = {20'd0, staging.rownoise_clip};
      WORD_BLACK:       register_value = {25'd0, staging.ob_rows_log2, 1'b0, staging.black_shift};
      WORD_FRAME:       register_value = {21'd0, staging.active_rows};
      WORD_COMMIT:      register_value = {30'd0, commit_valid, commit_pending};
      WORD_APB_STATUS:  register_value = {29'd0, pix_ready, blocked, timeout};
      default:          register_value = 32'd0;
    endcase
  end

  // Own registers answer in the first access cycle
  always_comb begin
    complete       = 1'b0;
    complete_error = 1'b0;
    complete_data  = 32'd0;
    if (setup && !is_pix_access) begin
      complete       = 1'b1;
      complete_error = is_undefined | commit_refused;
      complete_data  = pwrite ? 32'd0 : register_value;
    end else if (setup && pix_refused) begin
      complete       = 1'b1;
      complete_error = 1'b1;
    end else if (access_lost || access_timeout) begin
      complete       = 1'b1;
      complete_error = 1'b1;
    end else if (access_complete) begin
      complete       = 1'b1;
      complete_data  = access_write ? 32'd0 : access_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_state <= TRANSFER_IDLE;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
    end else if (complete) begin
      transfer_state <= TRANSFER_DONE;
      pready         <= 1'b1;
      pslverr        <= complete_error;
    end else if (setup) begin
      transfer_state <= TRANSFER_WAIT;
    end else if (transfer_state == TRANSFER_DONE) begin
      transfer_state <= TRANSFER_IDLE;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
    end
  end

  cdfe_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (complete | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= complete_data;
    end
  end

endmodule
