// Error records of the join and the return side's status reads.
// The ports hand over one record each at a time, written round-robin into the metadata
// macro at port * 64 + slot. A status read of a record takes the macro ahead of them.
module aiu_join_record
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [PORTS-1:0] record_valid,
  input  logic [PORTS-1:0][5:0] record_slot,
  input  logic [PORTS-1:0][63:0] record_data,
  output logic [PORTS-1:0] record_ready,

  input  logic [PORTS-1:0][31:0] beat_count,
  input  logic [PORTS-1:0][31:0] error_count,

  input  logic stat_req,
  input  logic [8:0] stat_idx,
  output logic stat_ack,
  output logic [63:0] stat_data
);

  logic stat_pending;
  logic [8:0] stat_index;
  logic read_issue;
  logic read_wait;
  logic [PORTS-1:0] last_grant;
  logic [PORTS-1:0] grant;
  logic write_issue;
  logic [1:0] write_port;
  logic [31:0] error_lines;

  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  // status request
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pending <= 1'b0;
    end else begin
      stat_pending <= stat_req;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_req) begin
      stat_index <= stat_idx;
    end
  end

  assign read_issue = stat_pending && stat_index[8];

  // record writes, round-robin over ports
  function automatic logic [PORTS-1:0] rotate_pick(input logic [PORTS-1:0] request,
                                                   input logic [PORTS-1:0] last);
    logic [2*PORTS-1:0] doubled;
    logic [2*PORTS-1:0] after_last;
    logic [2*PORTS-1:0] first;
    doubled = {request, request};
    after_last = '0;
    for (int k = 1; k < 2 * PORTS; k++) begin
      after_last[k] = after_last[k - 1] | last[(k - 1) % PORTS];
    end
    doubled = doubled & after_last;
    first = doubled & ~(doubled - 1'b1);
    return first[PORTS-1:0] | first[2*PORTS-1:PORTS];
  endfunction

  assign grant = read_issue ? '0 : rotate_pick(record_valid, last_grant);
  assign record_ready = grant;
  assign write_issue = |grant;

  always_comb begin
    write_port = 2'd0;
    memory_wdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        write_port = write_port | 2'(p);
        memory_wdata = memory_wdata | record_data[p];
      end
    end
  end

  always_comb begin
    memory_enable = read_issue || write_issue;
    memory_write = !read_issue;
    memory_addr = read_issue ? stat_index[7:0] : {write_port, record_slot[write_port]};
  end

  sram_sp_256x64 u_records (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 4'b1000;
      error_lines <= '0;
    end else if (write_issue) begin
      last_grant <= grant;
      if (error_lines != '1) begin
        error_lines <= error_lines + 32'd1;
      end
    end
  end

  // answer: counters the cycle after the request, records one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      stat_ack <= 1'b0;
    end else begin
      read_wait <= read_issue;
      stat_ack <= (stat_pending && !stat_index[8]) || read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      stat_data <= memory_rdata;
    end else if (stat_pending) begin
      stat_data <= '0;
      if (stat_index[8:2] == 7'(9'h14 >> 2)) begin
        stat_data <= 64'(beat_count[stat_index[1:0]]);
      end
      if (stat_index[8:2] == 7'(9'h18 >> 2)) begin
        stat_data <= 64'(error_count[stat_index[1:0]]);
      end
      if (stat_index == 9'h1C) begin
        stat_data <= 64'(error_lines);
      end
    end
  end

endmodule
