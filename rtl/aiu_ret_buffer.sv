// Return buffer of one response port: RET_CREDITS entries per channel, one read a cycle.
// Each channel writes its own entries, which are exactly the RET_CREDITS that the
// partition holds for this port, so no write crossbar is needed and a freed entry goes
// straight back as a credit to the channel that filled it. A bypass candidate and a joined
// candidate are picked round-robin over the channel heads, each through its own mux, so the
// late choice between the two kinds only decides which one is taken, never the data path.
module aiu_ret_buffer
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [CHANNELS-1:0] write_valid,
  input  ret_t [CHANNELS-1:0] write_ret,
  output logic [CHANNELS-1:0] credit,

  input  logic bypass_ok,
  input  logic joined_ok,
  output logic any_bypass,
  output logic bypass_take,
  output ret_t bypass_ret,
  output logic joined_take,
  output ret_t joined_ret,
  output logic [1:0] joined_channel,

  output logic empty
);

  // Assertions wait for the first reset, because registers start at random.
  // Nothing reads this flag outside the checks, so synthesis drops it.
  // A reset counts once it has held for two edges: a synchronizer that starts at random
  // can give a single-cycle pulse before the real reset arrives.
  logic checks_on = 1'b0;
  logic checks_on_held = 1'b0;

  always_ff @(posedge clk) begin
    checks_on_held <= rst;
    if (rst && checks_on_held) begin
      checks_on <= 1'b1;
    end
  end

  localparam int DEPTH = RET_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  ret_t entry [CHANNELS][DEPTH];
  logic [DEPTH-1:0] entry_joined [CHANNELS];
  logic [DEPTH-1:0] write_ptr [CHANNELS];
  logic [DEPTH-1:0] read_ptr [CHANNELS];
  logic [COUNT_BITS-1:0] count [CHANNELS];
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] head_joined;

  ret_t [CHANNELS-1:0] head;
  logic [CHANNELS-1:0] bypass_request;
  logic [CHANNELS-1:0] joined_request;
  logic [CHANNELS-1:0] bypass_last;
  logic [CHANNELS-1:0] joined_last;
  logic [CHANNELS-1:0] bypass_pick;
  logic [CHANNELS-1:0] joined_pick;
  logic [CHANNELS-1:0] pop;
  logic any_joined;
  logic bypass_can;
  logic joined_can;
  logic prefer_joined;

  // heads
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head[c] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (read_ptr[c][k]) begin
          head[c] = head[c] | entry[c][k];
        end
      end
    end
  end

  assign bypass_request = head_valid & ~head_joined;
  assign joined_request = head_valid & head_joined;
  assign any_bypass = |bypass_request;
  assign any_joined = |joined_request;

  // round-robin, starting after the last channel served
  function automatic logic [CHANNELS-1:0] rotate_pick(input logic [CHANNELS-1:0] request,
                                                      input logic [CHANNELS-1:0] last);
    logic [2*CHANNELS-1:0] doubled;
    logic [2*CHANNELS-1:0] after_last;
    logic [2*CHANNELS-1:0] first;
    doubled = {request, request};
    after_last = '0;
    for (int k = 1; k < 2 * CHANNELS; k++) begin
      after_last[k] = after_last[k - 1] | last[(k - 1) % CHANNELS];
    end
    doubled = doubled & after_last;
    first = doubled & ~(doubled - 1'b1);
    return first[CHANNELS-1:0] | first[2*CHANNELS-1:CHANNELS];
  endfunction

  assign bypass_pick = rotate_pick(bypass_request, bypass_last);
  assign joined_pick = rotate_pick(joined_request, joined_last);

  always_comb begin
    bypass_ret = '0;
    joined_ret = '0;
    joined_channel = 2'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (bypass_pick[c]) begin
        bypass_ret = bypass_ret | head[c];
      end
      if (joined_pick[c]) begin
        joined_ret = joined_ret | head[c];
        joined_channel = joined_channel | 2'(c);
      end
    end
  end

  // kind taken this cycle
  assign bypass_can = bypass_ok && any_bypass;
  assign joined_can = joined_ok && any_joined;
  assign bypass_take = bypass_can && (!joined_can || !prefer_joined);
  assign joined_take = joined_can && !bypass_take;
  assign pop = ({CHANNELS{bypass_take}} & bypass_pick) | ({CHANNELS{joined_take}} & joined_pick);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_joined <= 1'b0;
      bypass_last <= 4'b1000;
      joined_last <= 4'b1000;
    end else begin
      if (bypass_can && joined_can) begin
        prefer_joined <= bypass_take;
      end
      if (bypass_take) begin
        bypass_last <= bypass_pick;
      end
      if (joined_take) begin
        joined_last <= joined_pick;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write_valid[c] && write_ptr[c][k]) begin
          entry[c][k] <= write_ret[c];
        end
      end
    end
  end

  // pointers, and the head's kind for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_ptr[c] <= DEPTH'(1);
        read_ptr[c] <= DEPTH'(1);
        count[c] <= '0;
        entry_joined[c] <= '0;
      end
      head_valid <= '0;
      head_joined <= '0;
      credit <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [DEPTH-1:0] joined_next;
        logic [DEPTH-1:0] read_next;
        logic [COUNT_BITS-1:0] count_next;
        joined_next = entry_joined[c];
        if (write_valid[c]) begin
          joined_next = (joined_next & ~write_ptr[c]) | (write_ptr[c] & {DEPTH{write_ret[c].ctx[12]}});
          write_ptr[c] <= {write_ptr[c][DEPTH-2:0], write_ptr[c][DEPTH-1]};
        end
        read_next = pop[c] ? {read_ptr[c][DEPTH-2:0], read_ptr[c][DEPTH-1]} : read_ptr[c];
        count_next = count[c] + COUNT_BITS'(write_valid[c]) - COUNT_BITS'(pop[c]);
        entry_joined[c] <= joined_next;
        read_ptr[c] <= read_next;
        count[c] <= count_next;
        head_valid[c] <= count_next != '0;
        head_joined[c] <= |(joined_next & read_next);
      end
      credit <= pop;
    end
  end

  assign empty = !(|head_valid);

  // The partition sends only against a credit, so a full channel is never written.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !checks_on) write_valid[c] |-> count[c] != COUNT_BITS'(DEPTH))
      else $error("return buffer overflow on channel %0d", c);
  end

endmodule
