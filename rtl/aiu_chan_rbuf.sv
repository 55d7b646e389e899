// Return buffer: decoded returns wait here until the top has room for them at their response port.
// Entries are taken from a free list and written into five 64x64 register files side by side. Each
// response port keeps its own queue of entry indices as a linked list, so a port without credit never
// holds up the others. One entry is read a cycle, round robin among the ports that have both an
// entry and a credit, and leaves on cr_valid two cycles after its queue head was chosen.
module aiu_chan_rbuf
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  ret_t write_ret,
  output logic entry_read,
  output logic cr_valid,
  output ret_t cr_ret,
  input  logic [PORTS-1:0] cr_credit,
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

  localparam int ENTRIES = RET_ENTRIES;
  localparam int EW = $clog2(ENTRIES);
  localparam int CW = $clog2(RET_CREDITS + 1);
  localparam int SLICES = 5;
  localparam int RET_BITS = $bits(ret_t);

  // lowest clear bit
  function automatic logic [EW-1:0] first_free(logic [ENTRIES-1:0] used);
    logic [EW-1:0] result;
    result = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!used[e]) begin
        result = EW'(e);
      end
    end
    return result;
  endfunction

  // free list
  logic [ENTRIES-1:0] used;
  logic [EW-1:0] allocate;
  logic [EW-1:0] read_index;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] freed;

  assign allocated = write_valid ? ENTRIES'(1) << allocate : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      allocate <= '0;
    end else begin
      used <= (used | allocated) & ~freed;
      allocate <= first_free(used | allocated);
    end
  end

  // The credit count keeps a free entry for every sector in flight, so an
  // arriving return always finds the offered entry free.
  assert property (@(posedge clk) disable iff (rst || !checks_on) write_valid |-> !used[allocate]);

  // storage
  logic [SLICES*64-1:0] write_word;
  logic [SLICES*64-1:0] read_word;

  assign write_word = {(SLICES * 64 - RET_BITS)'(0), write_ret};

  for (genvar m = 0; m < SLICES; m++) begin : g_slice
    sram_1r1w_64x64 u_sram (
      .clk(clk),
      .write(write_valid),
      .waddr(6'(allocate)),
      .wdata(write_word[64*m +: 64]),
      .read(entry_read),
      .raddr(6'(read_index)),
      .rdata(read_word[64*m +: 64])
    );
  end

  // port queues
  logic [ENTRIES-1:0][EW-1:0] link;
  logic [PORTS-1:0][EW-1:0] queue_head;
  logic [PORTS-1:0][EW-1:0] queue_tail;
  logic [PORTS-1:0][EW:0] queue_count;
  logic [PORTS-1:0][CW-1:0] port_credit;
  logic [1:0] write_port;
  logic [PORTS-1:0] push;
  logic [PORTS-1:0] grant;

  assign write_port = write_ret.ctx[11:10];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [EW-1:0] after_head;
    logic becomes_head;

    assign push[p] = write_valid && write_port == 2'(p);
    assign after_head = link[queue_head[p]];
    assign becomes_head = queue_count[p] == '0 || (queue_count[p] == (EW + 1)'(1) && grant[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[p] <= '0;
        port_credit[p] <= CW'(RET_CREDITS);
      end else begin
        queue_count[p] <= queue_count[p] + {{EW{1'b0}}, push[p]} - {{EW{1'b0}}, grant[p]};
        port_credit[p] <= port_credit[p] + {{(CW - 1){1'b0}}, cr_credit[p]} - {{(CW - 1){1'b0}}, grant[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (push[p] && becomes_head) begin
        queue_head[p] <= allocate;
      end else if (grant[p]) begin
        queue_head[p] <= after_head;
      end
      if (push[p]) begin
        queue_tail[p] <= allocate;
      end
    end

    assert property (@(posedge clk) disable iff (rst || !checks_on) cr_credit[p] |-> port_credit[p] != CW'(RET_CREDITS) || grant[p]);
  end

  // A push links the new entry behind the tail. An empty queue's tail is stale
  // and may by now sit inside another queue, so its link must not be written.
  logic tail_live;

  assign tail_live = queue_count[write_port] != '0;

  always_ff @(posedge clk) begin
    if (write_valid && tail_live) begin
      link[queue_tail[write_port]] <= allocate;
    end
  end

  // round robin among ports with an entry and a credit
  logic [PORTS-1:0] eligible;
  logic [1:0] last_port;
  logic [1:0] chosen;

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = queue_count[p] != '0 && port_credit[p] != '0;
  end

  always_comb begin
    chosen = last_port;
    for (int k = PORTS; k >= 1; k--) begin
      if (eligible[2'(last_port + 2'(k))]) begin
        chosen = 2'(last_port + 2'(k));
      end
    end
  end

  assign entry_read = |eligible;
  assign grant = entry_read ? PORTS'(1) << chosen : '0;
  assign read_index = queue_head[chosen];

  // freed entry, from each head decoded ahead of the grant
  always_comb begin
    freed = '0;
    for (int p = 0; p < PORTS; p++) begin
      freed = freed | (grant[p] ? ENTRIES'(1) << queue_head[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_port <= 2'd3;
    end else if (entry_read) begin
      last_port <= chosen;
    end
  end

  // output register
  logic reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      cr_valid <= 1'b0;
    end else begin
      reading <= entry_read;
      cr_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      cr_ret <= read_word[RET_BITS-1:0];
    end
  end

  assign empty = used == '0 && !reading;

endmodule
