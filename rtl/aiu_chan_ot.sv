// Outstanding table by link tag, with the free-tag choice, the return credit count and the channel-down flush.
// Each entry holds the context, the write flag and the sectors still pending. A return from the link
// clears its sector and frees the tag once nothing is pending, and a return that matches no pending
// sector is a protocol error. After a channel down the table is walked once, one tag and sector a cycle
// (4 x OUTSTANDING cycles, 128 at 32), and every pending sector is answered from the table's own context.
module aiu_chan_ot
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // issue side
  output logic tag_free,
  output logic [5:0] tag_id,
  output logic [6:0] credits,
  input  logic issue_valid,
  input  logic [5:0] issue_tag,
  input  logic [12:0] issue_ctx,
  input  logic issue_write,
  input  logic [3:0] issue_mask,
  input  logic [2:0] issue_sectors,

  // returns from the link
  input  logic return_valid,
  input  logic [1:0] return_kind,
  input  logic [5:0] return_tag,
  input  logic [1:0] return_sector,
  output logic protocol_error,

  // channel down
  input  logic chan_down,
  output logic flush_busy,

  // answers for the return buffer
  output logic answer_valid,
  output logic answer_flush,
  output logic [12:0] answer_ctx,
  output logic [1:0] answer_sector,
  output logic answer_write,
  output logic [5:0] answer_tag,

  input  logic entry_read,
  output logic [5:0] tags_in_use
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

  localparam int TAGS = OUTSTANDING;
  localparam int TW = $clog2(TAGS);

  // The tags must fit the six-bit link tag and tags_in_use, and the link credits
  // the return buffer's words; the specification allows 16 to 40.
  if (OUTSTANDING < 16 || OUTSTANDING > 40 || OUTSTANDING > RET_ENTRIES) begin : g_range
    $error("OUTSTANDING is %0d, outside 16 to 40", OUTSTANDING);
  end

  logic [TAGS-1:0] busy;
  logic [TAGS-1:0][12:0] ctx_table;
  logic [TAGS-1:0] write_table;
  logic [TAGS-1:0][3:0] pending_table;

  // lowest clear bit
  function automatic logic [TW:0] first_free(logic [TAGS-1:0] used);
    logic [TW:0] result;
    result = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!used[t]) begin
        result = {1'b1, TW'(t)};
      end
    end
    return result;
  endfunction

  // lookup, shared by returns and the flush walk
  logic flushing;
  logic [TW-1:0] flush_tag;
  logic [1:0] flush_sector;
  logic [TW-1:0] lookup_tag;
  logic in_range;
  logic entry_busy;
  logic [3:0] entry_pending;
  logic [12:0] entry_ctx;
  logic entry_write;
  logic [1:0] sector;
  logic hit;
  logic answer;
  logic [3:0] remaining;
  logic release_tag;

  assign lookup_tag = flushing ? flush_tag : return_tag[TW-1:0];
  assign in_range = flushing || return_tag < 6'(TAGS);

  // A return's tag may lie past the table. At a table size that is not a power
  // of two the lookup is written over the tags alone and reads nothing there,
  // so that no value reads past the end (in_range already keeps it from a hit).
  if (TAGS == (1 << TW)) begin : g_lookup
    assign entry_busy = busy[lookup_tag];
    assign entry_pending = pending_table[lookup_tag];
    assign entry_ctx = ctx_table[lookup_tag];
    assign entry_write = write_table[lookup_tag];
  end else begin : g_lookup
    always_comb begin
      entry_busy = 1'b0;
      entry_pending = '0;
      entry_ctx = '0;
      entry_write = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        if (lookup_tag == TW'(t)) begin
          entry_busy = busy[t];
          entry_pending = pending_table[t];
          entry_ctx = ctx_table[t];
          entry_write = write_table[t];
        end
      end
    end
  end

  assign sector = flushing ? flush_sector : return_sector;
  assign hit = in_range && entry_busy && entry_pending[sector];
  assign protocol_error = return_valid && !flushing && (return_kind == 2'd3 || !hit);
  assign answer = hit && (flushing || (return_valid && return_kind != 2'd3));
  assign remaining = entry_pending & ~(4'b0001 << sector);
  assign release_tag = answer && remaining == 4'b0000;

  // table
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      if (release_tag) begin
        busy[lookup_tag] <= 1'b0;
      end
      if (issue_valid) begin
        busy[issue_tag[TW-1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      pending_table[lookup_tag] <= remaining;
    end
    if (issue_valid) begin
      ctx_table[issue_tag[TW-1:0]] <= issue_ctx;
      write_table[issue_tag[TW-1:0]] <= issue_write;
      pending_table[issue_tag[TW-1:0]] <= issue_mask;
    end
  end

  // flush walk
  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_tag <= '0;
      flush_sector <= '0;
    end else if (!flushing) begin
      flushing <= chan_down;
      flush_tag <= '0;
      flush_sector <= '0;
    end else begin
      flushing <= !(flush_tag == TW'(TAGS - 1) && flush_sector == 2'd3);
      {flush_tag, flush_sector} <= {flush_tag, flush_sector} + 1'b1;
    end
  end

  assign flush_busy = flushing || chan_down;

  // answer register
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    answer_flush <= flushing;
    answer_ctx <= entry_ctx;
    answer_write <= entry_write;
    answer_sector <= sector;
    answer_tag <= 6'(lookup_tag);
  end

  // free tag for the next issue
  // The choice is made a cycle ahead from the registered busy bits. When the
  // offered tag is taken this cycle, the next one is chosen with it marked busy.
  logic [TW:0] choice_idle;
  logic [TW:0] choice_taken;
  logic [TAGS-1:0] offered;

  assign offered = TAGS'(1) << tag_id[TW-1:0];
  assign choice_idle = first_free(busy);
  assign choice_taken = first_free(busy | offered);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free <= 1'b0;
      tag_id <= '0;
    end else if (issue_valid) begin
      tag_free <= choice_taken[TW];
      tag_id <= 6'(choice_taken[TW-1:0]);
    end else begin
      tag_free <= choice_idle[TW];
      tag_id <= 6'(choice_idle[TW-1:0]);
    end
  end

  // credits and tags in use
  // A sector gives its link credit back at its answer and its return buffer entry when the top
  // takes it, so a wait for a port's return credit does not hold up issue. Issue sees the smaller count.
  // A freed tag is counted a cycle late to keep the count off the lookup path.
  localparam int COUNT_BITS = $clog2(RET_ENTRIES + 1);

  logic [COUNT_BITS-1:0] link_credits;
  logic [COUNT_BITS-1:0] buffer_space;
  logic [COUNT_BITS-1:0] space_after;
  logic [COUNT_BITS-1:0] taken;
  logic link_smaller;
  logic released;

  assign space_after = buffer_space + COUNT_BITS'(entry_read);
  assign taken = issue_valid ? COUNT_BITS'(issue_sectors) : '0;
  assign link_smaller = link_credits < space_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_credits <= COUNT_BITS'(OUTSTANDING);
      buffer_space <= COUNT_BITS'(RET_ENTRIES);
      credits <= 7'(OUTSTANDING);
      released <= 1'b0;
      tags_in_use <= '0;
    end else begin
      link_credits <= link_credits + COUNT_BITS'(answer) - taken;
      buffer_space <= space_after - taken;
      credits <= 7'((link_smaller ? link_credits + COUNT_BITS'(answer) : space_after) - taken);
      released <= release_tag;
      tags_in_use <= tags_in_use + {5'd0, issue_valid} - {5'd0, released};
    end
  end

  // issue rules
  assert property (@(posedge clk) disable iff (rst || !checks_on) issue_valid |-> tag_free && issue_tag == tag_id);
  assert property (@(posedge clk) disable iff (rst || !checks_on) issue_valid |-> 7'(issue_sectors) <= credits);
  assert property (@(posedge clk) disable iff (rst || !checks_on) link_credits <= COUNT_BITS'(OUTSTANDING));
  assert property (@(posedge clk) disable iff (rst || !checks_on) buffer_space <= COUNT_BITS'(RET_ENTRIES));
  assert property (@(posedge clk) disable iff (rst || !checks_on) issue_valid |-> !flushing);

endmodule
