`timescale 1ns/1ps
// Register ring master: sends one packet at a time and waits for it to come round
module aiu_ring_master (
  input  logic test_mode,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int TIMEOUT_CYCLES = 64;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [7:0] SNAP_ADDR = 8'h09;
  localparam logic [7:0] SNAP_DATA = 8'h0a;
  localparam logic [7:0] SNAP_STATUS = 8'h0b;

  logic [79:0] received [$];
  logic [79:0] assembling = '0;
  int assembled = 0;
  int reset_cycles = 0;
  int errors = 0;
  int packets = 0;

  // set from a packet's first byte until the ring has sampled its last
  bit sending = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR: ring: %s at %0t ns", message, $realtime);
  endfunction

  // collect packets at ring_out
  // Shift mode clocks the ring from scan_clk, so ring_out carries chain data and is not read.
  always @(negedge ring_clk) begin
    if (test_mode) begin
      reset_cycles = 0;
      assembled = 0;
    end else begin
      if (ring_rst_n === 1'b0)
        reset_cycles++;
      else
        reset_cycles = 0;
      if (reset_cycles >= 4 && ring_out_valid !== 1'b0)
        report("ring_out_valid not low during ring reset");
      if (ring_out_valid === 1'b1) begin
        assembling[8*assembled +: 8] = ring_out_data;
        assembled++;
        if (assembled == 10) begin
          received.push_back(assembling);
          assembled = 0;
        end
      end else if (assembled != 0) begin
        if (ring_rst_n === 1'b1)
          report($sformatf("packet cut short after %0d bytes", assembled));
        assembled = 0;
      end
    end
  end

  // The nodes drop the bytes of the first two edges after the reset ends, so a release inside a
  // packet would leave its tail to be taken for the head of another.
  always @(posedge ring_rst_n)
    if (sending)
      report("ring_rst_n released in the middle of a packet");

  // Drives byte 0 on the next falling edge, so a call made just after a rising edge
  // puts the packet's first byte into the following ring cycle.
  task automatic access(input logic [1:0] op, input logic [2:0] node, input logic [7:0] address,
                        input logic [63:0] wdata, output logic [79:0] answer, output bit lost);
    logic [79:0] packet;
    int waited;
    packet = {wdata, address, op, node, 3'b000};
    received.delete();
    for (int b = 0; b < 10; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = packet[8*b +: 8];
      sending = 1;
    end
    @(posedge ring_clk);
    sending = 0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    waited = 0;
    while (received.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    lost = received.size() == 0;
    answer = lost ? '0 : received.pop_front();
    packets++;
    if (!lost && answer[15:3] != packet[15:3])
      report($sformatf("packet came back with header %h, sent %h", answer[15:0], packet[15:0]));
  endtask

  task automatic read_register(input logic [2:0] node, input logic [7:0] address, output logic [63:0] data);
    logic [79:0] answer;
    bit lost;
    access(OP_READ, node, address, '0, answer, lost);
    data = answer[79:16];
    if (lost)
      report($sformatf("read of node %0d register %h lost", node, address));
    else if (!answer[0])
      report($sformatf("read of node %0d register %h not done", node, address));
  endtask

  task automatic write_register(input logic [2:0] node, input logic [7:0] address, input logic [63:0] data,
                                output bit refused);
    logic [79:0] answer;
    bit lost;
    access(OP_WRITE, node, address, data, answer, lost);
    refused = answer[1];
    if (lost)
      report($sformatf("write of node %0d register %h lost", node, address));
    else if (!answer[0])
      report($sformatf("write of node %0d register %h not done", node, address));
    else if (answer[79:16] != data)
      report($sformatf("write of node %0d register %h changed its data", node, address));
  endtask

  task automatic snapshot(input logic [2:0] node, input logic [8:0] index, output logic [63:0] data);
    logic [63:0] value;
    bit refused;
    int polls;
    write_register(node, SNAP_ADDR, 64'(index), refused);
    if (refused)
      report($sformatf("snapshot %h of node %0d refused", index, node));
    polls = 0;
    value = '0;
    while (!value[0] && polls < 8) begin
      read_register(node, SNAP_STATUS, value);
      polls++;
    end
    if (!value[0])
      report($sformatf("snapshot %h of node %0d never ready", index, node));
    read_register(node, SNAP_DATA, data);
  endtask

  // Sends packets back to back, each byte on a falling edge, and leaves ring_in idle after them.
  task automatic send_packets(input logic [79:0] stream [$]);
    foreach (stream[k])
      for (int b = 0; b < 10; b++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = stream[k][8*b +: 8];
        sending = 1;
      end
    @(posedge ring_clk);
    sending = 0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // Snapshots in one stream: for each index the SNAP_ADDR write, a pause while the node fetches the
  // value, and the status and data reads back to back, with the next write right behind them. A
  // value counts only if its status read found it ready; any other is fetched again on its own.
  // Each snapshot takes 34 ring cycles against 51 for three separate accesses.
  localparam int SNAPSHOT_PAUSE = 4;

  task automatic snapshot_list(input logic [2:0] node, input logic [8:0] indexes [$], output logic [63:0] values [$]);
    logic [79:0] stream [$];
    logic [79:0] sent [$];
    bit ready [$];
    int waited;
    values.delete();
    received.delete();
    foreach (indexes[k]) begin
      sent.push_back({64'(indexes[k]), SNAP_ADDR, OP_WRITE, node, 3'b000});
      sent.push_back({64'd0, SNAP_STATUS, OP_READ, node, 3'b000});
      sent.push_back({64'd0, SNAP_DATA, OP_READ, node, 3'b000});
    end
    stream.push_back(sent[0]);
    foreach (indexes[k]) begin
      send_packets(stream);
      repeat (SNAPSHOT_PAUSE - 1)
        @(negedge ring_clk);
      stream = sent[3 * k + 1 : 3 * k + 2];
      if (k + 1 < indexes.size())
        stream.push_back(sent[3 * k + 3]);
    end
    send_packets(stream);
    waited = 0;
    while (received.size() < sent.size() && waited < TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    packets += sent.size();
    if (received.size() < sent.size()) begin
      report($sformatf("snapshots of node %0d: %0d of %0d packets came back", node, received.size(), sent.size()));
      foreach (indexes[k])
        values.push_back('0);
      return;
    end
    foreach (sent[k]) begin
      logic [79:0] answer;
      answer = received.pop_front();
      if (answer[15:3] != sent[k][15:3])
        report($sformatf("packet came back with header %h, sent %h", answer[15:0], sent[k][15:0]));
      else if (!answer[0])
        report($sformatf("snapshot packet %0d of node %0d not done", k, node));
      case (k % 3)
        0: begin
          if (answer[1])
            report($sformatf("snapshot %h of node %0d refused", indexes[k / 3], node));
          else if (answer[79:16] != sent[k][79:16])
            report($sformatf("snapshot %h of node %0d: the write changed its data", indexes[k / 3], node));
        end
        1: ready.push_back(answer[16]);
        default: values.push_back(answer[79:16]);
      endcase
    end
    foreach (indexes[k])
      if (!ready[k]) begin
        logic [63:0] value;
        snapshot(node, indexes[k], value);
        values[k] = value;
      end
  endtask

  task automatic snapshot_streamed(input logic [2:0] node, input logic [8:0] index, output logic [63:0] data);
    logic [8:0] indexes [$];
    logic [63:0] values [$];
    indexes.push_back(index);
    snapshot_list(node, indexes, values);
    data = values[0];
  endtask

endmodule
