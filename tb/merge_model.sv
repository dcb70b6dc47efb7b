// Cycle model of each bank's merge decision for phases in which every fetch hits.
//
// A fetch that transfers at edge t is sent at t + 1 and decided at t + 3, and
// a rejection shows as fetch_ready low in the cycle that ends at t + 5. The
// model runs two edges behind the design: it reads each decision's outcome
// from fetch_ready, checks it against the merge, allocation and reservation
// rules, and from that state predicts the edge and mask of every return.
//
// The round-robin pointer, the port that last held a reservation and the
// reservation itself are not visible at the ports, so the model follows every
// value of them that the outcomes seen so far allow, and fails when no value
// explains a decision. A phase must start on an idle cache in which every
// fetch has been taken, so that no wave slot has a rejection counted and no
// reservation is in force. Fills and a missing configuration never hold
// allocation here, so the only entry limit is the window.
module merge_model
  import icache_tb_pkg::*;
(
  input logic          clk,
  input int            cycle,
  input logic [7:0]    fetch_valid,
  input logic [7:0]    fetch_ready,
  input logic [335:0]  fetch_addr,
  input logic [31:0]   fetch_slot,
  input logic [3:0]    ret_valid,
  input logic [167:0]  ret_addr,
  input logic [511:0]  ret_mask
);

  typedef struct packed {
    logic [41:0] line;
    logic [3:0]  slot;
    logic [7:0]  rejections;
    logic [7:0]  losses;
  } send_t;

  typedef struct packed {
    logic [41:0]  line;
    logic [31:0]  allocated;
    logic [127:0] waiters;
    logic         returned;
  } entry_t;

  // One account of the arbitration state that the ports do not show
  typedef struct packed {
    logic [2:0] pointer;
    logic [2:0] last_holder;
    logic       holding;
    logic       closed;
    logic [2:0] holder;
  } arbiter_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_FIRST_SEND = 1;
  localparam int KIND_RESENT = 2;
  localparam int KIND_MERGED = 3;

  // outcome classes of one send
  localparam int MUST_TAKE = 0;
  localparam int MUST_REJECT = 1;
  localparam int NEEDS_ENTRY = 2;
  localparam int UNDECIDED = 3;

  // edges from a fetch's send and from its transfer to its decision
  localparam int SEND_TO_DECISION = 2;
  localparam int TRANSFER_TO_DECISION = SEND_TO_DECISION + 1;

  // An entry allocated at decision d has age 0 at d + 1 and frees at d + 5.
  localparam int OPEN_AGES = 3;
  localparam int FREE_AFTER = OPEN_AGES + 2;

  send_t    sends [PORTS][int];
  entry_t   entries [BANKS][$];
  int       rejected_in_row [BANKS][PORTS];
  logic [3:0] tracked_slot [BANKS][PORTS];
  arbiter_t accounts [BANKS][$];
  bit       following [BANKS];
  int       cutoff [BANKS];
  bit       modelled [BANKS];

  // wave slots the model follows
  bit waiter_busy [BANKS][WAITERS];
  int waiter_transfer [BANKS][WAITERS];
  int waiter_kind [BANKS][WAITERS];
  int waiter_rejections [BANKS][WAITERS];

  bit active;
  bit accepting;
  bit trace;
  int started;

  // results
  int latency_max [BANKS];
  int latency_min [BANKS];
  int first_send_allocations [BANKS];
  int merged [BANKS];
  int merged_at_age [BANKS][OPEN_AGES];
  int closed_at_age [BANKS][OPEN_AGES + 1];
  int allocated_after_free [BANKS];
  int allocations;
  int rejections;
  int reservations;
  int reserved_rejections;
  int resend_delay_max;
  int lost_max;
  int lost_max_port;
  int lost_max_slot;
  int lost_max_transfer;
  int resend_delay_port_max [PORTS];
  int resend_delay_limit [PORTS];
  int resent_allocations;
  int errors;

  initial begin
    active = 0;
    accepting = 0;
    trace = $test$plusargs("trace_merge");
    started = 0;
    errors = 0;
    clear_results();
    for (int b = 0; b < BANKS; b++) begin
      cutoff[b] = 16;
      modelled[b] = 1;
      following[b] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR merge model cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_results();
    for (int b = 0; b < BANKS; b++) begin
      latency_max[b] = 0;
      latency_min[b] = 1 << 30;
      first_send_allocations[b] = 0;
      merged[b] = 0;
      allocated_after_free[b] = 0;
      for (int age = 0; age < OPEN_AGES; age++)
        merged_at_age[b][age] = 0;
      for (int age = 0; age <= OPEN_AGES; age++)
        closed_at_age[b][age] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      resend_delay_port_max[p] = 0;
      resend_delay_limit[p] = 1 << 30;
    end
    allocations = 0;
    rejections = 0;
    reservations = 0;
    reserved_rejections = 0;
    resend_delay_max = 0;
    resent_allocations = 0;
    clear_lost();
  endfunction

  function automatic void clear_lost();
    lost_max = 0;
    lost_max_port = -1;
    lost_max_slot = -1;
    lost_max_transfer = -1;
  endfunction

  // The cache must be idle when a phase starts, so that every return seen
  // from here on belongs to a fetch the model follows.
  function automatic void start(int cutoff0, int cutoff1, int cutoff2, int cutoff3, int delay_limit, logic [3:0] banks = 4'hf);
    for (int p = 0; p < PORTS; p++)
      sends[p].delete();
    for (int b = 0; b < BANKS; b++) begin
      entries[b].delete();
      for (int p = 0; p < PORTS; p++) begin
        rejected_in_row[b][p] = 0;
        tracked_slot[b][p] = '0;
      end
      for (int index = 0; index < WAITERS; index++) begin
        waiter_busy[b][index] = 0;
        waiter_kind[b][index] = KIND_NONE;
      end

      // every pointer and every last holder, no reservation
      accounts[b].delete();
      for (int pointer = 0; pointer < PORTS; pointer++)
        for (int last = 0; last < PORTS; last++) begin
          arbiter_t account;
          account.pointer = 3'(pointer);
          account.last_holder = 3'(last);
          account.holding = 0;
          account.closed = 0;
          account.holder = '0;
          accounts[b].push_back(account);
        end
      following[b] = 1;
    end
    cutoff[0] = cutoff0;
    cutoff[1] = cutoff1;
    cutoff[2] = cutoff2;
    cutoff[3] = cutoff3;
    for (int b = 0; b < BANKS; b++)
      modelled[b] = banks[b];
    for (int p = 0; p < PORTS; p++)
      resend_delay_limit[p] = delay_limit;
    active = 1;
    accepting = 1;
    started = cycle;
  endfunction

  function automatic int take_delay_max();
    int value;
    value = resend_delay_max;
    resend_delay_max = 0;
    return value;
  endfunction

  function automatic int take_port_delay_max(int p);
    int value;
    value = resend_delay_port_max[p];
    resend_delay_port_max[p] = 0;
    return value;
  endfunction

  function automatic void limit_port(int p, int delay_limit);
    resend_delay_limit[p] = delay_limit;
  endfunction

  function automatic void stop();
    accepting = 0;
  endfunction

  function automatic bit busy();
    if (!active)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (sends[p].num() > 0)
        return 1;
    for (int b = 0; b < BANKS; b++)
      foreach (entries[b][index])
        if (!entries[b][index].returned)
          return 1;
    return 0;
  endfunction

  function automatic void finish();
    active = 0;
    accepting = 0;
  endfunction

  // returns at this edge
  function automatic void check_returns(int edge_now);
    for (int b = 0; b < BANKS; b++) begin
      int predicted = -1;
      logic [41:0] line;
      logic [127:0] mask;
      if (!modelled[b])
        continue;
      foreach (entries[b][index])
        if (!entries[b][index].returned && int'(entries[b][index].allocated) + HIT_LATENCY - TRANSFER_TO_DECISION == edge_now)
          predicted = index;
      line = ret_addr[42*b +: 42];
      mask = ret_mask[128*b +: 128];
      if (predicted >= 0) begin
        entry_t entry;
        entry = entries[b][predicted];
        entries[b][predicted].returned = 1;
        if (!ret_valid[b])
          fail($sformatf("bank %0d: no return of line %h, which allocated at cycle %0d and hits", b, entry.line, entry.allocated));
        else if (line != entry.line || mask != entry.waiters)
          fail($sformatf("bank %0d returned line %h mask %h, expected line %h mask %h", b, line, mask, entry.line, entry.waiters));
      end else if (ret_valid[b]) begin
        fail($sformatf("bank %0d returned line %h, but no entry of the model is due", b, line));
      end

      if (!ret_valid[b])
        continue;
      for (int index = 0; index < WAITERS; index++) begin
        int latency;
        if (!mask[index] || !waiter_busy[b][index])
          continue;
        waiter_busy[b][index] = 0;
        latency = edge_now - waiter_transfer[b][index];
        case (waiter_kind[b][index])
          KIND_FIRST_SEND: begin
            first_send_allocations[b]++;
            if (latency > latency_max[b])
              latency_max[b] = latency;
            if (latency < latency_min[b])
              latency_min[b] = latency;
            if (latency != HIT_LATENCY)
              fail($sformatf("bank %0d: core %0d slot %0d allocated on its first send at cycle %0d and returned after %0d cycles, not %0d",
                             b, index / SLOTS, index % SLOTS, waiter_transfer[b][index], latency, HIT_LATENCY));
          end
          KIND_RESENT: begin
            int delay;
            delay = latency - HIT_LATENCY;
            resent_allocations++;
            if (delay > resend_delay_max)
              resend_delay_max = delay;
            if (delay > resend_delay_port_max[index / SLOTS])
              resend_delay_port_max[index / SLOTS] = delay;
            if (delay != RESEND_ROUND * waiter_rejections[b][index])
              fail($sformatf("bank %0d: core %0d slot %0d was rejected %0d times and returned %0d cycles late, not %0d",
                             b, index / SLOTS, index % SLOTS, waiter_rejections[b][index], delay,
                             RESEND_ROUND * waiter_rejections[b][index]));
            if (delay > resend_delay_limit[index / SLOTS])
              fail($sformatf("bank %0d: core %0d slot %0d returned %0d cycles late, over the bound of %0d from the reservation rule",
                             b, index / SLOTS, index % SLOTS, delay, resend_delay_limit[index / SLOTS]));
          end
          default: ;
        endcase
      end
    end
  endfunction

  // How a send meets the window. Age counts from 0 at the decision after the
  // allocation. A lookup or hit entry merges at ages 0 to 2 while the age is
  // below the cut-off, is closing at age 3 and is free from age 4.
  function automatic int classify(int b, int decision, send_t send, int index, output int entry_index, output int age);
    entry_index = -1;
    age = -1;
    foreach (entries[b][position]) begin
      int since;
      since = decision - int'(entries[b][position].allocated);
      if (entries[b][position].waiters[index] && since < FREE_AFTER - 1)
        return MUST_REJECT;
      // the slot table releases the slot with the gather, which the rules
      // do not place against the decision, so the stimulus keeps out
      if (entries[b][position].waiters[index] && since <= HIT_LATENCY - TRANSFER_TO_DECISION) begin
        fail($sformatf("bank %0d: core %0d slot %0d is used again while its return is being gathered (stimulus fault)",
                       b, index / SLOTS, index % SLOTS));
        return UNDECIDED;
      end
    end
    foreach (entries[b][position]) begin
      int since;
      if (entries[b][position].line != send.line)
        continue;
      since = decision - int'(entries[b][position].allocated);
      if (since >= FREE_AFTER)
        continue;
      entry_index = position;
      age = since - 1;
      if (age < OPEN_AGES && age < cutoff[b])
        return MUST_TAKE;
      return MUST_REJECT;
    end
    return NEEDS_ENTRY;
  endfunction

  function automatic void take(int b, int p, send_t send, int kind);
    int index;
    index = SLOTS * p + int'(send.slot);
    waiter_kind[b][index] = kind;
    waiter_rejections[b][index] = int'(send.rejections);
    if (int'(send.losses) > lost_max) begin
      lost_max = int'(send.losses);
      lost_max_port = p;
      lost_max_slot = int'(send.slot);
      lost_max_transfer = waiter_transfer[b][index];
    end
    if (rejected_in_row[b][p] > 0 && send.slot == tracked_slot[b][p])
      rejected_in_row[b][p] = 0;
  endfunction

  // Each port counts the rejections of one wave slot, the first it had
  // rejected for want of an entry or by a closing entry, until a fetch of
  // that slot is taken. A rejection because the slot still waits does not
  // count.
  function automatic void count_rejection(int b, int p, send_t send);
    if (rejected_in_row[b][p] == 0) begin
      tracked_slot[b][p] = send.slot;
      rejected_in_row[b][p] = 1;
    end else if (send.slot == tracked_slot[b][p] && rejected_in_row[b][p] == 1) begin
      rejected_in_row[b][p] = 2;
      reservations++;
    end
  endfunction

  function automatic void reject(int p, send_t send, int decision, bit lost = 0);
    send_t again;
    again = send;
    again.rejections = send.rejections + 1;
    again.losses = send.losses + 8'(lost);
    rejections++;
    if (sends[p].exists(decision + 3))
      fail($sformatf("core %0d: a fetch transferred in the cycle in which its retry must go out", p));
    sends[p][decision + 3] = again;
  endfunction

  function automatic string ports_text(logic [7:0] ports);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", p)};
    return (text == "") ? "none" : text;
  endfunction

  // Allocation among the fetches that need an entry. Each account that
  // predicts the outcome seen goes on, moved by the round-robin and
  // reservation rules; the rejection counts are those before this decision.
  // While a reservation is in force, the reserved slot's fetch allocates
  // alone when it needs an entry. In any other decision the round-robin
  // runs over every fetch that needs an entry, but only with two entries
  // free, so that one stays for the reserved fetch. A reserved fetch that
  // is sent and not taken closes the reservation, and a closed one lets no
  // other fetch allocate until the reserved slot is taken.
  function automatic void arbitrate(int b, int decision, logic [7:0] need, logic [7:0] present, logic [7:0] merging,
                                    logic [41:0] lines [PORTS], logic [3:0] slots [PORTS], logic [7:0] seen, int free);
    arbiter_t next [$];
    bit       known [2048];
    bit       told [string];
    string    expected;
    bit       all_reserved;

    expected = "";
    all_reserved = 1;
    foreach (accounts[b][index]) begin
      arbiter_t account;
      arbiter_t moved;
      bit       in_force;
      bit       reserved_sent;
      bit       reserved_needs;
      logic [7:0] eligible;
      logic [7:0] predicted;
      int       winner;
      string    state;

      account = accounts[b][index];
      in_force = account.holding && rejected_in_row[b][account.holder] >= 2;
      reserved_sent = in_force && present[account.holder] && slots[account.holder] == tracked_slot[b][account.holder];
      reserved_needs = reserved_sent && need[account.holder];
      eligible = (free >= 1) ? need : '0;
      if (in_force) begin
        if (reserved_needs) begin
          eligible = '0;
          eligible[account.holder] = free >= 1;
        end else if (account.closed || free < 2) begin
          eligible = '0;
        end
      end
      if (!in_force || eligible == need)
        all_reserved = 0;
      winner = -1;
      for (int step = 0; step < PORTS; step++) begin
        int q;
        q = (int'(account.pointer) + step) % PORTS;
        if (eligible[q] && winner < 0)
          winner = q;
      end
      predicted = '0;
      if (winner >= 0)
        for (int q = 0; q < PORTS; q++)
          if (need[q] && lines[q] == lines[winner])
            predicted[q] = 1;

      if (predicted != seen) begin
        string text;
        state = in_force ? $sformatf("%0s reservation of core %0d slot %0d in force", account.closed ? "closed" : "open",
                                     account.holder, tracked_slot[b][account.holder])
                         : "no reservation in force";
        text = $sformatf(" %s (pointer at core %0d, %s, %0d entries free)", ports_text(predicted), account.pointer, state, free);
        if (!told.exists(text) && expected.len() < 400)
          expected = {expected, text};
        told[text] = 1;
        continue;
      end

      moved = account;
      if (winner >= 0)
        moved.pointer = 3'(winner + 1);
      if (in_force) begin
        if (reserved_sent && !merging[account.holder] && !predicted[account.holder])
          moved.closed = 1;
      end else begin
        int pick;
        pick = -1;
        for (int step = 1; step <= PORTS; step++) begin
          int q;
          q = (int'(account.last_holder) + step) % PORTS;
          if (rejected_in_row[b][q] >= 2 && pick < 0)
            pick = q;
        end
        moved.holding = (pick >= 0);
        moved.closed = 0;
        moved.holder = (pick >= 0) ? 3'(pick) : 3'd0;
        if (pick >= 0)
          moved.last_holder = 3'(pick);
      end
      if (!known[int'(moved)]) begin
        known[int'(moved)] = 1;
        next.push_back(moved);
      end
    end

    if (all_reserved && accounts[b].size() > 0)
      for (int q = 0; q < PORTS; q++)
        if (need[q] && !seen[q])
          reserved_rejections++;

    if (next.size() == 0) begin
      string sent;
      sent = "";
      for (int q = 0; q < PORTS; q++)
        if (need[q])
          sent = {sent, $sformatf(" core %0d line %h,", q, lines[q])};
      fail($sformatf("bank %0d decision at cycle %0d (fetch_ready at %0d): fetches needing an entry from%s taken: %s; the allocation rules give:%s",
                     b, decision, decision + 2, sent, ports_text(seen), expected));
      following[b] = 0;
      return;
    end
    accounts[b] = next;
  endfunction

  function automatic void decide(int decision, logic [7:0] ready);
    bit sent [PORTS];
    send_t send [PORTS];
    int bank [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      sent[p] = sends[p].exists(decision - SEND_TO_DECISION);
      if (sent[p]) begin
        send[p] = sends[p][decision - SEND_TO_DECISION];
        sends[p].delete(decision - SEND_TO_DECISION);
        bank[p] = bank_of(send[p].line);
      end
      if (!ready[p] && !sent[p] && decision - SEND_TO_DECISION > started && accepting)
        fail($sformatf("core %0d: fetch_ready low at cycle %0d, but no send of that core was decided at cycle %0d",
                       p, decision + 2, decision));
    end

    // other banks: only the retry timing of their ports is followed
    for (int p = 0; p < PORTS; p++)
      if (sent[p] && !modelled[bank[p]] && !ready[p])
        reject(p, send[p], decision);

    for (int b = 0; b < BANKS; b++) begin
      int outcome [PORTS];
      int entry_of [PORTS];
      int age_of [PORTS];
      logic [41:0] lines [PORTS];
      logic [3:0] slots [PORTS];
      logic [7:0] need;
      logic [7:0] present;
      logic [7:0] merging;
      logic [7:0] seen;
      logic [41:0] winner;
      bit has_winner;
      int live;

      if (!modelled[b])
        continue;

      // merges and fixed rejections
      need = '0;
      present = '0;
      merging = '0;
      seen = '0;
      for (int p = 0; p < PORTS; p++) begin
        lines[p] = '0;
        slots[p] = '0;
        if (!sent[p] || bank[p] != b)
          continue;
        lines[p] = send[p].line;
        slots[p] = send[p].slot;
        present[p] = 1;
        outcome[p] = classify(b, decision, send[p], SLOTS * p + int'(send[p].slot), entry_of[p], age_of[p]);
        merging[p] = outcome[p] == MUST_TAKE;
        if (outcome[p] == NEEDS_ENTRY) begin
          need[p] = 1;
          seen[p] = ready[p];
        end
        if (outcome[p] == MUST_TAKE && !ready[p])
          fail($sformatf("bank %0d: core %0d line %h was rejected at age %0d with a cut-off of %0d, but the entry is open",
                         b, p, send[p].line, age_of[p], cutoff[b]));
        if (outcome[p] == MUST_REJECT && ready[p])
          fail($sformatf("bank %0d: core %0d line %h was taken, but %s", b, p, send[p].line,
                         (entry_of[p] >= 0) ? $sformatf("its entry is closed at age %0d with a cut-off of %0d", age_of[p], cutoff[b])
                                            : "its slot still waits"));
        if (entry_of[p] >= 0 && outcome[p] == MUST_TAKE && ready[p])
          merged_at_age[b][age_of[p]]++;
        if (entry_of[p] >= 0 && outcome[p] == MUST_REJECT && !ready[p])
          closed_at_age[b][age_of[p]]++;
      end

      // the line that allocated, as seen
      has_winner = 0;
      winner = '0;
      for (int p = 0; p < PORTS; p++)
        if (need[p] && ready[p]) begin
          if (has_winner && send[p].line != winner)
            fail($sformatf("bank %0d: two lines (%h, %h) allocated in one cycle", b, winner, send[p].line));
          has_winner = 1;
          winner = send[p].line;
        end
      for (int p = 0; p < PORTS; p++)
        if (need[p] && has_winner && send[p].line == winner && !ready[p])
          fail($sformatf("bank %0d: core %0d fetch of line %h rejected although that line allocated", b, p, winner));

      // An entry occupies the window from the decision after its allocation
      // up to and including the decision of its gather.
      live = 0;
      foreach (entries[b][position])
        if (decision - int'(entries[b][position].allocated) < FREE_AFTER)
          live++;

      if (trace && need != '0) begin
        string text;
        text = "";
        for (int p = 0; p < PORTS; p++)
          if (sent[p] && bank[p] == b)
            text = {text, $sformatf(" p%0d.%0d:%h/%0d%s/n%0d.%0d", p, send[p].slot, send[p].line, outcome[p], ready[p] ? "+" : "-",
                                    rejected_in_row[b][p], tracked_slot[b][p])};
        $display("trace decision %0d bank %0d:%s (%0d accounts)", decision, b, text, accounts[b].size());
      end

      if (following[b])
        arbitrate(b, decision, need, present, merging, lines, slots, seen, WINDOW_DEPTH - live);

      if (has_winner) begin
        entry_t entry;
        entry.line = winner;
        entry.allocated = 32'(decision);
        entry.waiters = '0;
        entry.returned = 0;
        foreach (entries[b][position])
          if (entries[b][position].line == winner && decision - int'(entries[b][position].allocated) == FREE_AFTER)
            allocated_after_free[b]++;
        entries[b].push_back(entry);
        allocations++;
      end

      // state updates
      for (int p = 0; p < PORTS; p++) begin
        int index;
        if (!sent[p] || bank[p] != b)
          continue;
        index = SLOTS * p + int'(send[p].slot);
        if (outcome[p] == NEEDS_ENTRY) begin
          if (ready[p]) begin
            entries[b][entries[b].size() - 1].waiters[index] = 1;
            take(b, p, send[p], (send[p].rejections == 0) ? KIND_FIRST_SEND : KIND_RESENT);
          end else begin
            count_rejection(b, p, send[p]);
            reject(p, send[p], decision, 1);
          end
        end else if (ready[p]) begin
          if (entry_of[p] >= 0) begin
            entries[b][entry_of[p]].waiters[index] = 1;
            merged[b]++;
          end
          take(b, p, send[p], KIND_MERGED);
        end else begin
          if (outcome[p] == MUST_REJECT && entry_of[p] >= 0)
            count_rejection(b, p, send[p]);
          reject(p, send[p], decision);
        end
      end

      while (entries[b].size() > 0 && entries[b][0].returned && decision - int'(entries[b][0].allocated) >= 8)
        void'(entries[b].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (active) begin
      check_returns(cycle);

      if (accepting)
        for (int p = 0; p < PORTS; p++)
          if (fetch_valid[p] && fetch_ready[p]) begin
            send_t send;
            logic [41:0] line;
            int index;
            line = fetch_addr[42*p +: 42];
            send.line = line;
            send.slot = fetch_slot[4*p +: 4];
            send.rejections = 0;
            send.losses = 0;
            sends[p][cycle + 1] = send;
            index = SLOTS * p + int'(send.slot);
            waiter_busy[bank_of(line)][index] = 1;
            waiter_transfer[bank_of(line)][index] = cycle;
            waiter_kind[bank_of(line)][index] = KIND_NONE;
          end

      if (cycle - 2 > started)
        decide(cycle - 2, fetch_ready);
    end
  end

endmodule
