// Register map and number formats shared by the testbench
`timescale 1ns/1ps

package pimd_tb_pkg;

  // Register map
  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL             = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ              = 12'h00C;
  localparam logic [11:0] ADDRESS_COARSE_CYCLES    = 12'h010;
  localparam logic [11:0] ADDRESS_MEM_DATA         = 12'h014;
  localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDRESS_FINE_THRESHOLD   = 12'h024;
  localparam logic [11:0] ADDRESS_ENERGY_FLOOR     = 12'h028;
  localparam logic [11:0] ADDRESS_VELOCITY         = 12'h02C;
  localparam logic [11:0] ADDRESS_MEM_ADDR         = 12'h030;
  localparam logic [11:0] ADDRESS_SOURCE           = 12'h100;
  localparam logic [11:0] ADDRESS_CANDIDATE        = 12'h200;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_RERUN = 32'h2;
  localparam logic [31:0] CTRL_ABORT = 32'h4;

  localparam logic [31:0] ID_UPPER = 32'h5049_0100;

  // Sequencer states
  localparam int STATE_IDLE     = 0;
  localparam int STATE_ARMED    = 1;
  localparam int STATE_CAPTURE  = 2;
  localparam int STATE_COARSE   = 3;
  localparam int STATE_FINE     = 4;
  localparam int STATE_SUBTRACT = 5;
  localparam int STATE_DONE     = 6;
  localparam int STATE_RESTORE  = 7;

  // Memory selects of MEM_ADDR
  localparam int MEMORY_FULL_BASIS        = 0;
  localparam int MEMORY_FULL_RECEIVE      = 1;
  localparam int MEMORY_RESIDUAL          = 2;
  localparam int MEMORY_DECIMATED_BASIS   = 3;
  localparam int MEMORY_DECIMATED_RECEIVE = 4;
  localparam int MEMORY_COARSE_LIST       = 5;

  localparam int SAMPLES = 4096;
  localparam int DEPTH = 1024;
  localparam int COARSE_LAGS = 128;
  localparam int COARSE_LENGTH = 768;
  localparam int ENTRIES = 16;
  localparam int SOURCES = 8;

  function automatic string state_name(int state);
    case (state)
      STATE_IDLE:     return "IDLE";
      STATE_ARMED:    return "ARMED";
      STATE_CAPTURE:  return "CAPTURE";
      STATE_COARSE:   return "COARSE";
      STATE_FINE:     return "FINE";
      STATE_SUBTRACT: return "SUBTRACT";
      STATE_DONE:     return "DONE";
      default:        return "RESTORE";
    endcase
  endfunction

  function automatic string memory_name(int select);
    case (select)
      MEMORY_FULL_BASIS:        return "full_basis";
      MEMORY_FULL_RECEIVE:      return "full_receive";
      MEMORY_RESIDUAL:          return "residual";
      MEMORY_DECIMATED_BASIS:   return "decimated_basis";
      MEMORY_DECIMATED_RECEIVE: return "decimated_receive";
      default:                  return "coarse_list";
    endcase
  endfunction

  // Number formats
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint receive12(longint value);
    return saturate(round_half_even(value, 4), 12);
  endfunction

  function automatic longint power16(longint acc_i, longint acc_q);
    longint top_i;
    longint top_q;
    top_i = saturate(round_half_even(acc_i, 16), 16);
    top_q = saturate(round_half_even(acc_q, 16), 16);
    return top_i * top_i + top_q * top_q;
  endfunction

  function automatic logic [13:0] fp14(longint power);
    int shift;
    longint mantissa;
    if (power < 512)
      return 14'(power);
    shift = 0;
    while ((power >> (shift + 10)) != 0)
      shift++;
    mantissa = round_half_even(power, shift);
    if (mantissa == 1024) begin
      shift++;
      mantissa = 512;
    end
    return 14'((shift + 1) * 512 + mantissa - 512);
  endfunction

  function automatic logic [7:0] amplitude8(longint acc);
    return 8'(saturate(round_half_even(acc, 24), 8));
  endfunction

  function automatic logic [31:0] coarse_word(int lag, longint power);
    longint rounded;
    rounded = round_half_even(power, 7);
    if (rounded > 33554431)
      rounded = 33554431;
    return {7'(lag), 25'(rounded)};
  endfunction

  // Candidate entry: [39:30] lag, [29:16] power, [15:8] amplitude Q, [7:0] amplitude I
  function automatic logic [31:0] entry_word0(logic [39:0] entry);
    return {2'b00, entry[29:16], 6'd0, entry[39:30]};
  endfunction

  function automatic logic [31:0] entry_word1(logic [39:0] entry);
    return {16'd0, entry[15:0]};
  endfunction

endpackage
