// Return lane realignment and flit classification.
// During training each lane drops words until a marker is at its head, and when all eight hold a marker
// they are taken together. The alignment is confirmed by the next marker arriving on all lanes at once,
// and any flit that disagrees across lanes starts the deskew again. After training the alignment field
// of every flit is voted over the lanes against the expected code, skips are dropped (together with the
// following flit when it is already there), and normal flits are passed on in a register.
module aiu_chan_rx_align
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LANES-1:0][1:0] window_valid,
  input  logic [LANES-1:0][RX_LANE_BITS-1:0] head,
  input  logic [LANES-1:0][RX_LANE_BITS-1:0] next,
  output logic [LANES-1:0][1:0] pop,
  input  logic drop,
  output logic aligned,
  output logic peer_locked,
  output logic peer_unlocked,
  output logic normal,
  output logic fault,
  output logic [2:0] fault_cause,
  output logic [2:0] odd_votes,
  output logic flit_valid,
  output logic [LANES*36-1:0] flit
);

  typedef enum logic [1:0] {
    DESKEW,
    CHECK,
    TRAINED,
    RUNNING
  } state_t;

  state_t state;
  state_t state_next;
  logic expect_odd;

  // at least five of eight
  function automatic logic majority(logic [LANES-1:0] votes);
    logic [3:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + {3'b000, votes[l]};
    end
    return count >= 4'd5;
  endfunction

  function automatic logic [1:0] count_odd(logic [LANES-1:0] votes);
    logic [3:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + {3'b000, votes[l]};
    end
    return count[1:0];
  endfunction

  // per-lane views
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] head_idle;
  logic [LANES-1:0] next_idle;
  logic [LANES-1:0] head_locked;
  logic [LANES-1:0] head_zeros;
  logic [LANES-1:0] head_ones;
  logic [LANES-1:0] head_odd_vote;
  logic [LANES-1:0] next_zeros;
  logic [LANES-1:0] next_ones;
  logic [LANES-1:0] next_odd_vote;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] head_code;
    logic [1:0] next_code;

    assign head_code = head[l][RX_LANE_BITS-1 -: 2];
    assign next_code = next[l][RX_LANE_BITS-1 -: 2];
    assign head_valid[l] = window_valid[l][0];
    assign next_valid[l] = window_valid[l][1];
    assign head_marker[l] = head_code == ALIGN_MARKER;
    assign head_idle[l] = head_code == ALIGN_TRAIN_IDLE;
    assign next_idle[l] = next_code == ALIGN_TRAIN_IDLE;
    assign head_locked[l] = head[l][35];
    assign head_zeros[l] = head_code == 2'b00;
    assign head_ones[l] = head_code == 2'b11;
    assign head_odd_vote[l] = head_code[1] ^ head_code[0];
    assign next_zeros[l] = next_code == 2'b00;
    assign next_ones[l] = next_code == 2'b11;
    assign next_odd_vote[l] = next_code[1] ^ next_code[0];
  end

  // whole-flit views
  logic all_head;
  logic all_next;
  logic all_marker;
  logic idle_pair;
  logic head_normal;
  logic head_skip;
  logic head_training;
  logic next_normal;
  logic take_two;
  logic misaligned;

  assign all_head = &head_valid;
  assign all_next = &next_valid;
  assign all_marker = &head_marker;
  assign idle_pair = all_next && &next_idle;
  // The votes are counted for both codes and the expected code picks the
  // result last, which keeps expect_odd off the start of the pop path.
  logic head_zeros_major;
  logic head_ones_major;
  logic next_zeros_major;
  logic next_ones_major;
  logic head_normal_stray;
  logic head_skip_stray;
  logic next_skip_stray;

  assign head_zeros_major = majority(head_zeros);
  assign head_ones_major = majority(head_ones);
  assign next_zeros_major = majority(next_zeros);
  assign next_ones_major = majority(next_ones);

  assign head_normal = expect_odd ? head_ones_major : head_zeros_major;
  assign head_skip = expect_odd ? head_zeros_major : head_ones_major;
  assign head_training = majority(head_odd_vote);
  assign next_normal = expect_odd ? next_ones_major : next_zeros_major;
  assign take_two = head_skip && all_next && next_normal;

  assign head_normal_stray = expect_odd ? |head_ones : |head_zeros;
  assign head_skip_stray = expect_odd ? |head_zeros : |head_ones;
  assign next_skip_stray = expect_odd ? |next_zeros : |next_ones;
  assign misaligned = (head_normal && head_skip_stray) || (head_skip && head_normal_stray) || (take_two && next_skip_stray);

  // A marker taken on all lanes, the one that ends the deskew included
  logic marker_taken;

  assign marker_taken = state != RUNNING && all_head && all_marker;

  // decisions
  logic [1:0] take;
  logic deliver;

  always_comb begin
    state_next = state;
    take = 2'd0;
    deliver = 1'b0;
    fault = 1'b0;
    fault_cause = 3'd2;

    case (state)
      DESKEW: begin
        if (all_head && all_marker) begin
          take = 2'd1;
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (all_head) begin
          if (all_marker) begin
            take = 2'd1;
            state_next = TRAINED;
          end else if (&head_idle) begin
            take = idle_pair ? 2'd2 : 2'd1;
          end else begin
            state_next = DESKEW;
          end
        end
      end
      TRAINED: begin
        if (all_head) begin
          if (all_marker) begin
            take = 2'd1;
          end else if (&head_idle) begin
            take = idle_pair ? 2'd2 : 2'd1;
          end else if (head_normal && !misaligned) begin
            take = 2'd1;
            deliver = 1'b1;
            state_next = RUNNING;
          end else begin
            state_next = DESKEW;
          end
        end
      end
      default: begin
        if (all_head) begin
          if (head_training) begin
            fault = 1'b1;
            fault_cause = 3'd3;
          end else if (!(head_normal || head_skip) || misaligned) begin
            fault = 1'b1;
          end else begin
            take = take_two ? 2'd2 : 2'd1;
            deliver = head_normal || take_two;
          end
        end
      end
    endcase

    if (drop || fault) begin
      state_next = DESKEW;
      deliver = 1'b0;
    end
  end

  // pops
  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign pop[l] = (state == DESKEW && head_valid[l] && !head_marker[l]) ? 2'd1 : take;
  end

  // corrected alignment errors
  logic [1:0] head_odd_count;
  logic [1:0] next_odd_count;

  assign head_odd_count = count_odd(head_odd_vote);
  assign next_odd_count = count_odd(next_odd_vote);

  always_comb begin
    odd_votes = 3'd0;
    if ((state == RUNNING && take != 2'd0) || (state == TRAINED && deliver)) begin
      odd_votes = {1'b0, head_odd_count} + (take_two ? {1'b0, next_odd_count} : 3'd0);
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DESKEW;
      expect_odd <= 1'b0;
      peer_locked <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next == DESKEW) begin
        expect_odd <= 1'b0;
        peer_locked <= 1'b0;
      end else begin
        expect_odd <= expect_odd ^ deliver;
        if (marker_taken && &head_locked) begin
          peer_locked <= 1'b1;
        end
      end
    end
  end

  // a peer that has started training again
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_unlocked <= 1'b0;
    end else begin
      peer_unlocked <= marker_taken && !(&head_locked);
    end
  end

  assign aligned = state == TRAINED || state == RUNNING;
  assign normal = state == RUNNING;

  // flit register
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      flit[36*l +: 36] <= take_two ? next[l][35:0] : head[l][35:0];
    end
  end

endmodule
