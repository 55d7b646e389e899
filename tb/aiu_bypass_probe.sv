`timescale 1ns/1ps
// Bypass latency from the head of a channel's return queue to the response port. It looks inside the
// design, which the sign-off command's bench must not do, so only the project's own simulator runs bind
// it into the bench.
module aiu_bypass_probe
  import aiu_pkg::*;
  import aiu_tb_pkg::*;
();

  localparam int BOUND_CYCLES = 9;
  localparam int COUNT_BITS = $clog2(RET_ENTRIES) + 1;
  localparam int CREDIT_BITS = $clog2(RET_CREDITS + 1);

  // channel return buffers
  logic [CHANNELS-1:0][PORTS-1:0][COUNT_BITS-1:0] queue_count;
  logic [CHANNELS-1:0][PORTS-1:0][CREDIT_BITS-1:0] port_credit;
  logic [CHANNELS-1:0] push;
  logic [CHANNELS-1:0][12:0] push_ctx;

  assign queue_count[0] = aiu_tb.dut.u_chan0.u_rx.u_rbuf.queue_count;
  assign queue_count[1] = aiu_tb.dut.u_chan1.u_rx.u_rbuf.queue_count;
  assign queue_count[2] = aiu_tb.dut.u_chan2.u_rx.u_rbuf.queue_count;
  assign queue_count[3] = aiu_tb.dut.u_chan3.u_rx.u_rbuf.queue_count;
  assign port_credit[0] = aiu_tb.dut.u_chan0.u_rx.u_rbuf.port_credit;
  assign port_credit[1] = aiu_tb.dut.u_chan1.u_rx.u_rbuf.port_credit;
  assign port_credit[2] = aiu_tb.dut.u_chan2.u_rx.u_rbuf.port_credit;
  assign port_credit[3] = aiu_tb.dut.u_chan3.u_rx.u_rbuf.port_credit;
  assign push[0] = aiu_tb.dut.u_chan0.u_rx.u_rbuf.write_valid;
  assign push[1] = aiu_tb.dut.u_chan1.u_rx.u_rbuf.write_valid;
  assign push[2] = aiu_tb.dut.u_chan2.u_rx.u_rbuf.write_valid;
  assign push[3] = aiu_tb.dut.u_chan3.u_rx.u_rbuf.write_valid;
  assign push_ctx[0] = aiu_tb.dut.u_chan0.u_rx.u_rbuf.write_ret.ctx;
  assign push_ctx[1] = aiu_tb.dut.u_chan1.u_rx.u_rbuf.write_ret.ctx;
  assign push_ctx[2] = aiu_tb.dut.u_chan2.u_rx.u_rbuf.write_ret.ctx;
  assign push_ctx[3] = aiu_tb.dut.u_chan3.u_rx.u_rbuf.write_ret.ctx;

  // port partitions
  logic [PORTS-1:0] port_idle;
  logic [PORTS-1:0] error_beat;

  assign port_idle = {aiu_tb.dut.u_port3.port_idle, aiu_tb.dut.u_port2.port_idle, aiu_tb.dut.u_port1.port_idle,
                      aiu_tb.dut.u_port0.port_idle};
  assign error_beat = {aiu_tb.dut.u_port3.lerr_valid, aiu_tb.dut.u_port2.lerr_valid, aiu_tb.dut.u_port1.lerr_valid,
                       aiu_tb.dut.u_port0.lerr_valid};

  // The bound holds only with nothing else in the way, so an answer is timed only when it enters an
  // empty queue of a channel whose other queues are empty too, with every return credit of its port
  // at home and its port partition idle. It is dropped once rsp_ready falls or another return or
  // error beat for its port shows up.
  function automatic bit alone(int c, int p);
    if (push_ctx[c][12] || push_ctx[c][11:10] != 2'(p) || !port_idle[p] || error_beat[p])
      return 0;
    if (aiu_tb.rsp_ready[p] !== 1'b1)
      return 0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (port_credit[k][p] != CREDIT_BITS'(RET_CREDITS) || queue_count[k][p] != '0)
        return 0;
      if (k != c && push[k] && push_ctx[k][11:10] == 2'(p))
        return 0;
    end
    for (int q = 0; q < PORTS; q++)
      if (queue_count[c][q] != '0)
        return 0;
    return 1;
  endfunction

  bit entering [PORTS];
  bit timing [PORTS];
  longint cycle = 0;
  longint head_cycle [PORTS];
  int head_channel [PORTS];
  logic [9:0] head_tag [PORTS];

  // Each rising edge of fclk looks back at the cycle that it ends, before any register of the design
  // takes its next value, and after the bench has driven rsp_ready for that cycle.
  always @(posedge aiu_tb.fclk) begin
    cycle++;
    for (int p = 0; p < PORTS; p++) begin
      bit other;
      int c;

      if (aiu_tb.fab_rst_n !== 1'b1 || aiu_tb.test_mode !== 1'b0) begin
        entering[p] = 0;
        timing[p] = 0;
        continue;
      end

      // head of the queue, in the cycle after the push
      c = head_channel[p];
      if (entering[p] && queue_count[c][p] == COUNT_BITS'(1)) begin
        timing[p] = 1;
        head_cycle[p] = cycle;
      end
      entering[p] = 0;

      // the answer at the response port
      if (timing[p]) begin
        other = aiu_tb.rsp_ready[p] !== 1'b1 || error_beat[p];
        for (int k = 0; k < CHANNELS; k++)
          if (push[k] && push_ctx[k][11:10] == 2'(p))
            other = 1;
        if (aiu_tb.rsp_valid[p] === 1'b1) begin
          if (aiu_tb.rsp_tag[p] === head_tag[p] && !other) begin
            int cycles;
            cycles = int'(cycle - head_cycle[p]) + 1;
            if (cycles > bypass_head_cycles[c][p])
              bypass_head_cycles[c][p] = cycles;
          end
          timing[p] = 0;
        end else if (other) begin
          timing[p] = 0;
        end else if (cycle - head_cycle[p] + 1 >= BOUND_CYCLES) begin
          $error("bypass answer of channel %0d to port %0d not at rsp_valid within %0d cycles of its return queue head",
                 c, p, BOUND_CYCLES);
          timing[p] = 0;
        end
      end

      // a lone bypass return entering its queue
      if (!timing[p])
        for (int k = 0; k < CHANNELS; k++)
          if (push[k] && alone(k, p)) begin
            entering[p] = 1;
            head_channel[p] = k;
            head_tag[p] = push_ctx[k][9:0];
          end
    end
  end

endmodule

bind aiu_tb aiu_bypass_probe u_bypass_probe ();
