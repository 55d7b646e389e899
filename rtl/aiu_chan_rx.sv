// Return side of a channel partition, from the return lanes to the top's return interface.
// Each lane is captured in its own clock and realigned into fclk, the flits are classified by their
// alignment fields, and the header and data of every normal flit are checked and corrected separately.
// Returns are matched against the outstanding table and parked in the return buffer until their response
// port has a credit. Any fault seen in normal operation is reported once, and returns are then ignored
// until the link comes up again.
module aiu_chan_rx
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0][37:0] rx_data,
  input  logic [7:0] rx_clk,
  input  logic [1:0] chan_id,
  output logic tag_free,
  output logic [5:0] tag_id,
  output logic [6:0] credits,
  input  logic issue_valid,
  input  logic [5:0] issue_tag,
  input  logic [12:0] issue_ctx,
  input  logic issue_write,
  input  logic [3:0] issue_mask,
  input  logic [2:0] issue_sectors,
  output logic rx_aligned,
  output logic rx_peer_locked,
  output logic rx_peer_unlocked,
  output logic rx_normal,
  output logic rx_fault,
  output logic [2:0] rx_fault_cause,
  output logic flush_busy,
  input  logic rx_restart,
  input  logic chan_down,
  input  logic link_up,
  output logic cr_valid,
  output ret_t cr_ret,
  input  logic [3:0] cr_credit,
  output logic rx_idle,
  output logic [31:0] corr_header_count,
  output logic [31:0] corr_data_count,
  output logic [31:0] corr_align_count,
  output logic [31:0] uncorr_data_count,
  output logic [5:0] tags_in_use
);

  localparam int HEADER_BITS = 18;
  localparam int DATA_BITS = 266;

  // return lanes
  logic [LANES-1:0][1:0] window_valid;
  logic [LANES-1:0][RX_LANE_BITS-1:0] head;
  logic [LANES-1:0][RX_LANE_BITS-1:0] next;
  logic [LANES-1:0][1:0] pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    aiu_chan_rx_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .rx_clk(rx_clk[l]),
      .rx_data(rx_data[l]),
      .pop(pop[l]),
      .window_valid(window_valid[l]),
      .head(head[l]),
      .next(next[l])
    );
  end

  // realignment and classification
  logic downstream_fault;
  logic align_fault;
  logic [2:0] align_cause;
  logic [2:0] odd_votes;
  logic flit_valid;
  logic [LANES*36-1:0] flit;

  aiu_chan_rx_align u_align (
    .clk(clk),
    .rst(rst),
    .window_valid(window_valid),
    .head(head),
    .next(next),
    .pop(pop),
    .drop(rx_restart || downstream_fault),
    .aligned(rx_aligned),
    .peer_locked(rx_peer_locked),
    .peer_unlocked(rx_peer_unlocked),
    .normal(rx_normal),
    .fault(align_fault),
    .fault_cause(align_cause),
    .odd_votes(odd_votes),
    .flit_valid(flit_valid),
    .flit(flit)
  );

  // header and data checks
  // The header is corrected in the flit cycle. The data code is wide, so its
  // syndrome is registered and the correction lands one cycle later, in step
  // with the table lookup.
  logic [11:0] header;
  logic header_corrected;
  logic header_bad;
  logic [255:0] read_data;
  logic data_corrected;
  logic data_bad;

  secded_decode #(
    .K(12),
    .STAGED(1'b0)
  ) u_header_decode (
    .clk(clk),
    .code(flit[HEADER_BITS-1:0]),
    .data(header),
    .corrected(header_corrected),
    .uncorrectable(header_bad)
  );

  secded_decode #(
    .K(256),
    .STAGED(1'b1)
  ) u_data_decode (
    .clk(clk),
    .code(flit[HEADER_BITS +: DATA_BITS]),
    .data(read_data),
    .corrected(data_corrected),
    .uncorrectable(data_bad)
  );

  // decoded flit stage
  logic decoded_valid;
  logic decoded_bad;
  logic decoded_corrected;
  logic [1:0] decoded_kind;
  logic [5:0] decoded_tag;
  logic [1:0] decoded_sector;
  logic decoded_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_bad <= header_bad;
    decoded_corrected <= header_corrected;
    decoded_kind <= header[1:0];
    decoded_tag <= header[7:2];
    decoded_sector <= header[9:8];
    decoded_status <= header[11:10] != 2'b00;
  end

  // link gate
  // Returns are taken only between a rising link_up and the next fault or
  // channel down, so answers of a dead link never meet a new table.
  logic link_up_seen;
  logic accepting;
  logic fault_now;
  logic [2:0] fault_cause;
  logic protocol_error;
  logic header_fault;
  logic return_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_seen <= 1'b0;
      accepting <= 1'b0;
    end else begin
      link_up_seen <= link_up;
      if (fault_now || chan_down) begin
        accepting <= 1'b0;
      end else if (link_up && !link_up_seen) begin
        accepting <= 1'b1;
      end
    end
  end

  assign return_valid = accepting && decoded_valid && !decoded_bad && decoded_kind != KIND_IDLE;

  // faults, oldest flit first
  assign header_fault = decoded_valid && decoded_bad;
  assign downstream_fault = rx_normal && (protocol_error || header_fault);
  assign fault_now = downstream_fault || align_fault;

  always_comb begin
    if (protocol_error) begin
      fault_cause = 3'd4;
    end else if (header_fault) begin
      fault_cause = 3'd1;
    end else begin
      fault_cause = align_cause;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_fault <= 1'b0;
      rx_fault_cause <= 3'd0;
    end else begin
      rx_fault <= fault_now;
      if (fault_now) begin
        rx_fault_cause <= fault_cause;
      end
    end
  end

  // outstanding table
  logic answer_valid;
  logic answer_flush;
  logic [12:0] answer_ctx;
  logic [1:0] answer_sector;
  logic answer_write;
  logic [5:0] answer_tag;
  logic entry_read;

  aiu_chan_ot u_ot (
    .clk(clk),
    .rst(rst),
    .tag_free(tag_free),
    .tag_id(tag_id),
    .credits(credits),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_ctx(issue_ctx),
    .issue_write(issue_write),
    .issue_mask(issue_mask),
    .issue_sectors(issue_sectors),
    .return_valid(return_valid),
    .return_kind(decoded_kind),
    .return_tag(decoded_tag),
    .return_sector(decoded_sector),
    .protocol_error(protocol_error),
    .chan_down(chan_down),
    .flush_busy(flush_busy),
    .answer_valid(answer_valid),
    .answer_flush(answer_flush),
    .answer_ctx(answer_ctx),
    .answer_sector(answer_sector),
    .answer_write(answer_write),
    .answer_tag(answer_tag),
    .entry_read(entry_read),
    .tags_in_use(tags_in_use)
  );

  // answer status, beside the table's answer register
  logic answer_error;
  logic [1:0] answer_cause;
  logic [255:0] answer_rdata;
  logic read_ok;

  assign read_ok = decoded_kind == KIND_READ && !decoded_status && !data_bad;

  always_ff @(posedge clk) begin
    if (decoded_status) begin
      answer_error <= 1'b1;
      answer_cause <= CAUSE_STATUS;
    end else if (decoded_kind == KIND_READ && data_bad) begin
      answer_error <= 1'b1;
      answer_cause <= CAUSE_DATA;
    end else begin
      answer_error <= 1'b0;
      answer_cause <= CAUSE_NONE;
    end
    answer_rdata <= read_ok ? read_data : '0;
  end

  // return buffer
  ret_t answer_ret;

  always_comb begin
    answer_ret.ctx = answer_ctx;
    answer_ret.sector = answer_sector;
    answer_ret.write = answer_write;
    answer_ret.ltag = answer_tag;
    if (answer_flush) begin
      answer_ret.error = 1'b1;
      answer_ret.cause = CAUSE_DOWN;
      answer_ret.rdata = '0;
    end else begin
      answer_ret.error = answer_error;
      answer_ret.cause = answer_cause;
      answer_ret.rdata = answer_rdata;
    end
  end

  logic buffer_empty;

  aiu_chan_rbuf u_rbuf (
    .clk(clk),
    .rst(rst),
    .write_valid(answer_valid),
    .write_ret(answer_ret),
    .entry_read(entry_read),
    .cr_valid(cr_valid),
    .cr_ret(cr_ret),
    .cr_credit(cr_credit),
    .empty(buffer_empty)
  );

  // idle
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_idle <= 1'b0;
    end else begin
      rx_idle <= tags_in_use == '0 && !answer_valid && buffer_empty && !cr_valid;
    end
  end

  // counters
  logic link_data;

  assign link_data = decoded_valid && !decoded_bad;

  aiu_chan_rx_counter u_corr_header (
    .clk(clk),
    .rst(rst),
    .step(decoded_valid && decoded_corrected),
    .count(corr_header_count)
  );

  aiu_chan_rx_counter u_corr_data (
    .clk(clk),
    .rst(rst),
    .step(link_data && data_corrected),
    .count(corr_data_count)
  );

  aiu_chan_rx_counter u_uncorr_data (
    .clk(clk),
    .rst(rst),
    .step(link_data && data_bad),
    .count(uncorr_data_count)
  );

  aiu_chan_rx_counter #(
    .STEP_BITS(3)
  ) u_corr_align (
    .clk(clk),
    .rst(rst),
    .step(odd_votes),
    .count(corr_align_count)
  );

endmodule
