// One fetch port. A fetch is sent to the banks in the cycle after its transfer, then waits in three
// pending stages until its bank reports it taken or rejected. A rejected fetch moves to the retry
// register and fetch_ready drops for one cycle at the same edge, so the retry is always sent in the
// next cycle and the retry register is empty again before the next rejection can arrive. The port
// therefore never holds more than five fetches that are not yet taken.
module icache_fetch_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        open,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [41:0] fetch_addr,
  input  logic [3:0]  fetch_slot,
  output logic [3:0]  req_valid,
  output logic [39:0] req_line,
  output logic [3:0]  req_slot,
  input  logic [3:0]  req_taken
);

  logic        transfer;
  logic [3:0]  fresh_bank;

  logic [3:0]  send_bank;
  logic [39:0] send_line;
  logic [3:0]  send_slot;

  logic [3:0]  first_bank;
  logic [39:0] first_line;
  logic [3:0]  first_slot;

  logic [3:0]  second_bank;
  logic [39:0] second_line;
  logic [3:0]  second_slot;

  logic [3:0]  third_bank;
  logic [39:0] third_line;
  logic [3:0]  third_slot;
  logic        rejected;

  logic        retry_valid;
  logic [3:0]  retry_bank;
  logic [39:0] retry_line;
  logic [3:0]  retry_slot;

  assign transfer = fetch_valid && fetch_ready;

  always_comb begin
    fresh_bank = 4'b0000;
    fresh_bank[fetch_addr[1:0]] = 1'b1;
  end

  // send register
  always_ff @(posedge clk) begin
    if (rst) begin
      send_bank <= 4'b0000;
    end else if (transfer) begin
      send_bank <= fresh_bank;
    end else if (retry_valid) begin
      send_bank <= retry_bank;
    end else begin
      send_bank <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      send_line <= fetch_addr[41:2];
      send_slot <= fetch_slot;
    end else if (retry_valid) begin
      send_line <= retry_line;
      send_slot <= retry_slot;
    end
  end

  assign req_valid = send_bank;
  assign req_line = send_line;
  assign req_slot = send_slot;

  // pending stages
  always_ff @(posedge clk) begin
    if (rst) begin
      first_bank <= 4'b0000;
      second_bank <= 4'b0000;
      third_bank <= 4'b0000;
    end else begin
      first_bank <= send_bank;
      second_bank <= first_bank;
      third_bank <= second_bank;
    end
  end

  always_ff @(posedge clk) begin
    first_line <= send_line;
    first_slot <= send_slot;
    second_line <= first_line;
    second_slot <= first_slot;
    third_line <= second_line;
    third_slot <= second_slot;
  end

  // The addressed bank answers three cycles after the send.
  assign rejected = (third_bank != 4'b0000) && ((third_bank & req_taken) == 4'b0000);

  // retry register
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (third_bank != 4'b0000) begin
      retry_bank <= third_bank;
      retry_line <= third_line;
      retry_slot <= third_slot;
    end
  end

  // ready, low for one cycle per retry
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= open && !rejected;
    end
  end

endmodule
