// Delivery of completed lines to the banks. Each bank has a registered candidate row, picked round-robin
// among its completed rows. One fill-buffer read a cycle goes to a bank whose fill register is free,
// round-robin among banks, and the line lands in that bank's fill register on the next edge, where it
// stays until the bank takes it.
module icache_fill_bus (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // completed rows
  input  logic [31:0]   row_complete,
  input  logic [127:0]  row_bank,
  input  logic [159:0]  row_entry,
  output logic          row_read,
  output logic [4:0]    row_read_index,
  output logic          row_taken,
  output logic [4:0]    row_taken_index,
  input  logic [511:0]  read_line,

  // fill ports of the banks
  output logic [3:0]    fill_valid,
  input  logic [3:0]    fill_ready,
  output logic [19:0]   fill_entry,
  output logic [2047:0] fill_data
);

  logic [3:0][31:0] wanted;
  logic [3:0][31:0] wanted_ahead;
  logic [3:0][31:0] rows_ahead;
  logic [3:0]       next_found;
  logic [3:0][4:0]  next_row;
  logic [3:0]       candidate_found;
  logic [3:0][4:0]  candidate_row;

  logic [3:0]       eligible;
  logic [1:0]       bank_pointer;
  logic [1:0]       chosen_bank;

  logic             read_valid;
  logic [1:0]       read_bank;
  logic [4:0]       read_row;
  logic [3:0]       load;
  logic [3:0][15:0] data_clk;

  // Lowest set bit as a tree of 2:1 muxes, five levels deep, and row 0 when no bit is set. Written as a
  // loop over the rows, the search became a priority chain through all 32 rows, which did not fit the
  // cycle.
  function automatic logic [4:0] lowest_row(input logic [31:0] rows);
    logic [31:0]      found;
    logic [31:0][4:0] index;
    found = rows;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = found[2*node] || !found[2*node+1] ? index[2*node] : index[2*node+1] | 5'(1 << level);
        found[node] = found[2*node] || found[2*node+1];
      end
    end
    return index[0];
  endfunction

  // rows of each bank, first above the row it last took
  for (genvar b = 0; b < 4; b++) begin : g_pick
    always_comb begin
      for (int r = 0; r < 32; r++) begin
        wanted[b][r] = row_complete[r] && row_bank[4*r+b];
        wanted_ahead[b][r] = wanted[b][r] && rows_ahead[b][r];
      end
    end

    always_comb begin
      next_found[b] = wanted[b] != 32'd0;
      if (wanted_ahead[b] != 32'd0) begin
        next_row[b] = lowest_row(wanted_ahead[b]);
      end else begin
        next_row[b] = lowest_row(wanted[b]);
      end
    end
  end

  // A candidate is one cycle old, and a row read at edge e leaves row_complete and moves its bank's
  // mask at edge e + 1. That bank is busy until at least edge e + 2, by when its candidate has been
  // recomputed.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_found <= 4'b0000;
    end else begin
      candidate_found <= next_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_row <= next_row;
  end

  // one read a cycle, round-robin among banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = candidate_found[b] && !fill_valid[b] && !(read_valid && read_bank == 2'(b));
    end
  end

  always_comb begin
    chosen_bank = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(bank_pointer + 2'(step))]) begin
        chosen_bank = 2'(bank_pointer + 2'(step));
      end
    end
  end

  assign row_read = eligible != 4'b0000;
  assign row_read_index = candidate_row[chosen_bank];

  // The miss unit frees the row one cycle after the read, off the arbitration path.
  assign row_taken = read_valid;
  assign row_taken_index = read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      bank_pointer <= 2'd0;
    end else begin
      read_valid <= row_read;
      if (row_read) begin
        bank_pointer <= chosen_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= chosen_bank;
    read_row <= row_read_index;
  end

  // The round-robin mask moves one cycle after the read, from registers, while that bank is busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_ahead <= '1;
    end else if (read_valid) begin
      rows_ahead[read_bank] <= ~((32'd2 << read_row) - 32'd1);
    end
  end

  // fill registers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load[b] = read_valid && read_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (load[b]) begin
          fill_valid[b] <= 1'b1;
        end else if (fill_ready[b]) begin
          fill_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [4:0] entry_register;

    // One gate per 32-bit slice, so that each gate sits by the few bank pins of its slice.
    for (genvar s = 0; s < 16; s++) begin : g_slice
      logic [31:0] slice_word;

      icache_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (load[b]),
        .test_enable (scan_en),
        .gated_clk   (data_clk[b][s])
      );

      always_ff @(posedge data_clk[b][s]) begin
        slice_word <= read_line[32*s +: 32];
      end

      assign fill_data[512*b + 32*s +: 32] = slice_word;
    end

    always_ff @(posedge data_clk[b][0]) begin
      entry_register <= row_entry[5*read_row +: 5];
    end

    assign fill_entry[5*b +: 5] = entry_register;
  end

endmodule
