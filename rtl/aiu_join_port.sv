// Join of one response port: 64 slots, their tracker, four data banks and the drain.
// A joined sector is registered on arrival and waits in a three-entry queue, then goes to its
// bank, or to that bank's write buffer when the drain is reading it. The tracker takes the
// sector a cycle later from registers, so a line is complete only once all its data sits in a
// bank or a buffer. Complete slots queue for the drain, which reads one sector a cycle in
// increasing order and serves a sector still held in a write buffer from there. Sector s of
// slot i lives at word i of bank (s + i) mod 4, so the sectors of one line never share a bank.
module aiu_join_port
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic alloc_valid,
  input  logic [5:0] alloc_slot,
  input  logic [9:0] alloc_tag,
  input  logic [3:0] alloc_mask,
  input  logic free_valid,
  input  logic [5:0] free_slot,

  output logic arrival_ok,
  input  logic arrival_valid,
  input  logic [1:0] arrival_channel,
  input  ret_t arrival_ret,

  input  logic start_ok,
  input  logic beat_ok,
  input  logic others_pending,
  output logic line_issue,
  output logic drain_beat,
  output logic line_mid,
  output logic [9:0] drain_tag,
  output logic [1:0] drain_sector,
  output logic drain_last,
  output logic drain_error,
  output logic [5:0] drain_index,
  output logic [255:0] drain_data,

  output logic record_valid,
  output logic [5:0] record_slot,
  output logic [63:0] record_data,
  input  logic record_ready,

  output logic idle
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

  localparam int SLOTS = SLOTS_PER_PORT;
  localparam int BANKS = 4;
  localparam int GROUPS = 8;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;

  typedef struct packed {
    logic [5:0] slot;
    logic [1:0] sector;
    logic [1:0] bank;
    logic error;
    logic [1:0] cause;
    logic [7:0] route;
    logic [255:0] rdata;
  } arrival_t;

  // tracker
  logic [SLOTS-1:0] busy;
  logic [9:0] slot_tag [SLOTS];
  logic [3:0] slot_requested [SLOTS];
  logic [3:0] slot_arrived [SLOTS];
  logic [3:0] slot_good [SLOTS];
  logic [1:0] slot_cause [SLOTS];
  logic [3:0][7:0] slot_route [SLOTS];

  // arrival queue
  arrival_t arrival_in;
  logic arrival_held_valid;
  arrival_t arrival_held;
  arrival_t head;
  arrival_t second;
  arrival_t third;
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic [1:0] head_bank_next;
  logic head_valid;
  logic consume;

  // write buffers
  logic [BANKS-1:0] buffer_valid;
  logic [5:0] buffer_slot [BANKS];
  logic [1:0] buffer_sector [BANKS];
  logic [255:0] buffer_data [BANKS];

  // banks
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [5:0] bank_addr [BANKS];
  logic [255:0] bank_wdata [BANKS];
  logic [255:0] bank_rdata [BANKS];

  // drain
  logic [5:0] queue_slot [SLOTS];
  logic [5:0] queue_write;
  logic [5:0] queue_read;
  logic [6:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic next_valid;
  logic [5:0] next_slot;
  logic current_valid;
  logic current_started;
  logic [5:0] current_slot;
  logic [3:0] current_mask;
  logic [1:0] current_sector;
  logic [1:0] current_bank;
  logic current_last;
  logic [9:0] current_tag;
  logic current_error;
  logic owed;
  logic current_load;
  logic forward_hit;
  logic [BANKS-1:0] drain_read;
  logic [BANKS-1:0] forward;
  logic [BANKS-1:0] head_hit;
  logic [BANKS-1:0] wdata_from_head;
  logic [BANKS-1:0] to_bank;
  logic [BANKS-1:0] to_buffer;
  logic [BANKS-1:0] retire;
  logic stall_bank;
  logic drain_forward;
  logic [1:0] drain_bank;
  logic complete;
  logic check_failed;
  logic [5:0] done_slot;
  logic [SLOTS-1:0] done_select;
  logic [51:0] done_record;
  logic [51:0] record_held;
  logic record_read;
  logic [5:0] read_slot;

  // tracker update and check
  logic update_valid;
  logic [SLOTS-1:0] update_select;
  logic [5:0] update_slot;
  logic [1:0] update_sector;
  logic [3:0] update_bit;
  logic update_error;
  logic [1:0] update_cause;
  logic [7:0] update_route;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_failed;
  logic [51:0] record_next;
  logic [1:0] records;
  logic [5:0] record_slot_second;
  logic [51:0] record_data_second;
  logic record_push;
  logic [5:0] failed_slot;

  // arrival in
  always_comb begin
    arrival_in.slot = arrival_ret.ctx[5:0];
    arrival_in.sector = arrival_ret.sector;
    arrival_in.bank = arrival_ret.sector + arrival_ret.ctx[1:0];
    arrival_in.error = arrival_ret.error;
    arrival_in.cause = arrival_ret.cause;
    arrival_in.route = {arrival_channel, arrival_ret.ltag};
    arrival_in.rdata = arrival_ret.rdata;
  end

  // The arrival register counts against the queue, so that an arrival let in now always finds
  // a place a cycle later.
  assign head_valid = queued != 2'd0;
  assign arrival_ok = queued == 2'd0 || (queued != 2'd3 && !(queued == 2'd2 && arrival_held_valid));

  // bank use this cycle; drain reads win
  assign forward_hit = buffer_valid[current_bank] && buffer_slot[current_bank] == current_slot
                       && buffer_sector[current_bank] == current_sector;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_read[b] = line_issue && !forward_hit && current_bank == 2'(b);
      forward[b] = line_issue && forward_hit && current_bank == 2'(b);
      head_hit[b] = head_valid && head.bank == 2'(b);
    end
  end

  // A sector that meets a drain read on its bank waits in the write buffer, and stalls only
  // when that buffer is still full. The stall ignores forwarding (which would free the bank)
  // to keep the buffer compare off the tracker's enable path. While an error record waits,
  // arrivals hold as well.
  assign stall_bank = line_issue && current_bank == head.bank && buffer_valid[head.bank];
  assign consume = head_valid && !stall_bank && !record_valid && !check_failed && !record_read
                   && !record_push;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      to_bank[b] = consume && head_hit[b] && !drain_read[b];
      to_buffer[b] = consume && head_hit[b] && drain_read[b];
      retire[b] = buffer_valid[b] && !drain_read[b] && !forward[b] && !head_hit[b];
      bank_enable[b] = drain_read[b] || to_bank[b] || retire[b];
      bank_write[b] = !drain_read[b];
      bank_addr[b] = drain_read[b] ? current_slot : (head_hit[b] ? head.slot : buffer_slot[b]);
      bank_wdata[b] = wdata_from_head[b] ? head.rdata : buffer_data[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_sp_64x256 u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // arrival register and queue
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_held_valid <= 1'b0;
      queued <= 2'd0;
    end else begin
      arrival_held_valid <= arrival_valid;
      queued <= queued_next;
    end
  end

  assign queued_next = queued + 2'(arrival_held_valid) - 2'(consume);

  // Each bank's write data takes its select from a flop that holds the next cycle's head_hit,
  // because the select fans out to 256 bits around the bank and came too late from the count.
  always_comb begin
    if (arrival_held_valid && (queued == 2'd0 || (queued == 2'd1 && consume))) begin
      head_bank_next = arrival_held.bank;
    end else if (consume) begin
      head_bank_next = second.bank;
    end else begin
      head_bank_next = head.bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wdata_from_head <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wdata_from_head[b] <= queued_next != 2'd0 && head_bank_next == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_held <= arrival_in;
  end

  always_ff @(posedge clk) begin
    if (arrival_held_valid && (queued == 2'd0 || (queued == 2'd1 && consume))) begin
      head <= arrival_held;
    end else if (consume) begin
      head <= second;
    end
    if (arrival_held_valid && ((queued == 2'd1 && !consume) || (queued == 2'd2 && consume))) begin
      second <= arrival_held;
    end else if (consume) begin
      second <= third;
    end
    if (arrival_held_valid && ((queued == 2'd2 && !consume) || (queued == 2'd3 && consume))) begin
      third <= arrival_held;
    end
  end

  // write buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (to_buffer[b]) begin
          buffer_valid[b] <= 1'b1;
        end else if (retire[b] || forward[b]) begin
          buffer_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (to_buffer[b]) begin
        buffer_slot[b] <= head.slot;
        buffer_sector[b] <= head.sector;
        buffer_data[b] <= head.rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      if (free_valid) begin
        busy[free_slot] <= 1'b0;
      end
      if (alloc_valid) begin
        busy[alloc_slot] <= 1'b1;
      end
    end
  end

  // The tracker is written a cycle after the arrival leaves the queue, from registers and a
  // one-hot slot select, which keeps the late consume off the 64 slots' enables. Completion is
  // tested in that same cycle on each slot's state merged with the arrival, so every check sees
  // all earlier arrivals and exactly the last arrival of a line finds it complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    update_select <= SLOTS'(1) << head.slot;
    update_slot <= head.slot;
    update_sector <= head.sector;
    update_bit <= 4'b0001 << head.sector;
    update_error <= head.error;
    update_cause <= head.cause;
    update_route <= head.route;
  end

  // an allocation and an update never meet on one slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (update_valid && update_select[i]) begin
        slot_arrived[i] <= slot_arrived[i] | update_bit;
        if (!update_error) begin
          slot_good[i] <= slot_good[i] | update_bit;
        end
        slot_route[i][update_sector] <= update_route;
        if (update_error && (slot_arrived[i] & ~slot_good[i]) == 4'd0) begin
          slot_cause[i] <= update_cause;
        end
      end
      if (alloc_valid && alloc_slot == 6'(i)) begin
        slot_tag[i] <= alloc_tag;
        slot_requested[i] <= alloc_mask;
        slot_arrived[i] <= '0;
        slot_good[i] <= '0;
      end
    end
  end

  // completion check per slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [3:0] arrived_next;
      logic [3:0] good_next;
      arrived_next = slot_arrived[i] | update_bit;
      good_next = update_error ? slot_good[i] : slot_good[i] | update_bit;
      slot_complete[i] = update_select[i] && arrived_next == slot_requested[i];
      slot_failed[i] = slot_complete[i] && (arrived_next & ~good_next) != 4'd0;
    end
  end

  // the outcome is registered before it reaches the drain queue and the records
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
      check_failed <= 1'b0;
      record_read <= 1'b0;
      record_push <= 1'b0;
    end else begin
      complete <= update_valid && (|slot_complete);
      check_failed <= update_valid && (|slot_failed);
      record_read <= check_failed;
      record_push <= record_read;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= update_slot;
    done_select <= update_select;
    read_slot <= done_slot;
    failed_slot <= read_slot;
    done_record <= record_next;
  end

  // Record read
  // The record is read once the last update has landed, in two registered steps of eight slots
  // and then eight groups, because the tracker spreads wide. Only a failed line pushes it.
  typedef struct packed {
    logic [9:0] tag;
    logic [3:0] requested;
    logic [3:0] good;
    logic [1:0] cause;
    logic [3:0][7:0] route;
  } fields_t;

  fields_t group_fields [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      fields_t fields;
      fields = '0;
      for (int k = 0; k < GROUP_SLOTS; k++) begin
        if (done_select[g * GROUP_SLOTS + k]) begin
          fields.tag = fields.tag | slot_tag[g * GROUP_SLOTS + k];
          fields.requested = fields.requested | slot_requested[g * GROUP_SLOTS + k];
          fields.good = fields.good | slot_good[g * GROUP_SLOTS + k];
          fields.cause = fields.cause | slot_cause[g * GROUP_SLOTS + k];
          fields.route = fields.route | slot_route[g * GROUP_SLOTS + k];
        end
      end
      group_fields[g] <= fields;
    end
  end

  always_comb begin
    fields_t fields;
    fields = '0;
    for (int g = 0; g < GROUPS; g++) begin
      fields = fields | group_fields[g];
    end
    record_next = '0;
    record_next[9:0] = fields.tag;
    record_next[13:10] = fields.requested;
    record_next[17:14] = fields.good;
    record_next[19:18] = fields.cause;
    for (int s = 0; s < 4; s++) begin
      if (fields.requested[s]) begin
        record_next[20 + 8 * s +: 8] = fields.route[s];
      end
    end
  end

  // Error records of lines that end badly. Arrivals hold while a record waits or is on its way,
  // but the one arrival already in the check can add a second record, hence two places.
  assign record_data = {12'd0, record_held};
  assign record_valid = records != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      records <= 2'd0;
    end else begin
      records <= records + 2'(record_push) - 2'(record_ready && record_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push && (records == 2'd0 || (records == 2'd1 && record_ready))) begin
      record_slot <= failed_slot;
      record_held <= done_record;
    end else if (record_ready && records == 2'd2) begin
      record_slot <= record_slot_second;
      record_held <= record_data_second;
    end
    if (record_push && ((records == 2'd1 && !record_ready) || (records == 2'd2 && record_ready))) begin
      record_slot_second <= failed_slot;
      record_data_second <= done_record;
    end
  end

  // drain queue
  assign queue_push = complete;
  assign queue_pop = queue_count != 7'd0 && (!next_valid || current_load);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_write] <= done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      next_valid <= 1'b0;
      next_slot <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 6'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 6'd1;
        next_slot <= queue_slot[queue_read];
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
      if (queue_pop) begin
        next_valid <= 1'b1;
      end else if (current_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Start a line after the others have had one turn; carry on with it while credits last.
  always_comb begin
    if (!current_valid) begin
      line_issue = 1'b0;
    end else if (current_started) begin
      line_issue = beat_ok;
    end else begin
      line_issue = start_ok && (!others_pending || owed);
    end
  end

  assign current_load = next_valid && (!current_valid || (line_issue && current_last));

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    logic [1:0] index;
    index = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (mask[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (current_load) begin
        current_valid <= 1'b1;
      end else if (line_issue && current_last) begin
        current_valid <= 1'b0;
      end
      if (current_load || (line_issue && current_last)) begin
        current_started <= 1'b0;
      end else if (line_issue) begin
        current_started <= 1'b1;
      end
      if (line_issue && !current_started) begin
        owed <= 1'b0;
      end else if (current_valid && !current_started) begin
        owed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] mask_next;
    logic [5:0] slot_next;
    mask_next = current_mask & ~(4'b0001 << current_sector);
    slot_next = current_slot;
    if (current_load) begin
      slot_next = next_slot;
      mask_next = slot_requested[next_slot];
      current_slot <= next_slot;
      current_tag <= slot_tag[next_slot];
      current_error <= |(slot_arrived[next_slot] & ~slot_good[next_slot]);
    end
    if (current_load || line_issue) begin
      current_mask <= mask_next;
      current_sector <= lowest(mask_next);
      current_bank <= lowest(mask_next) + slot_next[1:0];
      current_last <= (mask_next & (mask_next - 4'd1)) == 4'd0;
    end
  end

  // beat in the bank stage
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_beat <= 1'b0;
    end else begin
      drain_beat <= line_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (line_issue) begin
      drain_tag <= current_tag;
      drain_sector <= current_sector;
      drain_last <= current_last;
      drain_error <= current_error;
      drain_index <= current_slot;
      drain_forward <= forward_hit;
      drain_bank <= current_bank;
    end
  end

  // A forwarded buffer keeps its data this cycle: it is only refilled behind a drain read of its bank.
  always_comb begin
    drain_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (drain_bank == 2'(b)) begin
        drain_data = drain_forward ? buffer_data[b] : bank_rdata[b];
      end
    end
  end

  assign line_mid = current_started;

  assign idle = !(|busy) && !head_valid && !(|buffer_valid) && queue_count == 7'd0 && !next_valid
                && !current_valid && !drain_beat && !record_valid && !update_valid && !complete
                && !check_failed && !record_read && !record_push && !arrival_held_valid;

  // checks
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !checks_on) to_buffer[b] |-> !buffer_valid[b])
      else $error("write buffer %0d overwritten", b);
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) free_valid |-> busy[free_slot])
    else $error("slot %0d freed while not busy", free_slot);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    consume |-> busy[head.slot] && slot_requested[head.slot][head.sector] && !slot_arrived[head.slot][head.sector])
    else $error("sector %0d of slot %0d not expected", head.sector, head.slot);

  assert property (@(posedge clk) disable iff (rst || !checks_on) wdata_from_head == head_hit)
    else $error("bank write data select differs from head_hit");

  assert property (@(posedge clk) disable iff (rst || !checks_on) arrival_valid |-> arrival_ok)
    else $error("arrival queue overflow");

  assert property (@(posedge clk) disable iff (rst || !checks_on) alloc_valid |-> !busy[alloc_slot])
    else $error("slot %0d allocated while busy", alloc_slot);

  assert property (@(posedge clk) disable iff (rst || !checks_on) record_push |-> records != 2'd2)
    else $error("error record lost");

endmodule
