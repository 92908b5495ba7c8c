// Sizes and number formats shared by every Osorno-RCE unit

package rce_pkg;

  // taps per lane; legal 3 to 6, each tap adds one SRAM per lane
  localparam int TAPS = 4;

  // sample word
  localparam int SYMS = 25;
  localparam int SAMPLE_W = 8;
  localparam int WORD_W = SYMS * SAMPLE_W;
  localparam int DEC_W = 2 * SYMS;

  // tentative history and SRAM rows
  localparam int HIST_WORDS = 16;
  localparam int ROWS = 128;
  localparam int ROW_W = 7;
  localparam int MEM_W = DEC_W + 1;
  localparam int RAM_W = 64;

  // tap delay in symbols, legal 200 to 3200
  localparam int DELAY_W = 12;
  localparam int DELAY_MIN = 200;
  localparam int DELAY_MAX = 3200;

  // coefficient: signed, 4 fraction bits, in sample steps
  localparam int COEF_W = 10;
  localparam int COEF_FRAC = 4;
  localparam int TAG_W = 2;

  // product and term
  localparam int PROD_W = COEF_W + 2;
  localparam int SUM_W = PROD_W + 3;

  // error and capture
  localparam int ERR_W = 10;
  localparam int REG_W = 3;
  localparam int CAP_W = ERR_W + TAPS * REG_W + TAPS + TAG_W + 1;
  localparam int CAP_PERIOD = 64;

  // fill counter saturates above the SRAM depth
  localparam int FILL_W = 8;

  // RLS engine state
  localparam int P_W = 32;
  localparam int P_FRAC = 30;
  localparam int W_W = 26;
  localparam int W_FRAC = 18;
  localparam int EADJ_W = 18;
  localparam int MUL_W = 18;
  localparam int MULTS_PER_UPDATE = 2 + 2 * TAPS + TAPS * (TAPS + 1) / 2;
  localparam int MULTS = (MULTS_PER_UPDATE + 5) / 6;
  localparam int P_ENTRIES = TAPS * (TAPS + 1) / 2;

  // register ring
  localparam int RING_W = 8;
  localparam int LANES = 4;

  // scan chains
  localparam int LANE_CHAINS = 5;
  localparam int TOP_CHAINS = 7;
  localparam int CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;

endpackage
