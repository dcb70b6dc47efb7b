// The eight shader cores as fetch sources: scripted streams, random fetches and held requests
module fetch_cores
  import icache_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  int            cycle,
  output logic [7:0]    fetch_valid,
  input  logic [7:0]    fetch_ready,
  output logic [335:0]  fetch_addr,
  output logic [31:0]   fetch_slot,
  input  logic [3:0]    ret_valid,
  input  logic [511:0]  ret_mask
);

  localparam int MODE_IDLE = 0;
  localparam int MODE_SCRIPT = 1;
  localparam int MODE_RANDOM = 2;
  localparam int AUTO_SLOT = 16;

  typedef struct packed {
    logic [41:0] line;
    logic [4:0]  slot;
    logic [31:0] not_before;
  } item_t;

  int    mode [PORTS];
  item_t script [PORTS][$];
  int    rate [PORTS];
  bit    one_at_a_time [PORTS];
  int    change_percent [PORTS];
  int    next_slot [PORTS];
  bit    any_slot [PORTS];

  // random traffic settings, shared by the cores in random mode
  logic [41:0] pool [$];
  bit          exclusive;
  int          pair_percent;
  int          prefer_bank;
  int          prefer_percent;

  // what each core has in flight
  int          slot_count [PORTS][SLOTS];
  logic [41:0] slot_lines [BANKS][WAITERS][$];
  int          line_count [logic [41:0]];
  int          line_free_at [logic [41:0]];

  // presented in this cycle
  bit          shown [PORTS];
  int          transfers [PORTS];
  int          edges_in_reset;

  initial begin
    fetch_valid = '0;
    fetch_addr = '0;
    fetch_slot = '0;
    exclusive = 0;
    pair_percent = 0;
    prefer_bank = -1;
    prefer_percent = 0;
    edges_in_reset = 0;
    for (int p = 0; p < PORTS; p++) begin
      mode[p] = MODE_IDLE;
      rate[p] = 0;
      change_percent[p] = 0;
      one_at_a_time[p] = 0;
      any_slot[p] = 0;
      next_slot[p] = 0;
      shown[p] = 0;
      transfers[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_count[p][s] = 0;
    end
  end

  // control from the test
  function automatic void set_idle(int p);
    mode[p] = MODE_IDLE;
    script[p].delete();
  endfunction

  function automatic void set_all_idle();
    for (int p = 0; p < PORTS; p++)
      set_idle(p);
  endfunction

  function automatic void push(int p, logic [41:0] line, int slot = AUTO_SLOT, int not_before = 0);
    item_t item;
    item.line = line;
    item.slot = 5'(slot);
    item.not_before = 32'(not_before);
    script[p].push_back(item);
    mode[p] = MODE_SCRIPT;
  endfunction

  function automatic void set_random(int p, int percent, int change = 0, bit single = 0, bit random_slot = 0);
    mode[p] = MODE_RANDOM;
    rate[p] = percent;
    change_percent[p] = change;
    one_at_a_time[p] = single;
    any_slot[p] = random_slot;
  endfunction

  function automatic int port_in_flight(int p);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      count += slot_count[p][s];
    return count;
  endfunction

  function automatic void set_pool(logic [41:0] lines [$], bit only_free, int pairs = 0, int bank = -1, int bank_percent = 0);
    pool = lines;
    exclusive = only_free;
    pair_percent = pairs;
    prefer_bank = bank;
    prefer_percent = bank_percent;
  endfunction

  function automatic bit script_done(int p);
    return script[p].size() == 0;
  endfunction

  function automatic bit scripts_done();
    for (int p = 0; p < PORTS; p++)
      if (script[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic int in_flight();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        count += slot_count[p][s];
    return count;
  endfunction

  function automatic int transfers_total();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += transfers[p];
    return count;
  endfunction

  function automatic int free_slot(int p);
    for (int step = 0; step < SLOTS; step++) begin
      int s;
      s = (next_slot[p] + step) % SLOTS;
      if (slot_count[p][s] == 0)
        return s;
    end
    return -1;
  endfunction

  // any slot with nothing outstanding, each equally likely
  function automatic int random_free_slot(int p);
    int free [$];
    for (int s = 0; s < SLOTS; s++)
      if (slot_count[p][s] == 0)
        free.push_back(s);
    return (free.size() > 0) ? free[$urandom_range(free.size() - 1, 0)] : -1;
  endfunction

  // A line is free for exclusive traffic once nothing waits on it and its
  // last entry has surely left the window.
  function automatic bit line_free(logic [41:0] line);
    if (line_count.exists(line) && line_count[line] > 0)
      return 0;
    return !line_free_at.exists(line) || cycle >= line_free_at[line];
  endfunction

  function automatic bit pick_line(output logic [41:0] line);
    for (int attempt = 0; attempt < 12; attempt++) begin
      line = pool[$urandom_range(pool.size() - 1, 0)];
      if (prefer_bank >= 0 && int'($urandom_range(99, 0)) < prefer_percent && bank_of(line) != prefer_bank)
        continue;
      if (!exclusive || line_free(line))
        return 1;
    end
    return 0;
  endfunction

  // transfers and returns
  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (ret_valid[b])
        for (int index = 0; index < WAITERS; index++)
          if (ret_mask[128*b + index] && slot_lines[b][index].size() > 0) begin
            logic [41:0] line;
            line = slot_lines[b][index].pop_front();
            slot_count[index / SLOTS][index % SLOTS]--;
            line_count[line]--;
            if (line_count[line] == 0)
              line_free_at[line] = cycle + 10;
          end

    for (int p = 0; p < PORTS; p++)
      if (fetch_valid[p] && fetch_ready[p]) begin
        logic [41:0] line;
        int s;
        line = fetch_addr[42*p +: 42];
        s = int'(fetch_slot[4*p +: 4]);
        transfers[p]++;
        slot_count[p][s]++;
        slot_lines[bank_of(line)][SLOTS * p + s].push_back(line);
        line_count[line] = (line_count.exists(line) ? line_count[line] : 0) + 1;
        next_slot[p] = (s + 1) % SLOTS;
        if (mode[p] == MODE_SCRIPT && shown[p] && script[p].size() > 0)
          void'(script[p].pop_front());
      end

    if (!rst_n) begin
      edges_in_reset++;
      if (edges_in_reset == 5) begin
        for (int p = 0; p < PORTS; p++)
          for (int s = 0; s < SLOTS; s++)
            slot_count[p][s] = 0;
        for (int b = 0; b < BANKS; b++)
          for (int index = 0; index < WAITERS; index++)
            slot_lines[b][index].delete();
        line_count.delete();
        line_free_at.delete();
      end
    end else begin
      edges_in_reset = 0;
    end
  end

  // Fetches are driven in the middle of the cycle, when fetch_ready of this
  // cycle is known, so that a pair of cores can be made to transfer together.
  always @(negedge clk) begin
    logic [41:0] paired_line;
    bit paired;
    paired = 0;
    paired_line = '0;
    for (int p = 0; p < PORTS; p++) begin
      item_t item;
      bit show;
      show = 0;
      item = '0;
      case (mode[p])
        MODE_SCRIPT: begin
          if (script[p].size() > 0 && int'(script[p][0].not_before) <= cycle) begin
            item = script[p][0];
            if (item.slot == 5'(AUTO_SLOT)) begin
              int s;
              s = free_slot(p);
              if (s >= 0) begin
                item.slot = 5'(s);
                show = 1;
              end
            end else begin
              show = 1;
            end
          end
        end
        MODE_RANDOM: begin
          int s;
          s = any_slot[p] ? random_free_slot(p) : free_slot(p);
          if (!fetch_ready[p] && int'($urandom_range(99, 0)) < change_percent[p]) begin
            // a fetch that cannot transfer may be changed or withdrawn
            if (pool.size() > 0 && $urandom_range(1, 0) == 1) begin
              item.line = pool[$urandom_range(pool.size() - 1, 0)];
              item.slot = 5'($urandom_range(SLOTS - 1, 0));
              show = 1;
            end
          end else if (fetch_ready[p] && s >= 0 && pool.size() > 0 && int'($urandom_range(99, 0)) < rate[p]
                       && !(one_at_a_time[p] && port_in_flight(p) > 0)) begin
            if (paired && int'($urandom_range(99, 0)) < pair_percent) begin
              item.line = paired_line;
              show = 1;
              paired = 0;
            end else begin
              show = pick_line(item.line);
              // an exclusive line stays taken until its return
              if (show && exclusive) begin
                line_free_at[item.line] = cycle + 1000000;
                paired = 1;
                paired_line = item.line;
              end
            end
            item.slot = 5'(s);
          end
        end
        default: ;
      endcase
      shown[p] <= show;
      fetch_valid[p] <= show;
      fetch_addr[42*p +: 42] <= show ? item.line : 42'($urandom);
      fetch_slot[4*p +: 4] <= show ? item.slot[3:0] : 4'($urandom);
    end
  end

endmodule
