// Segura-DFE shared constants

package dfe_pkg;

  // engine sizing
  localparam int LANES_DEFAULT = 4;
  localparam int NUM_TAPS_FF = 24;
  localparam int NUM_TAPS_FB = 8;
  localparam int NUM_ENGINES = 4;
  localparam int NUM_CHANNELS = 16;
  localparam int NUM_BUFFERS = 8;
  localparam int S_MAX = 48;
  localparam int N_MAX = 4095;
  localparam int IDLE_LAG = 32;
  localparam int REGION_WORDS = 128;

  function automatic int p_of(input int lanes);
    return (NUM_TAPS_FF + lanes - 1) / lanes;
  endfunction

  function automatic int d_of(input int lanes);
    return (lanes <= 4) ? 2 : 3;
  endfunction

  function automatic int w_of(input int lanes);
    return NUM_TAPS_FF + 2 * d_of(lanes) + 2;
  endfunction

  function automatic int smin_of(input int lanes);
    return (NUM_TAPS_FF + p_of(lanes) - 1) / p_of(lanes);
  endfunction

  function automatic int keep_of(input int lanes);
    return 2 * d_of(lanes) + 22;
  endfunction

  // data widths
  localparam int SAMPLE_BITS = 10;
  localparam int FF_TAP_BITS = 14;
  localparam int FB_TAP_BITS = 12;
  localparam int SOFT_BITS = 13;
  localparam int CONTEXT_BITS = 1024;
  localparam int SEED_BITS = NUM_TAPS_FF * 2 * FF_TAP_BITS;
  localparam int SEED_BEATS = SEED_BITS / 32;

  // context word map
  localparam int CTX_FF_LSB = 0;
  localparam int CTX_FB_LSB = 672;
  localparam int CTX_GAIN_LSB = 864;
  localparam int CTX_PHASE_LSB = 880;
  localparam int CTX_INTEGRATOR_LSB = 896;
  localparam int CTX_HISTORY_LSB = 912;
  localparam int CTX_HISTORY_ENTRIES = 11;
  localparam int CTX_PENDING_LSB = 1000;
  localparam int CTX_PENDING_ENTRIES = 3;
  localparam logic [15:0] GAIN_RESET = 16'd16384;

  // descriptor fields
  localparam int DSC_CHANNEL_LSB = 0;
  localparam int DSC_CONTEXT_LSB = 4;
  localparam int DSC_MODULATION_LSB = 8;
  localparam int DSC_LENGTH_LSB = 10;
  localparam int DSC_START_LSB = 22;
  localparam int DSC_SEED_BIT = 38;
  localparam int DSC_MU_F_LSB = 39;
  localparam int DSC_MU_B_LSB = 42;
  localparam int DSC_KG_LSB = 44;
  localparam int DSC_KP_LSB = 46;
  localparam int DSC_KI_LSB = 48;
  localparam int DSC_PREAMBLE_LSB = 50;
  localparam int DSC_RESERVED_LSB = 58;

  // slice command fields
  localparam int CMD_CHANNEL_LSB = 0;
  localparam int CMD_CONTEXT_LSB = 4;
  localparam int CMD_MODULATION_LSB = 8;
  localparam int CMD_MU_F_LSB = 10;
  localparam int CMD_MU_B_LSB = 13;
  localparam int CMD_KG_LSB = 15;
  localparam int CMD_KP_LSB = 17;
  localparam int CMD_KI_LSB = 19;
  localparam int CMD_COUNT_LSB = 21;
  localparam int CMD_FIRST_BIT = 27;
  localparam int CMD_LAST_BIT = 28;
  localparam int CMD_SEED_BIT = 29;
  localparam int CMD_CONT_BIT = 30;
  localparam int CMD_ZERO_BIT = 31;

  // credits
  localparam int CMD_CREDITS = 1;
  localparam int SMP_CREDITS = 16;
  localparam int SEED_CREDITS = 4;
  localparam int SYM_CREDITS = 8;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_STATUS_CLR = 10'h003;
  localparam logic [9:0] REG_MEM_SEL = 10'h004;
  localparam logic [9:0] REG_DROP_BASE = 10'h010;
  localparam logic [9:0] REG_REJ_MALFORMED = 10'h020;
  localparam logic [9:0] REG_REJ_SHORT = 10'h021;
  localparam logic [9:0] REG_REJ_BUSY = 10'h022;
  localparam logic [9:0] REG_REJ_LATE = 10'h023;
  localparam logic [9:0] REG_REJ_OVERLAP = 10'h024;
  localparam logic [9:0] REG_REJ_FULL = 10'h025;
  localparam logic [9:0] REG_ABORTED = 10'h026;
  localparam logic [9:0] REG_ACCEPTED = 10'h027;
  localparam logic [9:0] REG_POSITION_BASE = 10'h030;
  localparam logic [31:0] ID_VALUE = 32'h5DFE_0100;

  // decision levels
  function automatic logic [2:0] level_max(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 3'd1;
      2'd1: return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

endpackage
