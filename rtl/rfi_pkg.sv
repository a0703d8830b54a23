// Widths and pipeline offsets shared by the canceller's units
package rfi_pkg;

  // Sizes
  localparam int LINES       = 16;
  localparam int WINDOWS     = 8;
  localparam int SLOTS       = 8;
  localparam int TONE_W      = 12;
  localparam int ADDR_W      = 11;
  localparam int SCALE_ADDR_W = 8;

  // Number formats
  localparam int SAMPLE_W    = 12;
  localparam int COEF_W      = 16;
  localparam int C12_W       = 12;
  localparam int REF_W       = 15;
  localparam int SUM_W       = 29;
  localparam int POWER_W     = 28;
  localparam int MANT_W      = 11;
  localparam int EXP_W       = 5;
  localparam int SCALE_W     = MANT_W + EXP_W;
  localparam int STEP_W      = 4;
  localparam int CODE_W      = 39;

  // Pipeline offsets, in cycles between register edges
  localparam int LANE_SUM_LAT = 3;   // last combine operand register to lane sum register
  localparam int REF_LAT      = 5;   // lane sum register to reference register
  localparam int CANCEL_LAT   = 3;   // cancel operand register to cancelled sample register
  localparam int UPDATE_LAT   = 6;   // cancel operand register to updated coefficient register
  localparam int POWER_LAT    = 9;   // last cancel operand register to lane power register
  localparam int NEWSCALE_LAT = 10;  // lane power register to new scale register

  // Rows of a pass for a given lane count
  function automatic int rows(input int lanes);
    return (LINES + lanes - 1) / lanes;
  endfunction

endpackage
