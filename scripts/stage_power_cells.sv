// ============================================================================
// stage_power_cells.sv      Clock gate model for the stage power run
// ============================================================================

// Liberty states this cell as a state table, which Yosys does not read.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
