// Error records of the join and the return side's status reads.
// The ports hand over one record each at a time, written round-robin into the metadata
// macro at port * 64 + slot. A status read of a record takes the macro ahead of them.
// The macro's inputs and its read data are registered beside it, and each port's counter is
// copied into a register near its partition and then picked into a register of its own, so that
// no path runs from the macro or a port partition's pins to the answer register. Every read is
// answered four cycles after its request is taken.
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
  logic read_sent;
  logic read_wait;
  logic read_done;
  logic [PORTS-1:0] last_grant;
  logic [PORTS-1:0] grant;
  logic write_issue;
  logic [1:0] write_port;
  logic [31:0] error_lines;
  logic [PORTS-1:0][31:0] count_copy;
  logic [31:0] count_read;
  logic [63:0] record_read;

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

  // counter copies beside the port partitions
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (stat_pending) begin
        count_copy[p] <= stat_index[3] ? error_count[p] : beat_count[p];
      end
    end
  end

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

  // macro request register
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= read_issue || write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue || write_issue) begin
      memory_write <= !read_issue;
      memory_addr <= stat_index[7:0];
      memory_wdata <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          memory_addr <= {2'(p), record_slot[p]};
          memory_wdata <= record_data[p];
        end
      end
    end
  end

  sram_sp_256x64 u_records (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata)
  );

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
      stat_ack <= 1'b0;
    end else begin
      read_sent <= stat_pending;
      read_wait <= read_sent;
      read_done <= read_wait;
      stat_ack <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait && stat_index[8]) begin
      record_read <= memory_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      count_read <= count_copy[stat_index[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      stat_data <= '0;
      if (stat_index[8]) begin
        stat_data <= record_read;
      end
      if (stat_index[8:2] == 7'(9'h14 >> 2) || stat_index[8:2] == 7'(9'h18 >> 2)) begin
        stat_data <= 64'(count_read);
      end
      if (stat_index == 9'h1C) begin
        stat_data <= 64'(error_lines);
      end
    end
  end

endmodule
