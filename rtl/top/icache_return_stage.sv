// Return register of one bank in the north strip, data flops on gated clocks
module icache_return_stage #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rsp_valid,
  input  logic [511:0] rsp_data,
  input  logic [39:0]  rsp_line,
  input  logic [127:0] rsp_mask,
  output logic         ret_valid,
  output logic [511:0] ret_data,
  output logic [41:0]  ret_addr,
  output logic [127:0] ret_mask
);

  localparam int RETURN_BITS = 680;
  localparam int SLICE_BITS = 32;
  localparam int SLICES = (RETURN_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [RETURN_BITS-1:0] return_next;
  logic [RETURN_BITS-1:0] return_word;
  logic [39:0]            ret_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= rsp_valid;
    end
  end

  assign return_next = {rsp_mask, rsp_line, rsp_data};

  // One gate per 32-bit slice of the word, so that each gate sits by the few pins of its slice and
  // clocks registers close together.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;
    localparam int WIDTH = RETURN_BITS - LOW < SLICE_BITS ? RETURN_BITS - LOW : SLICE_BITS;

    logic             slice_clk;
    logic [WIDTH-1:0] slice_word;

    icache_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (rsp_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_word <= return_next[LOW +: WIDTH];
    end

    assign return_word[LOW +: WIDTH] = slice_word;
  end

  assign ret_data = return_word[511:0];
  assign ret_line = return_word[551:512];
  assign ret_mask = return_word[679:552];

  assign ret_addr = {ret_line, BANK};

endmodule
