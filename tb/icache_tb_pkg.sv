// Sizes and the L2 memory image shared by the testbench models
package icache_tb_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = 16;
  localparam int WAITERS = PORTS * SLOTS;
  localparam int WINDOW_DEPTH = 8;
  localparam int HIT_LATENCY = 9;
  localparam int RESEND_ROUND = 5;

  // ring nodes and registers
  localparam int NODE_TOP = 0;
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_SNAPSHOT = 4'h2;
  localparam logic [3:0] REG_ORPHAN_COUNT = 4'h3;
  localparam logic [3:0] REG_CUTOFF = 4'h3;
  localparam logic [3:0] REG_INVAL = 4'h4;
  localparam logic [3:0] REG_PINJECT = 4'h5;
  localparam logic [3:0] REG_PARITY_COUNT = 4'h6;
  localparam logic [3:0] REG_MERGE_COUNT_LO = 4'h7;
  localparam logic [3:0] REG_MERGE_COUNT_HI = 4'h8;
  localparam logic [3:0] REG_ID = 4'hf;
  localparam logic [7:0] ID_TOP = 8'h10;
  localparam logic [7:0] ID_BANK = 8'h20;
  localparam logic [7:0] CUTOFF_RESET = 8'h10;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // The L2 holds a different image of every line in every epoch, so a line
  // read before an epoch change can be told apart from one read after it.
  function automatic logic [511:0] line_image(logic [41:0] line, int unsigned epoch);
    logic [511:0] data;
    logic [63:0] seed;
    seed = mix64({epoch[21:0], line});
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = mix64(seed + 64'h9e3779b97f4a7c15 * 64'(word + 1));
    return data;
  endfunction

  function automatic int bank_of(logic [41:0] line);
    return int'(line[1:0]);
  endfunction

endpackage
