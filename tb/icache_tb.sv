// Top-level testbench of icache_top
module icache_tb;
  import icache_tb_pkg::*;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real  period_ns;
  real  ring_period_ns;
  real  clk_edge_time;
  real  ring_edge_time;
  int   cycle;

  // design ports
  logic [7:0]    fetch_valid;
  logic [7:0]    fetch_ready;
  logic [335:0]  fetch_addr;
  logic [31:0]   fetch_slot;
  logic [3:0]    ret_valid;
  logic [2047:0] ret_data;
  logic [167:0]  ret_addr;
  logic [511:0]  ret_mask;
  logic          l2_req_valid;
  logic          l2_req_ready;
  logic [41:0]   l2_req_addr;
  logic [3:0]    l2_req_id;
  logic          l2_fill_valid;
  logic          l2_fill_ready;
  logic [3:0]    l2_fill_id;
  logic          l2_fill_beat;
  logic [255:0]  l2_fill_data;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  int unsigned   epoch [BANKS];

  typedef logic [41:0] lines_t [$];

  // run state
  string test;
  int    errors;
  int    cold_region;
  int    min_returns;
  int    count_from;
  int    count_to;
  int    counted_returns;
  int    counted_cycles;
  int    ready_low [PORTS];
  real   steady_from_ns;
  real   steady_to_ns;

  icache_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_addr     (fetch_addr),
    .fetch_slot     (fetch_slot),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_addr       (ret_addr),
    .ret_mask       (ret_mask),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fetch_cores u_cores (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_addr  (fetch_addr),
    .fetch_slot  (fetch_slot),
    .ret_valid   (ret_valid),
    .ret_mask    (ret_mask)
  );

  l2_model u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .epoch         (epoch)
  );

  ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  return_checker u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .fetch_addr   (fetch_addr),
    .fetch_slot   (fetch_slot),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_addr     (ret_addr),
    .ret_mask     (ret_mask),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .epoch        (epoch)
  );

  merge_model u_merge (
    .clk         (clk),
    .cycle       (cycle),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_addr  (fetch_addr),
    .fetch_slot  (fetch_slot),
    .ret_valid   (ret_valid),
    .ret_addr    (ret_addr),
    .ret_mask    (ret_mask)
  );

  port_monitor u_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .fetch_ready   (fetch_ready),
    .ret_valid     (ret_valid),
    .l2_req_valid  (l2_req_valid),
    .l2_fill_ready (l2_fill_ready)
  );

  // clocks
  initial begin
    int seed;
    clk = 0;
    ring_clk = 0;
    clk_edge_time = 0.0;
    ring_edge_time = 0.0;
    ring_period_ns = 5.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
    clk_edge_time = $realtime;
  end

  // The ring clock starts at a random phase and drifts against clk.
  initial begin
    #(0.001 * real'($urandom_range(4999, 1)));
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
      ring_edge_time = $realtime;
    end
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // returns per cycle over a measured window, and rejections seen at each core
  always @(posedge clk) begin
    if (cycle == count_from)
      steady_from_ns = $realtime;
    if (cycle == count_to)
      steady_to_ns = $realtime;
    if (cycle >= count_from && cycle <= count_to) begin
      counted_cycles++;
      for (int b = 0; b < BANKS; b++)
        counted_returns += int'(ret_valid[b]);
    end
    for (int p = 0; p < PORTS; p++)
      if (rst_n && !fetch_ready[p])
        ready_low[p]++;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR test %s cycle %0d: %s", test, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_check.errors + u_merge.errors + u_l2.errors + u_ring.errors + u_ports.errors;
  endfunction

  // time helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Move to a random point that keeps clear of both clocks' edges, so that
  // an asynchronous reset edge never races a clock edge in simulation.
  task automatic async_point(real extra = 0.0);
    #(extra + 0.001 * real'($urandom_range(2000, 50)));
    for (int step = 0; step < 50; step++) begin
      real clk_next;
      real ring_next;
      clk_next = clk_edge_time + period_ns / 2.0 - $realtime;
      ring_next = ring_edge_time + ring_period_ns / 2.0 - $realtime;
      if ($realtime - clk_edge_time > 0.06 && clk_next > 0.06 && $realtime - ring_edge_time > 0.06 && ring_next > 0.06)
        break;
      #0.037;
    end
  endtask

  // reset lengths at the minimum of the interface
  function automatic real core_reset_min();
    return (32.0 * period_ns > 6.0 * ring_period_ns) ? 32.0 * period_ns : 6.0 * ring_period_ns;
  endfunction

  task automatic core_reset_pulse();
    async_point();
    rst_n = 0;
    #(core_reset_min());
    async_point(0.0);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse();
    async_point();
    ring_rst_n = 0;
    #(8.0 * ring_period_ns);
    async_point(0.0);
    ring_rst_n = 1;
  endtask

  // Both resets fall together and each rises at its own minimum.
  task automatic both_reset_pulse(output real core_release, output real ring_release);
    async_point();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        #(core_reset_min());
        async_point(0.0);
        rst_n = 1;
        core_release = $realtime;
      end
      begin
        #(8.0 * ring_period_ns);
        async_point(0.0);
        ring_rst_n = 1;
        ring_release = $realtime;
      end
    join
  endtask

  // ring access
  task automatic ring_write(int node, logic [3:0] address, logic [7:0] data, int gap = -1);
    void'(u_ring.write(node, address, data, gap));
  endtask

  task automatic ring_check(int node, logic [3:0] address, logic [7:0] value, logic [7:0] mask = 8'hff, int gap = -1);
    void'(u_ring.check_read(node, address, value, mask, gap));
  endtask

  task automatic ring_read(int node, logic [3:0] address, output logic [7:0] value);
    u_ring.read(node, address, value);
  endtask

  task automatic ring_drain();
    u_ring.drain();
  endtask

  task automatic write_and_sync(int node, logic [3:0] address, logic [7:0] data);
    ring_write(node, address, data);
    u_ring.wait_sync(node);
  endtask

  // Invalidate one bank and wait until INVAL_PENDING reads 0. From then on
  // the scoreboard accepts only data read from the L2 after the write.
  task automatic invalidate(int bank);
    u_l2.bump_epoch(bank);
    u_check.inval_written(bank);
    ring_write(1 + bank, REG_INVAL, 8'h01);
    wait_inval_clear(bank);
  endtask

  task automatic wait_inval_clear(int bank);
    logic [7:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      ring_read(1 + bank, REG_STATUS, status);
      if (!status[1]) begin
        u_check.inval_done(bank);
        return;
      end
    end
    fail($sformatf("INVAL_PENDING of bank %0d still set after 60 reads", bank));
  endtask

  task automatic snapshot(int node);
    ring_write(node, REG_SNAPSHOT, 8'($urandom));
    u_ring.wait_sync(node);
  endtask

  // MERGE_COUNT against the scoreboard: every fetch that returned without
  // its own entry was taken by merging.
  task automatic check_merge_counts();
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0] low;
      logic [7:0] high;
      int expected;
      snapshot(1 + b);
      ring_read(1 + b, REG_MERGE_COUNT_LO, low);
      ring_read(1 + b, REG_MERGE_COUNT_HI, high);
      expected = u_check.merges(b) % 65536;
      if ({high, low} != 16'(expected))
        fail($sformatf("bank %0d MERGE_COUNT %0d, expected %0d (fetches served %0d, returns %0d)", b, {high, low}, expected,
                       u_check.served[b], u_check.returns[b]));
    end
  endtask

  task automatic check_orphan_count(int expected);
    logic [7:0] count;
    snapshot(NODE_TOP);
    ring_read(NODE_TOP, REG_ORPHAN_COUNT, count);
    if (int'(count) != ((expected > 255) ? 255 : expected))
      fail($sformatf("ORPHAN_COUNT %0d, expected %0d", count, expected));
  endtask

  // A region holds 64 consecutive lines. Regions with equal number modulo 4
  // share sets, so four of them fill every way of those sets.
  function automatic logic [41:0] code_line(int region, int phase, int offset);
    return 42'((region + 1) << 12) + 42'(64 * (region % 4) + phase + offset);
  endfunction

  function automatic logic [41:0] bank_line(int region, int bank, int index);
    return code_line(region, bank, 4 * index);
  endfunction

  function automatic int new_region();
    cold_region += 4;
    return cold_region;
  endfunction

  // drain the cache: every fetch transferred has returned
  task automatic drain(int limit = 4000);
    int waited = 0;
    while ((!u_cores.scripts_done() || u_check.outstanding > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("cache did not drain within %0d cycles (%0d fetches outstanding)", limit, u_check.outstanding));
      u_check.report_outstanding();
    end
    wait_cycles(4);
  endtask

  // fetch a list of lines once, spread over the cores, and wait for them
  task automatic warm(logic [41:0] lines [$], int spacing = 1);
    foreach (lines[index])
      u_cores.push(index % PORTS, lines[index], 16, cycle + spacing * (index / PORTS));
    drain();
  endtask

  function automatic void add_region(ref logic [41:0] lines [$], input int region);
    for (int offset = 0; offset < 64; offset++)
      lines.push_back(code_line(region, 0, offset));
  endfunction

  // merge model in a phase that only hits
  task automatic model_start(int delay_limit, logic [3:0] banks = 4'hf, int cutoff0 = 16, int cutoff1 = 16,
                             int cutoff2 = 16, int cutoff3 = 16);
    u_merge.start(cutoff0, cutoff1, cutoff2, cutoff3, delay_limit, banks);
  endtask

  task automatic model_stop();
    int waited = 0;
    u_merge.stop();
    while (u_merge.busy() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("merge model still has fetches in flight after 2000 cycles");
    u_merge.finish();
  endtask

  // A second fetch two cycles after the first meets the hit entry at age 1.
  // It merges while CUTOFF is 2 or more. Otherwise it is rejected once and
  // its resend, five cycles later, finds the entry freed and allocates.
  task automatic probe_cutoff(int bank, logic [41:0] line, bit expect_open, string context_text);
    int start;
    int first;
    int second;
    int expected;
    start = cycle + 4;
    u_cores.push(4, line, 16, start);
    u_cores.push(5, line, 16, start + 2);
    drain();
    first = u_check.find_fetch(4, line, start);
    second = u_check.find_fetch(5, line, start);
    if (first < 0 || second < 0 || u_check.transfer_cycle(first) != start || u_check.transfer_cycle(second) != start + 2) begin
      fail($sformatf("%s: cut-off probe of bank %0d could not transfer at cycles %0d and %0d", context_text, bank, start, start + 2));
      return;
    end
    if (u_check.return_cycle(first) != start + HIT_LATENCY)
      fail($sformatf("%s: probe line %h of bank %0d returned at cycle %0d, expected %0d", context_text, line, bank,
                     u_check.return_cycle(first), start + HIT_LATENCY));
    expected = expect_open ? start + HIT_LATENCY : start + 2 + HIT_LATENCY + RESEND_ROUND;
    if (u_check.return_cycle(second) != expected)
      fail($sformatf("%s: bank %0d returned the fetch at age 1 at cycle %0d, expected %0d (%s)", context_text, bank,
                     u_check.return_cycle(second), expected, expect_open ? "merged" : "closed by the cut-off"));
  endtask

  // sustained hits: four cores lead through their own code, one line a
  // cycle, with the four leaders in four different banks in every cycle, and
  // each leader's partner fetches the same lines 0, 1 or 2 cycles later
  task automatic test_workload();
    logic [41:0] lines [$];
    logic [41:0] base [4];
    int lag [4];
    int length;
    int start;
    real rate;
    logic [7:0] value;
    lag[0] = 0;
    lag[1] = 1;
    lag[2] = 2;
    lag[3] = 0;
    length = 1500;
    min_returns = 4 * length;
    u_l2.configure(8, 40, 10, 70, 90);
    for (int leader = 0; leader < 4; leader++) begin
      base[leader] = code_line(leader, leader, 0);
      for (int offset = 0; offset < 64; offset++)
        lines.push_back(base[leader] + 42'(offset));
    end
    warm(lines);
    wait_cycles(10);

    model_start(0);
    start = cycle + 6;
    for (int leader = 0; leader < 4; leader++)
      for (int n = 0; n < length; n++) begin
        u_cores.push(2 * leader, base[leader] + 42'(n % 64), 16, (n == 0) ? start : 0);
        u_cores.push(2 * leader + 1, base[leader] + 42'(n % 64), 16, (n == 0) ? start + lag[leader] : 0);
      end
    count_from = start + HIT_LATENCY + 2;
    count_to = start + length + 5;
    drain();
    model_stop();

    // A partner with no lag takes part in the allocation, one with a lag merges.
    for (int b = 0; b < BANKS; b++) begin
      int allocating;
      int merging;
      allocating = 0;
      merging = 0;
      for (int leader = 0; leader < 4; leader++)
        for (int n = 0; n < length; n++)
          if ((leader + n) % 4 == b) begin
            allocating += (lag[leader] == 0) ? 2 : 1;
            merging += (lag[leader] == 0) ? 0 : 1;
          end
      if (u_merge.first_send_allocations[b] != allocating)
        fail($sformatf("bank %0d: %0d fetches allocated on their first send, the workload makes %0d", b,
                       u_merge.first_send_allocations[b], allocating));
      if (u_merge.merged[b] != merging)
        fail($sformatf("bank %0d: %0d merges into open entries seen, the workload makes %0d", b, u_merge.merged[b], merging));
      if (u_merge.latency_min[b] != u_merge.latency_max[b])
        fail($sformatf("bank %0d: hit latency ranges from %0d to %0d", b, u_merge.latency_min[b], u_merge.latency_max[b]));
      if (u_merge.latency_max[b] != u_merge.latency_max[0])
        fail($sformatf("hit latency of bank %0d is %0d, of bank 0 %0d", b, u_merge.latency_max[b], u_merge.latency_max[0]));
    end
    rate = (counted_cycles > 0) ? real'(counted_returns) / real'(counted_cycles) : 0.0;
    if (counted_returns != BANKS * counted_cycles)
      fail($sformatf("%0d returns in %0d cycles of the steady window, not one per bank and cycle", counted_returns, counted_cycles));
    $display("FIGURE line_reads_per_cycle %0.3f", rate);
    $display("FIGURE steady_from_ns %0.1f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.1f", steady_to_ns);
    for (int b = 0; b < BANKS; b++)
      $display("FIGURE hit_latency_bank%0d %0d", b, u_merge.latency_max[b]);

    check_merge_counts();
    check_orphan_count(0);
    for (int b = 0; b < BANKS; b++) begin
      ring_read(1 + b, REG_PARITY_COUNT, value);
      if (value != 0)
        fail($sformatf("bank %0d counted %0d parity errors in a run without injection", b, value));
    end
  endtask

  // Merges at every age under the cut-offs 0, 1, 2, 3 and 16. In each round
  // two cores fetch a cached line of each bank in one cycle and the other six
  // fetch it 1 to 6 cycles later, so the core at offset k meets the entry at
  // age k - 1. The roles move to the next core every round, and the wave slot
  // steps so that a core meets each role with each slot within 128 rounds: the
  // last phase, at a cut-off of 16, has every core merge at every age with
  // every slot in every bank. The model checks every decision, and the counts
  // show that every age met every cut-off.
  task automatic merge_ages();
    int cutoffs [6][BANKS];
    int offsets [PORTS];
    int round;
    cutoffs = '{'{0, 1, 2, 3}, '{1, 2, 3, 16}, '{2, 3, 16, 0}, '{3, 16, 0, 1}, '{16, 0, 1, 2}, '{16, 16, 16, 16}};
    offsets = '{0, 0, 1, 2, 3, 4, 5, 6};
    round = 0;
    for (int phase = 0; phase < 6; phase++) begin
      int merged_before [BANKS][3];
      int closed_before [BANKS][4];
      int fresh_before [BANKS];
      int rounds;
      int start;
      for (int b = 0; b < BANKS; b++)
        ring_write(1 + b, REG_CUTOFF, 8'(cutoffs[phase][b]));
      for (int b = 0; b < BANKS; b++)
        u_ring.wait_sync(1 + b);
      for (int b = 0; b < BANKS; b++) begin
        for (int age = 0; age < 3; age++)
          merged_before[b][age] = u_merge.merged_at_age[b][age];
        for (int age = 0; age < 4; age++)
          closed_before[b][age] = u_merge.closed_at_age[b][age];
        fresh_before[b] = u_merge.allocated_after_free[b];
      end

      model_start(400, 4'hf, cutoffs[phase][0], cutoffs[phase][1], cutoffs[phase][2], cutoffs[phase][3]);
      rounds = (phase < 5) ? PORTS : PORTS * SLOTS;
      start = cycle + 6;
      for (int step = 0; step < rounds; step++) begin
        int slot;
        slot = (round + round / PORTS) % SLOTS;
        for (int role = 0; role < PORTS; role++)
          for (int b = 0; b < BANKS; b++)
            u_cores.push((role + round) % PORTS, code_line(4 + round % 4, b, 4 * ((round / 4) % 16)), slot,
                         start + 20 * step + b + offsets[role]);
        round++;
      end
      drain();
      model_stop();

      for (int b = 0; b < BANKS; b++) begin
        int limit;
        limit = (cutoffs[phase][b] < 3) ? cutoffs[phase][b] : 3;
        for (int age = 0; age < 4; age++) begin
          bit merges;
          int count;
          merges = age < limit;
          count = merges ? u_merge.merged_at_age[b][age] - merged_before[b][age] : u_merge.closed_at_age[b][age] - closed_before[b][age];
          if (count == 0)
            fail($sformatf("bank %0d with CUTOFF %0d: no fetch %s at age %0d", b, cutoffs[phase][b],
                           merges ? "merged" : "was rejected by a closing entry", age));
        end
        if (u_merge.allocated_after_free[b] == fresh_before[b])
          fail($sformatf("bank %0d with CUTOFF %0d: no fetch allocated at age 4, just after its line's entry freed", b,
                         cutoffs[phase][b]));
      end
    end
    for (int b = 0; b < BANKS; b++)
      write_and_sync(1 + b, REG_CUTOFF, CUTOFF_RESET);
  endtask

  // Age 2 against CUTOFF 2 in every window entry that hits use. From an
  // empty window, cores 0 to 4 allocate a line each in five decisions in a
  // row, which takes entries 0 to 4 in turn, and each line is fetched again
  // three cycles after its first fetch, at age 2. The merge sweep allocates
  // into an empty window, so its fetches at age 2 meet entry 0 almost always.
  task automatic cutoff_every_entry();
    write_and_sync(1, REG_CUTOFF, 8'd2);
    for (int round = 0; round < 2; round++) begin
      int closed_before;
      int start;
      closed_before = u_merge.closed_at_age[0][2];
      model_start(400, 4'hf, 2);
      start = cycle + 6;
      for (int k = 0; k < 5; k++) begin
        logic [41:0] line;
        line = bank_line(4 + k % 4, 0, 5 * round + k);
        u_cores.push(k, line, 16, start + k);
        u_cores.push((k + 5) % PORTS, line, 16, start + k + 3);
      end
      drain();
      model_stop();
      if (u_merge.closed_at_age[0][2] - closed_before != 5)
        fail($sformatf("bank 0 with CUTOFF 2: %0d of 5 fetches at age 2 were rejected by their closing entry",
                       u_merge.closed_at_age[0][2] - closed_before));
    end
    write_and_sync(1, REG_CUTOFF, CUTOFF_RESET);
  endtask

  // Lost arbitrations of one fetch with two cores sending hits to one bank.
  // A fetch can lose while its core's count follows another of its slots,
  // so no bound follows from the rules. LOST_FOUND is the most that a random
  // search over two cores found.
  localparam int LOST_FOUND = 8;

  // The sequence that starves a fetch when rejections are counted by port.
  // Core 0 slot 0 fetch X loses its first send to core 1 and is then resent
  // every five cycles. One cycle before each resend is decided, core 0 sends
  // a new line from another slot, which allocates alone and leaves core 1
  // first in the round-robin, and a new line of core 1 meets the resend and
  // wins. Counted by port, the take of core 0's other slot clears its count
  // every round, so X never earns a reservation. Counted by slot, X holds the
  // reservation after its second loss, the other slot's new lines still
  // allocate while X is away, and X is taken at its third send. Each fetch
  // has a slot of its own, because a slot stays busy for nine cycles and a
  // round lasts five.
  task automatic slot_starvation();
    localparam int ROUNDS = 8;
    logic [41:0] target;
    int start;
    int id;
    int lost;
    target = bank_line(6, 0, 15);
    model_start(400, 4'b0001);
    start = cycle + 6;
    u_cores.push(0, bank_line(4, 0, 0), 1, start);
    u_cores.push(0, target, 0, start + 1);
    for (int round = 1; round < ROUNDS; round++)
      u_cores.push(0, bank_line(4, 0, round), 1 + round, start + RESEND_ROUND * round);
    for (int round = 0; round < ROUNDS; round++)
      u_cores.push(1, bank_line(5, 0, round), round, start + 1 + RESEND_ROUND * round);
    drain();
    model_stop();

    // the first two rounds go as planned: X loses while every other fetch
    // allocates on its first send
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 2; p++) begin
        int other;
        other = u_check.find_fetch(p, bank_line(4 + p, 0, round), start);
        if (u_check.transfer_cycle(other) != start + p + RESEND_ROUND * round
            || u_check.return_cycle(other) != u_check.transfer_cycle(other) + HIT_LATENCY)
          fail($sformatf("slot starvation: core %0d round %0d transferred at cycle %0d and returned at %0d, not at %0d and %0d",
                         p, round, u_check.transfer_cycle(other), u_check.return_cycle(other),
                         start + p + RESEND_ROUND * round, start + p + RESEND_ROUND * round + HIT_LATENCY));
      end
    id = u_check.find_fetch(0, target, start);
    if (id < 0 || u_check.transfer_cycle(id) != start + 1) begin
      fail($sformatf("slot starvation: core 0 slot 0 did not transfer at cycle %0d", start + 1));
      return;
    end
    lost = (u_check.return_cycle(id) - u_check.transfer_cycle(id) - HIT_LATENCY) / RESEND_ROUND;
    $display("FIGURE resend_rounds_slot_starvation %0d", lost);
    if (lost != 2)
      fail($sformatf("slot starvation: core 0 slot 0 lost %0d arbitrations while core 0's other slots allocated, not 2",
                     lost));
  endtask

  // The worst case that a random search of two cores sending hits to bank 0
  // found. Core 0 slot 3 fetch X transfers at offset 13 and loses six times
  // while core 0's count follows its slots 10 and 1. Slot 10 meets an entry
  // of its own line in its gather at its reserved resend, which closes the
  // reservation, so X also loses while nothing allocates. X's count then
  // reaches two, and X is taken under its reservation at its ninth send.
  task automatic worst_two_core_losses();
    // transfer offset, core, line and slot of every fetch
    int sends [$] = '{
      2, 0, 23, 1,   2, 1, 1, 7,   3, 0, 14, 8,   3, 1, 11, 10,
      5, 0, 12, 0,   7, 0, 5, 4,   8, 1, 15, 14,   9, 0, 9, 10,
      9, 1, 23, 3,   10, 1, 9, 2,   13, 0, 13, 3,   15, 0, 9, 7,
      18, 1, 16, 1,   20, 0, 3, 1,   20, 1, 6, 11,   22, 0, 22, 11,
      28, 1, 5, 1,   29, 0, 24, 7,   30, 1, 19, 10,   31, 0, 3, 12,
      33, 1, 4, 15,   38, 1, 6, 13,   45, 0, 17, 12,   48, 1, 10, 0};
    logic [41:0] lines [$];
    int t;
    int start;
    int id;
    int lost;
    for (int index = 0; index < 25; index++)
      lines.push_back(bank_line(4 + index / 16, 0, index % 16));
    model_start(400, 4'b0001);

    // Core 7 alone puts core 0 first. Core 1 then loses twice and holds a
    // reservation, so it is the last holder, and core 7 again puts core 0
    // first.
    t = cycle + 20;
    u_cores.push(7, lines[4], 0, t - 12);
    u_cores.push(0, lines[0], 0, t);
    u_cores.push(1, lines[1], 0, t);
    u_cores.push(2, lines[2], 0, t + 2);
    u_cores.push(0, lines[3], 1, t + 5);
    u_cores.push(7, lines[4], 0, t + 20);
    drain();
    wait_cycles(12);

    start = cycle + 2;
    u_merge.clear_lost();
    for (int n = 0; n < sends.size(); n += 4)
      u_cores.push(sends[n + 1], lines[sends[n + 2]], sends[n + 3], start + sends[n]);
    drain();
    model_stop();

    for (int n = 0; n < sends.size(); n += 4) begin
      id = u_check.find_fetch(sends[n + 1], lines[sends[n + 2]], start + sends[n]);
      if (id < 0 || u_check.transfer_cycle(id) != start + sends[n])
        fail($sformatf("two-core sequence: core %0d slot %0d did not transfer at offset %0d", sends[n + 1], sends[n + 3],
                       sends[n]));
    end
    id = u_check.find_fetch(0, lines[13], start + 13);
    lost = (u_check.return_cycle(id) - u_check.transfer_cycle(id) - HIT_LATENCY) / RESEND_ROUND;
    $display("FIGURE lost_two_cores %0d", u_merge.lost_max);
    if (lost != LOST_FOUND || u_merge.lost_max != LOST_FOUND || u_merge.lost_max_port != 0 || u_merge.lost_max_slot != 3)
      fail($sformatf("two-core sequence: core 0 slot 3 was rejected %0d times and core %0d slot %0d lost most, %0d times, not %0d",
                     lost, u_merge.lost_max_port, u_merge.lost_max_slot, u_merge.lost_max, LOST_FOUND));
  endtask

  // same-bank contention
  task automatic test_contention();
    logic [41:0] lines [$];
    int start;
    int random_delay;
    int single_delay;
    int core2_delay;
    min_returns = 1500;
    u_l2.configure(8, 30, 6, 80, 100);
    for (int region = 4; region < 8; region++)
      add_region(lines, region);
    warm(lines);
    wait_cycles(10);
    merge_ages();
    cutoff_every_entry();
    slot_starvation();
    worst_two_core_losses();

    // Cores 0 and 1 loop over cached code one line a cycle and so need bank
    // 0 every fourth cycle; core 2 asks bank 0 for other lines. With three
    // cores on the bank, a fetch loses the arbitration at most twice and
    // then waits behind at most two reservations, so it is taken by its
    // fifth send: at most 20 cycles late.
    // Core 2 is ahead of core 0 in the round-robin whichever of cores 0 and
    // 1 allocated last, so it is rejected only when it meets core 1 in core
    // 1's own cycle. A reservation still ends at its slot's next send, since
    // with hits an entry is free for it there. Core 2's sends step through
    // all four cycles of the pattern, because a random offset can miss that
    // cycle in every round.
    void'(u_merge.take_port_delay_max(2));
    for (int round = 0; round < 3; round++) begin
      model_start(200);
      u_merge.limit_port(2, 4 * RESEND_ROUND);
      start = cycle + 6;
      for (int n = 0; n < 200; n++) begin
        u_cores.push(0, code_line(4, 0, n % 64), 16, (n == 0) ? start : 0);
        u_cores.push(1, code_line(5, 0, (n + 16 * round) % 64), 16, (n == 0) ? start + round : 0);
      end
      for (int index = 0; index < 8; index++)
        u_cores.push(2, code_line(6, 0, 4 * ((index + 8 * round) % 16)), 16, start + 3 + 24 * index + (index + round) % 4);
      drain();
      model_stop();
    end
    core2_delay = u_merge.take_port_delay_max(2);
    $display("FIGURE resend_delay_core2 %0d", core2_delay);
    void'(u_merge.take_delay_max());
    if (core2_delay == 0)
      fail("core 2 was never rejected by bank 0, so the contention case did not occur");

    // Random contention, biased to bank 0, with pairs of cores on one line.
    // A core may have several fetches waiting in one bank here. Its count
    // follows one slot until that slot is taken, and the others can lose
    // meanwhile, so no per-fetch bound follows from the rules. The limit
    // only catches starvation.
    u_cores.set_pool(lines, 1, 30, 0, 60);
    model_start(200);
    for (int p = 0; p < PORTS; p++)
      u_cores.set_random(p, 90);
    wait_cycles(800);
    u_cores.set_all_idle();
    drain();
    model_stop();
    random_delay = u_merge.take_delay_max();

    // Every core keeps one fetch at a time in bank 0, so the bound of the
    // reservation rule holds for each: two lost arbitrations and seven
    // reservations ahead, each ending at its slot's next send, 45 cycles.
    lines.delete();
    for (int region = 4; region < 8; region++)
      for (int index = 0; index < 16; index++)
        lines.push_back(bank_line(region, 0, index));
    u_cores.set_pool(lines, 1);
    model_start(RESEND_ROUND * (2 + PORTS - 1));
    for (int p = 0; p < PORTS; p++)
      u_cores.set_random(p, 100, 0, 1);
    wait_cycles(600);
    u_cores.set_all_idle();
    drain();
    model_stop();
    single_delay = u_merge.take_delay_max();

    $display("FIGURE resend_delay_single %0d", single_delay);
    $display("FIGURE resend_delay_max %0d", (random_delay > single_delay) ? random_delay : single_delay);
    $display("contention: %0d allocations, %0d rejections, %0d reservations, %0d rejections under another core's reservation, %0d after a resend",
             u_merge.allocations, u_merge.rejections, u_merge.reservations, u_merge.reserved_rejections, u_merge.resent_allocations);
    if (u_merge.reservations == 0)
      fail("no reservation was made, so the reservation rule was not exercised");
    for (int b = 0; b < BANKS; b++)
      if (u_merge.first_send_allocations[b] == 0)
        fail($sformatf("bank %0d saw no first-send allocation under contention", b));
    check_merge_counts();
  endtask

  // A fetch transferred from a core at or after a cycle must transfer and
  // return at the given edges.
  task automatic expect_fetch(string context_text, string name, int port, logic [41:0] line, int from_cycle, int transfer,
                              int returned);
    int id;
    id = u_check.find_fetch(port, line, from_cycle);
    if (id < 0 || u_check.transfer_cycle(id) != transfer) begin
      fail($sformatf("%s: %s of core %0d did not transfer at cycle %0d", context_text, name, port, transfer));
      return;
    end
    if (u_check.return_cycle(id) != returned)
      fail($sformatf("%s: %s of core %0d (line %h, transferred at %s) returned at %s, expected %s", context_text, name, port,
                     line, edge_text(transfer - from_cycle), edge_text(u_check.return_cycle(id) - from_cycle),
                     edge_text(returned - from_cycle)));
  endtask

  function automatic string edge_text(int offset);
    return (offset < 0) ? $sformatf("t0 - %0d", -offset) : $sformatf("t0 + %0d", offset);
  endfunction

  // Reservations against the window, from a fresh core reset. Bank 0 holds
  // 28 cached lines in sets 0 to 27, each fetched once by core 7 alone, so
  // that no fetch meets another in bank 0 and nothing is counted. Lines that
  // miss use sets 32 and up, away from the cached ones.
  task automatic test_reserve_idle();
    logic [41:0] cached [$];
    logic [41:0] missing [$];
    int region;
    int miss_latency;
    min_returns = 60;
    u_cores.set_all_idle();
    drain();
    core_reset_pulse();
    wait_ready(200, "reservation test after rst_n");
    u_l2.configure(6, 12, 0, 100, 100);
    region = new_region();
    for (int index = 0; index < 28; index++)
      cached.push_back(bank_line(region, 0, index));
    for (int index = 0; index < 8; index++)
      missing.push_back(bank_line(region, 0, 32 + index));
    foreach (cached[index])
      fetch_one(7, cached[index]);

    reserve_while_absent(cached);
    closing_counts(cached);
    closed_by_closing_entry(cached);
    fill_hold_edges(cached, missing, miss_latency);
    closed_reservation(cached, missing[2], miss_latency);
    missing = missing[3:7];
    reserve_near_full(cached, missing);
    if (u_l2.requests_for(cached[0]) != 1 || u_l2.requests_for(cached[27]) != 1)
      fail("reservation test: a cached line of bank 0 was requested from the L2 again");
    check_merge_counts();
  endtask

  // The reserved fetch is away for its resend, so other cores allocate.
  // Core 1 slot 0 fetch B loses to core 0 at t0 + 3 and t0 + 8 and holds the
  // reservation from t0 + 10. F, G and H need entries at t0 + 10, 11 and 12,
  // while B waits for its resend, so they allocate on their first sends and
  // return at the fixed latency, and B still allocates at its resend at
  // t0 + 13.
  task automatic reserve_while_absent(logic [41:0] cached [$]);
    string text;
    int t0;
    int reservations;
    text = "reservation in force with its fetch absent";
    reservations = u_merge.reservations;
    model_start(400, 4'b0001);
    t0 = cycle + 20;

    // a lone allocation of core 7 puts core 0 first
    u_cores.push(7, cached[0], 3, t0 - 12);
    u_cores.push(0, cached[1], 0, t0);
    u_cores.push(1, cached[2], 0, t0);
    u_cores.push(2, cached[3], 0, t0 + 2);
    u_cores.push(0, cached[4], 1, t0 + 5);
    u_cores.push(2, cached[5], 1, t0 + 7);
    u_cores.push(3, cached[6], 0, t0 + 8);
    u_cores.push(4, cached[7], 0, t0 + 9);
    drain();
    model_stop();

    expect_fetch(text, "A", 0, cached[1], t0, t0, t0 + 9);
    expect_fetch(text, "B", 1, cached[2], t0, t0, t0 + 19);
    expect_fetch(text, "C", 2, cached[3], t0, t0 + 2, t0 + 11);
    expect_fetch(text, "E", 0, cached[4], t0, t0 + 5, t0 + 14);
    expect_fetch(text, "F", 2, cached[5], t0, t0 + 7, t0 + 16);
    expect_fetch(text, "G", 3, cached[6], t0, t0 + 8, t0 + 17);
    expect_fetch(text, "H", 4, cached[7], t0, t0 + 9, t0 + 18);
    if (u_merge.reservations - reservations != 1)
      fail($sformatf("%s: %0d slots reached two rejections, expected core 1 slot 0 alone", text,
                     u_merge.reservations - reservations));
  endtask

  // A rejection by a closing entry counts like a lost arbitration. Core 6
  // meets the entry of line X in its gather at d + 4 and then loses to core 0
  // at d + 9, so it holds the reservation from d + 11. At its resend at
  // d + 14 it allocates alone, and the new line of core 1, which comes first
  // in the round-robin, is rejected.
  task automatic closing_counts(logic [41:0] cached [$]);
    string text;
    int t0;
    text = "closing entry counted";
    model_start(400, 4'b0001);
    t0 = cycle + 20;
    u_cores.push(7, cached[0], 3, t0 - 12);
    u_cores.push(5, cached[1], 0, t0);
    u_cores.push(6, cached[1], 0, t0 + 4);
    u_cores.push(7, cached[2], 4, t0 + 7);
    u_cores.push(0, cached[3], 0, t0 + 9);
    u_cores.push(1, cached[4], 0, t0 + 14);
    drain();
    model_stop();

    expect_fetch(text, "X", 5, cached[1], t0, t0, t0 + 9);
    expect_fetch(text, "X", 6, cached[1], t0, t0 + 4, t0 + 23);
    expect_fetch(text, "lone line", 7, cached[2], t0, t0 + 7, t0 + 16);
    expect_fetch(text, "winner at d + 9", 0, cached[3], t0, t0 + 9, t0 + 18);
    expect_fetch(text, "line at d + 14", 1, cached[4], t0, t0 + 14, t0 + 28);
  endtask

  // A reservation closed by a closing entry. B of core 1 holds the
  // reservation from d0 + 7 as above. Core 3 fetches B's line at d0 + 6,
  // before the reservation is in force, so at B's resend at d0 + 10 that
  // entry is in its gather and B is rejected. The reservation closes, and a
  // new line of core 4 at d0 + 11 is rejected although B is away. B
  // allocates at d0 + 15, once the entry has freed.
  task automatic closed_by_closing_entry(logic [41:0] cached [$]);
    string text;
    int t0;
    text = "reservation closed by a closing entry";
    model_start(400, 4'b0001);
    t0 = cycle + 20;
    u_cores.push(7, cached[0], 3, t0 - 12);
    u_cores.push(0, cached[1], 0, t0);
    u_cores.push(1, cached[2], 0, t0);
    u_cores.push(2, cached[3], 0, t0 + 2);
    u_cores.push(0, cached[4], 1, t0 + 5);
    u_cores.push(3, cached[2], 0, t0 + 6);
    u_cores.push(4, cached[5], 0, t0 + 11);
    drain();
    model_stop();

    expect_fetch(text, "A", 0, cached[1], t0, t0, t0 + 9);
    expect_fetch(text, "C", 2, cached[3], t0, t0 + 2, t0 + 11);
    expect_fetch(text, "E", 0, cached[4], t0, t0 + 5, t0 + 14);
    expect_fetch(text, "B's line", 3, cached[2], t0, t0 + 6, t0 + 15);
    expect_fetch(text, "B", 1, cached[2], t0, t0, t0 + 24);
    expect_fetch(text, "line of core 4 at d0 + 11", 4, cached[5], t0, t0 + 11, t0 + 25);
  endtask

  // Edges at which a fill holds allocation, seen from the ports. A lone miss
  // of core 7 gives the miss latency, which is fixed with a fixed L2 latency
  // and nothing else in flight. With a second miss returning at R, lone hits
  // of cores 0 to 3 are decided at R - 7 to R - 4. The fill holds the
  // decisions at R - 6 and R - 5, so those two are rejected once.
  task automatic fill_hold_edges(logic [41:0] cached [$], logic [41:0] missing [$], output int miss_latency);
    string text;
    int start;
    int id;
    int ret;
    text = "fill hold";
    for (int index = 0; index < 2; index++)
      u_l2.set_line_latency(missing[index], 20);
    start = cycle + 6;
    u_cores.push(7, missing[0], 2, start);
    drain();
    id = u_check.find_fetch(7, missing[0], start);
    miss_latency = u_check.return_cycle(id) - start;
    if (id < 0 || u_check.transfer_cycle(id) != start || miss_latency < 16) begin
      fail($sformatf("%s: the lone miss transferred at cycle %0d and returned after %0d cycles", text,
                     u_check.transfer_cycle(id), miss_latency));
      miss_latency = 40;
    end
    $display("reservation test: a lone miss returns %0d cycles after its transfer", miss_latency);

    start = cycle + 6;
    ret = start + miss_latency;
    u_cores.push(7, missing[1], 2, start);
    for (int q = 0; q < 4; q++)
      u_cores.push(q, cached[8 + q], 0, ret - 10 + q);
    drain();
    expect_fetch(text, "miss", 7, missing[1], start, start, ret);
    expect_fetch(text, "hit decided at R - 7", 0, cached[8], start, ret - 10, ret - 1);
    expect_fetch(text, "hit decided at R - 6", 1, cached[9], start, ret - 9, ret + 5);
    expect_fetch(text, "hit decided at R - 5", 2, cached[10], start, ret - 8, ret + 6);
    expect_fetch(text, "hit decided at R - 4", 3, cached[11], start, ret - 7, ret + 2);
  endtask

  // A closed reservation. B of core 1 holds the reservation from d0 + 7 as
  // above (d0 = t0 + 3), and its resend at d0 + 10 meets a fill that holds
  // allocation, so the reservation closes. New lines of cores 3 and 4 at
  // d0 + 11 and d0 + 13 are rejected although B is away, and a new line of
  // core 6 at B's next resend, d0 + 15, loses to B. A core 7 miss whose fill
  // holds d0 + 9 and d0 + 10 also makes core 0 first at t0.
  task automatic closed_reservation(logic [41:0] cached [$], logic [41:0] missing, int miss_latency);
    string text;
    int t0;
    text = "closed reservation";
    u_l2.set_line_latency(missing, 20);
    t0 = cycle + miss_latency + 10;
    u_cores.push(7, missing, 2, t0 + 18 - miss_latency);
    u_cores.push(0, cached[12], 0, t0);
    u_cores.push(1, cached[13], 0, t0);
    u_cores.push(2, cached[14], 0, t0 + 2);
    u_cores.push(0, cached[15], 1, t0 + 5);
    u_cores.push(3, cached[16], 0, t0 + 11);
    u_cores.push(4, cached[17], 0, t0 + 13);
    u_cores.push(6, cached[18], 0, t0 + 15);
    drain();

    expect_fetch(text, "miss", 7, missing, t0 - miss_latency, t0 + 18 - miss_latency, t0 + 18);
    expect_fetch(text, "A", 0, cached[12], t0, t0, t0 + 9);
    expect_fetch(text, "C", 2, cached[14], t0, t0 + 2, t0 + 11);
    expect_fetch(text, "E", 0, cached[15], t0, t0 + 5, t0 + 14);
    expect_fetch(text, "B", 1, cached[13], t0, t0, t0 + 24);
    expect_fetch(text, "line of core 3 at d0 + 11", 3, cached[16], t0, t0 + 11, t0 + 25);
    expect_fetch(text, "line of core 4 at d0 + 13", 4, cached[17], t0, t0 + 13, t0 + 27);
    expect_fetch(text, "line of core 6 at d0 + 15", 6, cached[18], t0, t0 + 15, t0 + 29);
  endtask

  // One entry stays free for the reserved fetch. Five misses of core 7 with
  // a long L2 latency hold five of the eight entries. B of core 1 holds the
  // reservation from d0 + 7 as above, with its resend at d0 + 10. At d0 + 7
  // two entries are free and the line of core 3 allocates. At d0 + 8 that
  // entry, allocated at the decision before, leaves one free, and at d0 + 9
  // the entry of E is in its gather and still counts, so the lines of cores
  // 4 and 5 are rejected. B then allocates, and the resends of cores 4 and 5
  // allocate with no reservation in force, the second one into the last
  // free entry.
  task automatic reserve_near_full(logic [41:0] cached [$], logic [41:0] missing [$]);
    string text;
    int t0;
    text = "reservation with the window nearly full";
    t0 = cycle + 20;
    foreach (missing[index]) begin
      u_l2.set_line_latency(missing[index], 300);
      u_cores.push(7, missing[index], 4 + index, t0 - 12 + index);
    end
    u_cores.push(0, cached[19], 0, t0);
    u_cores.push(1, cached[20], 0, t0);
    u_cores.push(2, cached[21], 0, t0 + 2);
    u_cores.push(0, cached[22], 1, t0 + 5);
    u_cores.push(3, cached[23], 0, t0 + 7);
    u_cores.push(4, cached[24], 0, t0 + 8);
    u_cores.push(5, cached[25], 0, t0 + 9);
    drain();
    u_l2.clear_line_latency();

    foreach (missing[index]) begin
      int id;
      id = u_check.find_fetch(7, missing[index], t0 - 12);
      if (id < 0 || u_check.transfer_cycle(id) != t0 - 12 + index || u_check.return_cycle(id) < t0 + 40)
        fail($sformatf("%s: miss %0d of core 7 did not transfer at %s or returned before t0 + 40", text, index,
                       edge_text(index - 12)));
    end
    expect_fetch(text, "A", 0, cached[19], t0, t0, t0 + 9);
    expect_fetch(text, "C", 2, cached[21], t0, t0 + 2, t0 + 11);
    expect_fetch(text, "E", 0, cached[22], t0, t0 + 5, t0 + 14);
    expect_fetch(text, "B", 1, cached[20], t0, t0, t0 + 19);
    expect_fetch(text, "line of core 3 at d0 + 7, two entries free", 3, cached[23], t0, t0 + 7, t0 + 16);
    expect_fetch(text, "line of core 4 at d0 + 8, one entry free", 4, cached[24], t0, t0 + 8, t0 + 22);
    expect_fetch(text, "line of core 5 at d0 + 9, one entry free", 5, cached[25], t0, t0 + 9, t0 + 23);
  endtask

  // Every core presents a fetch in every cycle in which its fetch_ready is
  // high, or in about half of them, to a random bank and one of 24 cached
  // lines there, from a random free wave slot.
  task automatic full_rate_phase(logic [41:0] lines [$], int percent, string name, output real line_rate);
    int start;
    int transfers;
    int length;
    real fetch_rate;
    length = 4000;
    model_start(400);
    u_merge.clear_lost();
    u_cores.set_pool(lines, 0);
    start = cycle + 2;
    count_from = start + HIT_LATENCY + 1;
    count_to = start + length;
    counted_returns = 0;
    counted_cycles = 0;
    while (cycle < start)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      u_cores.set_random(p, percent, 0, 0, 1);
    transfers = u_cores.transfers_total();
    while (cycle < count_to)
      @(posedge clk);
    transfers = u_cores.transfers_total() - transfers;
    u_cores.set_all_idle();
    drain();
    model_stop();
    line_rate = real'(counted_returns) / real'(counted_cycles);
    fetch_rate = real'(transfers) / real'(length);
    $display("FIGURE %s_lines_per_cycle %0.3f", name, line_rate);
    $display("FIGURE %s_fetches_per_cycle %0.3f", name, fetch_rate);
    $display("FIGURE %s_lost_max %0d", name, u_merge.lost_max);
    $display("%s: %0d line reads in %0d cycles, %0d fetches in %0d cycles", name, counted_returns, counted_cycles, transfers,
             length);
    $display("%s: most lost arbitrations %0d, core %0d slot %0d transferred at cycle %0d", name, u_merge.lost_max,
             u_merge.lost_max_port, u_merge.lost_max_slot, u_merge.lost_max_transfer);
  endtask

  task automatic test_full_rate();
    logic [41:0] lines [$];
    int region;
    real full;
    real half;
    min_returns = 10000;
    u_l2.configure(6, 20, 4, 100, 100);
    region = new_region();
    for (int b = 0; b < BANKS; b++)
      for (int index = 0; index < 24; index++)
        lines.push_back(bank_line(region, b, index));
    warm(lines);
    wait_cycles(10);
    full_rate_phase(lines, 100, "full_rate", full);
    full_rate_phase(lines, 50, "half_rate", half);
    if (full < 3.0)
      fail($sformatf("%0.3f line reads per cycle with every core fetching at full rate, under 3.0", full));
    expect_all_requested(lines, 1, "full rate");
    check_merge_counts();
  endtask

  // misses, fills out of order, L2 backpressure, orphan fills
  task automatic test_misses();
    logic [41:0] pool [$];
    min_returns = 1500;
    u_l2.configure(5, 80, 12, 60, 85);
    // five regions share one quarter of the sets, so lines are evicted
    for (int region = 8; region <= 24; region += 4)
      add_region(pool, region);
    u_cores.set_pool(pool, 0);
    for (int p = 0; p < PORTS; p++)
      u_cores.set_random(p, 45, 20);
    u_l2.send_orphans(12);
    wait_cycles(2500);
    u_cores.set_all_idle();
    drain();

    slot_still_waiting();
    check_merge_counts();
    if (u_l2.orphans_to_send != 0)
      fail($sformatf("%0d orphan beats could not be sent", u_l2.orphans_to_send));
    check_orphan_count(u_l2.orphans_taken);
    beats_before_request();
    // the count saturates
    u_l2.send_orphans(250, 100);
    while (u_l2.orphans_to_send > 0)
      @(posedge clk);
    wait_cycles(4);
    check_orphan_count(u_l2.orphans_taken);
    if (u_l2.requests < 300)
      fail($sformatf("only %0d L2 requests, the run needs misses", u_l2.requests));
    replacement_order();
  endtask

  // An id is outstanding only once its request has transferred. Three beats
  // on the id that the request port presents, sent while the L2 holds the
  // request off, are dropped and counted, and the request's own two beats
  // then fill the line.
  task automatic beats_before_request();
    logic [41:0] line;
    int taken_before;
    int ready_percent;
    int waited;
    int start;
    int id;
    u_cores.set_all_idle();
    drain();
    line = bank_line(new_region(), 2, 0);
    start = cycle;
    taken_before = u_l2.orphans_taken;
    ready_percent = u_l2.ready_percent;
    u_l2.ready_percent = 0;
    u_l2.send_early(3);
    u_cores.push(4, line);
    waited = 0;
    while (u_l2.early_to_send > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    u_l2.ready_percent = ready_percent;
    drain();
    id = u_check.find_fetch(4, line, start);
    if (u_l2.early_to_send > 0 || u_l2.orphans_taken != taken_before + 3)
      fail($sformatf("only %0d of 3 beats were sent on the id of a request still on the port", u_l2.orphans_taken - taken_before));
    if (u_l2.requests_for(line) != 1 || id < 0 || u_check.return_cycle(id) < 0)
      fail($sformatf("line %h, whose id met beats before its request transferred, was requested %0d times and %s", line,
                     u_l2.requests_for(line), (id >= 0 && u_check.return_cycle(id) >= 0) ? "returned" : "did not return"));
    check_orphan_count(u_l2.orphans_taken);
  endtask

  // Line of a replacement step: a tag of its own in every set of every bank
  function automatic logic [41:0] replacement_line(int step, int set, int bank);
    return {1'b1, 33'(step), 6'(set), 2'(bank)};
  endfunction

  // Replacement order in every set of every bank. After invalidate-all, four
  // new lines fill the four invalid ways and all stay. Five more lines then
  // replace the ways in round-robin order, so the fifth replaces the first of
  // them and the other four stay, whatever the set's pointer was.
  task automatic replacement_order();
    logic [41:0] first_four [$];
    u_l2.configure(3, 12, 3, 100, 100);
    for (int b = 0; b < BANKS; b++)
      invalidate(b);

    for (int step = 0; step < 9; step++) begin
      logic [41:0] lines [$];
      lines = replacement_step(step);
      warm(lines);
      expect_all_requested(lines, 1, $sformatf("replacement step %0d", step));
      if (step < 4)
        foreach (lines[index])
          first_four.push_back(lines[index]);
      if (step == 3) begin
        warm(first_four);
        expect_all_requested(first_four, 1, "four lines in the invalid ways of a set");
      end
    end
    for (int step = 5; step < 9; step++) begin
      logic [41:0] lines [$];
      lines = replacement_step(step);
      warm(lines);
      expect_all_requested(lines, 1, $sformatf("line of step %0d after five replacements", step));
    end
    first_four = replacement_step(4);
    warm(first_four);
    expect_all_requested(first_four, 2, "first replacing line after four more replacements");
  endtask

  function automatic lines_t replacement_step(int step);
    lines_t lines;
    for (int set = 0; set < 64; set++)
      for (int b = 0; b < BANKS; b++)
        lines.push_back(replacement_line(step, set, b));
    return lines;
  endfunction

  // Each line requested from the L2 exactly count times so far. Only the
  // first few faults are shown.
  task automatic expect_all_requested(logic [41:0] lines [$], int count, string context_text);
    int shown = 0;
    foreach (lines[index])
      if (u_l2.requests_for(lines[index]) != count) begin
        if (shown < 4)
          fail($sformatf("%s: bank %0d set %0d line %h was requested from the L2 %0d times, expected %0d", context_text,
                         bank_of(lines[index]), int'(lines[index][7:2]), lines[index], u_l2.requests_for(lines[index]), count));
        else
          errors++;
        shown++;
      end
  endtask

  // A wave slot fetches while it still waits on a miss: the same bank
  // rejects it until the miss returns, another bank serves it at once.
  task automatic slot_still_waiting();
    logic [41:0] missing;
    logic [41:0] cached;
    logic [41:0] other;
    logic [41:0] lines [$];
    int start;
    int low_before;
    int ids [3];
    missing = bank_line(new_region(), 0, 0);
    cached = bank_line(8, 0, 1);
    other = bank_line(8, 1, 1);
    lines.push_back(cached);
    lines.push_back(other);
    warm(lines);
    u_l2.set_line_latency(missing, 150);
    start = cycle + 4;
    low_before = ready_low[3];
    u_cores.push(3, missing, 5, start);
    u_cores.push(3, cached, 5, start + 2);
    u_cores.push(3, other, 5, start + 4);
    drain();
    ids[0] = u_check.find_fetch(3, missing, start);
    ids[1] = u_check.find_fetch(3, cached, start);
    ids[2] = u_check.find_fetch(3, other, start);
    if (ids[0] < 0 || ids[1] < 0 || ids[2] < 0) begin
      fail("slot test: a fetch of core 3 did not transfer");
      return;
    end
    if (u_check.return_cycle(ids[1]) <= u_check.return_cycle(ids[0]))
      fail($sformatf("slot test: core 3 slot 5 was served in bank 0 at cycle %0d before its earlier miss returned at %0d",
                     u_check.return_cycle(ids[1]), u_check.return_cycle(ids[0])));
    if (u_check.return_cycle(ids[1]) > u_check.return_cycle(ids[0]) + 14)
      fail($sformatf("slot test: core 3 slot 5 returned in bank 0 at cycle %0d, over 14 cycles after the miss at %0d",
                     u_check.return_cycle(ids[1]), u_check.return_cycle(ids[0])));
    if (u_check.return_cycle(ids[2]) != u_check.transfer_cycle(ids[2]) + HIT_LATENCY)
      fail($sformatf("slot test: core 3 slot 5 in bank 1 returned at cycle %0d, transferred at %0d",
                     u_check.return_cycle(ids[2]), u_check.transfer_cycle(ids[2])));
    if (ready_low[3] - low_before < (u_check.return_cycle(ids[0]) - u_check.transfer_cycle(ids[1])) / RESEND_ROUND - 3)
      fail($sformatf("slot test: only %0d rejections of core 3 while its slot waited %0d cycles", ready_low[3] - low_before,
                     u_check.return_cycle(ids[0]) - u_check.transfer_cycle(ids[1])));
    u_l2.clear_line_latency();
  endtask

  // many waves on one line that misses for a long time
  task automatic test_long_miss();
    logic [41:0] lines [$];
    logic [41:0] missing;
    logic [41:0] bank0_pool [$];
    int start;
    int low_before [PORTS];
    int waves;
    int first_return;
    min_returns = 1000;
    u_l2.configure(6, 30, 8, 50, 100);
    for (int b = 0; b < BANKS; b++)
      for (int index = 0; index < 16; index++)
        lines.push_back(bank_line(8, b, index));
    for (int index = 0; index < 16; index++)
      bank0_pool.push_back(bank_line(8, 0, index));
    warm(lines);

    // A short cut-off closes hit entries early but must not close a miss.
    write_and_sync(1, REG_CUTOFF, 8'd4);
    missing = bank_line(new_region(), 0, 0);
    u_l2.set_line_latency(missing, 400);
    model_start(0, 4'b1110);
    start = cycle + 6;
    low_before[1] = ready_low[1];
    u_cores.push(1, missing, 16, start);
    waves = 0;
    for (int n = 0; n < 300; n++)
      for (int q = 1; q < 6; q += 2) begin
        int bank;
        bank = (q + 1) / 2;
        if (n % 40 == 20 + q && (q != 1 || n < 200)) begin
          u_cores.push(q, missing);
          waves++;
        end else begin
          u_cores.push(q, bank_line(8, bank, n % 16), 16, (n == 0) ? start + 1 : 0);
        end
      end
    // the miss has its entry before the first wave, and hits from two other
    // cores keep bank 0 busy meanwhile
    while (cycle < start + 12)
      @(posedge clk);
    if (ready_low[1] != low_before[1] || u_check.find_fetch(1, missing, start) < 0)
      fail("the first fetch of the missing line did not allocate on its first send in an idle bank");
    for (int p = 0; p < PORTS; p++)
      low_before[p] = ready_low[p];
    u_cores.set_pool(bank0_pool, 0);
    u_cores.set_random(0, 50);
    u_cores.set_random(2, 50);
    while (!u_cores.script_done(1) || !u_cores.script_done(3) || !u_cores.script_done(5))
      @(posedge clk);
    u_cores.set_all_idle();
    for (int q = 1; q < 6; q += 2)
      if (ready_low[q] != low_before[q])
        fail($sformatf("core %0d was rejected %0d times while its waves merged into a miss", q, ready_low[q] - low_before[q]));
    model_stop();
    drain(1500);

    first_return = u_check.return_cycle(u_check.find_fetch(1, missing, start));
    for (int id = 0; id < u_check.fetches; id++)
      if (u_check.fetch_line[id] == missing && u_check.fetch_return[id] != first_return)
        fail($sformatf("wave of core %0d (transferred at %0d, %0d cycles after the miss) returned at %0d, the line at %0d",
                       u_check.fetch_port[id], u_check.fetch_transfer[id], u_check.fetch_transfer[id] - start,
                       u_check.fetch_return[id], first_return));
    if (waves < 15)
      fail($sformatf("only %0d waves were sent", waves));
    if (u_l2.requests_for(missing) != 1)
      fail($sformatf("the missing line was requested %0d times, the waves did not all merge", u_l2.requests_for(missing)));
    for (int b = 1; b < BANKS; b++)
      if (u_merge.first_send_allocations[b] < 200)
        fail($sformatf("bank %0d served only %0d first-send hits during the miss", b, u_merge.first_send_allocations[b]));
    u_l2.clear_line_latency();
    write_and_sync(1, REG_CUTOFF, CUTOFF_RESET);
    window_depth();
    check_merge_counts();
  endtask

  // Lines that wait on the L2 fill the window. In every bank as many new lines
  // as the window has entries allocate on their first sends, one a cycle, and
  // one more is rejected until the first of them has returned and freed its
  // entry. The window depth is the bank's WINDOW_DEPTH, which the ports do not
  // show, so the package holds a copy.
  task automatic window_depth();
    logic [41:0] lines [BANKS][$];
    int low_before [PORTS];
    int low_after [PORTS];
    int start;
    u_cores.set_all_idle();
    drain();
    for (int b = 0; b < BANKS; b++) begin
      int region;
      region = new_region();
      for (int index = 0; index <= WINDOW_DEPTH; index++) begin
        lines[b].push_back(bank_line(region, b, index));
        u_l2.set_line_latency(lines[b][index], 300);
      end
    end
    start = cycle + 4;
    for (int index = 0; index <= WINDOW_DEPTH; index++)
      for (int b = 0; b < BANKS; b++)
        u_cores.push(2 * b + index % 2, lines[b][index], 16, start + index);

    // rejections of the lines that fit show five cycles after their transfers
    for (int p = 0; p < PORTS; p++)
      low_before[p] = ready_low[p];
    while (cycle < start + WINDOW_DEPTH + 5) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    for (int p = 0; p < PORTS; p++)
      low_after[p] = ready_low[p];
    drain(3000);

    for (int b = 0; b < BANKS; b++) begin
      int first_return;
      int last;
      first_return = 1 << 30;
      for (int index = 0; index < WINDOW_DEPTH; index++) begin
        int id;
        id = u_check.find_fetch(2 * b + index % 2, lines[b][index], start);
        if (id < 0 || u_check.transfer_cycle(id) != start + index)
          fail($sformatf("bank %0d: line %0d of the window test did not transfer at cycle %0d", b, index, start + index));
        else if (u_check.return_cycle(id) < first_return)
          first_return = u_check.return_cycle(id);
      end
      for (int q = 2 * b; q < 2 * b + 2; q++)
        if (low_after[q] != low_before[q])
          fail($sformatf("bank %0d: core %0d was rejected %0d times while the bank's %0d entries filled", b, q,
                         low_after[q] - low_before[q], WINDOW_DEPTH));
      last = u_check.find_fetch(2 * b, lines[b][WINDOW_DEPTH], start);
      if (u_check.return_cycle(last) <= first_return)
        fail($sformatf("bank %0d: line %0d returned at cycle %0d, not after the first of the %0d lines before it (cycle %0d)",
                       b, WINDOW_DEPTH + 1, u_check.return_cycle(last), WINDOW_DEPTH, first_return));
      if (ready_low[2 * b] - low_after[2 * b] < (first_return - start) / RESEND_ROUND - 8)
        fail($sformatf("bank %0d: line %0d was rejected only %0d times while the window was full", b, WINDOW_DEPTH + 1,
                       ready_low[2 * b] - low_after[2 * b]));
    end
    u_l2.clear_line_latency();
  endtask

  // hold a fetch at a core while the reset is asserted, so that it
  // transfers in the first cycle that fetch_ready is high
  task automatic hold_fetch(int port, logic [41:0] line);
    wait (!rst_n);
    wait_cycles(6);
    u_cores.set_idle(port);
    u_cores.push(port, line);
  endtask

  task automatic check_first_fetch(int port, logic [41:0] line, string context_text);
    int waited;
    int id;
    // the monitor notes the release at the first edge after it
    wait_cycles(2);
    waited = 0;
    while (u_ports.first_ready[port] < 0 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    id = u_check.find_fetch(port, line, u_ports.release_cycle);
    if (u_ports.first_ready[port] < 0)
      fail($sformatf("%s: fetch_ready of core %0d never rose", context_text, port));
    else if (id < 0 || u_check.transfer_cycle(id) != u_ports.first_ready[port])
      fail($sformatf("%s: the held fetch of core %0d did not transfer in the first ready cycle %0d", context_text, port,
                     u_ports.first_ready[port]));
  endtask

  task automatic core_reset_with_fetch(int port, logic [41:0] line);
    real start;
    async_point();
    rst_n = 0;
    start = $realtime;
    hold_fetch(port, line);
    #(start + core_reset_min() - $realtime);
    async_point(0.0);
    rst_n = 1;
    check_first_fetch(port, line, "after rst_n");
  endtask

  task automatic background(logic [41:0] pool [$], int ports, int percent);
    u_cores.set_pool(pool, 0);
    for (int p = 0; p < ports; p++)
      u_cores.set_random(p, percent, 10);
  endtask

  // rst_n alone
  task automatic test_reset_core();
    logic [41:0] pool [$];
    logic [41:0] probe;
    logic [41:0] lines [$];
    min_returns = 300;
    u_l2.configure(20, 70, 10, 80, 100);
    add_region(pool, 9);
    add_region(pool, new_region());
    probe = bank_line(9, 0, 3);

    // a configuration that differs from the reset values
    write_and_sync(1, REG_CUTOFF, 8'd1);

    // mid-traffic, with misses waiting on the L2
    for (int round = 0; round < 3; round++) begin
      background(pool, 7, 40);
      wait_cycles(60 + int'($urandom_range(120, 0)));
      if (u_l2.in_flight() == 0)
        fail("no L2 request was outstanding when rst_n fell");
      core_reset_with_fetch(7, bank_line(new_region(), round, 0));
      wait_cycles(150);
      u_cores.set_all_idle();
      drain();
    end

    // the ring's cut-off is in force after the reset, not the reset value
    lines.push_back(probe);
    warm(lines);
    wait_cycles(20);
    probe_cutoff(0, probe, 0, "after rst_n");

    // counters restart, and no fill from before the reset arrives
    check_orphan_count(0);
    u_l2.send_orphans(5);
    wait_cycles(200);
    check_orphan_count(5);
    check_merge_counts();

    // FETCH_EN of 0 stays in force across rst_n
    write_and_sync(NODE_TOP, REG_CTRL, 8'h00);
    wait_cycles(10);
    if (fetch_ready != '0)
      fail($sformatf("fetch_ready %b with FETCH_EN 0", fetch_ready));
    u_ports.set_ready_limit(1 << 30);
    core_reset_pulse();
    for (int step = 0; step < 300; step++) begin
      @(posedge clk);
      if (fetch_ready != '0) begin
        fail($sformatf("fetch_ready %b after rst_n although FETCH_EN is 0 in the ring", fetch_ready));
        break;
      end
    end
    write_and_sync(NODE_TOP, REG_CTRL, 8'h01);
    wait_ready(200, "FETCH_EN set again");
    u_ports.set_ready_limit(64);

    // INVAL_PENDING reads 1 while the core side is held in reset
    async_point();
    rst_n = 0;
    u_l2.bump_epoch(2);
    u_check.inval_written(2);
    ring_write(3, REG_INVAL, 8'h01);
    ring_check(3, REG_STATUS, 8'h02, 8'hfe);
    ring_check(3, REG_INVAL, 8'h01);
    ring_drain();
    async_point();
    rst_n = 1;
    wait_inval_clear(2);
    wait_ready(100, "INVAL written under rst_n");
    write_and_sync(1, REG_CUTOFF, CUTOFF_RESET);
    cutoff_written_in_reset();
  endtask

  // A cut-off of 0 written while rst_n is asserted is in force in the first
  // cycle with fetch_ready high. In each bank core 2b fetches a new line in
  // that cycle and core 2b + 1 one cycle later, at age 0 of its entry, where
  // the cut-off rejects it exactly once: its resend finds the entry waiting
  // on the L2, which takes merges whatever the cut-off.
  task automatic cutoff_written_in_reset();
    logic [41:0] lines [BANKS];
    int low_before [BANKS];
    real start;
    u_cores.set_all_idle();
    drain();
    for (int b = 0; b < BANKS; b++)
      lines[b] = bank_line(new_region(), b, 5);

    async_point();
    rst_n = 0;
    start = $realtime;
    fork
      for (int b = 0; b < BANKS; b++)
        ring_write(1 + b, REG_CUTOFF, 8'd0);
      begin
        wait_cycles(6);
        for (int b = 0; b < BANKS; b++)
          u_cores.push(2 * b, lines[b]);
      end
    join
    ring_drain();
    if ($realtime < start + core_reset_min())
      #(start + core_reset_min() - $realtime);
    async_point(0.0);
    rst_n = 1;

    // the monitor notes the release at the first edge after it
    wait_cycles(2);
    while (u_ports.first_ready[0] < 0) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    for (int b = 0; b < BANKS; b++) begin
      u_cores.push(2 * b + 1, lines[b], 16, u_ports.first_ready[2 * b] + 1);
      low_before[b] = ready_low[2 * b + 1];
    end
    wait_cycles(10);
    for (int b = 0; b < BANKS; b++) begin
      int first;
      int second;
      first = u_check.find_fetch(2 * b, lines[b], u_ports.release_cycle);
      second = u_check.find_fetch(2 * b + 1, lines[b], u_ports.release_cycle);
      if (first < 0 || second < 0 || u_check.transfer_cycle(first) != u_ports.first_ready[2 * b]
          || u_check.transfer_cycle(second) != u_ports.first_ready[2 * b] + 1)
        fail($sformatf("bank %0d: the cut-off probe after rst_n transferred at cycles %0d and %0d, not in the first two ready cycles %0d and %0d",
                       b, u_check.transfer_cycle(first), u_check.transfer_cycle(second), u_ports.first_ready[2 * b],
                       u_ports.first_ready[2 * b] + 1));
      else if (ready_low[2 * b + 1] - low_before[b] != 1)
        fail($sformatf("bank %0d: a fetch at age 0 in the first cycles after rst_n was rejected %0d times, expected once for the cut-off of 0 written in reset",
                       b, ready_low[2 * b + 1] - low_before[b]));
    end
    drain();
    for (int b = 0; b < BANKS; b++)
      write_and_sync(1 + b, REG_CUTOFF, CUTOFF_RESET);
  endtask

  task automatic wait_ready(int limit, string context_text);
    int waited = 0;
    while (fetch_ready != 8'hff && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fetch_ready != 8'hff)
      fail($sformatf("%s: fetch_ready %b after %0d cycles", context_text, fetch_ready, limit));
  endtask

  // ring_rst_n alone
  task automatic test_reset_ring();
    logic [41:0] pool [$];
    logic [41:0] lines [$];
    logic [41:0] probe;
    logic [41:0] held;
    int held_from;
    min_returns = 300;
    u_l2.configure(10, 40, 8, 80, 100);
    add_region(pool, 10);
    probe = bank_line(11, 0, 2);
    lines.push_back(probe);
    warm(lines);
    write_and_sync(1, REG_CUTOFF, 8'd1);

    for (int round = 0; round < 3; round++) begin
      background(pool, 6, 40);
      wait_cycles(40 + int'($urandom_range(100, 0)));
      // a packet is on its way when the reset falls
      ring_check(1 + round, REG_ID, ID_BANK);
      u_ring.wait_edges(int'($urandom_range(6, 0)));
      ring_reset_pulse();
      ring_check(NODE_TOP, REG_ID, ID_TOP);
      ring_check(1, REG_CUTOFF, CUTOFF_RESET);
      ring_drain();
      if (u_ring.first_byte_edge != 9)
        fail($sformatf("the first packet after ring_rst_n went out at edge %0d, not 9", u_ring.first_byte_edge));
      wait_cycles(100);
      u_cores.set_all_idle();
      drain();
    end

    // the reset cut-off is in force once the node has sent it
    u_ring.wait_sync(1);
    probe_cutoff(0, probe, 1, "after ring_rst_n");

    // FETCH_EN toggled to 0 stays in force until the node sends its reset value
    ring_write(NODE_TOP, REG_CTRL, 8'h00, 1);
    ring_write(NODE_TOP, REG_CTRL, 8'h01, 1);
    ring_write(NODE_TOP, REG_CTRL, 8'h00, 1);
    u_ring.wait_sync(NODE_TOP);
    wait_cycles(10);
    if (fetch_ready != '0)
      fail($sformatf("fetch_ready %b with FETCH_EN 0", fetch_ready));
    held = bank_line(new_region(), 2, 0);
    held_from = cycle;
    u_cores.set_all_idle();
    u_cores.push(7, held);
    fork
      ring_reset_pulse();
      begin
        @(negedge ring_rst_n);
        while (!ring_rst_n) begin
          @(posedge clk);
          if (fetch_ready != '0) begin
            fail("fetch_ready rose while ring_rst_n was asserted, before the node sent its reset values");
            break;
          end
        end
      end
    join
    begin
      int waited;
      int id;
      int first;
      waited = 0;
      while (!fetch_ready[7] && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      first = cycle;
      wait_cycles(2);
      id = u_check.find_fetch(7, held, held_from);
      if (waited >= 400)
        fail("fetch_ready stayed low after ring_rst_n reset FETCH_EN to 1");
      else if (id < 0 || u_check.transfer_cycle(id) != first)
        fail("after ring_rst_n: the held fetch of core 7 did not transfer in the first cycle with fetch_ready high");
    end
    wait_ready(400, "after ring_rst_n with FETCH_EN 0");
    ring_check(NODE_TOP, REG_CTRL, 8'h01);
    ring_drain();

    // A ring reset alone leaves every line valid, even when the last send of
    // each bank node carried invalidate-all.
    lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      invalidate(b);
      for (int index = 0; index < 8; index++)
        lines.push_back(bank_line(new_region(), b, index));
    end
    warm(lines);
    ring_reset_pulse();
    for (int node = 0; node <= BANKS; node++)
      u_ring.wait_sync(node);
    warm(lines);
    foreach (lines[index])
      if (u_l2.requests_for(lines[index]) != 1)
        fail($sformatf("bank %0d line %h missed after ring_rst_n alone (%0d L2 requests)", bank_of(lines[index]), lines[index],
                       u_l2.requests_for(lines[index])));
  endtask

  // Both resets at their minimum lengths. The first twelve fall while a ring
  // write crosses to the core side, at a later ring cycle each time: eight
  // steps of one cycle for the top node, then four of three cycles for bank
  // 3, which the packet reaches later. The last two fall at random.
  task automatic test_reset_both();
    logic [41:0] pool [$];
    logic [41:0] lines [$];
    logic [41:0] probe;
    real core_release;
    real ring_release;
    min_returns = 300;
    u_l2.configure(10, 40, 8, 80, 100);
    add_region(pool, 12);
    probe = bank_line(13, 3, 1);

    for (int round = 0; round < 14; round++) begin
      logic [41:0] held;
      int node;
      int limit;
      held = bank_line(new_region(), round % 4, 0);
      background(pool, 7, 40);
      wait_cycles(30 + int'($urandom_range(30, 0)));
      if (round < 12) begin
        node = (round < 8) ? NODE_TOP : 4;
        if (node == NODE_TOP)
          ring_write(node, REG_CTRL, 8'h00);
        else
          ring_write(node, REG_CUTOFF, 8'h01);
        @(posedge ring_in_valid);
        u_ring.wait_edges(2 + ((round < 8) ? round : 8 + 3 * (round - 8)));
      end else begin
        wait_cycles(int'($urandom_range(200, 0)));
      end
      fork
        both_reset_pulse(core_release, ring_release);
        hold_fetch(7, held);
      join
      limit = 64 + 2 + ((ring_release > core_release) ? int'((ring_release - core_release) / period_ns) + 1 : 0);
      u_ports.set_ready_limit(limit);
      ring_check(NODE_TOP, REG_CTRL, 8'h01);
      ring_check(4, REG_CUTOFF, CUTOFF_RESET);
      check_first_fetch(7, held, $sformatf("both resets, round %0d", round));
      ring_drain();
      if (u_ring.first_byte_edge != 9)
        fail($sformatf("round %0d: the first packet after ring_rst_n went out at edge %0d, not 9", round, u_ring.first_byte_edge));
      wait_ready(200, $sformatf("both resets, round %0d", round));
      wait_cycles(40);
      u_cores.set_all_idle();
      drain();
      u_ports.set_ready_limit(64);
    end

    lines.push_back(probe);
    warm(lines);
    wait_cycles(20);
    u_ring.wait_sync(4);
    probe_cutoff(3, probe, 1, "after both resets");
  endtask

  // invalidate-all while hits, misses and fills are under way in one bank
  task automatic test_invalidate();
    min_returns = 600;
    u_l2.configure(6, 24, 6, 90, 100);
    for (int round = 0; round < 6; round++) begin
      logic [41:0] hits [$];
      logic [41:0] pool [$];
      int bank;
      int region;
      int earlier [$];
      bank = round % BANKS;
      region = new_region();
      for (int index = 0; index < 8; index++)
        hits.push_back(bank_line(region, bank, index));
      warm(hits);
      pool = hits;
      for (int extra = 0; extra < 3; extra++) begin
        region = new_region();
        for (int index = 0; index < 16; index++)
          pool.push_back(bank_line(region, bank, index));
      end
      foreach (hits[index])
        earlier.push_back(u_l2.requests_for(hits[index]));

      background(pool, 4, 60);
      wait_cycles(60 + int'($urandom_range(40, 0)));
      invalidate(bank);
      wait_cycles(100);
      u_cores.set_all_idle();
      drain();

      // every line held before the invalidation comes from the L2 again
      warm(hits);
      foreach (hits[index])
        if (u_l2.requests_for(hits[index]) <= earlier[index])
          fail($sformatf("bank %0d line %h was not read from the L2 again after invalidate-all", bank, hits[index]));

      // and once filled after it, stays valid
      earlier.delete();
      foreach (hits[index])
        earlier.push_back(u_l2.requests_for(hits[index]));
      warm(hits);
      foreach (hits[index])
        if (u_l2.requests_for(hits[index]) != earlier[index])
          fail($sformatf("bank %0d line %h, filled after invalidate-all had taken effect, missed again", bank, hits[index]));
      warm(pool);
    end
    $display("invalidate: %0d returns carried data of an epoch before the last invalidation", u_check.old_data_returns);
    if (u_check.old_data_returns == 0)
      fail("no fetch under way at an invalidation returned old data, so no invalidation landed inside the pipeline");
  endtask

  // INVAL write rules and back-to-back writes to one node
  task automatic test_inval_events();
    logic [41:0] hits [$];
    int earlier [$];
    int region;
    min_returns = 500;
    u_l2.configure(3, 10, 3, 100, 100);
    region = new_region();
    for (int index = 0; index < 8; index++)
      hits.push_back(bank_line(region, 1, index));
    warm(hits);

    // a write of 1 and then 0 before the send is acknowledged still invalidates
    foreach (hits[index])
      earlier.push_back(u_l2.requests_for(hits[index]));
    u_l2.bump_epoch(1);
    u_check.inval_written(1);
    ring_write(2, REG_INVAL, 8'h01, 1);
    ring_write(2, REG_INVAL, 8'h00, 1);
    wait_inval_clear(1);
    warm(hits);
    foreach (hits[index])
      if (u_l2.requests_for(hits[index]) <= earlier[index])
        fail($sformatf("after INVAL 1 then 0, line %h was still valid", hits[index]));

    // A second write of 1 that lands while the first is being sent needs its
    // own invalidation. Lines filled between the two carry the first epoch.
    for (int round = 0; round < 7; round++) begin
      logic [41:0] pool [$];
      int gaps [7];
      gaps = '{0, 1, 2, 3, 5, 8, 12};
      for (int extra = 0; extra < 3; extra++) begin
        region = new_region();
        for (int index = 0; index < 16; index++)
          pool.push_back(bank_line(region, 1, index));
      end
      background(pool, 4, 50);
      wait_cycles(40);
      u_l2.bump_epoch(1);
      u_check.inval_written(1);
      ring_write(2, REG_INVAL, 8'h01, 1);
      ring_check(2, REG_INVAL, 8'h00, 8'hfe);
      while (u_ring.transmit.size() > 4)
        @(posedge ring_clk);
      u_ring.wait_edges(gaps[round]);
      u_l2.bump_epoch(1);
      u_check.inval_written(1);
      ring_write(2, REG_INVAL, 8'h01, 1);
      ring_check(2, REG_STATUS, 8'h00, 8'hfc);
      wait_inval_clear(1);
      wait_cycles(40);
      u_cores.set_all_idle();
      drain();
      warm(pool);
    end

    // two writes in a row to one node: the cut-off and then invalidate-all
    earlier.delete();
    foreach (hits[index])
      earlier.push_back(u_l2.requests_for(hits[index]));
    u_l2.bump_epoch(1);
    u_check.inval_written(1);
    ring_write(2, REG_CUTOFF, 8'd1, 1);
    ring_write(2, REG_INVAL, 8'h01, 1);
    wait_inval_clear(1);
    ring_check(2, REG_CUTOFF, 8'd1);
    u_ring.wait_sync(2);
    warm(hits);
    foreach (hits[index])
      if (u_l2.requests_for(hits[index]) <= earlier[index])
        fail($sformatf("INVAL right after a CUTOFF write: line %h was still valid", hits[index]));
    wait_cycles(20);
    probe_cutoff(1, hits[0], 0, "CUTOFF 1 then INVAL");

    ring_write(2, REG_CUTOFF, 8'd1, 1);
    ring_write(2, REG_CUTOFF, 8'd16, 1);
    ring_check(2, REG_CUTOFF, 8'd16);
    u_ring.wait_sync(2);
    probe_cutoff(1, hits[1], 1, "CUTOFF 1 then 16");

    ring_write(2, REG_CUTOFF, 8'd16, 1);
    ring_write(2, REG_CUTOFF, 8'd1, 1);
    ring_check(2, REG_CUTOFF, 8'd1);
    u_ring.wait_sync(2);
    probe_cutoff(1, hits[2], 0, "CUTOFF 16 then 1");
    write_and_sync(2, REG_CUTOFF, CUTOFF_RESET);

    ring_write(NODE_TOP, REG_CTRL, 8'h01, 1);
    ring_write(NODE_TOP, REG_CTRL, 8'h00, 1);
    u_ring.wait_sync(NODE_TOP);
    wait_cycles(10);
    if (fetch_ready != '0)
      fail($sformatf("CTRL 1 then 0: fetch_ready %b", fetch_ready));
    ring_write(NODE_TOP, REG_CTRL, 8'h00, 1);
    ring_write(NODE_TOP, REG_CTRL, 8'h01, 1);
    u_ring.wait_sync(NODE_TOP);
    wait_ready(100, "CTRL 0 then 1");
  endtask

  task automatic fetch_one(int port, logic [41:0] line);
    u_cores.push(port, line);
    drain();
    wait_cycles(8);
  endtask

  task automatic expect_requests(logic [41:0] line, int count, string context_text);
    if (u_l2.requests_for(line) != count)
      fail($sformatf("%s: line %h was requested from the L2 %0d times, expected %0d", context_text, line,
                     u_l2.requests_for(line), count));
  endtask

  // tag parity injection
  task automatic test_parity();
    logic [7:0] value;
    min_returns = 36;
    u_l2.configure(5, 20, 4, 100, 100);
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [41:0] first;
      logic [41:0] second;
      int region;
      int node;
      node = 1 + bank;
      region = new_region();
      first = bank_line(region, bank, 0);
      second = bank_line(region, bank, 1);

      // with PINJECT every fill stores bad parity, so each lookup misses
      write_and_sync(node, REG_PINJECT, 8'h01);
      fetch_one(bank, first);
      expect_requests(first, 1, "first fill with PINJECT");
      for (int again = 0; again < 3; again++) begin
        fetch_one(bank, first);
        expect_requests(first, 2 + again, "lookup of a line with bad parity");
      end
      write_and_sync(node, REG_PINJECT, 8'h00);
      fetch_one(bank, first);
      expect_requests(first, 5, "last lookup of the bad tag");
      fetch_one(bank, first);
      expect_requests(first, 5, "lookup after a clean fill");

      // without PARITY_EN a bad tag hits
      write_and_sync(node, REG_CTRL, 8'h00);
      write_and_sync(node, REG_PINJECT, 8'h01);
      fetch_one(bank, second);
      fetch_one(bank, second);
      expect_requests(second, 1, "bad parity with PARITY_EN 0");
      write_and_sync(node, REG_PINJECT, 8'h00);
      write_and_sync(node, REG_CTRL, 8'h01);
      fetch_one(bank, second);
      expect_requests(second, 2, "bad parity once PARITY_EN is set again");

      snapshot(node);
      ring_read(node, REG_PARITY_COUNT, value);
      if (value != 8'd5)
        fail($sformatf("bank %0d PARITY_COUNT %0d, expected 5", bank, value));
    end
    parity_every_way();
    parity_saturation();
    check_merge_counts();
  endtask

  task automatic read_parity_count(int bank, output logic [7:0] value);
    snapshot(1 + bank);
    ring_read(1 + bank, REG_PARITY_COUNT, value);
  endtask

  // Bad parity in every set and way of bank 0, half of the sets at a time so
  // that PARITY_COUNT stays below saturation. A core reset clears the valid
  // bits and the count before each half. Four lines a set are filled with bad
  // tags under PARITY_EN 0 and must then hit with no error counted. Under
  // PARITY_EN 1 one lookup a set finds all four ways bad and clears them, so
  // the count rises by four a set and every line misses exactly once more.
  task automatic parity_every_way();
    int region;
    region = new_region();
    for (int half = 0; half < 2; half++) begin
      logic [41:0] lines [$];
      logic [41:0] firsts [$];
      logic [41:0] others [$];
      int earlier [$];
      logic [7:0] value;

      for (int set = 32 * half; set < 32 * half + 32; set++)
        for (int way = 0; way < 4; way++) begin
          logic [41:0] line;
          line = 42'((region + 1) << 12) + 42'(way << 8) + 42'(set << 2);
          lines.push_back(line);
          if (way == 0)
            firsts.push_back(line);
          else
            others.push_back(line);
          earlier.push_back(u_l2.requests_for(line));
        end
      core_reset_pulse();
      wait_ready(200, "parity sweep after rst_n");

      // bad tags in all four ways, unchecked
      write_and_sync(1, REG_CTRL, 8'h00);
      write_and_sync(1, REG_PINJECT, 8'h01);
      warm(lines);
      warm(lines);
      foreach (lines[index])
        if (u_l2.requests_for(lines[index]) != earlier[index] + 1)
          fail($sformatf("bank 0 with PARITY_EN 0: line %h of set %0d was requested %0d times, expected once", lines[index],
                         index / 4 + 32 * half, u_l2.requests_for(lines[index]) - earlier[index]));
      read_parity_count(0, value);
      if (value != 8'd0)
        fail($sformatf("bank 0 PARITY_COUNT %0d with PARITY_EN 0, expected 0", value));

      // each bad way misses once, then hits
      write_and_sync(1, REG_PINJECT, 8'h00);
      write_and_sync(1, REG_CTRL, 8'h01);
      warm(firsts);
      warm(others);
      warm(lines);
      foreach (lines[index])
        if (u_l2.requests_for(lines[index]) != earlier[index] + 2)
          fail($sformatf("bank 0 with PARITY_EN 1: line %h of set %0d was requested %0d times, expected twice", lines[index],
                         index / 4 + 32 * half, u_l2.requests_for(lines[index]) - earlier[index]));
      read_parity_count(0, value);
      if (value != 8'd128)
        fail($sformatf("bank 0 PARITY_COUNT %0d after bad tags in sets %0d to %0d, expected 128", value, 32 * half,
                       32 * half + 31));
    end
  endtask

  // PARITY_COUNT rises to 255 and stays there. With PINJECT set in every bank,
  // random fetches of twelve lines that share one set count an error at
  // nearly every lookup. The count must never fall, and one more error after
  // it reads 255 must leave it at 255.
  task automatic parity_saturation();
    logic [41:0] pool [$];
    logic [7:0] value;
    int last [BANKS];
    int polls;
    bit all_saturated;
    u_l2.configure(3, 10, 2, 100, 100);
    for (int b = 0; b < BANKS; b++) begin
      write_and_sync(1 + b, REG_PINJECT, 8'h01);
      read_parity_count(b, value);
      last[b] = int'(value);
      for (int index = 0; index < 12; index++)
        pool.push_back({1'b1, 28'h5a5a5a5, 5'(index), 6'(17 * b + 5), 2'(b)});
    end

    u_cores.set_pool(pool, 0);
    for (int p = 0; p < PORTS; p++)
      u_cores.set_random(p, 70);
    all_saturated = 0;
    for (polls = 0; polls < 12 && !all_saturated; polls++) begin
      wait_cycles(400);
      all_saturated = 1;
      for (int b = 0; b < BANKS; b++) begin
        read_parity_count(b, value);
        if (int'(value) < last[b])
          fail($sformatf("bank %0d PARITY_COUNT fell from %0d to %0d", b, last[b], value));
        last[b] = int'(value);
        if (value != 8'hff)
          all_saturated = 0;
      end
    end
    u_cores.set_all_idle();
    drain();
    if (!all_saturated)
      fail($sformatf("PARITY_COUNT did not reach 255 in every bank within %0d cycles", 400 * polls));
    else
      $display("parity: PARITY_COUNT of every bank at 255 after %0d cycles of traffic", 400 * polls);

    // Two fetches of one line count one to eight errors, since the second
    // finds the bad way that the first filled. A saturation value other than
    // 255 would need 17 errors to read 255 again.
    for (int b = 0; b < BANKS; b++) begin
      read_parity_count(b, value);
      if (value != 8'hff)
        fail($sformatf("bank %0d PARITY_COUNT %0d once traffic stopped, expected 255", b, value));
      fetch_one(2 * b, pool[12 * b]);
      fetch_one(2 * b, pool[12 * b]);
      read_parity_count(b, value);
      if (value != 8'hff)
        fail($sformatf("bank %0d PARITY_COUNT %0d after further errors at 255, expected 255", b, value));
      write_and_sync(1 + b, REG_PINJECT, 8'h00);
    end
  endtask

  // every register of every node, framing and hop counts
  task automatic test_ring();
    logic [41:0] pool [$];
    logic [7:0] bytes [$];
    min_returns = 200;
    u_l2.configure(5, 30, 6, 80, 100);
    add_region(pool, 14);
    background(pool, 8, 20);

    // reset values and identities
    ring_check(NODE_TOP, REG_ID, ID_TOP);
    ring_check(NODE_TOP, REG_CTRL, 8'h01);
    ring_check(NODE_TOP, REG_STATUS, 8'h00, 8'hfe);
    ring_check(NODE_TOP, REG_ORPHAN_COUNT, 8'h00);
    for (int address = 4; address < 15; address++)
      ring_check(NODE_TOP, 4'(address), 8'h00);
    for (int b = 0; b < BANKS; b++) begin
      ring_check(1 + b, REG_ID, ID_BANK);
      ring_check(1 + b, REG_CTRL, 8'h01);
      ring_check(1 + b, REG_STATUS, 8'h00, 8'hfc);
      ring_check(1 + b, REG_CUTOFF, CUTOFF_RESET);
      ring_check(1 + b, REG_INVAL, 8'h00);
      ring_check(1 + b, REG_PINJECT, 8'h00, 8'h01);
      ring_check(1 + b, REG_PARITY_COUNT, 8'h00);
      for (int address = 9; address < 15; address++)
        ring_check(1 + b, 4'(address), 8'h00);
    end
    ring_drain();

    // writes, including bits that read 0 and unused addresses
    ring_write(NODE_TOP, REG_CTRL, 8'hff);
    ring_check(NODE_TOP, REG_CTRL, 8'h01);
    ring_write(NODE_TOP, 4'h7, 8'h5a);
    ring_check(NODE_TOP, 4'h7, 8'h00);
    for (int b = 0; b < BANKS; b++) begin
      ring_write(1 + b, REG_CTRL, 8'hfe);
      ring_check(1 + b, REG_CTRL, 8'h00);
      ring_write(1 + b, REG_CTRL, 8'hff);
      ring_check(1 + b, REG_CTRL, 8'h01);
      ring_write(1 + b, REG_CUTOFF, 8'ha5);
      ring_check(1 + b, REG_CUTOFF, 8'ha5);
      ring_write(1 + b, REG_PINJECT, 8'h01);
      ring_check(1 + b, REG_PINJECT, 8'h01, 8'h01);
      ring_write(1 + b, REG_PINJECT, 8'h00);
      ring_check(1 + b, REG_PINJECT, 8'h00, 8'h01);
      ring_write(1 + b, 4'hc, 8'h33);
      ring_check(1 + b, 4'hc, 8'h00);
    end

    // back-to-back writes to one node, one idle cycle apart
    for (int b = 0; b < BANKS; b++) begin
      ring_write(1 + b, REG_CUTOFF, 8'h21, 1);
      ring_write(1 + b, REG_CUTOFF, 8'h42, 1);
      ring_check(1 + b, REG_CUTOFF, 8'h42, 8'hff, 1);
      ring_write(1 + b, REG_CUTOFF, CUTOFF_RESET, 1);
    end
    ring_write(NODE_TOP, REG_CTRL, 8'h00, 1);
    ring_write(NODE_TOP, REG_CTRL, 8'h01, 1);
    ring_check(NODE_TOP, REG_CTRL, 8'h01, 8'hff, 1);
    ring_drain();
    for (int node = 0; node <= BANKS; node++)
      u_ring.wait_sync(node);
    wait_ready(100, "CTRL 0 then 1");

    // runs of the wrong length are dropped, even when they hold a write
    for (int length = 1; length <= 6; length++) begin
      if (length == 3)
        continue;
      bytes.delete();
      for (int index = 0; index < length; index++)
        bytes.push_back((index == 0) ? 8'h00 : (index == 1) ? {1'b1, 3'b000, REG_CTRL} : 8'h00);
      u_ring.queue_run(bytes, 1);
      ring_check(NODE_TOP, REG_CTRL, 8'h01, 8'hff, 1);
      bytes.delete();
      for (int index = 0; index < length; index++)
        bytes.push_back((index == 0) ? 8'h02 : (index == 1) ? {1'b1, 3'b000, REG_CUTOFF} : 8'h07);
      u_ring.queue_run(bytes, 1 + int'($urandom_range(2, 0)));
      ring_check(2, REG_CUTOFF, CUTOFF_RESET, 8'hff, 1);
    end

    // requests that pass every node, and responses, leave as they came
    for (int index = 0; index < 5; index++) begin
      int hops [5];
      logic [7:0] second;
      logic [7:0] third;
      hops = '{5, 6, 9, 64, 127};
      second = {1'($urandom), 3'b000, 4'($urandom)};
      third = 8'($urandom);
      bytes.delete();
      bytes.push_back({1'b0, 7'(hops[index])});
      bytes.push_back(second);
      bytes.push_back(third);
      u_ring.queue_run(bytes, 1);
      void'(u_ring.expect_packet({1'b0, 7'(hops[index] - 5)}, second, third, 8'hff));
      bytes.delete();
      bytes.push_back({1'b1, 7'(hops[index] - 3)});
      bytes.push_back(second);
      bytes.push_back(third);
      u_ring.queue_run(bytes, 1);
      void'(u_ring.expect_packet({1'b1, 7'(hops[index] - 3)}, second, third, 8'hff));
    end
    ring_drain();
    u_cores.set_all_idle();
    drain();
    counters_hold();
    orphan_count_holds();
    check_merge_counts();
  endtask

  // At the top node only writes to CTRL and SNAPSHOT start a send. Reads,
  // whatever their address or data byte, writes to read-only and unused
  // addresses, and requests for the banks, which pass the top node first,
  // start none: SYNC_BUSY stays 0 and ORPHAN_COUNT keeps the value of the last
  // send while the core counts new beats. The data bytes 00 and 02, and the
  // addresses of CTRL and SNAPSHOT in reads, are the node's two send
  // addresses, so logic that decodes a send from the address or data alone
  // shows here. The snapshot at the end shows the beats that were held back.
  task automatic orphan_count_holds();
    logic [7:0] held;
    int taken;
    int waited;
    snapshot(NODE_TOP);
    ring_read(NODE_TOP, REG_ORPHAN_COUNT, held);
    taken = u_l2.orphans_taken;
    if (int'(held) != ((taken > 255) ? 255 : taken))
      fail($sformatf("ORPHAN_COUNT %0d after a snapshot, expected %0d", held, taken));
    u_l2.send_orphans(3, 100);
    waited = 0;
    while (u_l2.orphans_to_send > 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (u_l2.orphans_taken != taken + 3)
      fail($sformatf("%0d of 3 orphan beats sent", u_l2.orphans_taken - taken));

    // reads
    void'(u_ring.request(NODE_TOP, 0, REG_CTRL, 8'h00, 8'h01, 8'hff));
    void'(u_ring.request(NODE_TOP, 0, REG_SNAPSHOT, 8'h02, 8'h00, 8'hff));
    void'(u_ring.request(NODE_TOP, 0, REG_ID, 8'h00, ID_TOP, 8'hff));
    orphan_count_unsent("reads", held);
    // writes to read-only and unused addresses, answered with their data
    ring_write(NODE_TOP, REG_STATUS, 8'h5b);
    ring_write(NODE_TOP, REG_ORPHAN_COUNT, 8'h00);
    ring_write(NODE_TOP, REG_ID, 8'h02);
    ring_write(NODE_TOP, 4'h7, 8'h20);
    ring_check(NODE_TOP, REG_ID, ID_TOP);
    orphan_count_unsent("writes to read-only and unused addresses", held);
    // requests for the banks
    for (int b = 0; b < BANKS; b++) begin
      void'(u_ring.request(1 + b, 0, REG_CTRL, 8'h00, 8'h01, 8'hff));
      void'(u_ring.request(1 + b, 0, REG_ID, 8'h02, ID_BANK, 8'hff));
    end
    orphan_count_unsent("requests for the banks", held);

    check_orphan_count(u_l2.orphans_taken);
  endtask

  // SYNC_BUSY and ORPHAN_COUNT of the top node once the ring has been idle
  // for 40 ring cycles, long enough for a send to finish
  task automatic orphan_count_unsent(string after, logic [7:0] held);
    logic [7:0] status;
    logic [7:0] count;
    ring_drain();
    u_ring.wait_edges(40);
    u_ring.read(NODE_TOP, REG_STATUS, status);
    u_ring.read(NODE_TOP, REG_ORPHAN_COUNT, count);
    if (status[0])
      fail($sformatf("top SYNC_BUSY set after %s, which start no send", after));
    if (count != held)
      fail($sformatf("top ORPHAN_COUNT %0d after %s, expected %0d from the last send", count, after, held));
  endtask

  // Counters read over the ring keep their value from the last send. Merges
  // made after a snapshot show only after the next one, and with no write
  // pending no node is busy, so nothing is sent meanwhile.
  task automatic counters_hold();
    logic [7:0] low [BANKS];
    logic [7:0] high [BANKS];
    int start;
    for (int b = 0; b < BANKS; b++) begin
      snapshot(1 + b);
      ring_read(1 + b, REG_MERGE_COUNT_LO, low[b]);
      ring_read(1 + b, REG_MERGE_COUNT_HI, high[b]);
    end

    // each bank merges eight fetches
    start = cycle + 6;
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < BANKS; b++) begin
        logic [41:0] line;
        line = bank_line(14, b, n);
        u_cores.push(2 * b, line, 16, start + 12 * n);
        u_cores.push(2 * b + 1, line, 16, start + 12 * n + 1);
      end
    drain();

    for (int round = 0; round < 3; round++)
      for (int node = 0; node <= BANKS; node++)
        ring_check(node, REG_STATUS, 8'h00, 8'h01);
    for (int b = 0; b < BANKS; b++) begin
      ring_check(1 + b, REG_MERGE_COUNT_LO, low[b]);
      ring_check(1 + b, REG_MERGE_COUNT_HI, high[b]);
    end
    ring_drain();
  endtask

  // run
  initial begin
    real watchdog_ns;
    errors = 0;
    cold_region = 40;
    min_returns = 1;
    count_from = -1;
    count_to = -2;
    for (int p = 0; p < PORTS; p++)
      ready_low[p] = 0;
    counted_returns = 0;
    counted_cycles = 0;
    steady_from_ns = 0.0;
    steady_to_ns = 0.0;
    // Both resets fall just after time 0, so that their asynchronous
    // assertion acts before the first clock edge whatever the start state.
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    fork
      begin
        watchdog_ns = 60000.0;
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
        $display("BENCH FAIL (%0d errors)", total_errors());
        $finish;
      end
    join_none

    power_on_reset();
    run_tests(test);
    finish_run();
  end

  // A run may name several tests, separated by commas, which run in turn.
  task automatic run_tests(string names);
    string name;
    name = "";
    for (int index = 0; index <= names.len(); index++) begin
      if (index < names.len() && names[index] != ",") begin
        name = {name, names.substr(index, index)};
        continue;
      end
      case (name)
        "workload": test_workload();
        "contention": test_contention();
        "reserve_idle": test_reserve_idle();
        "full_rate": test_full_rate();
        "misses": test_misses();
        "long_miss": test_long_miss();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "invalidate": test_invalidate();
        "inval_events": test_inval_events();
        "parity": test_parity();
        "ring": test_ring();
        default: fail($sformatf("unknown test %s", name));
      endcase
      u_cores.set_all_idle();
      drain();
      name = "";
    end
  endtask

  task automatic power_on_reset();
    #0.01;
    rst_n = 0;
    ring_rst_n = 0;
    #(2.0 * ring_period_ns + core_reset_min());
    async_point();
    rst_n = 1;
    async_point(0.3);
    ring_rst_n = 1;
    u_ports.set_ready_limit(64 + 12);
    wait_cycles(80);
    if (fetch_ready != 8'hff)
      fail($sformatf("fetch_ready %b 80 cycles after power-on reset", fetch_ready));
    u_ports.set_ready_limit(64);
  endtask

  task automatic finish_run();
    u_cores.set_all_idle();
    drain();
    ring_drain();
    if (u_check.outstanding > 0)
      u_check.report_outstanding();
    if (u_check.returns_total < min_returns)
      fail($sformatf("only %0d returns seen, the run needs at least %0d", u_check.returns_total, min_returns));
    $display("run %s: %0d fetches, %0d returns, %0d lost to resets, %0d L2 requests, %0d ring packets, %0d cycles",
             test, u_check.fetches, u_check.returns_total, u_check.lost_total, u_l2.requests, u_ring.packets_out, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

endmodule
