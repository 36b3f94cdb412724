// -----------------------------------------------------------------------------
// cvf_tb_pkg.sv    testbench constants and random source
// -----------------------------------------------------------------------------

package cvf_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_FRAMES   = 12'h00C;
  localparam logic [11:0] REG_VOL_SIZE = 12'h010;
  localparam logic [11:0] REG_SHIFTS   = 12'h014;
  localparam logic [11:0] REG_SCALE2   = 12'h018;
  localparam logic [11:0] REG_SAT1     = 12'h040;
  localparam logic [11:0] REG_SAT2     = 12'h044;

  localparam logic [11:0] CONFIG_REGS [9] = '{12'h010, 12'h014, 12'h018,
                                               12'h020, 12'h024, 12'h028,
                                               12'h030, 12'h034, 12'h038};
  localparam logic [31:0] CONFIG_MASKS [9] = '{32'h03FF_03FF, 32'h0000_3F1F, 32'h0000_FFFF,
                                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF,
                                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF};
  localparam logic [31:0] CONFIG_RESET [9] = '{32'h021B_03BF, 32'h0000_0000, 32'h0000_0001,
                                               32'h0000_0000, 32'h0000_0001, 32'h0000_0000,
                                               32'h0000_0000, 32'h0000_0001, 32'h0000_0000};
  localparam logic [31:0] ID_VALUE = 32'h4356_4631;

  // STATUS and CTRL bits
  localparam logic [31:0] COMMIT_PENDING  = 32'h01;
  localparam logic [31:0] CORE_BUSY       = 32'h02;
  localparam logic [31:0] CORE_CONFIGURED = 32'h04;
  localparam logic [31:0] ERROR_FLAGS     = 32'hF0;
  localparam logic [31:0] CTRL_COMMIT     = 32'h01;
  localparam logic [31:0] CTRL_CLEAR      = 32'h02;

  // Case files
  localparam int LIST_WORDS   = 11;
  localparam int LIST_OPEN    = 1;
  localparam int LIST_COMMIT  = 2;
  localparam int LIST_CLEAR   = 4;
  localparam int LIST_IDLE    = 8;
  localparam int BEAT_DEPTH   = 32768;
  localparam int ROW_BEATS    = 162;
  localparam int RUN_DEPTH    = 512;

  // List fields
  localparam int FIELD_SAT1   = 8;
  localparam int FIELD_SAT2   = 9;
  localparam int FIELD_ROUNDS = 10;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A generator of its own keeps the stimulus fixed by +seed whatever the
  // simulator does to $urandom.
  class cvf_tb_random;
    logic [63:0] state;

    function new(int unsigned seed = 1, int unsigned stream = 0);
      reseed(seed, stream);
    endfunction

    function void reseed(int unsigned seed, int unsigned stream);
      state = {32'h9E37_79B9 ^ stream, seed} | 64'h1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
