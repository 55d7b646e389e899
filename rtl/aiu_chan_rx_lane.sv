// One return lane: capture FIFO in the lane clock, reset handshake and a two-word read window in fclk.
// The lane clock writes every word straight into the next FIFO entry and moves a Gray pointer, which is
// synchronized into fclk. The fclk side keeps the two oldest words in a window register (head and next)
// and refills it by up to two words a cycle, so the aligner can drop a skip and take the following flit
// in one cycle. The read side stays in reset until the lane clock has acknowledged the fclk reset and
// then seen it released, so a lane whose clock is stopped stays empty.
module aiu_chan_rx_lane
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rx_clk,
  input  logic [RX_LANE_BITS-1:0] rx_data,
  input  logic [1:0] pop,
  output logic [1:0] window_valid,
  output logic [RX_LANE_BITS-1:0] head,
  output logic [RX_LANE_BITS-1:0] next
);

  // Assertions wait for the first reset, because registers start at random.
  // Nothing reads this flag outside the checks, so synthesis drops it.
  // A reset counts once it has held for two edges: a synchronizer that starts at random
  // can give a single-cycle pulse before the real reset arrives.
  logic checks_on_read_rst = 1'b0;
  logic checks_on_read_rst_held = 1'b0;

  always_ff @(posedge clk) begin
    checks_on_read_rst_held <= rst;
    if (rst && checks_on_read_rst_held) begin
      checks_on_read_rst <= 1'b1;
    end
  end

  localparam int DEPTH = RX_FIFO_DEPTH;
  localparam int AW = $clog2(DEPTH);

  logic lane_clk;

  clock_mux u_clock_mux (
    .clk(rx_clk),
    .alt_clk(scan_clk),
    .select(test_mode),
    .clk_out(lane_clk)
  );

  // reset handshake, fclk side
  logic reset_request;
  logic reset_ack;
  logic read_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_request <= 1'b1;
    end else if (reset_ack) begin
      reset_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_rst <= rst || reset_request || reset_ack;
  end

  // reset handshake, lane side
  // The lane reset is the synchronized request itself, and it doubles as the
  // acknowledgement, so the lane domain needs no reset of its own here.
  logic lane_rst;

  sync_2ff u_request_sync (
    .clk(lane_clk),
    .rst(1'b0),
    .d(reset_request),
    .q(lane_rst)
  );

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(lane_rst),
    .q(reset_ack)
  );

  // write side
  logic [AW:0] write_gray;
  logic [AW:0] write_count;
  logic [AW:0] write_count_next;
  logic [DEPTH-1:0][RX_LANE_BITS-1:0] entries;

  always_comb begin
    write_count[AW] = write_gray[AW];
    for (int b = AW - 1; b >= 0; b--) begin
      write_count[b] = write_count[b + 1] ^ write_gray[b];
    end
  end

  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    entries[write_count[AW-1:0]] <= rx_data;
  end

  // write pointer into fclk
  logic [AW:0] synced_gray;
  logic [AW:0] synced_count;

  for (genvar b = 0; b <= AW; b++) begin : g_pointer_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst(read_rst),
      .d(write_gray[b]),
      .q(synced_gray[b])
    );
  end

  // The pointer is turned to binary and registered once more, which keeps the
  // Gray decode off the refill path.
  logic [AW:0] synced_binary;

  always_comb begin
    synced_binary[AW] = synced_gray[AW];
    for (int b = AW - 1; b >= 0; b--) begin
      synced_binary[b] = synced_binary[b + 1] ^ synced_gray[b];
    end
  end

  always_ff @(posedge clk) begin
    if (read_rst) begin
      synced_count <= '0;
    end else begin
      synced_count <= synced_binary;
    end
  end

  // read side
  // fetch points at the oldest word not yet in the window
  logic [AW:0] fetch;
  logic [AW:0] available;
  logic [RX_LANE_BITS-1:0] fetch0;
  logic [RX_LANE_BITS-1:0] fetch1;
  logic [AW:0] fetch_plus1;

  assign fetch_plus1 = fetch + 1'b1;
  assign available = synced_count - fetch;
  assign fetch0 = entries[fetch[AW-1:0]];
  assign fetch1 = entries[fetch_plus1[AW-1:0]];

  // window refill
  // Every outcome is prepared for each pop count, and the pop count, which
  // arrives late from the vote over all lanes, only picks one at the end.
  logic [1:0] held;
  logic [2:0][AW:0] fetch_after;
  logic [2:0][1:0] valid_after;
  logic [2:0][RX_LANE_BITS-1:0] head_after;
  logic [2:0][RX_LANE_BITS-1:0] next_after;

  assign held = {1'b0, window_valid[0]} + {1'b0, window_valid[1]};

  for (genvar k = 0; k < 3; k++) begin : g_outcome
    logic [1:0] kept;
    logic [1:0] fill;

    assign kept = held - 2'(k);

    always_comb begin
      if (available >= (AW + 1)'(2)) begin
        fill = 2'd2 - kept;
      end else if (available == (AW + 1)'(1) && kept != 2'd2) begin
        fill = 2'd1;
      end else begin
        fill = 2'd0;
      end
    end

    assign fetch_after[k] = fetch + {{(AW - 1){1'b0}}, fill};
    assign valid_after[k][0] = kept != 2'd0 || fill != 2'd0;
    assign valid_after[k][1] = kept == 2'd2 || (kept == 2'd1 && fill != 2'd0) || fill == 2'd2;

    always_comb begin
      case (kept)
        2'd2: begin
          head_after[k] = head;
          next_after[k] = next;
        end
        2'd1: begin
          head_after[k] = (k == 0) ? head : next;
          next_after[k] = fetch0;
        end
        default: begin
          head_after[k] = fetch0;
          next_after[k] = fetch1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_rst) begin
      fetch <= '0;
      window_valid <= 2'b00;
    end else begin
      fetch <= fetch_after[pop];
      window_valid <= valid_after[pop];
    end
  end

  always_ff @(posedge clk) begin
    head <= head_after[pop];
    next <= next_after[pop];
  end

  // The aligner never takes more words than the window shows.
  assert property (@(posedge clk) disable iff (read_rst || !checks_on_read_rst) pop <= held);

endmodule
