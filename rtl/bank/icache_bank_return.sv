// Data read and return register. A hit reads row {set, way} of the four data macros one cycle after
// its compare and is gathered the next cycle with its entry's slot mask. A fill writes the same row in
// the data cycle that its allocation hold freed and is returned from the fill register in the return
// cycle that no hit can use.
module icache_bank_return (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          compare_valid,
  input  logic          compare_hit,
  input  logic [1:0]    compare_way,
  input  logic [4:0]    compare_entry,
  input  logic [39:0]   compare_line,

  input  logic          fill_write,
  input  logic          fill_gather,
  input  logic [1:0]    fill_way,
  input  logic [4:0]    fill_entry,
  input  logic [39:0]   fill_line,
  input  logic [511:0]  fill_data,

  output logic          data_enable,
  output logic          data_write,
  output logic [7:0]    data_addr,
  input  logic [511:0]  data_rdata,

  input  logic          fill_gather_next,
  output logic          gather_next,
  output logic [4:0]    gather_entry_next,
  input  logic [127:0]  gather_mask,

  output logic          rsp_valid,
  output logic [511:0]  rsp_data,
  output logic [39:0]   rsp_line,
  output logic [127:0]  rsp_mask
);

  // Data macro port
  logic read_hit;

  assign read_hit = compare_valid & compare_hit;
  assign data_enable = read_hit | fill_write;
  assign data_write = fill_write;
  assign data_addr = fill_write ? {fill_line[5:0], fill_way} : {compare_line[5:0], compare_way};

  // Read register
  logic        read_valid;
  logic [39:0] read_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= compare_line;
  end

  // Gather, also registered in the slot table
  logic gather;

  assign gather = read_valid | fill_gather;
  assign gather_next = read_hit | fill_gather_next;
  assign gather_entry_next = fill_gather_next ? fill_entry : compare_entry;

  // Return register
  // One clock gate for each 64-bit slice, so that each gate stands among its own flops and the clock
  // tree reaches every slice as late as the ungated registers. A single gate for all 680 flops sat near
  // the root, 270 ps ahead of them.
  localparam int RETURN_BITS = 680;
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (RETURN_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [RETURN_BITS-1:0] return_next;
  logic [RETURN_BITS-1:0] return_word;

  assign return_next = {gather_mask, fill_gather ? fill_line : read_line, fill_gather ? fill_data : data_rdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= gather;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;
    localparam int WIDTH = RETURN_BITS - LOW < SLICE_BITS ? RETURN_BITS - LOW : SLICE_BITS;

    logic             return_clk;
    logic [WIDTH-1:0] slice_word;

    icache_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (gather),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      slice_word <= return_next[LOW +: WIDTH];
    end

    assign return_word[LOW +: WIDTH] = slice_word;
  end

  assign rsp_data = return_word[511:0];
  assign rsp_line = return_word[551:512];
  assign rsp_mask = return_word[679:552];

endmodule
