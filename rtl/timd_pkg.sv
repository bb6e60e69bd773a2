// Shared sizes and types of the timd predictor.
package timd_pkg;

  // SIZING
  localparam int LANES = 8;        // lanes per predictor bank: 6, 8 or 12
  localparam int PAIRS = LANES / 2;

  // REFERENCE LINES
  localparam int TLINE = 75;       // template lines: corner and W + H + 10 samples, W = H = 32
  localparam int CLINE = 67;       // CU lines: corner and W + H + 2 samples
  localparam int TBLOCKS = 17;     // template blocks of a 32x32 CU

  typedef logic [9:0] sample_t;

  // CU JOB
  typedef struct packed {
    logic [1:0]      wcode;        // W = 4 << wcode
    logic [1:0]      hcode;        // H = 4 << hcode
    logic [3:0]      ncand;        // 1 to 8
    logic [7:0][6:0] modes;        // candidate k in modes[k]
    logic            tpl_corner;   // corner block used
    logic            tpl_top;      // top blocks used
    logic            tpl_left;     // left blocks used
    logic            tpl_left_first; // left blocks read ahead of the top blocks
  } job_t;

endpackage
