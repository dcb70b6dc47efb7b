// Merge window with the line, state and stale flag of every in-flight entry. An entry is written from the
// merge register one cycle after its allocation, steps through the two lookup cycles, and then either
// closes for its hit return or waits on a miss until its fill has been returned. The open flags tell the
// merge stage which live entries still take merges in the current cycle.
module icache_bank_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [7:0]                    cutoff,
  input  logic                          invalidate,

  input  logic [WINDOW_DEPTH-1:0]       alloc_select,
  input  logic [39:0]                   alloc_line,

  input  logic                          compare_valid,
  input  logic                          compare_hit,

  input  logic                          fill_start,
  input  logic [4:0]                    fill_entry,
  input  logic                          fill_close,

  output logic [WINDOW_DEPTH-1:0][39:0] entry_line,
  output logic [WINDOW_DEPTH-1:0][39:0] entry_line_next,
  output logic [WINDOW_DEPTH-1:0]       entry_live,
  output logic [WINDOW_DEPTH-1:0]       entry_open,
  output logic [WINDOW_DEPTH-1:0]       entry_free,
  output logic [WINDOW_DEPTH-1:0]       entry_stale,
  output logic                          pending_open
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] LOOKUP1 = 3'd1;
  localparam logic [2:0] LOOKUP2 = 3'd2;
  localparam logic [2:0] HIT     = 3'd3;
  localparam logic [2:0] MISS    = 3'd4;
  localparam logic [2:0] FILL    = 3'd5;
  localparam logic [2:0] CLOSE   = 3'd6;

  // Cut-off against the three lookup ages
  logic cutoff_above0;
  logic cutoff_above1;
  logic cutoff_above2;

  always_ff @(posedge clk) begin
    cutoff_above0 <= cutoff != 8'd0;
    cutoff_above1 <= cutoff > 8'd1;
    cutoff_above2 <= cutoff > 8'd2;
  end

  assign pending_open = cutoff_above0;

  // Entry states
  logic [WINDOW_DEPTH-1:0][2:0] state;
  logic                         compare_miss;

  assign compare_miss = compare_valid & ~compare_hit;

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
    logic allocate;

    assign allocate = alloc_select[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= FREE;
      end else begin
        case (state[e])
          FREE: begin
            if (allocate) begin
              state[e] <= LOOKUP1;
            end
          end
          LOOKUP1: state[e] <= LOOKUP2;
          LOOKUP2: state[e] <= compare_hit ? HIT : MISS;
          MISS: begin
            if (fill_start && fill_entry == 5'(e)) begin
              state[e] <= FILL;
            end
          end
          FILL: begin
            if (fill_close) begin
              state[e] <= CLOSE;
            end
          end
          default: state[e] <= FREE;
        endcase
      end
    end

    // Entries written in an invalidate cycle read the tag array afterwards, so they stay fresh.
    always_ff @(posedge clk) begin
      if (rst || allocate) begin
        entry_stale[e] <= 1'b0;
      end else if (invalidate && state[e] != FREE) begin
        entry_stale[e] <= 1'b1;
      end
    end

    // The merge stage compares each fetch with the line after this edge.
    assign entry_line_next[e] = allocate ? alloc_line : entry_line[e];

    always_ff @(posedge clk) begin
      entry_line[e] <= entry_line_next[e];
    end

    assign entry_free[e] = state[e] == FREE;
    assign entry_live[e] = state[e] != FREE && !entry_stale[e];

    // The entry in its second lookup cycle is the one in the compare register.
    always_comb begin
      case (state[e])
        LOOKUP1: entry_open[e] = cutoff_above1;
        LOOKUP2: entry_open[e] = cutoff_above2 | compare_miss;
        MISS:    entry_open[e] = 1'b1;
        FILL:    entry_open[e] = 1'b1;
        default: entry_open[e] = 1'b0;
      endcase
    end
  end

endmodule
