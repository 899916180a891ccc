// ============================================================================
// cdfe_delay_store.sv      Long-row delay banks with tag matching
// ============================================================================

module cdfe_delay_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_start,
  input  logic         row_short,
  input  logic         row_ob,
  input  logic         row_parity,
  input  logic [10:0]  row_index,
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic [95:0]  write_data,
  output logic [95:0]  read_data,
  output logic         long_present,
  output logic         long_missing,
  input  logic         scan_en
);

  // ==========================================================================
  // Bank tags
  // ==========================================================================

  // Tag layout {valid, parity, index}. A long row claims the older bank and
  // gives it its own tag at its row start, so a long row that writes nothing
  // still retires the tag of the row before. The write bank changes only at
  // the row's first write, because the last beats of the long row before can
  // still be on their way to the banks.
  logic [12:0] row_tag;
  logic [12:0] bank_tag [2];
  logic        bank_toggle;
  logic        next_bank;
  logic        next_pending;
  logic        write_bank;
  logic        first_write;
  logic        beat_bank;
  logic [1:0]  tag_match;

  assign row_tag      = {1'b1, row_parity, row_index};
  assign tag_match[0] = (bank_tag[0] == row_tag);
  assign tag_match[1] = (bank_tag[1] == row_tag);

  assign first_write = write_valid & (write_index == 8'd0) & next_pending;
  assign beat_bank   = first_write ? next_bank : write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_toggle  <= 1'b0;
      next_bank    <= 1'b0;
      next_pending <= 1'b0;
      write_bank   <= 1'b0;
      bank_tag[0]  <= 13'd0;
      bank_tag[1]  <= 13'd0;
    end else begin
      if (row_start && !row_short) begin
        bank_toggle           <= ~bank_toggle;
        next_bank             <= bank_toggle;
        next_pending          <= 1'b1;
        bank_tag[bank_toggle] <= row_tag;
      end else if (first_write) begin
        next_pending <= 1'b0;
      end

      if (first_write) begin
        write_bank <= next_bank;
      end
    end
  end

  // ==========================================================================
  // Short row selection
  // ==========================================================================

  // A short row's reads start 15 cycles after its row start, which can fall
  // while the short row before it is still reading its last beats, so the
  // start waits in its own countdown.
  localparam logic [3:0] START_DELAY = 4'd14;

  logic       start_pending;
  logic [3:0] start_count;
  logic       start_bank;
  logic       start_present;
  logic       read_active;
  logic [7:0] read_phase;
  logic       read_bank;
  logic       read_present;
  logic       read_next;

  assign read_next = read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_count   <= 4'd0;
      start_bank    <= 1'b0;
      start_present <= 1'b0;
      read_active   <= 1'b0;
      read_phase    <= 8'd0;
      read_bank     <= 1'b0;
      read_present  <= 1'b0;
      long_missing  <= 1'b0;
    end else begin
      long_missing <= row_start & row_short & ~row_ob & ~(|tag_match);

      if (row_start && row_short) begin
        start_pending <= 1'b1;
        start_count   <= START_DELAY;
        start_bank    <= (&tag_match) ? write_bank : ~tag_match[0];
        start_present <= |tag_match;
      end else if (start_pending) begin
        start_pending <= (start_count != 4'd0);
        start_count   <= start_count - 4'd1;
      end

      if (start_pending && start_count == 4'd0 && !(row_start && row_short)) begin
        read_active  <= 1'b1;
        read_phase   <= 8'd0;
        read_bank    <= start_bank;
        read_present <= start_present;
      end else if (read_active) begin
        read_active  <= (read_phase != 8'd255);
        read_phase   <= read_phase + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [7:0]  ram_address [2];
  logic [95:0] ram_write_data;
  logic        write_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    logic bank_write;
    logic bank_read;

    // A long row's write wins, which only matters after a row error
    assign bank_write = write_valid & (beat_bank == b[0]);
    assign bank_read  = read_next & read_present & (read_bank == b[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable[b] <= 1'b0;
        ram_write[b]  <= 1'b0;
      end else begin
        ram_enable[b] <= bank_write | bank_read;
        ram_write[b]  <= bank_write;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write) begin
        ram_address[b] <= write_index;
      end else if (bank_read) begin
        ram_address[b] <= read_phase;
      end
    end
  end

  // Shared write bus
  cdfe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= write_data;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [95:0] ram_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_ram
      cdfe_sram_delay u_ram (
        .clk        (clk),
        .enable     (ram_enable[b]),
        .write      (ram_write[b]),
        .address    (ram_address[b]),
        .write_data (ram_write_data[48*h +: 48]),
        .write_mask ({48{1'b1}}),
        .read_data  (ram_read_data[b][48*h +: 48])
      );
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic       read_issued;
  logic       read_issued_bank;
  logic       read_issued_present;
  logic       read_performed;
  logic       read_performed_bank;
  logic       read_performed_present;
  logic       capture_bank;
  logic [1:0] capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued            <= 1'b0;
      read_issued_bank       <= 1'b0;
      read_issued_present    <= 1'b0;
      read_performed         <= 1'b0;
      read_performed_bank    <= 1'b0;
      read_performed_present <= 1'b0;
      capture_bank           <= 1'b0;
      long_present           <= 1'b0;
    end else begin
      read_issued            <= read_next;
      read_issued_bank       <= read_bank;
      read_issued_present    <= read_present;
      read_performed         <= read_issued;
      read_performed_bank    <= read_issued_bank;
      read_performed_present <= read_issued_present;
      if (read_performed) begin
        capture_bank <= read_performed_bank;
        long_present <= read_performed_present;
      end
    end
  end

  // Capture beside each bank, no logic after A_DOUT
  for (genvar b = 0; b < 2; b++) begin : g_capture
    cdfe_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_performed & read_performed_present & (read_performed_bank == b[0])),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[b])
    );

    logic [95:0] capture;

    always_ff @(posedge capture_clk[b]) begin
      capture <= ram_read_data[b];
    end
  end

  assign read_data = capture_bank ? g_capture[1].capture : g_capture[0].capture;

endmodule
