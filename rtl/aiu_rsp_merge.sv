// Response merge of one port: joined lines, bypass beats and local error beats.
// Every beat passes one data register (D) and then the response register, behind which a
// three-entry skid absorbs the beats in flight when rsp_ready falls. Issue is held back by a
// count of beats in flight, so the skid never overflows and a line, once started, keeps
// its beats back to back. After a whole line, one bypass or error beat is let in if one waits.
module aiu_rsp_merge
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // drain of the join
  input  logic line_issue,
  input  logic drain_beat,
  input  logic line_mid,
  input  logic [9:0] drain_tag,
  input  logic [1:0] drain_sector,
  input  logic drain_last,
  input  logic drain_error,
  input  logic [5:0] drain_index,
  input  logic [255:0] drain_data,
  output logic start_ok,
  output logic beat_ok,
  output logic others_pending,

  // return buffer
  input  logic any_bypass,
  output logic bypass_ok,
  input  logic bypass_take,
  input  ret_t bypass_ret,

  // local error beats
  input  logic lerr_valid,
  input  logic [9:0] lerr_tag,
  input  logic lerr_write,
  input  logic [1:0] lerr_sector,
  output logic lerr_ready,

  // response port
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [9:0] rsp_tag,
  output logic [1:0] rsp_sector,
  output logic rsp_last,
  output logic rsp_write,
  output logic rsp_error,
  output logic [255:0] rsp_rdata,

  output logic free_valid,
  output logic [5:0] free_slot,
  output logic [31:0] beat_count,
  output logic [31:0] error_count,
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

  typedef struct packed {
    logic [9:0] tag;
    logic [1:0] sector;
    logic last;
    logic write;
    logic error;
    logic joined;
    logic [5:0] index;
    logic [255:0] rdata;
  } beat_t;

  localparam int SKID = 3;
  localparam logic [2:0] CAPACITY = 3'(SKID + 1);

  logic [2:0] in_flight;
  logic [2:0] in_flight_added;
  logic slot_free;
  logic lerr_first;
  logic fill;
  logic leave;

  logic d_valid;
  beat_t d_beat;
  beat_t d_next;

  logic o_valid;
  beat_t o_beat;
  beat_t skid [SKID];
  logic [SKID-1:0] skid_write;
  logic [SKID-1:0] skid_read;
  logic [1:0] skid_count;
  beat_t skid_head;
  beat_t o_next;
  logic skid_in_hold;
  logic skid_in_leave;
  logic skid_in;
  logic [1:0] skid_count_hold;
  logic [1:0] skid_count_leave;

  // admission
  assign slot_free = !drain_beat && !line_mid && (in_flight < CAPACITY);
  assign lerr_ready = slot_free && lerr_valid && (lerr_first || !any_bypass);
  assign bypass_ok = slot_free && !(lerr_valid && lerr_first);
  assign fill = lerr_ready || bypass_take;

  // A line may start in the cycle that a fill takes the free slot, so the first beat keeps one
  // place spare unless the slot is already taken by the previous line's last beat.
  assign start_ok = drain_beat ? beat_ok : (in_flight < CAPACITY - 3'd1);
  assign beat_ok = in_flight < CAPACITY;
  assign others_pending = any_bypass || lerr_valid;

  assign leave = o_valid && rsp_ready;

  // rsp_ready comes late from its pin, so the counts are formed ahead for both of its values and
  // leave only selects one.
  assign in_flight_added = in_flight + 3'(line_issue) + 3'(fill);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
      lerr_first <= 1'b0;
    end else begin
      in_flight <= leave ? in_flight_added - 3'd1 : in_flight_added;
      if (lerr_ready) begin
        lerr_first <= 1'b0;
      end else if (bypass_take) begin
        lerr_first <= 1'b1;
      end
    end
  end

  // data register
  always_comb begin
    d_next.tag = bypass_ret.ctx[9:0];
    d_next.sector = bypass_ret.sector;
    d_next.last = 1'b1;
    d_next.write = bypass_ret.write;
    d_next.error = bypass_ret.error;
    d_next.joined = 1'b0;
    d_next.index = 6'd0;
    d_next.rdata = bypass_ret.rdata;
    if (drain_beat) begin
      d_next.tag = drain_tag;
      d_next.sector = drain_sector;
      d_next.last = drain_last;
      d_next.write = 1'b0;
      d_next.error = drain_error;
      d_next.joined = 1'b1;
      d_next.index = drain_index;
      d_next.rdata = drain_data;
    end else if (lerr_ready) begin
      d_next.tag = lerr_tag;
      d_next.sector = lerr_sector;
      d_next.write = lerr_write;
      d_next.error = 1'b1;
      d_next.rdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= drain_beat || fill;
    end
  end

  always_ff @(posedge clk) begin
    d_beat <= d_next;
  end

  // response register and skid
  assign skid_in_hold = d_valid && (skid_count != 2'd0 || o_valid);
  assign skid_in_leave = d_valid && skid_count != 2'd0;
  assign skid_count_hold = skid_count + 2'(skid_in_hold);
  assign skid_count_leave = skid_count + 2'(skid_in_leave) - 2'(skid_count != 2'd0);
  assign skid_in = leave ? skid_in_leave : skid_in_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      skid_write <= 3'b001;
      skid_read <= 3'b001;
      skid_count <= 2'd0;
    end else begin
      if (!o_valid || leave) begin
        o_valid <= d_valid || (skid_count != 2'd0);
      end
      if (skid_in) begin
        skid_write <= {skid_write[SKID-2:0], skid_write[SKID-1]};
      end
      if (leave && skid_count != 2'd0) begin
        skid_read <= {skid_read[SKID-2:0], skid_read[SKID-1]};
      end
      skid_count <= leave ? skid_count_leave : skid_count_hold;
    end
  end

  always_comb begin
    skid_head = '0;
    for (int k = 0; k < SKID; k++) begin
      if (skid_read[k]) begin
        skid_head = skid_head | skid[k];
      end
    end
  end

  // Every beat of D is written to the skid entry under the write pointer, which is free because
  // the in-flight count leaves no beat in D while the skid is full. Only the pointer waits for
  // rsp_ready, so the pin reaches the response register's enable and a few counters, not the skid.
  assign o_next = (skid_count != 2'd0) ? skid_head : d_beat;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (d_valid && skid_write[k]) begin
        skid[k] <= d_beat;
      end
    end
    if (!o_valid || leave) begin
      o_beat <= o_next;
    end
  end

  assign rsp_valid = o_valid;
  assign rsp_tag = o_beat.tag;
  assign rsp_sector = o_beat.sector;
  assign rsp_last = o_beat.last;
  assign rsp_write = o_beat.write;
  assign rsp_error = o_beat.error;
  assign rsp_rdata = o_beat.rdata;

  // slot release and counters
  logic counted;
  logic counted_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_slot <= 6'd0;
      counted <= 1'b0;
      counted_error <= 1'b0;
      beat_count <= '0;
      error_count <= '0;
    end else begin
      free_valid <= leave && o_beat.joined && o_beat.last;
      free_slot <= o_beat.index;
      counted <= leave;
      counted_error <= leave && o_beat.error;
      if (counted && beat_count != '1) begin
        beat_count <= beat_count + 32'd1;
      end
      if (counted_error && error_count != '1) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  assign empty = !d_valid && !o_valid && (in_flight == 3'd0) && !counted;

  // checks
  assert property (@(posedge clk) disable iff (rst || !checks_on) in_flight <= CAPACITY)
    else $error("response merge over capacity");

  assert property (@(posedge clk) disable iff (rst || !checks_on) d_valid |-> skid_count != 2'(SKID))
    else $error("beat in D with the skid full");

  assert property (@(posedge clk) disable iff (rst || !checks_on) !(drain_beat && fill))
    else $error("drain beat and fill in one cycle");

  // a line's next beat is waiting as soon as the previous one has left
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    (leave && o_beat.joined && !o_beat.last) |=> (rsp_valid && o_beat.joined && o_beat.index == $past(o_beat.index)))
    else $error("joined line broken at the response port");

endmodule
