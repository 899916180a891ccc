// ============================================================================
// cdfe_pkg.sv      Shared sizes and the configuration record
// ============================================================================

package cdfe_pkg;

  // Sizes
  localparam int LANES         = 8;
  localparam int SAMPLE_WIDTH  = 12;
  localparam int PIXEL_WIDTH   = 16;
  localparam int OB_BEATS      = 8;
  localparam int ACTIVE_BEATS  = 256;
  localparam int ROW_BEATS     = OB_BEATS + ACTIVE_BEATS;
  localparam int ROW_INDEX_WIDTH = 11;
  localparam int GAIN_WIDTH    = 10;

  // Coefficient word fields
  localparam int COEF_GAIN_LSB   = 0;
  localparam int COEF_BAD_BIT    = 15;
  localparam int COEF_OFFSET_LSB = 16;

  // Shadow configuration set
  typedef struct packed {
    logic        coef_en;
    logic        badcol_en;
    logic        black_en;
    logic        rownoise_en;
    logic        defect_en;
    logic [8:0]  ratio;
    logic [11:0] knee;
    logic [3:0]  blend_shift;
    logic [11:0] defect_threshold;
    logic [11:0] rownoise_clip;
    logic [2:0]  black_shift;
    logic [2:0]  ob_rows_log2;
    logic [10:0] active_rows;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    coef_en:          1'b0,
    badcol_en:        1'b1,
    black_en:         1'b1,
    rownoise_en:      1'b1,
    defect_en:        1'b1,
    ratio:            9'd64,
    knee:             12'd3072,
    blend_shift:      4'd9,
    defect_threshold: 12'd256,
    rownoise_clip:    12'd128,
    black_shift:      3'd2,
    ob_rows_log2:     3'd3,
    active_rows:      11'd1536
  };

endpackage
