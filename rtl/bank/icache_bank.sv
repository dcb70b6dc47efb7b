// Bank partition of the instruction cache, placed four times. Fetches for this bank are merged into a
// window of in-flight lines, a new line reads the tag macro and then the four data macros, and the line
// leaves on the return port with the mask of every wave slot that waited on it. Misses go to the top one
// at a time, and fills come back as whole lines that are installed and returned in the cycles that their
// allocation hold frees.
module icache_bank #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched after placement.
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic [7:0]   req_valid,
  input  logic [319:0] req_line,
  input  logic [31:0]  req_slot,
  output logic [7:0]   req_taken,

  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [39:0]  rsp_line,
  output logic [127:0] rsp_mask,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:0]  miss_line,
  output logic [4:0]   miss_entry,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_entry,
  input  logic [511:0] fill_data,

  output logic         cfg_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  assign scan_out = '0;

  // Both resets are registered like every other port, so the bank follows its reset pins one cycle
  // later in its own clock.
  logic core_rst;
  logic ring_rst;

  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // Ring node and configuration in force
  logic       cfg_valid;
  logic       parity_enable;
  logic [7:0] cutoff;
  logic       parity_inject;
  logic       invalidate;
  logic [7:0] parity_count;
  logic [15:0] merge_count;

  icache_bank_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst       (core_rst),
    .cfg_valid      (cfg_valid),
    .parity_enable  (parity_enable),
    .cutoff         (cutoff),
    .parity_inject  (parity_inject),
    .invalidate     (invalidate),
    .parity_count   (parity_count),
    .merge_count    (merge_count)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= cfg_valid;
    end
  end

  // Fetch input register
  logic [7:0]       in_valid;
  logic [7:0][39:0] in_line;
  logic [7:0][3:0]  in_slot;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_line <= req_line;
    in_slot <= req_slot;
  end

  // Merge stage
  logic [WINDOW_DEPTH-1:0][39:0] entry_line;
  logic [WINDOW_DEPTH-1:0][39:0] entry_line_next;
  logic [WINDOW_DEPTH-1:0]       entry_live;
  logic [WINDOW_DEPTH-1:0]       entry_open;
  logic [WINDOW_DEPTH-1:0]       entry_free;
  logic [WINDOW_DEPTH-1:0]       entry_stale;
  logic                          pending_open;
  logic [127:0]                  slot_valid;
  logic                          fill_hold;
  logic [7:0][4:0]               taken_entry;
  logic [7:0][3:0]               taken_slot;
  logic                          alloc;
  logic [WINDOW_DEPTH-1:0]       alloc_select;
  logic [4:0]                    alloc_entry;
  logic [39:0]                   alloc_line;
  logic [5:0]                    alloc_set;

  icache_bank_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_merge (
    .clk          (clk),
    .rst          (core_rst),
    .in_valid     (in_valid),
    .in_line      (in_line),
    .in_slot      (in_slot),
    .entry_line_next (entry_line_next),
    .entry_live   (entry_live),
    .entry_open   (entry_open),
    .entry_free   (entry_free),
    .pending_open (pending_open),
    .slot_valid   (slot_valid),
    .alloc_enable (cfg_ready & ~fill_hold),
    .taken        (req_taken),
    .taken_entry  (taken_entry),
    .taken_slot   (taken_slot),
    .alloc        (alloc),
    .alloc_select (alloc_select),
    .alloc_entry  (alloc_entry),
    .alloc_line   (alloc_line),
    .alloc_set    (alloc_set),
    .merge_count  (merge_count)
  );

  // Window
  logic        compare_valid;
  logic        compare_hit;
  logic [1:0]  compare_way;
  logic [4:0]  compare_entry;
  logic [39:0] compare_line;
  logic        fill_start;
  logic        fill_tag_read;
  logic        fill_tag_write;
  logic        fill_data_write;
  logic        fill_close;
  logic        fill_gather;
  logic        fill_gather_next;
  logic [4:0]  fill_held_entry;
  logic [39:0] fill_line;
  logic [511:0] fill_held_data;
  logic [1:0]  fill_way;

  icache_bank_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (clk),
    .rst           (core_rst),
    .cutoff        (cutoff),
    .invalidate    (invalidate),
    .alloc_select  (alloc_select),
    .alloc_line    (alloc_line),
    .compare_valid (compare_valid),
    .compare_hit   (compare_hit),
    .fill_start    (fill_start),
    .fill_entry    (fill_held_entry),
    .fill_close    (fill_close),
    .entry_line    (entry_line),
    .entry_line_next (entry_line_next),
    .entry_live    (entry_live),
    .entry_open    (entry_open),
    .entry_free    (entry_free),
    .entry_stale   (entry_stale),
    .pending_open  (pending_open)
  );

  // Slot table
  logic         gather_next;
  logic [4:0]   gather_entry_next;
  logic [127:0] gather_mask;

  icache_bank_slots #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_slots (
    .clk          (clk),
    .rst          (core_rst),
    .write_valid  (req_taken),
    .write_entry  (taken_entry),
    .write_slot   (taken_slot),
    .gather_next       (gather_next),
    .gather_entry_next (gather_entry_next),
    .slot_valid   (slot_valid),
    .gather_mask  (gather_mask)
  );

  // Tag lookup
  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;
  logic [255:0] tag_rdata;

  icache_bank_lookup u_lookup (
    .clk           (clk),
    .rst           (core_rst),
    .parity_enable (parity_enable),
    .parity_inject (parity_inject),
    .invalidate    (invalidate),
    .alloc         (alloc),
    .alloc_entry   (alloc_entry),
    .alloc_line    (alloc_line),
    .alloc_set     (alloc_set),
    .fill_read     (fill_tag_read),
    .fill_write    (fill_tag_write),
    .fill_commit   (fill_data_write),
    .fill_line     (fill_line),
    .tag_enable    (tag_enable),
    .tag_write     (tag_write),
    .tag_addr      (tag_addr),
    .tag_wdata     (tag_wdata),
    .tag_rdata     (tag_rdata),
    .compare_valid (compare_valid),
    .compare_hit   (compare_hit),
    .compare_way   (compare_way),
    .compare_entry (compare_entry),
    .compare_line  (compare_line),
    .fill_way      (fill_way),
    .parity_count  (parity_count)
  );

  icache_sram_tag u_tag (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  // Miss queue
  icache_bank_miss #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_miss (
    .clk        (clk),
    .rst        (core_rst),
    .push       (compare_valid & ~compare_hit),
    .push_entry (compare_entry),
    .entry_line (entry_line),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_line  (miss_line),
    .miss_entry (miss_entry)
  );

  // Fill register and install sequence
  icache_bank_fill #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_fill (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .invalidate    (invalidate),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_entry_in (fill_entry),
    .fill_data_in  (fill_data),
    .entry_line    (entry_line),
    .entry_stale   (entry_stale),
    .hold          (fill_hold),
    .start         (fill_start),
    .tag_read      (fill_tag_read),
    .tag_write     (fill_tag_write),
    .data_write    (fill_data_write),
    .close         (fill_close),
    .gather_next   (fill_gather_next),
    .gather        (fill_gather),
    .entry         (fill_held_entry),
    .line          (fill_line),
    .data          (fill_held_data)
  );

  // Data read and return
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_addr;
  logic [511:0] data_rdata;

  icache_bank_return u_return (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .compare_valid (compare_valid),
    .compare_hit   (compare_hit),
    .compare_way   (compare_way),
    .compare_entry (compare_entry),
    .compare_line  (compare_line),
    .fill_write    (fill_data_write),
    .fill_gather   (fill_gather),
    .fill_way      (fill_way),
    .fill_entry    (fill_held_entry),
    .fill_line     (fill_line),
    .fill_data     (fill_held_data),
    .data_enable   (data_enable),
    .data_write    (data_write),
    .data_addr     (data_addr),
    .data_rdata    (data_rdata),
    .fill_gather_next  (fill_gather_next),
    .gather_next       (gather_next),
    .gather_entry_next (gather_entry_next),
    .gather_mask   (gather_mask),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_line      (rsp_line),
    .rsp_mask      (rsp_mask)
  );

  icache_sram_data u_data0 (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (fill_held_data[127:0]),
    .rdata  (data_rdata[127:0])
  );

  icache_sram_data u_data1 (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (fill_held_data[255:128]),
    .rdata  (data_rdata[255:128])
  );

  icache_sram_data u_data2 (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (fill_held_data[383:256]),
    .rdata  (data_rdata[383:256])
  );

  icache_sram_data u_data3 (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (fill_held_data[511:384]),
    .rdata  (data_rdata[511:384])
  );

endmodule
