// Free list of write staging entries: two allocations and one release a cycle
module aiu_chan_cmd_free
  import aiu_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic clk,
  input  logic rst,
  output logic [INDEX_BITS-1:0] low_index,
  output logic [INDEX_BITS-1:0] high_index,
  input  logic take_low,
  input  logic take_high,
  input  logic release_valid,
  input  logic [INDEX_BITS-1:0] release_index,
  output logic all_free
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

  logic [STAGE_ENTRIES-1:0] free;
  logic [STAGE_ENTRIES-1:0] taken;
  logic [STAGE_ENTRIES-1:0] released;

  // lowest and highest free entries
  always_comb begin
    low_index = '0;
    for (int i = STAGE_ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        low_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    high_index = '0;
    for (int i = 0; i < STAGE_ENTRIES; i++) begin
      if (free[i]) begin
        high_index = INDEX_BITS'(i);
      end
    end
  end

  // update
  always_comb begin
    taken = '0;
    released = '0;
    if (take_low) begin
      taken[low_index] = 1'b1;
    end
    if (take_high) begin
      taken[high_index] = 1'b1;
    end
    if (release_valid) begin
      released[release_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else begin
      free <= (free & ~taken) | released;
    end
  end

  assign all_free = &free;

  // the top's queue credits bound the writes in flight
  assert property (@(posedge clk) disable iff (rst || !checks_on) take_low |-> free[low_index])
    else $error("staging free list empty");
  assert property (@(posedge clk) disable iff (rst || !checks_on) take_high |-> free[high_index] && high_index != low_index)
    else $error("staging free list has no second entry");
  assert property (@(posedge clk) disable iff (rst || !checks_on) release_valid |-> !free[release_index])
    else $error("staging entry released twice");

endmodule
