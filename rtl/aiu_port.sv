// Port partition: the return side of one crossbar port. Returned sectors from the four
// channels land in the port return buffer, single sectors go to the response merge and joined
// ones through the join, whose drain hands completed lines to the same merge. Every pin is
// registered on this side; error beats and error records cross against credits in place of
// a ready, so that no combinational path runs through the boundary.
module aiu_port
  import aiu_pkg::*;
(
  input  logic fclk,
  input  logic fab_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic ret0_valid,
  input  logic [12:0] ret0_ctx,
  input  logic [1:0] ret0_sector,
  input  logic ret0_write,
  input  logic ret0_error,
  input  logic [1:0] ret0_cause,
  input  logic [5:0] ret0_ltag,
  input  logic [255:0] ret0_rdata,
  input  logic ret1_valid,
  input  logic [12:0] ret1_ctx,
  input  logic [1:0] ret1_sector,
  input  logic ret1_write,
  input  logic ret1_error,
  input  logic [1:0] ret1_cause,
  input  logic [5:0] ret1_ltag,
  input  logic [255:0] ret1_rdata,
  input  logic ret2_valid,
  input  logic [12:0] ret2_ctx,
  input  logic [1:0] ret2_sector,
  input  logic ret2_write,
  input  logic ret2_error,
  input  logic [1:0] ret2_cause,
  input  logic [5:0] ret2_ltag,
  input  logic [255:0] ret2_rdata,
  input  logic ret3_valid,
  input  logic [12:0] ret3_ctx,
  input  logic [1:0] ret3_sector,
  input  logic ret3_write,
  input  logic ret3_error,
  input  logic [1:0] ret3_cause,
  input  logic [5:0] ret3_ltag,
  input  logic [255:0] ret3_rdata,
  output logic [3:0] ret_credit,

  input  logic alloc_valid,
  input  logic [5:0] alloc_slot,
  input  logic [9:0] alloc_tag,
  input  logic [3:0] alloc_mask,
  output logic free_valid,
  output logic [5:0] free_slot,

  input  logic lerr_valid,
  input  logic [9:0] lerr_tag,
  input  logic lerr_write,
  input  logic [1:0] lerr_sector,
  output logic lerr_credit,

  output logic record_valid,
  output logic [5:0] record_slot,
  output logic [63:0] record_data,
  input  logic record_credit,

  output logic [31:0] beat_count,
  output logic [31:0] error_count,
  output logic port_idle,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [9:0] rsp_tag,
  output logic [1:0] rsp_sector,
  output logic rsp_last,
  output logic rsp_write,
  output logic rsp_error,
  output logic [255:0] rsp_rdata
);

  logic clk;
  logic rst;

  // clock root and reset
  clock_mux u_fclk_mux (
    .clk(fclk),
    .alt_clk(scan_clk),
    .select(test_mode),
    .clk_out(clk)
  );

  reset_sync u_fab_reset (
    .clk(clk),
    .rst_n(fab_rst_n),
    .rst(rst)
  );

  // Assertions wait for the first reset, because registers start at random.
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

  // return input registers
  logic [CHANNELS-1:0] pin_valid;
  ret_t [CHANNELS-1:0] pin_ret;
  logic [CHANNELS-1:0] in_valid;
  ret_t [CHANNELS-1:0] in_ret;

  assign pin_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign pin_ret[0] = '{ctx: ret0_ctx, sector: ret0_sector, write: ret0_write, error: ret0_error,
                        cause: ret0_cause, ltag: ret0_ltag, rdata: ret0_rdata};
  assign pin_ret[1] = '{ctx: ret1_ctx, sector: ret1_sector, write: ret1_write, error: ret1_error,
                        cause: ret1_cause, ltag: ret1_ltag, rdata: ret1_rdata};
  assign pin_ret[2] = '{ctx: ret2_ctx, sector: ret2_sector, write: ret2_write, error: ret2_error,
                        cause: ret2_cause, ltag: ret2_ltag, rdata: ret2_rdata};
  assign pin_ret[3] = '{ctx: ret3_ctx, sector: ret3_sector, write: ret3_write, error: ret3_error,
                        cause: ret3_cause, ltag: ret3_ltag, rdata: ret3_rdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ret <= pin_ret;
  end

  // slot allocation input register
  logic alloc_in_valid;
  logic [5:0] alloc_in_slot;
  logic [9:0] alloc_in_tag;
  logic [3:0] alloc_in_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_in_valid <= 1'b0;
    end else begin
      alloc_in_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_in_slot <= alloc_slot;
    alloc_in_tag <= alloc_tag;
    alloc_in_mask <= alloc_mask;
  end

  // error beat queue
  // The top sends an error beat only against one of its two credits, so the queue never
  // overflows. Each entry that the merge takes returns its credit from a register.
  typedef struct packed {
    logic [9:0] tag;
    logic write;
    logic [1:0] sector;
  } lerr_t;

  lerr_t lerr_entry [2];
  logic [1:0] lerr_full;
  logic lerr_write_ptr;
  logic lerr_read_ptr;
  logic queue_valid;
  lerr_t queue_head;
  logic queue_take;

  assign queue_valid = lerr_full[lerr_read_ptr];
  assign queue_head = lerr_entry[lerr_read_ptr];

  always_ff @(posedge clk) begin
    if (lerr_valid) begin
      lerr_entry[lerr_write_ptr] <= '{tag: lerr_tag, write: lerr_write, sector: lerr_sector};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lerr_full <= 2'b00;
      lerr_write_ptr <= 1'b0;
      lerr_read_ptr <= 1'b0;
      lerr_credit <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (lerr_valid && (lerr_write_ptr == 1'(k))) begin
          lerr_full[k] <= 1'b1;
        end else if (queue_take && (lerr_read_ptr == 1'(k))) begin
          lerr_full[k] <= 1'b0;
        end
      end
      if (lerr_valid) begin
        lerr_write_ptr <= !lerr_write_ptr;
      end
      if (queue_take) begin
        lerr_read_ptr <= !lerr_read_ptr;
      end
      lerr_credit <= queue_take;
    end
  end

  lerr_overflow: assert property (@(posedge clk) disable iff (rst || !checks_on)
    lerr_valid |-> !lerr_full[lerr_write_ptr])
    else $error("error beat queue overflow");

  // return buffer, join and merge
  logic [CHANNELS-1:0] buffer_credit;
  logic buffer_empty;
  logic merge_empty;
  logic join_idle;
  logic bypass_ok;
  logic joined_ok;
  logic any_bypass;
  logic bypass_take;
  ret_t bypass_ret;
  logic joined_take;
  ret_t joined_ret;
  logic [1:0] joined_channel;

  logic line_issue;
  logic drain_beat;
  logic line_mid;
  logic [9:0] drain_tag;
  logic [1:0] drain_sector;
  logic drain_last;
  logic drain_error;
  logic [5:0] drain_index;
  logic [255:0] drain_data;
  logic start_ok;
  logic beat_ok;
  logic others_pending;

  logic join_record_valid;
  logic [5:0] join_record_slot;
  logic [63:0] join_record_data;
  logic join_record_ready;

  aiu_ret_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(in_valid),
    .write_ret(in_ret),
    .credit(buffer_credit),
    .bypass_ok(bypass_ok),
    .joined_ok(joined_ok),
    .any_bypass(any_bypass),
    .bypass_take(bypass_take),
    .bypass_ret(bypass_ret),
    .joined_take(joined_take),
    .joined_ret(joined_ret),
    .joined_channel(joined_channel),
    .empty(buffer_empty)
  );

  // the buffer's credit is already a register
  assign ret_credit = buffer_credit;

  aiu_join_port u_join (
    .clk(clk),
    .rst(rst),
    .alloc_valid(alloc_in_valid),
    .alloc_slot(alloc_in_slot),
    .alloc_tag(alloc_in_tag),
    .alloc_mask(alloc_in_mask),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .arrival_ok(joined_ok),
    .arrival_valid(joined_take),
    .arrival_channel(joined_channel),
    .arrival_ret(joined_ret),
    .start_ok(start_ok),
    .beat_ok(beat_ok),
    .others_pending(others_pending),
    .line_issue(line_issue),
    .drain_beat(drain_beat),
    .line_mid(line_mid),
    .drain_tag(drain_tag),
    .drain_sector(drain_sector),
    .drain_last(drain_last),
    .drain_error(drain_error),
    .drain_index(drain_index),
    .drain_data(drain_data),
    .record_valid(join_record_valid),
    .record_slot(join_record_slot),
    .record_data(join_record_data),
    .record_ready(join_record_ready),
    .idle(join_idle)
  );

  aiu_rsp_merge u_merge (
    .clk(clk),
    .rst(rst),
    .line_issue(line_issue),
    .drain_beat(drain_beat),
    .line_mid(line_mid),
    .drain_tag(drain_tag),
    .drain_sector(drain_sector),
    .drain_last(drain_last),
    .drain_error(drain_error),
    .drain_index(drain_index),
    .drain_data(drain_data),
    .start_ok(start_ok),
    .beat_ok(beat_ok),
    .others_pending(others_pending),
    .any_bypass(any_bypass),
    .bypass_ok(bypass_ok),
    .bypass_take(bypass_take),
    .bypass_ret(bypass_ret),
    .lerr_valid(queue_valid),
    .lerr_tag(queue_head.tag),
    .lerr_write(queue_head.write),
    .lerr_sector(queue_head.sector),
    .lerr_ready(queue_take),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_sector(rsp_sector),
    .rsp_last(rsp_last),
    .rsp_write(rsp_write),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .beat_count(beat_count),
    .error_count(error_count),
    .empty(merge_empty)
  );

  // error record output
  // The top holds one record per port until the metadata macro takes it, and then returns
  // the credit, so a record leaves only while the credit is here.
  logic record_credit_held;

  assign join_record_ready = record_credit_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_credit_held <= 1'b1;
      record_valid <= 1'b0;
    end else begin
      record_valid <= join_record_valid && join_record_ready;
      if (join_record_valid && join_record_ready) begin
        record_credit_held <= 1'b0;
      end else if (record_credit) begin
        record_credit_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_record_valid && join_record_ready) begin
      record_slot <= join_record_slot;
      record_data <= join_record_data;
    end
  end

  record_credit_once: assert property (@(posedge clk) disable iff (rst || !checks_on)
    record_credit |-> !record_credit_held)
    else $error("record credit returned twice");

  // idle
  // Set when nothing is held from the input registers to the response output, with the
  // record's credit at home, so that a record still waiting at the top keeps the port busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_idle <= 1'b0;
    end else begin
      port_idle <= !(|in_valid) && !alloc_in_valid && buffer_empty && merge_empty && join_idle &&
                   !(|lerr_full) && record_credit_held && !record_valid;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
