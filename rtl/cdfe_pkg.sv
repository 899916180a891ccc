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

  // Reset values, one constant a field, since Icarus takes no member of a
  // struct constant
  localparam logic        RESET_COEF_EN           = 1'b0;
  localparam logic        RESET_BADCOL_EN         = 1'b1;
  localparam logic        RESET_BLACK_EN          = 1'b1;
  localparam logic        RESET_ROWNOISE_EN       = 1'b1;
  localparam logic        RESET_DEFECT_EN         = 1'b1;
  localparam logic [8:0]  RESET_RATIO             = 9'd64;
  localparam logic [11:0] RESET_KNEE              = 12'd3072;
  localparam logic [3:0]  RESET_BLEND_SHIFT       = 4'd9;
  localparam logic [11:0] RESET_DEFECT_THRESHOLD  = 12'd256;
  localparam logic [11:0] RESET_ROWNOISE_CLIP     = 12'd128;
  localparam logic [2:0]  RESET_BLACK_SHIFT       = 3'd2;
  localparam logic [2:0]  RESET_OB_ROWS_LOG2      = 3'd3;
  localparam logic [10:0] RESET_ACTIVE_ROWS       = 11'd1536;

  localparam config_t CONFIG_RESET = {
    RESET_COEF_EN,
    RESET_BADCOL_EN,
    RESET_BLACK_EN,
    RESET_ROWNOISE_EN,
    RESET_DEFECT_EN,
    RESET_RATIO,
    RESET_KNEE,
    RESET_BLEND_SHIFT,
    RESET_DEFECT_THRESHOLD,
    RESET_ROWNOISE_CLIP,
    RESET_BLACK_SHIFT,
    RESET_OB_ROWS_LOG2,
    RESET_ACTIVE_ROWS
  };

endpackage
