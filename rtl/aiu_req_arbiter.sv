// Grants up to two commands a cycle for one channel, from different ports, in round-robin order.
// A grant needs a credit of its pseudo-channel queue, and the writes granted in a cycle are held
// to W <= 2 - H, where H models the partition's one-entry write hold buffer. The first two
// eligible ports after the pointer win, the second only if the pair fits the credits and the hold.
// The grants are registered as the R3 port selects, lower port index on cq0.
module aiu_req_arbiter
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [3:0] request,
  input  logic [3:0] request_pc,
  input  logic [3:0] request_write,
  input  logic [3:0] room,
  output logic [3:0] grant,

  input  logic [1:0] cq_credit,

  output logic select0_valid,
  output logic [1:0] select0,
  output logic select1_valid,
  output logic [1:0] select1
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

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  function automatic logic at_least_two(input logic [3:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
         | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
  endfunction

  // Credits per pseudo-channel queue
  logic [1:0] credit_return;
  logic [1:0][CREDIT_BITS-1:0] credit;
  logic [1:0] credit_one;
  logic [1:0] credit_two;

  always_ff @(posedge clk) begin
    if (rst)
      credit_return <= 2'b00;
    else
      credit_return <= cq_credit;
  end

  // Eligibility and pairs
  logic [3:0] pointer;
  logic hold;
  logic [3:0] eligible;
  logic [3:0][3:0] pair_allowed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = request[p] & room[p] & credit_one[request_pc[p]];
      for (int q = 0; q < 4; q++) begin
        pair_allowed[p][q] = ((request_pc[p] != request_pc[q]) | credit_two[request_pc[q]])
                           & ~(request_write[p] & request_write[q] & hold);
      end
    end
  end

  // Pick of two for each pointer position
  // Each position is solved with a fixed order, and the one-hot pointer picks the answer last.
  logic [3:0][3:0] grant_by_pointer;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0] first;
      logic [3:0] second;
      logic seen;
      logic blocked;
      first = 4'b0000;
      second = 4'b0000;
      seen = 1'b0;
      for (int i = 0; i < 4; i++) begin
        first[(r + i) % 4] = eligible[(r + i) % 4] & ~seen;
        seen = seen | eligible[(r + i) % 4];
      end
      for (int j = 1; j < 4; j++) begin
        for (int i = 0; i < j; i++) begin
          blocked = 1'b0;
          for (int m = i + 1; m < j; m++) begin
            blocked = blocked | (eligible[(r + m) % 4] & pair_allowed[(r + i) % 4][(r + m) % 4]);
          end
          second[(r + j) % 4] = second[(r + j) % 4]
                              | (first[(r + i) % 4] & eligible[(r + j) % 4]
                                 & pair_allowed[(r + i) % 4][(r + j) % 4] & ~blocked);
        end
      end
      grant_by_pointer[r] = first | second;
    end
  end

  always_comb begin
    grant = 4'b0000;
    for (int r = 0; r < 4; r++) begin
      grant = grant | (grant_by_pointer[r] & {4{pointer[r]}});
    end
  end

  // Credit, hold and pointer update
  // The three possible next counts are formed ahead of the grants, which then only select one.
  logic [1:0][2:0][CREDIT_BITS-1:0] credit_next;
  logic [1:0][3:0] granted_pc;
  logic [3:0] granted_write;
  logic [3:0] pointer_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int n = 0; n < 3; n++) begin
        credit_next[k][n] = credit[k] + CREDIT_BITS'(credit_return[k]) - CREDIT_BITS'(n);
      end
      for (int p = 0; p < 4; p++) begin
        granted_pc[k][p] = grant[p] & (request_pc[p] == 1'(k));
      end
    end
    granted_write = grant & request_write;
  end

  // The pointer moves past the later of the granted ports in round-robin order.
  always_comb begin
    pointer_next = pointer;
    for (int r = 0; r < 4; r++) begin
      if (pointer[r]) begin
        for (int i = 0; i < 4; i++) begin
          if (grant[(r + i) % 4]) begin
            pointer_next = 4'b0000;
            pointer_next[(r + i + 1) % 4] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        credit[k] <= CREDIT_BITS'(QUEUE_DEPTH);
        credit_one[k] <= 1'b1;
        credit_two[k] <= 1'b1;
      end
      hold <= 1'b0;
      pointer <= 4'b0001;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (at_least_two(granted_pc[k])) begin
          credit[k] <= credit_next[k][2];
          credit_one[k] <= credit_next[k][2] != '0;
          credit_two[k] <= credit_next[k][2] > CREDIT_BITS'(1);
        end else if (|granted_pc[k]) begin
          credit[k] <= credit_next[k][1];
          credit_one[k] <= credit_next[k][1] != '0;
          credit_two[k] <= credit_next[k][1] > CREDIT_BITS'(1);
        end else begin
          credit[k] <= credit_next[k][0];
          credit_one[k] <= credit_next[k][0] != '0;
          credit_two[k] <= credit_next[k][0] > CREDIT_BITS'(1);
        end
      end
      hold <= (hold & (|granted_write)) | at_least_two(granted_write);
      pointer <= pointer_next;
    end
  end

  // R3 port selects
  logic [1:0] lowest;
  logic [1:0] highest;

  always_comb begin
    lowest = 2'd0;
    highest = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (grant[p])
        lowest = 2'(p);
    end
    for (int p = 0; p < 4; p++) begin
      if (grant[p])
        highest = 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select0_valid <= 1'b0;
      select1_valid <= 1'b0;
    end else begin
      select0_valid <= |grant;
      select1_valid <= at_least_two(grant);
    end
  end

  always_ff @(posedge clk) begin
    select0 <= lowest;
    select1 <= highest;
  end

  // Checks
  credit_in_range: assert property (@(posedge clk) disable iff (rst || !checks_on)
    (credit[0] <= CREDIT_BITS'(QUEUE_DEPTH)) & (credit[1] <= CREDIT_BITS'(QUEUE_DEPTH)));

  write_hold_rule: assert property (@(posedge clk) disable iff (rst || !checks_on)
    ~(hold & at_least_two(granted_write)));

  two_grants_at_most: assert property (@(posedge clk) disable iff (rst || !checks_on)
    $countones(grant) <= 2);

  credit_flags_match: assert property (@(posedge clk) disable iff (rst || !checks_on)
    (credit_one[0] == (credit[0] != '0)) & (credit_two[1] == (credit[1] > CREDIT_BITS'(1))));

  pointer_one_hot: assert property (@(posedge clk) disable iff (rst || !checks_on)
    $onehot(pointer));

endmodule
