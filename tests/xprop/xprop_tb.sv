`timescale 1ns / 1fs

// Four-state check of icache_top: no control output is unknown after either reset
module xprop_tb;

  localparam real CLK_PERIOD = 0.9434;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;
  localparam real EDGE_MARGIN = 0.05;
  localparam int REPORT_LIMIT = 20;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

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

  // run state
  bit    float_payload;
  int    cycle;
  int    unknown_samples;
  int    stimulus_errors;
  string first_unknown;
  string first_stimulus_error;
  bit    finishing;
  bit    core_released;
  bit    ring_released;
  bit    core_checking;
  bit    ring_checking;
  int    core_edges;
  int    ring_edges;
  int    clk_samples;
  int    ring_samples;
  string idle_names [$];
  int    idle_counts [$];
  real   idle_last [$];

  // traffic counts
  int          transfers;
  int          returns;
  int          l2_requests;
  int          fill_beats;
  int          ring_packets;
  logic [127:0] waiting [4];
  int          fetches_in_flight;
  logic [3:0]  next_slot [8];

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Unknown checks

  string unknown_names [$];
  int    unknown_counts [$];
  string unknown_first [$];

  function automatic void report_unknown(string name, string domain, int edges);
    string text;
    bit    seen;
    unknown_samples++;
    seen = 1'b0;
    foreach (unknown_names[index])
      if (unknown_names[index] == name) begin
        unknown_counts[index]++;
        seen = 1'b1;
      end
    if (!seen) begin
      unknown_names.push_back(name);
      unknown_counts.push_back(1);
      unknown_first.push_back($sformatf("%0.3f ns, %s edge %0d", $realtime, domain, edges));
    end
    text = $sformatf("%s unknown at %0.3f ns, %s edge %0d after the last release", name, $realtime, domain, edges);
    if (unknown_samples == 1)
      first_unknown = text;
    if (unknown_samples <= REPORT_LIMIT)
      $display("XPROP ERROR: %s", text);
  endfunction

  function automatic void check_core(string name, logic [2047:0] value);
    clk_samples++;
    if ((^value) === 1'bx)
      report_unknown(name, "clk", core_edges);
  endfunction

  function automatic void check_ring(string name, logic [2047:0] value);
    ring_samples++;
    if ((^value) === 1'bx)
      report_unknown(name, "ring_clk", ring_edges);
  endfunction

  function automatic void count_idle_unknown(string name);
    foreach (idle_names[index])
      if (idle_names[index] == name) begin
        idle_counts[index]++;
        idle_last[index] = $realtime;
        return;
      end
    idle_names.push_back(name);
    idle_counts.push_back(1);
    idle_last.push_back($realtime);
  endfunction

  // A payload counts only while its valid is high. Unknown payload cycles with valid low are
  // counted for the summary, because the interface gives a payload meaning only at a transfer.
  function automatic void check_core_payload(string name, logic valid, logic [2047:0] value);
    if (valid === 1'b1)
      check_core(name, value);
    else if ((^value) === 1'bx)
      count_idle_unknown(name);
  endfunction

  function automatic void check_ring_payload(string name, logic valid, logic [2047:0] value);
    if (valid === 1'b1)
      check_ring(name, value);
    else if ((^value) === 1'bx)
      count_idle_unknown(name);
  endfunction

  // clk domain, sampled at the edge as a receiving flop sees it
  always @(posedge clk) begin
    core_edges++;
    if (core_released)
      core_checking = 1'b1;
    if (core_checking) begin
      // top ports
      check_core("fetch_ready", fetch_ready);
      check_core("ret_valid", ret_valid);
      check_core("l2_req_valid", l2_req_valid);
      check_core("l2_fill_ready", l2_fill_ready);
      check_core("scan_out", scan_out);
      for (int b = 0; b < 4; b++) begin
        check_core($sformatf("ret_addr bank field of lane %0d", b), ret_addr[42 * b +: 2]);
        check_core_payload($sformatf("ret_addr lane %0d", b), ret_valid[b], ret_addr[42 * b +: 42]);
        check_core_payload($sformatf("ret_mask lane %0d", b), ret_valid[b], ret_mask[128 * b +: 128]);
        check_core_payload($sformatf("ret_data lane %0d", b), ret_valid[b], ret_data[512 * b +: 512]);
      end
      check_core_payload("l2_req_addr", l2_req_valid, l2_req_addr);
      check_core_payload("l2_req_id", l2_req_valid, l2_req_id);

      // reset pipeline and port opening inside the top
      check_core("u_reset_ctrl core_rst", dut.core_rst);
      check_core("u_reset_ctrl bank_rst_n", dut.bank_rst_n);
      check_core("fetch_open", dut.fetch_open);
      check_core("u_top_node cfg_valid", dut.cfg_valid);

      // reset registers at the bank inputs
      check_core("u_bank0 core_rst", dut.u_bank0.core_rst);
      check_core("u_bank1 core_rst", dut.u_bank1.core_rst);
      check_core("u_bank2 core_rst", dut.u_bank2.core_rst);
      check_core("u_bank3 core_rst", dut.u_bank3.core_rst);

      // bank partition ports, both directions
      for (int b = 0; b < 4; b++) begin
        check_core($sformatf("u_bank%0d req_valid", b), dut.bank_req_valid[b]);
        check_core($sformatf("u_bank%0d req_taken", b), dut.bank_req_taken[b]);
        check_core($sformatf("u_bank%0d rsp_valid", b), dut.rsp_valid[b]);
        check_core($sformatf("u_bank%0d miss_valid", b), dut.miss_valid[b]);
        check_core($sformatf("u_bank%0d miss_ready", b), dut.miss_ready[b]);
        check_core($sformatf("u_bank%0d fill_valid", b), dut.fill_valid[b]);
        check_core($sformatf("u_bank%0d fill_ready", b), dut.fill_ready[b]);
        check_core($sformatf("u_bank%0d cfg_ready", b), dut.bank_cfg_ready[b]);
        check_core_payload($sformatf("u_bank%0d rsp_line", b), dut.rsp_valid[b], dut.rsp_line[b]);
        check_core_payload($sformatf("u_bank%0d rsp_mask", b), dut.rsp_valid[b], dut.rsp_mask[b]);
        check_core_payload($sformatf("u_bank%0d rsp_data", b), dut.rsp_valid[b], dut.rsp_data[b]);
        check_core_payload($sformatf("u_bank%0d miss_line", b), dut.miss_valid[b], dut.miss_line[b]);
        check_core_payload($sformatf("u_bank%0d miss_entry", b), dut.miss_valid[b], dut.miss_entry[b]);
        check_core_payload($sformatf("u_bank%0d fill_entry", b), dut.fill_valid[b], dut.fill_entry[b]);
        check_core_payload($sformatf("u_bank%0d fill_data", b), dut.fill_valid[b], dut.fill_data[b]);
      end
      for (int p = 0; p < 8; p++) begin
        check_core_payload($sformatf("req_line of port %0d", p), |dut.port_req_valid[p], dut.req_line[40 * p +: 40]);
        check_core_payload($sformatf("req_slot of port %0d", p), |dut.port_req_valid[p], dut.req_slot[4 * p +: 4]);
      end
    end
  end

  // ring_clk domain
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_released)
      ring_checking = 1'b1;
    if (ring_checking) begin
      check_ring("ring_out_valid", ring_out_valid);
      check_ring_payload("ring_out_data", ring_out_valid, ring_out_data);
      check_ring("u_reset_ctrl ring_rst", dut.ring_rst);
      check_ring("u_reset_ctrl bank_ring_rst_n", dut.bank_ring_rst_n);
      check_ring("u_bank0 ring_rst", dut.u_bank0.ring_rst);
      check_ring("u_bank1 ring_rst", dut.u_bank1.ring_rst);
      check_ring("u_bank2 ring_rst", dut.u_bank2.ring_rst);
      check_ring("u_bank3 ring_rst", dut.u_bank3.ring_rst);
      check_ring("u_top_node ring_out_valid", dut.ring_valid[0]);
      check_ring_payload("u_top_node ring_out_data", dut.ring_valid[0], dut.ring_data[0]);
      for (int b = 0; b < 4; b++) begin
        check_ring($sformatf("u_bank%0d ring_out_valid", b), dut.ring_valid[b + 1]);
        check_ring_payload($sformatf("u_bank%0d ring_out_data", b), dut.ring_valid[b + 1], dut.ring_data[b + 1]);
      end
    end
  end

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    $display("XPROP ERROR: %s", text);
    if (first_stimulus_error == "")
      first_stimulus_error = text;
  endfunction

  // Reset timing

  // Distance from a time to the nearest edge of either clock, so that no reset edge races a clock edge.
  function automatic real edge_distance(real at);
    real half_clk;
    real half_ring;
    real clk_phase;
    real ring_phase;
    real distance;
    half_clk = CLK_PERIOD / 2.0;
    half_ring = RING_PERIOD / 2.0;
    clk_phase = at - half_clk * $floor(at / half_clk);
    ring_phase = (at - RING_PHASE) - half_ring * $floor((at - RING_PHASE) / half_ring);
    distance = clk_phase;
    if (half_clk - clk_phase < distance)
      distance = half_clk - clk_phase;
    if (ring_phase < distance)
      distance = ring_phase;
    if (half_ring - ring_phase < distance)
      distance = half_ring - ring_phase;
    return distance;
  endfunction

  task automatic clear_point(real first_length, real second_length);
    while (edge_distance($realtime) < EDGE_MARGIN || edge_distance($realtime + first_length) < EDGE_MARGIN ||
           edge_distance($realtime + second_length) < EDGE_MARGIN)
      #0.013;
  endtask

  // Minimum lengths of the interface: rst_n 32 clk and 6 ring_clk cycles, ring_rst_n 8 ring_clk cycles.
  function automatic real core_reset_length();
    return (32.0 * CLK_PERIOD > 6.0 * RING_PERIOD) ? 32.0 * CLK_PERIOD : 6.0 * RING_PERIOD;
  endfunction

  function automatic real ring_reset_length();
    return 8.0 * RING_PERIOD;
  endfunction

  int core_reset_clk_edges;
  int core_reset_ring_edges;
  int ring_reset_ring_edges;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_reset_clk_edges++;

  always @(posedge ring_clk) begin
    if (rst_n === 1'b0)
      core_reset_ring_edges++;
    if (ring_rst_n === 1'b0)
      ring_reset_ring_edges++;
  end

  task automatic release_core(string label);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_edges = 0;
    $display("%0.3f ns: rst_n released after %0.4f ns (%s), %0d clk and %0d ring_clk edges", $realtime,
             core_reset_length(), label, core_reset_clk_edges, core_reset_ring_edges);
    if (core_reset_clk_edges < 32 || core_reset_ring_edges < 6)
      stimulus_error($sformatf("rst_n held for %0d clk and %0d ring_clk edges only", core_reset_clk_edges,
                               core_reset_ring_edges));
  endtask

  task automatic release_ring(string label);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    ring_edges = 0;
    $display("%0.3f ns: ring_rst_n released after %0.4f ns (%s), %0d ring_clk edges", $realtime, ring_reset_length(),
             label, ring_reset_ring_edges);
    if (ring_reset_ring_edges < 8)
      stimulus_error($sformatf("ring_rst_n held for %0d ring_clk edges only", ring_reset_ring_edges));
  endtask

  task automatic core_reset(string label);
    clear_point(core_reset_length(), core_reset_length());
    rst_n = 1'b0;
    core_reset_clk_edges = 0;
    core_reset_ring_edges = 0;
    #(core_reset_length());
    release_core(label);
  endtask

  task automatic ring_reset(string label);
    clear_point(ring_reset_length(), ring_reset_length());
    ring_rst_n = 1'b0;
    ring_reset_ring_edges = 0;
    #(ring_reset_length());
    release_ring(label);
  endtask

  // Both resets fall together and each rises at its own minimum length.
  task automatic both_resets(string label);
    clear_point(core_reset_length(), ring_reset_length());
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_clk_edges = 0;
    core_reset_ring_edges = 0;
    ring_reset_ring_edges = 0;
    fork
      begin
        #(core_reset_length());
        release_core(label);
      end
      begin
        #(ring_reset_length());
        release_ring(label);
      end
    join
  endtask

  // Fetch ports

  // Called just after a clk edge. Drives one fetch until it transfers and records its wave slot.
  task automatic fetch(int port, logic [41:0] line);
    logic [3:0] slot;
    int waited;
    slot = next_slot[port];
    next_slot[port] = next_slot[port] + 4'd1;
    fetches_in_flight++;
    fetch_addr[42 * port +: 42] <= line;
    fetch_slot[4 * port +: 4] <= slot;
    fetch_valid[port] <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(fetch_ready[port] === 1'b1 && fetch_valid[port] === 1'b1) && waited < 400);
    fetch_valid[port] <= 1'b0;
    if (float_payload) begin
      fetch_addr[42 * port +: 42] <= 'x;
      fetch_slot[4 * port +: 4] <= 'x;
    end
    if (waited >= 400) begin
      stimulus_error($sformatf("port %0d: no transfer within 400 cycles", port));
    end else begin
      transfers++;
      // A fetch that transfers under rst_n is lost.
      if (rst_n === 1'b1)
        waiting[line[1:0]][16 * port + slot] = 1'b1;
    end
    fetches_in_flight--;
  endtask

  always @(negedge rst_n)
    for (int b = 0; b < 4; b++)
      waiting[b] = '0;

  always @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (ret_valid[b] === 1'b1) begin
        returns++;
        waiting[b] = waiting[b] & ~ret_mask[128 * b +: 128];
      end

  function automatic bit all_returned();
    return fetches_in_flight == 0 && waiting[0] == '0 && waiting[1] == '0 && waiting[2] == '0 && waiting[3] == '0;
  endfunction

  task automatic drain(string label);
    int waited;
    waited = 0;
    while (!all_returned() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000) begin
      stimulus_error($sformatf("%s: fetches still waiting after 1000 cycles", label));
      finish();
    end
  endtask

  task automatic wait_open(string label);
    int waited;
    waited = 0;
    while (!(fetch_ready === 8'hff) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      stimulus_error($sformatf("%s: fetch_ready not high on every port after 400 cycles", label));
      finish();
    end else
      $display("%0.3f ns: fetch_ready high on every port (%s)", $realtime, label);
  endtask

  task automatic idle(int count);
    repeat (count) @(posedge clk);
  endtask

  // L2 port. Requests are taken with some backpressure, and both beats of each come back high
  // beat first. Everything in flight is dropped while rst_n is asserted.
  bit          l2_outstanding [16];
  logic [41:0] l2_line [16];
  int          l2_due [16];
  bit          l2_presenting;
  logic [3:0]  l2_shown_id;

  function automatic logic [255:0] fill_pattern(logic [41:0] line, logic beat);
    return {8{line[30:0], beat}};
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int id = 0; id < 16; id++)
        l2_outstanding[id] = 1'b0;
      l2_presenting = 1'b0;
      l2_fill_valid <= 1'b0;
      l2_req_ready <= 1'b0;
    end else begin
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        l2_requests++;
        l2_outstanding[l2_req_id] = 1'b1;
        l2_line[l2_req_id] = l2_req_addr;
        l2_due[l2_req_id] = cycle + 12 + 3 * int'(l2_req_id[1:0]);
      end
      l2_req_ready <= (cycle % 3) != 0;

      if (l2_presenting && l2_fill_ready === 1'b1) begin
        fill_beats++;
        if (l2_fill_beat) begin
          l2_fill_beat <= 1'b0;
          l2_fill_data <= fill_pattern(l2_line[l2_shown_id], 1'b0);
        end else begin
          l2_presenting = 1'b0;
          l2_outstanding[l2_shown_id] = 1'b0;
          l2_fill_valid <= 1'b0;
        end
      end else if (!l2_presenting) begin
        for (int id = 0; id < 16; id++)
          if (!l2_presenting && l2_outstanding[id] && l2_due[id] <= cycle) begin
            l2_presenting = 1'b1;
            l2_shown_id = 4'(id);
            l2_fill_valid <= 1'b1;
            l2_fill_id <= 4'(id);
            l2_fill_beat <= 1'b1;
            l2_fill_data <= fill_pattern(l2_line[id], 1'b1);
          end
      end
    end
  end

  // Register ring host. ring_in_valid stays low for the first 8 edges after ring_rst_n.
  logic [8:0] ring_transmit [$];
  logic [7:0] ring_received [$];
  logic [7:0] ring_answers [$];
  int         ring_quiet;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_transmit.delete();
      ring_received.delete();
      ring_quiet = 0;
      ring_in_valid <= 1'b0;
    end else begin
      ring_quiet++;
      if (ring_out_valid === 1'b1) begin
        ring_received.push_back(ring_out_data);
      end else if (ring_received.size() > 0) begin
        ring_packets++;
        if (ring_received.size() == 3)
          ring_answers.push_back(ring_received[2]);
        else
          stimulus_error($sformatf("ring_out carried a run of %0d bytes", ring_received.size()));
        ring_received.delete();
      end
      if (ring_quiet >= 8 && ring_transmit.size() > 0) begin
        logic [8:0] item;
        item = ring_transmit.pop_front();
        ring_in_valid <= item[8];
        ring_in_data <= item[7:0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
    end
  end

  task automatic ring_request(int node, bit write, logic [3:0] address, logic [7:0] data);
    ring_transmit.push_back({1'b1, 1'b0, 7'(node)});
    ring_transmit.push_back({1'b1, write, 3'b000, address});
    ring_transmit.push_back({1'b1, data});
    ring_transmit.push_back(9'h000);
  endtask

  task automatic ring_exchange(string label);
    int waited;
    ring_answers.delete();
    ring_request(0, 1'b0, 4'hf, 8'h00);
    ring_request(2, 1'b1, 4'h3, 8'h10);
    ring_request(1, 1'b0, 4'h1, 8'h00);
    waited = 0;
    while (ring_answers.size() < 3 && waited < 300) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answers.size() < 3) begin
      stimulus_error($sformatf("%s: %0d of 3 ring answers within 300 ring_clk cycles", label, ring_answers.size()));
      finish();
    end else if (ring_answers[0] !== 8'h10 || ring_answers[1] !== 8'h10)
      stimulus_error($sformatf("%s: ring answers %h %h, expected the top ID 10 and the CUTOFF write 10", label,
                               ring_answers[0], ring_answers[1]));
  endtask

  // Cold lines on every bank with two ports on one line in one cycle, then hits on the same lines.
  task automatic traffic(int round);
    logic [41:0] base;
    base = 42'(round + 1) << 12;
    fork
      fetch(0, base + 42'd0);
      fetch(1, base + 42'd1);
      fetch(2, base + 42'd2);
      fetch(3, base + 42'd3);
      fetch(4, base + 42'd0);
      fetch(5, base + 42'd5);
    join
    drain($sformatf("misses of round %0d", round));
    fork
      fetch(6, base + 42'd0);
      fetch(7, base + 42'd1);
      fetch(0, base + 42'd2);
      fetch(1, base + 42'd3);
      fetch(2, base + 42'd5);
    join
    drain($sformatf("hits of round %0d", round));
  endtask

  // Misses still in flight when a reset arrives
  task automatic cold_burst(int round);
    logic [41:0] base;
    base = 42'(round + 1) << 12;
    fork
      fetch(0, base + 42'd0);
      fetch(3, base + 42'd1);
      fetch(6, base + 42'd6);
      fetch(7, base + 42'd11);
    join
  endtask

  // Before the first reset the port flops must still be unknown. A known value here means that
  // something in the RTL or the simulator sets registers at time 0, which would hide the very fault
  // that this bench looks for. l2_fill_ready is left out because its flop loads a constant 1 when an
  // unknown reset takes the else branch.
  task automatic check_start_state();
    if ((^fetch_ready) !== 1'bx || (^ret_valid) !== 1'bx || (^l2_req_valid) !== 1'bx || (^ring_out_valid) !== 1'bx)
      stimulus_error($sformatf("port flops known before any reset (fetch_ready %b, ret_valid %b, %s)", fetch_ready,
                               ret_valid, $sformatf("l2_req_valid %b, ring_out_valid %b", l2_req_valid, ring_out_valid)));
    else
      $display("%0.3f ns: before any reset fetch_ready %b, ret_valid %b, l2_req_valid %b, ring_out_valid %b",
               $realtime, fetch_ready, ret_valid, l2_req_valid, ring_out_valid);
  endtask

  // Sequence
  initial begin
    float_payload = $test$plusargs("float");
    cycle = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fetch_valid = '0;
    fetch_addr = float_payload ? 'x : '0;
    fetch_slot = float_payload ? 'x : '0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = 1'b0;
    l2_fill_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 8; p++)
      next_slot[p] = 4'(p);
    for (int b = 0; b < 4; b++)
      waiting[b] = '0;
    $display("fetch payload while fetch_valid is low: %s", float_payload ? "unknown" : "known");

    // power-up: clocks run for a while with every register unknown
    #2.9;
    check_start_state();
    #0.1;
    both_resets("power-up");
    wait_open("power-up");
    idle(300);
    traffic(0);
    ring_exchange("after power-up");
    idle(200);

    // core reset alone, with misses in flight
    fork
      cold_burst(1);
      begin
        idle(5);
        core_reset("rst_n alone");
      end
    join
    wait_open("rst_n alone");
    idle(300);
    traffic(2);
    ring_exchange("after rst_n");

    // ring reset alone, with ring packets in flight and fetches running
    ring_request(3, 1'b0, 4'hf, 8'h00);
    ring_request(4, 1'b1, 4'h3, 8'h10);
    fork
      traffic(3);
      begin
        repeat (6) @(posedge ring_clk);
        ring_reset("ring_rst_n alone");
      end
    join
    idle(300);
    ring_exchange("after ring_rst_n");
    traffic(4);

    // both resets again, in mid-traffic
    fork
      cold_burst(5);
      begin
        idle(3);
        both_resets("both");
      end
    join
    wait_open("both");
    idle(300);
    traffic(6);
    ring_exchange("after both");
    idle(100);

    finish();
  end

  // Ends the run with the summary and the verdict. Called once, at the end of the sequence or at the
  // first stimulus failure, since the later phases rest on the earlier ones.
  task automatic finish();
    string quiet_payloads;
    if (finishing)
      return;
    finishing = 1'b1;
    quiet_payloads = "";
    foreach (idle_names[index])
      quiet_payloads = {quiet_payloads, $sformatf("\n  %s: %0d samples, the last at %0.3f ns", idle_names[index],
                                                  idle_counts[index], idle_last[index])};
    if (quiet_payloads == "")
      quiet_payloads = " none";
    $display("samples: %0d on clk, %0d on ring_clk", clk_samples, ring_samples);
    $display("traffic: %0d fetches, %0d returns, %0d L2 requests, %0d fill beats, %0d ring packets", transfers,
             returns, l2_requests, fill_beats, ring_packets);
    $display("payloads unknown while their valid was low, in samples:%s", quiet_payloads);
    foreach (unknown_names[index])
      $display("unknown: %s in %0d samples, the first at %s", unknown_names[index], unknown_counts[index],
               unknown_first[index]);
    if (stimulus_errors == 0 && (transfers < 20 || returns < 10 || l2_requests < 8 || fill_beats < 16 || ring_packets < 12))
      stimulus_error("traffic below the planned amount");
    if (unknown_samples == 0 && stimulus_errors == 0)
      $display("XPROP PASS");
    else if (unknown_samples > 0)
      $display("XPROP FAIL: %0d unknown samples on %0d signals, first: %s", unknown_samples, unknown_names.size(),
               first_unknown);
    else
      $display("XPROP FAIL: %s", first_stimulus_error);
    $finish;
  endtask

  // The whole sequence takes about 2.7 us of simulated time.
  initial begin
    #50000;
    stimulus_error("sequence did not finish within 50 us");
    finish();
  end

endmodule
