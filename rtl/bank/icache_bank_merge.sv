// Merge decision of the bank, in two stages. The compare stage matches the eight registered fetches
// against the window lines as they will stand in the next cycle and registers the results. In the decision
// stage a fetch that meets an open entry, or the entry allocated in the previous cycle (held here until the
// window has it), merges into it, while a closing entry or a waiting wave slot rejects it. Fetches that need
// an entry compete for one allocation, round-robin among ports. A wave slot rejected twice in a row gets a
// reservation, which wins every decision in which its fetch needs an entry, and which stops all other
// allocation once its fetch has been sent and not taken. Every port on the winning line is taken with it.
module icache_bank_merge #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [7:0]                    in_valid,
  input  logic [7:0][39:0]              in_line,
  input  logic [7:0][3:0]               in_slot,

  input  logic [WINDOW_DEPTH-1:0][39:0] entry_line_next,
  input  logic [WINDOW_DEPTH-1:0]       entry_live,
  input  logic [WINDOW_DEPTH-1:0]       entry_open,
  input  logic [WINDOW_DEPTH-1:0]       entry_free,
  input  logic                          pending_open,
  input  logic [127:0]                  slot_valid,
  input  logic                          alloc_enable,

  output logic [7:0]                    taken,
  output logic [7:0][4:0]               taken_entry,
  output logic [7:0][3:0]               taken_slot,
  output logic                          alloc,
  output logic [WINDOW_DEPTH-1:0]       alloc_select,
  output logic [4:0]                    alloc_entry,
  output logic [39:0]                   alloc_line,
  output logic [5:0]                    alloc_set,
  output logic [15:0]                   merge_count
);

  function automatic int pair_index(int low, int high);
    return low * 7 - (low * (low - 1)) / 2 + (high - low - 1);
  endfunction

  // Compare stage
  // Each fetch is compared with the lines that the window will hold in the decision cycle, which include
  // the entry written at the edge between. The entry allocated in the cycle before the decision is still
  // pending then, and is compared in the decision stage.
  logic [7:0][WINDOW_DEPTH-1:0] next_equal;

  for (genvar p = 0; p < 8; p++) begin : g_compare
    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      assign next_equal[p][e] = in_line[p] == entry_line_next[e];
    end
  end

  // Compare register
  logic [7:0]                   fetch_valid;
  logic [7:0][39:0]             fetch_line;
  logic [7:0][3:0]              fetch_slot;
  logic [7:0][WINDOW_DEPTH-1:0] line_equal;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_line <= in_line;
    fetch_slot <= in_slot;
    line_equal <= next_equal;
  end

  // Window and pending entry matches
  logic [7:0][WINDOW_DEPTH-1:0] window_match;
  logic [7:0]                   pending_match;
  logic [7:0]                   any_match;
  logic [7:0]                   open_match;
  logic [7:0][4:0]              match_entry;

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign window_match[p] = entry_live & line_equal[p];
    assign pending_match[p] = alloc & (fetch_line[p] == alloc_line);
    assign any_match[p] = (|window_match[p]) | pending_match[p];
    assign open_match[p] = (|(window_match[p] & entry_open)) | (pending_match[p] & pending_open);
  end

  // A line has at most one live entry, so the matching index is an OR of the hits.
  for (genvar p = 0; p < 8; p++) begin : g_match_entry
    logic [WINDOW_DEPTH-1:0] hits;

    assign hits = window_match[p];

    always_comb begin
      match_entry[p] = {5{pending_match[p]}} & alloc_entry;
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        match_entry[p] = match_entry[p] | ({5{hits[e]}} & e[4:0]);
      end
    end
  end

  // Port pair compares
  logic [27:0]     pair_equal;
  logic [7:0][7:0] same_line;

  for (genvar p = 0; p < 8; p++) begin : g_row
    for (genvar q = 0; q < 8; q++) begin : g_column
      if (p < q) begin : g_upper
        assign pair_equal[pair_index(p, q)] = fetch_line[p] == fetch_line[q];
        assign same_line[p][q] = pair_equal[pair_index(p, q)];
      end else if (p > q) begin : g_lower
        assign same_line[p][q] = pair_equal[pair_index(q, p)];
      end else begin : g_self
        assign same_line[p][q] = 1'b1;
      end
    end
  end

  // Wave slot already waiting, in the table or in the decision register
  logic [7:0] slot_busy;

  for (genvar p = 0; p < 8; p++) begin : g_slot
    logic [15:0] port_slots;
    assign port_slots = slot_valid[16 * p +: 16];
    assign slot_busy[p] = port_slots[fetch_slot[p]] | (taken[p] & (taken_slot[p] == fetch_slot[p]));
  end

  // Free entry
  logic [WINDOW_DEPTH-1:0] free_vector;
  logic [WINDOW_DEPTH-1:0] first_free_onehot;
  logic [4:0]              first_free;
  logic                    free_any;
  logic                    free_two;

  assign free_vector = entry_free & ~alloc_select;

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_first_free
    if (e == 0) begin : g_lowest
      assign first_free_onehot[e] = free_vector[e];
    end else begin : g_higher
      assign first_free_onehot[e] = free_vector[e] & ~(|free_vector[e-1:0]);
    end
  end

  always_comb begin
    first_free = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      first_free = first_free | ({5{first_free_onehot[e]}} & 5'(e));
    end
  end

  assign free_any = |free_vector;
  assign free_two = |(free_vector & ~first_free_onehot);

  // Round-robin arbitration with reservation
  logic [2:0]      round_robin;
  logic [7:0]      reserved;
  logic [7:0][1:0] reject_count;
  logic [7:0][3:0] tracked_slot;
  logic [7:0]      tracked;
  logic [7:0]      rejected;
  logic [7:0]      closing_reject;
  logic [7:0]      slot_reserved;
  logic [7:0]      reject_twice;
  logic            reservation_active;
  logic [7:0]      need_entry;
  logic [7:0][7:0] ahead;
  logic [7:0]      round_grant;
  logic [7:0]      reserved_need;
  logic            reserved_present;
  logic            reserve_closed;
  logic            reserved_sent;
  logic            reserved_taken;
  logic            round_room;
  logic [7:0]      grant;
  logic            alloc_now;
  logic [7:0]      group_taken;
  logic [7:0]      take;

  for (genvar p = 0; p < 8; p++) begin : g_reject_twice
    assign reject_twice[p] = reject_count[p][1];
  end

  // Each port counts the rejections of one wave slot at a time, the first it sent that was rejected for want
  // of an entry or for a closing entry, and the reservation names that slot. Counting by port alone let the port's other slots
  // use up its reservation while the first slot kept losing.
  for (genvar p = 0; p < 8; p++) begin : g_tracked
    assign tracked[p] = reject_count[p] != 2'd0 && fetch_slot[p] == tracked_slot[p];
    assign slot_reserved[p] = reserved[p] & tracked[p];
  end

  // Rejection count of the tracked slot, to 2
  // The count and the tracked slot are updated one cycle after each decision, from the registered outcome,
  // which keeps the decision's own path short. reject_count and tracked_slot are the values in force now.
  logic [7:0]      last_rejected;
  logic [7:0]      last_tracked;
  logic [7:0][1:0] last_count;
  logic [7:0][3:0] last_slot;

  for (genvar p = 0; p < 8; p++) begin : g_reject_count
    always_comb begin
      reject_count[p] = last_count[p];
      if (taken[p] && last_tracked[p]) begin
        reject_count[p] = 2'd0;
      end else if (last_rejected[p] && (last_count[p] == 2'd0 || last_tracked[p]) && !last_count[p][1]) begin
        reject_count[p] = last_count[p] + 2'd1;
      end
    end

    assign tracked_slot[p] = (last_rejected[p] && last_count[p] == 2'd0) ? taken_slot[p] : last_slot[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_rejected <= '0;
      last_tracked <= '0;
      last_count <= '0;
    end else begin
      last_rejected <= rejected;
      last_tracked <= tracked;
      last_count <= reject_count;
    end
  end

  always_ff @(posedge clk) begin
    last_slot <= tracked_slot;
  end

  assign reservation_active = |(reserved & reject_twice);

  // ahead[p][q]: port q comes before port p in the order that starts at round_robin
  for (genvar p = 0; p < 8; p++) begin : g_ahead_row
    for (genvar q = 0; q < 8; q++) begin : g_ahead_column
      localparam logic [2:0] P = p;
      localparam logic [2:0] Q = q;

      assign ahead[p][q] = (Q - round_robin) < (P - round_robin);
    end
  end

  assign need_entry = fetch_valid & ~slot_busy & ~any_match;

  // Reserved slot first, otherwise round-robin
  // While a reservation is in force, other fetches may allocate only in decisions without the reserved
  // fetch and only with a second entry free, so an entry is left for it. Once the reserved fetch has been
  // sent and not taken (a fill held allocation, the window was full or its line's entry was closing),
  // nobody else allocates until it is taken. Otherwise other slots could keep re-allocating its line, or
  // new misses and their fills could hold allocation, at each of its resends.
  assign reserved_need = slot_reserved & need_entry;
  assign reserved_present = reservation_active & (|reserved_need);
  assign reserved_sent = reservation_active & (|(slot_reserved & fetch_valid));
  assign reserved_taken = |(slot_reserved & take);
  assign round_room = reservation_active ? free_two & ~reserve_closed : free_any;

  for (genvar p = 0; p < 8; p++) begin : g_grant
    assign round_grant[p] = round_room & need_entry[p] & ~(|(need_entry & ahead[p]));
    assign grant[p] = alloc_enable & (reserved_present ? reserved_need[p] & free_any : round_grant[p]);
  end

  assign alloc_now = |grant;

  for (genvar q = 0; q < 8; q++) begin : g_group
    logic [7:0] same_as_winner;
    for (genvar p = 0; p < 8; p++) begin : g_winner
      assign same_as_winner[p] = grant[p] & same_line[p][q];
    end
    assign group_taken[q] = need_entry[q] & (|same_as_winner);
  end

  assign take = fetch_valid & ~slot_busy & (open_match | group_taken);

  // A rejection for a closing entry counts like a lost arbitration. A fetch that meets its line's entry
  // in the gather cycle at every resend would otherwise never earn a reservation.
  assign closing_reject = fetch_valid & ~slot_busy & any_match & ~open_match;
  assign rejected = (need_entry & ~take) | closing_reject;

  // Line of the winning port
  logic [39:0] winner_line;

  always_comb begin
    winner_line = '0;
    for (int p = 0; p < 8; p++) begin
      winner_line = winner_line | ({40{grant[p]}} & fetch_line[p]);
    end
  end

  // The port after the winner leads the next round
  logic [2:0] next_round;

  assign next_round = {grant[3] | grant[4] | grant[5] | grant[6],
                       grant[1] | grant[2] | grant[5] | grant[6],
                       grant[0] | grant[2] | grant[4] | grant[6]};

  // Decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      alloc <= 1'b0;
      alloc_select <= '0;
    end else begin
      taken <= take;
      alloc <= alloc_now;
      alloc_select <= {WINDOW_DEPTH{alloc_now}} & first_free_onehot;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_taken_entry
    always_ff @(posedge clk) begin
      taken_entry[p] <= any_match[p] ? match_entry[p] : first_free;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= fetch_slot;
    alloc_entry <= first_free;
    alloc_line <= winner_line;
  end

  // Own copy of the set for the tag address and the valid bits, away from the pending compares
  always_ff @(posedge clk) begin
    alloc_set <= winner_line[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= '0;
    end else if (alloc_now) begin
      round_robin <= next_round;
    end
  end

  // The next reservation goes to the first twice-rejected port after the last reserved one. A
  // reservation lapses as soon as its port's count drops, which happens when the tracked slot is taken.
  logic [7:0] reserve_last;
  logic [7:0] reserve_after;
  logic [7:0] reserve_pick;

  always_comb begin
    reserve_after = '0;
    for (int p = 1; p < 8; p++) begin
      reserve_after[p] = reserve_after[p-1] | reserve_last[p-1];
    end
  end

  always_comb begin
    logic [15:0] candidates;
    logic [15:0] first;
    candidates = {reject_twice, reject_twice & reserve_after};
    for (int i = 0; i < 16; i++) begin
      first[i] = candidates[i] & ~(|(candidates & ((16'd1 << i) - 16'd1)));
    end
    reserve_pick = first[15:8] | first[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_closed <= 1'b0;
    end else begin
      reserve_closed <= reservation_active & (reserve_closed | (reserved_sent & ~reserved_taken));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      reserve_last <= 8'h80;
    end else if (!reservation_active) begin
      reserved <= reserve_pick;
      if (reserve_pick != '0) begin
        reserve_last <= reserve_pick;
      end
    end
  end

  // Fetches taken without allocating
  logic [3:0] taken_total;

  always_comb begin
    taken_total = '0;
    for (int p = 0; p < 8; p++) begin
      taken_total = taken_total + {3'd0, taken[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_count <= '0;
    end else begin
      merge_count <= merge_count + 16'(taken_total) - 16'(alloc);
    end
  end

endmodule
