// Skrymir-ICIC constants

package icic_pkg;

  // symbol and buffer sizes
  localparam int N          = 8192;
  localparam int WORDS      = 2048;
  localparam int BANKS      = 8;
  localparam int BANK_WORDS = 256;
  localparam int MAX_PATHS  = 256;

  // transform modes
  localparam logic [1:0] FFT_SIGNAL  = 2'd0;
  localparam logic [1:0] FFT_IMPULSE = 2'd1;
  localparam logic [1:0] FFT_INVERSE = 2'd2;

  // constellations
  localparam logic [1:0] CONST_QPSK   = 2'd0;
  localparam logic [1:0] CONST_QAM16  = 2'd1;
  localparam logic [1:0] CONST_QAM64  = 2'd2;
  localparam logic [1:0] CONST_QAM256 = 2'd3;

endpackage
