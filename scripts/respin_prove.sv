// ============================================================================
// respin_prove.sv      Exhaustive check of the A1 cones
// ============================================================================

module respin_prove;

  `include "respin_cone_map.svh"

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic logic [12:0] clamp(input logic signed [12:0] mean);
    if (mean > 13'sd256) begin
      return 13'sd256;
    end
    if (mean < -13'sd256) begin
      return -13'sd256;
    end
    return mean;
  endfunction

  function automatic logic saturated(input logic signed [12:0] mean);
    return (mean > 13'sd256) || (mean < -13'sd256);
  endfunction

  // ==========================================================================
  // Cones
  // ==========================================================================

  logic [12:0]                  mean;
  logic [BROADCAST_COUNT - 1:0] broadcast;
  logic                         broadcast_load;
  logic                         clear_strobe;
  logic                         write_bit_2;
  logic                         flag;
  logic                         flag_next;
  logic [READ_INPUTS - 1:0]     other;
  logic                         read_a0;
  logic                         read_a1;

  clamp_cone u_clamp (
    .mean      (mean),
    .broadcast (broadcast)
  );

  flag_cone u_flag (
    .mean           (mean),
    .broadcast_load (broadcast_load),
    .clear_strobe   (clear_strobe),
    .write_bit_2    (write_bit_2),
    .flag           (flag),
    .flag_next      (flag_next)
  );

  read_a0_cone u_read_a0 (
    .other (other),
    .data  (read_a0)
  );

  read_a1_cone u_read_a1 (
    .other (other),
    .flag  (flag),
    .data  (read_a1)
  );

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  int checks;
  int misses;
  int saturating;

  task automatic miss(input string message);
    misses++;
    if (misses <= 10) begin
      $display("MISS %s", message);
    end
  endtask

  initial begin
    logic        expected;
    logic [12:0] clamped;
    int          bit_number;

    checks     = 0;
    misses     = 0;
    saturating = 0;

    // Every mean value into every broadcast D pin
    for (int value = 0; value < 8192; value++) begin
      mean = 13'(value);
      #1;
      clamped = clamp(mean);
      saturating += saturated(mean);
      for (int i = 0; i < BROADCAST_COUNT; i++) begin
        bit_number = BROADCAST_BIT[4 * i +: 4];
        checks++;
        if (broadcast[i] !== clamped[bit_number]) begin
          miss($sformatf("clamp mean %0d D pin %0d is %b, not %b", $signed(mean), i, broadcast[i],
                         clamped[bit_number]));
        end
      end
    end

    // Flag: a saturated load sets it, a write of 1 clears it, and a set in
    // the cycle of a clear wins.
    for (int value = 0; value < 8192; value++) begin
      for (int controls = 0; controls < 16; controls++) begin
        mean = 13'(value);
        {broadcast_load, clear_strobe, write_bit_2, flag} = 4'(controls);
        #1;
        expected = (broadcast_load & saturated(mean)) | (flag & ~(clear_strobe & write_bit_2));
        checks++;
        if (flag_next !== expected) begin
          miss($sformatf("flag mean %0d load %b strobe %b bit %b flag %b gives %b, not %b", $signed(mean),
                         broadcast_load, clear_strobe, write_bit_2, flag, flag_next, expected));
        end
      end
    end

    // Read bit 2: as in A0, or the flag on a status read
    for (longint vector = 0; vector < (64'd1 << (READ_INPUTS + 1)); vector++) begin
      {flag, other} = vector[READ_INPUTS:0];
      #1;
      expected = read_a0 | (~other[SELECT_COEF] & other[SELECT_STATUS] & flag);
      checks++;
      if (read_a1 !== expected) begin
        miss($sformatf("read inputs %b flag %b give %b, not %b", other, flag, read_a1, expected));
      end
    end

    $display("Clamp: 8192 mean values, %0d saturate, %0d D pins", saturating, BROADCAST_COUNT);
    $display("Checks: %0d, misses: %0d", checks, misses);
    if (misses == 0 && saturating == 8192 - 513 &&
        checks == 8192 * BROADCAST_COUNT + 8192 * 16 + (1 << (READ_INPUTS + 1))) begin
      $display("RESPIN PROOF PASS");
    end else begin
      $display("RESPIN PROOF FAIL");
    end
    $finish;
  end

endmodule
