// ============================================================================
// cdfe_pix_ctrl.sv      Pixel-domain shadows, status and handshakes
// ============================================================================

module cdfe_pix_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              row_start,
  input  logic              row_frame_start,
  input  logic              row_short,
  output logic              row_processed,
  output cdfe_pkg::config_t row_config,
  input  logic              long_missing,
  input  logic              row_error,
  input  logic [31:0]       black_long,
  input  logic [31:0]       black_short,
  input  logic [15:0]       row_noise,
  output logic              coef_access_valid,
  output logic              coef_access_write,
  output logic [10:0]       coef_access_column,
  output logic [31:0]       coef_access_write_data,
  input  logic              coef_access_done,
  input  logic [31:0]       coef_access_read_data,
  input  logic              access_request,
  input  logic              access_write,
  // Byte lane bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       access_write_data,
  output logic              access_acknowledge,
  output logic [31:0]       access_read_data,
  input  logic              commit_request,
  input  cdfe_pkg::config_t commit_config,
  output logic              commit_acknowledge,
  input  logic              flush_request,
  output logic              flush_acknowledge,
  output logic              serving,
  output logic              stale,
  output logic              status_clear_strobe,
  input  logic              scan_en
);

  import cdfe_pkg::*;

  // ==========================================================================
  // Request synchronisers
  // ==========================================================================

  logic access_request_sync;
  logic commit_request_sync;
  logic flush_request_sync;

  cdfe_sync u_access_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (access_request_sync)
  );

  cdfe_sync u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (commit_request_sync)
  );

  cdfe_sync u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request),
    .q     (flush_request_sync)
  );

  // ==========================================================================
  // Flush
  // ==========================================================================

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_COEF,
    ACCESS_REPLY,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          flush_active;
  logic          flush_clear;

  assign flush_active = flush_request_sync | flush_acknowledge;
  assign flush_clear  = flush_request_sync & ~access_request_sync & ~commit_request_sync &
                        ~access_acknowledge & ~commit_acknowledge &
                        (access_state == ACCESS_IDLE);

  // Service starts with the flush acknowledge, so it is seen on the APB
  // side before the acknowledge falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_acknowledge <= 1'b0;
      serving           <= 1'b0;
    end else if (!flush_acknowledge && flush_clear) begin
      flush_acknowledge <= 1'b1;
      serving           <= 1'b1;
    end else if (flush_acknowledge && !flush_request_sync) begin
      flush_acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Access command
  // ==========================================================================

  logic        access_accept;
  logic        access_cancel;
  logic        command_clk;
  logic        command_write;
  logic [10:0] command_column;
  logic [31:0] command_write_data;
  logic        select_status;
  logic        select_black_long;
  logic        select_black_short;
  logic        select_row_noise;
  logic        select_coef;

  assign access_accept = (access_state == ACCESS_IDLE) & access_request_sync & ~access_acknowledge &
                         serving & ~flush_active;
  assign access_cancel = ~access_request_sync | flush_request_sync;

  // Held APB fields are taken once the request is seen
  cdfe_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (access_accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write      <= access_write;
    command_column     <= access_address[12:2];
    command_write_data <= access_write_data;
    select_status      <= (access_address[15:2] == 14'h0010);
    select_black_long  <= (access_address[15:2] == 14'h0011);
    select_black_short <= (access_address[15:2] == 14'h0012);
    select_row_noise   <= (access_address[15:2] == 14'h0013);
    select_coef        <= (access_address[15:13] == 3'b001);
  end

  assign coef_access_write      = command_write;
  assign coef_access_column     = command_column;
  assign coef_access_write_data = command_write_data;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic        reply_load;
  logic        reply_clk;
  logic [31:0] register_read_data;
  logic [31:0] status_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state        <= ACCESS_IDLE;
      access_acknowledge  <= 1'b0;
      coef_access_valid   <= 1'b0;
      status_clear_strobe <= 1'b0;
    end else begin
      status_clear_strobe <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (access_accept) begin
            access_state <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          if (access_cancel) begin
            access_state <= ACCESS_IDLE;
          end else if (select_coef) begin
            coef_access_valid <= 1'b1;
            access_state      <= ACCESS_COEF;
          end else begin
            status_clear_strobe <= select_status & command_write;
            access_state        <= ACCESS_REPLY;
          end
        end

        // A granted access still completes in the store after a cancel,
        // within three cycles, long before another request can be seen.
        ACCESS_COEF: begin
          if (access_cancel) begin
            coef_access_valid <= 1'b0;
            access_state      <= ACCESS_IDLE;
          end else if (coef_access_done) begin
            coef_access_valid <= 1'b0;
            access_state      <= ACCESS_REPLY;
          end
        end

        ACCESS_REPLY: begin
          if (access_cancel) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_acknowledge <= 1'b1;
            access_state       <= ACCESS_ACK;
          end
        end

        ACCESS_ACK: begin
          if (!access_request_sync) begin
            access_acknowledge <= 1'b0;
            access_state       <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data, held while the acknowledge is up
  assign reply_load = ((access_state == ACCESS_EXECUTE) & ~select_coef) |
                      ((access_state == ACCESS_COEF) & coef_access_done);

  assign register_read_data = ({32{select_status}}      & status_word) |
                              ({32{select_black_long}}  & black_long) |
                              ({32{select_black_short}} & black_short) |
                              ({32{select_row_noise}}   & {16'd0, row_noise});

  cdfe_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    access_read_data <= select_coef ? coef_access_read_data : register_read_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic long_missing_flag;
  logic row_error_flag;
  logic long_live;
  logic short_live;

  // An event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_missing_flag <= 1'b0;
      row_error_flag    <= 1'b0;
    end else begin
      long_missing_flag <= long_missing |
                           (long_missing_flag & ~(status_clear_strobe & command_write_data[0]));
      row_error_flag    <= row_error |
                           (row_error_flag & ~(status_clear_strobe & command_write_data[1]));
    end
  end

  // Bit 2 stays 0 until the respin adds its flag
  assign status_word = {26'd0, short_live, long_live, 1'b0, 1'b0, row_error_flag, long_missing_flag};

  // ==========================================================================
  // Commit
  // ==========================================================================

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_COPIED,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t commit_state;
  logic          pending_for_short;
  logic          commit_copy;
  logic          long_frame_start;
  logic          short_frame_start;
  logic          load_long;
  logic          load_short;

  // The pending copy holds the set for the short frame start, so a new
  // commit is taken only as the short set loads from it, or after. Taking it
  // in the cycle of that load lets a long frame start in the next cycle load
  // it.
  assign commit_copy = (commit_state == COMMIT_IDLE) & commit_request_sync & ~commit_acknowledge &
                       (~pending_for_short | load_short) & serving & ~flush_active;

  assign long_frame_start  = row_start & row_frame_start & ~row_short;
  assign short_frame_start = row_start & row_frame_start & row_short;
  assign load_long         = long_frame_start & (commit_state == COMMIT_COPIED) &
                             commit_request_sync & ~flush_request_sync;
  assign load_short        = short_frame_start & pending_for_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state       <= COMMIT_IDLE;
      commit_acknowledge <= 1'b0;
      pending_for_short  <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_copy) begin
            commit_state <= COMMIT_COPIED;
          end
        end

        COMMIT_COPIED: begin
          if (load_long) begin
            commit_acknowledge <= 1'b1;
            commit_state       <= COMMIT_ACK;
          end else if (!commit_request_sync || flush_request_sync) begin
            commit_state <= COMMIT_IDLE;
          end
        end

        COMMIT_ACK: begin
          if (!commit_request_sync) begin
            commit_acknowledge <= 1'b0;
            commit_state       <= COMMIT_IDLE;
          end
        end

        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase

      if (load_long) begin
        pending_for_short <= 1'b1;
      end else if (load_short) begin
        pending_for_short <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shadow sets
  // ==========================================================================

  config_t pending_config;
  config_t long_config;
  config_t short_config;
  logic    pending_clk;
  logic    long_clk;
  logic    short_clk;

  cdfe_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (commit_copy),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  // The shadow gates also open during reset. A simulator that starts the
  // reset low sees no falling edge, so the shadows then reset on the clock.
  cdfe_clock_gate u_long_gate (
    .clk       (clk),
    .enable    (load_long | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (long_clk)
  );

  cdfe_clock_gate u_short_gate (
    .clk       (clk),
    .enable    (load_short | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (short_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_config <= commit_config;
  end

  always_ff @(posedge long_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_config <= CONFIG_RESET;
    end else begin
      long_config <= pending_config;
    end
  end

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_config <= CONFIG_RESET;
    end else begin
      short_config <= pending_config;
    end
  end

  // Live flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_live  <= 1'b0;
      short_live <= 1'b0;
      stale      <= 1'b1;
    end else begin
      if (load_long) begin
        long_live <= 1'b1;
        stale     <= 1'b0;
      end
      if (load_short) begin
        short_live <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Row answer
  // ==========================================================================

  // Settings after the load that this row's frame start causes
  always_comb begin
    if (row_short) begin
      row_processed = short_live | load_short;
      row_config    = load_short ? pending_config : short_config;
    end else begin
      row_processed = long_live | load_long;
      row_config    = load_long ? pending_config : long_config;
    end
  end

endmodule
