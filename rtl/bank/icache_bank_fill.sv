// Fill register and install sequence. A line from the top stays here for five cycles. The first two
// hold allocation in the merge stage, which leaves the tag macro free for the read and the write of the
// set's row, the data macros are written in the fourth cycle, and the line is returned from this
// register in the fifth. A fill for a stale entry, or one overtaken by invalidate-all, installs nothing.
module icache_bank_fill #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          invalidate,

  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [4:0]                    fill_entry_in,
  input  logic [511:0]                  fill_data_in,

  input  logic [WINDOW_DEPTH-1:0][39:0] entry_line,
  input  logic [WINDOW_DEPTH-1:0]       entry_stale,

  output logic                          hold,
  output logic                          start,
  output logic                          tag_read,
  output logic                          tag_write,
  output logic                          data_write,
  output logic                          close,
  output logic                          gather_next,
  output logic                          gather,
  output logic [4:0]                    entry,
  output logic [39:0]                   line,
  output logic [511:0]                  data
);

  logic       accept;
  logic       install;
  logic [4:0] step;

  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      fill_ready <= 1'b0;
    end else begin
      step <= {step[3:0], accept};
      fill_ready <= ~accept & ~step[0] & ~step[1] & ~step[2];
    end
  end

  // Fill data
  // One clock gate for each 64-bit slice, so that each gate stands among its own flops and the clock
  // tree reaches every slice as late as the ungated registers.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        data_clk;
    logic [63:0] slice_data;

    icache_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slice_data <= fill_data_in[64*s +: 64];
    end

    assign data[64*s +: 64] = slice_data;

    if (s == 0) begin : g_entry
      always_ff @(posedge data_clk) begin
        entry <= fill_entry_in;
      end
    end
  end

  // Line and install decision, one cycle after the transfer
  logic [39:0] entry_line_read;
  logic        entry_stale_read;

  always_comb begin
    entry_line_read = '0;
    entry_stale_read = 1'b0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      if (entry == 5'(e)) begin
        entry_line_read = entry_line[e];
        entry_stale_read = entry_stale[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      line <= entry_line_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      install <= 1'b0;
    end else if (step[0]) begin
      install <= ~entry_stale_read;
    end
  end

  assign hold = step[0] | step[1];
  assign start = step[0];
  assign tag_read = step[1] & install;
  assign tag_write = step[2] & install;
  assign data_write = step[3] & install;
  assign close = step[3];
  assign gather_next = step[3];
  assign gather = step[4];

endmodule
