// Slot table. For each of the 128 wave slots it holds whether the slot waits in this bank and on which
// entry. The table is written from the merge register one cycle after the decision. A gather in that same cycle
// also collects the decisions still in the merge register, which are then not written, so no slot is
// lost or returned twice.
module icache_bank_slots #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic           clk,
  input  logic           rst,

  input  logic [7:0]     write_valid,
  input  logic [7:0][4:0] write_entry,
  input  logic [7:0][3:0] write_slot,

  input  logic           gather_next,
  input  logic [4:0]     gather_entry_next,

  output logic [127:0]   slot_valid,
  output logic [127:0]   gather_mask
);

  // Entry numbers below WINDOW_DEPTH need fewer than the port's 5 bits, and only those are held.
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);

  logic [127:0][ENTRY_BITS-1:0] slot_entry;
  logic [7:0]                   write_gathered;

  // Each port's sixteen slots have their own copy of the gather register, to keep its fan-out low.
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic       gather;
    logic [4:0] gather_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        gather <= 1'b0;
      end else begin
        gather <= gather_next;
      end
    end

    always_ff @(posedge clk) begin
      gather_entry <= gather_entry_next;
    end

    assign write_gathered[p] = gather && write_entry[p] == gather_entry;

    for (genvar s = 0; s < 16; s++) begin : g_slot
      localparam int I = 16 * p + s;
      logic pending;
      logic held_gathered;
      logic pending_gathered;

      assign pending = write_valid[p] && write_slot[p] == 4'(s);
      assign held_gathered = slot_valid[I] && gather && 5'(slot_entry[I]) == gather_entry;
      assign pending_gathered = pending & write_gathered[p];
      assign gather_mask[I] = held_gathered | pending_gathered;

      always_ff @(posedge clk) begin
        if (rst) begin
          slot_valid[I] <= 1'b0;
        end else if (pending) begin
          slot_valid[I] <= ~pending_gathered;
        end else if (held_gathered) begin
          slot_valid[I] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (pending) begin
          slot_entry[I] <= write_entry[p][ENTRY_BITS-1:0];
        end
      end
    end
  end

endmodule
