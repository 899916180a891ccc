// ============================================================================
// cdfe_coef_store.sv      Column coefficient memories and prefetch
// ============================================================================

module cdfe_coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_start,
  output logic [255:0] lane_coef,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [10:0]  access_column,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  input  logic         scan_en
);

  // ==========================================================================
  // Prefetch counter
  // ==========================================================================

  // The phase passes zero after C0 + 5, so the read registers take beat 0
  // on C0 + 6 and the macros read it on C0 + 7.
  localparam logic [8:0] PHASE_START = 9'd509;

  logic       prefetch_active;
  logic [8:0] prefetch_phase;
  logic       prefetch_next;

  assign prefetch_next = prefetch_active & ~prefetch_phase[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_phase  <= 9'd0;
    end else if (row_start) begin
      prefetch_active <= 1'b1;
      prefetch_phase  <= PHASE_START;
    end else if (prefetch_active) begin
      prefetch_active <= (prefetch_phase != 9'd255);
      prefetch_phase  <= prefetch_phase + 9'd1;
    end
  end

  // ==========================================================================
  // Access grant
  // ==========================================================================

  logic       access_issue;
  logic       access_performed;
  logic       access_captured;
  logic       access_busy;
  logic       access_grant;
  logic       access_issue_read;
  logic       access_performed_read;
  logic       access_captured_read;
  logic       access_selected;
  logic       access_selected_read;
  logic [2:0] access_lane;

  assign access_busy  = access_issue | access_performed | access_captured | access_selected |
                        access_done;
  assign access_grant = access_valid & ~access_busy & ~prefetch_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_issue          <= 1'b0;
      access_performed      <= 1'b0;
      access_captured       <= 1'b0;
      access_selected       <= 1'b0;
      access_done           <= 1'b0;
      access_issue_read     <= 1'b0;
      access_performed_read <= 1'b0;
      access_captured_read  <= 1'b0;
      access_selected_read  <= 1'b0;
    end else begin
      access_issue          <= access_grant;
      access_performed      <= access_issue;
      access_captured       <= access_performed;
      access_selected       <= access_captured;
      access_done           <= access_selected;
      access_issue_read     <= access_grant & ~access_write;
      access_performed_read <= access_issue_read;
      access_captured_read  <= access_performed_read;
      access_selected_read  <= access_captured_read;
    end
  end

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [3:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [1:0]  ram_half;
  logic [31:0] ram_write_data;
  logic        write_clk;

  // The macros' enables clear on the clock from the synchronised reset, so
  // a pixel reset never moves A_MEN or A_WEN inside the macros' setup and
  // hold window, which would leave a coefficient word undefined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 4'b0000;
      ram_write  <= 1'b0;
    end else if (prefetch_next) begin
      ram_enable <= 4'b1111;
      ram_write  <= 1'b0;
    end else if (access_grant) begin
      ram_enable <= 4'b0001 << access_column[2:1];
      ram_write  <= access_write;
    end else begin
      ram_enable <= 4'b0000;
      ram_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_next) begin
      ram_address <= prefetch_phase[7:0];
    end else if (access_grant) begin
      ram_address <= access_column[10:3];
    end
  end

  // Access fields
  cdfe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access_grant),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= access_write_data;
    ram_half       <= {access_column[0], ~access_column[0]};
    access_lane    <= access_column[2:0];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [255:0] ram_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    cdfe_sram_coef u_ram (
      .clk        (clk),
      .enable     (ram_enable[k]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data ({ram_write_data, ram_write_data}),
      .write_mask ({{32{ram_half[1]}}, {32{ram_half[0]}}}),
      .read_data  (ram_read_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         prefetch_issued;
  logic         prefetch_performed;
  logic         prefetch_captured;
  logic [255:0] capture;
  logic         capture_clk;
  logic         lane_clk;
  logic         reply_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_issued    <= 1'b0;
      prefetch_performed <= 1'b0;
      prefetch_captured  <= 1'b0;
    end else begin
      prefetch_issued    <= prefetch_next;
      prefetch_performed <= prefetch_issued;
      prefetch_captured  <= prefetch_performed;
    end
  end

  // Capture beside the macros, no logic after A_DOUT
  cdfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (prefetch_performed | access_performed_read),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= ram_read_data;
  end

  // Lane registers
  cdfe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (prefetch_captured),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_coef <= capture;
  end

  // Access reply
  // The word is chosen in two steps, first within each channel's capture
  // registers and then between the two channels, because a single 256-to-32
  // multiplexer spans both channels and missed setup once routed.
  logic [31:0] north_reply;
  logic [31:0] south_reply;
  logic        select_clk;

  cdfe_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (access_captured_read),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    north_reply <= capture[32*access_lane[1:0] +: 32];
    south_reply <= capture[128 + 32*access_lane[1:0] +: 32];
  end

  cdfe_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (access_selected_read),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    access_read_data <= access_lane[2] ? south_reply : north_reply;
  end

endmodule
