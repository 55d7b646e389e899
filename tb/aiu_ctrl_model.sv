`timescale 1ns/1ps
// Memory controller model at the far end of one channel link
module aiu_ctrl_model
  import aiu_pkg::*;
  import aiu_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic fclk,
  input  logic start,
  input  logic [7:0][41:0] tx_data,
  input  logic [7:0] tx_clk,
  output logic [7:0][37:0] rx_data,
  output logic [7:0] rx_clk,
  input  ctrl_control_t control,
  input  ctrl_inject_t inject,
  output ctrl_status_t status
);

  localparam int RX_DESKEW = 0;
  localparam int RX_CHECK = 1;
  localparam int RX_ALIGNED = 2;
  localparam int RX_NORMAL = 3;

  localparam int LANE_DEPTH = 128;
  localparam int OUT_DEPTH = 32;
  localparam int ANSWER_DEPTH = 512;

  // request lane capture
  logic [41:0] lane_words [8][LANE_DEPTH];
  longint lane_time [8][LANE_DEPTH];
  int lane_write [8] = '{default: 0};
  int lane_read [8] = '{default: 0};
  logic [7:0] tx_clk_seen = '0;

  // receiver
  int rx_state = RX_DESKEW;
  bit rx_aligned = 0;
  bit peer_locked = 0;
  bit rx_normal = 0;
  logic [1:0] expected_align = 2'b00;

  // transmitter
  bit tx_normal = 0;
  bit ended_on_normal = 0;
  int group_position = 0;
  int groups_sent = 0;
  int locked_groups = 0;
  bit group_locked = 0;
  logic [1:0] next_align = 2'b00;
  logic [1:0] last_align = 2'b00;
  int since_skip = 0;
  int flit_seq = 0;

  // answers waiting for their slot
  longint answer_due [ANSWER_DEPTH];
  logic [11:0] answer_header [ANSWER_DEPTH];
  logic [255:0] answer_data [ANSWER_DEPTH];
  logic [1:0] answer_failure [ANSWER_DEPTH];
  int answer_write = 0;
  int answer_read = 0;
  int tag_pending [64] = '{default: 0};

  // storage and the first flit of a partial write
  logic [255:0] storage [logic [37:0]];
  bit partial_pending = 0;
  logic [5:0] partial_tag = '0;
  logic partial_pc = 0;
  logic [36:0] partial_address = '0;
  logic [31:0] partial_strobes = '0;

  // return lanes
  logic [37:0] out_words [8][OUT_DEPTH];
  int out_flit [8][OUT_DEPTH];
  int out_write [8] = '{default: 0};
  int out_read [8] = '{default: 0};
  bit lane_started [8] = '{default: 0};
  bit slip_pending [8] = '{default: 0};
  logic [37:0] lane_word [8] = '{default: '0};
  int lane_flit [8] = '{default: -1};
  longint lane_next_fs [8] = '{default: 0};
  longint lane_delay_now_fs [8] = '{default: 0};
  bit lane_rise_next [8] = '{default: 0};
  longint base_next_fs = 0;

  // injection
  int inject_seen = 0;
  bit flip_armed = 0;
  bit status_armed = 0;
  logic [11:0] header_change = '0;
  int sweep_left = 0;
  int sweep_step = 0;
  int flip_trigger = 0;
  logic [303:0] flip_mask = '0;
  int injected_seq = 0;
  int flipped_seq = 0;
  int restart_seen = 0;
  logic [5:0] injected_ltag = '0;
  logic [1:0] injected_sector = '0;
  bit train_flip_armed = 0;
  bit train_flip_sent = 0;
  bit receive_flip_armed = 0;
  int align_position = 0;
  int align_lane = 0;
  int align_bit = 0;
  int rx_position = 0;
  bit lock_flip_armed = 0;
  bit lock_flip_sent = 0;
  bit lock_receive_armed = 0;

  // status
  int trainings = 0;
  int commands = 0;
  logic [31:0] pc_trace = '0;
  int issued = 0;
  logic [36:0] last_address = '0;
  longint last_command_fs = 0;
  int read_flit_seq = -1;
  longint read_capture_fs = 0;
  int errors = 0;
  int skips_sent = 0;
  int skips_received = 0;

  assign status.link_up = tx_normal && rx_normal;
  assign status.tx_normal = tx_normal;
  assign status.trainings = trainings;
  assign status.commands = commands;
  assign status.pc_trace = pc_trace;
  assign status.issued = issued;
  assign status.last_address = last_address;
  assign status.last_command_fs = last_command_fs;
  assign status.injected_seq = injected_seq;
  assign status.flipped_seq = flipped_seq;
  assign status.injected_ltag = injected_ltag;
  assign status.injected_sector = injected_sector;
  assign status.read_capture_fs = read_capture_fs;
  assign status.errors = errors;
  assign status.skips_sent = skips_sent;
  assign status.skips_received = skips_received;
  assign status.rx_aligned = rx_aligned;
  assign status.ended_on_normal = ended_on_normal;

  function automatic longint now_fs();
    return now_ps() * 1000;
  endfunction

  function automatic void report(string message);
    if (control.quiet)
      return;
    errors++;
    if (errors <= 10)
      $display("ERROR: controller %0d: %s at %0t ns", CHANNEL, message, $realtime);
  endfunction

  // Dropping the queue on entering training includes writes: their acknowledgements are never sent.
  function automatic void enter_training();
    tx_normal = 0;
    group_position = 0;
    groups_sent = 0;
    locked_groups = 0;
    group_locked = 0;
    train_flip_sent = 0;
    lock_flip_sent = 0;
    rx_state = RX_DESKEW;
    rx_aligned = 0;
    peer_locked = 0;
    rx_normal = 0;
    answer_read = answer_write;
    partial_pending = 0;
    for (int t = 0; t < 64; t++)
      tag_pending[t] = 0;
    trainings++;
  endfunction

  // request lanes
  function automatic int lane_count(int l);
    return lane_write[l] - lane_read[l];
  endfunction

  function automatic logic [41:0] lane_head(int l);
    return lane_words[l][lane_read[l] % LANE_DEPTH];
  endfunction

  // A word reaches the receiver's decisions control.receive_delay fclk cycles after its capture.
  function automatic bit lane_ready(int l);
    return lane_count(l) > 0 && lane_time[l][lane_read[l] % LANE_DEPTH]
           + longint'(control.receive_delay) * control.fclk_period_fs <= now_fs();
  endfunction

  function automatic bit request_marker(logic [41:0] word, int l);
    return word[41:40] == ALIGN_MARKER && word[38:0] == {3'b101, 4'(l), 32'h5a5a_c3c3};
  endfunction

  function automatic bit request_training_idle(logic [41:0] word, int l);
    return word[41:40] == ALIGN_TRAIN_IDLE && word[38:0] == {3'b010, 4'(l), 32'h0};
  endfunction

  always @(tx_clk) begin
    logic [7:0] rising;
    logic [41:0] word;
    rising = tx_clk & ~tx_clk_seen;
    tx_clk_seen = tx_clk;
    for (int l = 0; l < 8; l++) begin
      if (rising[l] === 1'b1 && !control.capture_off) begin
        if (lane_count(l) >= LANE_DEPTH) begin
          report($sformatf("request lane %0d overflows the model", l));
          lane_read[l]++;
        end
        word = tx_data[l];
        if (lock_receive_armed && l == align_lane && request_marker(word, l) && word[39] === 1'b1) begin
          word[39] = 1'b0;
          lock_receive_armed = 0;
          flipped_seq = inject_seen;
          injected_seq = inject_seen;
        end
        lane_words[l][lane_write[l] % LANE_DEPTH] = word;
        lane_time[l][lane_write[l] % LANE_DEPTH] = now_fs();
        lane_write[l]++;
      end
    end
  end

  // answers
  function automatic void schedule_answer(logic [1:0] kind, logic [5:0] tag, logic [1:0] sector, logic [255:0] data,
                                         logic [1:0] failure = CAUSE_NONE);
    int slot;
    if (answer_write - answer_read >= ANSWER_DEPTH) begin
      report("answer queue overflows the model");
      return;
    end
    slot = answer_write % ANSWER_DEPTH;
    answer_due[slot] = now_fs() + (CTRL_LATENCY + control.extra_latency) * control.fclk_period_fs;
    answer_header[slot] = {2'b00, sector, tag, kind};
    answer_data[slot] = data;
    answer_failure[slot] = failure;
    answer_write++;
    tag_pending[tag]++;
  endfunction

  function automatic logic [255:0] storage_read(logic pc, logic [36:0] address);
    if (storage.exists({pc, address}))
      return storage[{pc, address}];
    return initial_data(2'(CHANNEL), pc, address);
  endfunction

  function automatic void execute(logic [319:0] payload);
    logic [255:0] header_info;
    logic [255:0] data_info;
    code_status_e header_status;
    code_status_e data_status;
    logic [2:0] command;
    logic pc;
    logic [5:0] tag;
    logic [36:0] address;
    header_status = secded_decode({266'b0, payload[53:0]}, REQ_HEADER_BITS, header_info);
    data_status = secded_decode({54'b0, payload[319:54]}, REQ_DATA_BITS, data_info);
    if (header_status == CODE_UNCORRECTABLE) begin
      report("uncorrectable request header");
      enter_training();
      return;
    end
    if (header_status != CODE_CLEAN || data_status != CODE_CLEAN)
      report("request flit with a code error");
    command = header_info[2:0];
    pc = header_info[3];
    tag = header_info[9:4];
    address = header_info[46:10];
    if (partial_pending && command != CMD_WRITE_DATA) begin
      report("partial write header without its data flit");
      partial_pending = 0;
    end
    if (command != CMD_IDLE) begin
      commands++;
      last_command_fs = now_fs();
    end
    if (command == CMD_READ || command == CMD_WRITE || command == CMD_WRITE_HEADER) begin
      pc_trace = {pc_trace[30:0], pc};
      issued++;
      last_address = address;
    end
    if ((command == CMD_READ || command == CMD_WRITE || command == CMD_WRITE_HEADER) && tag_pending[tag] != 0)
      report($sformatf("link tag %0d reused while its answers are pending", tag));
    case (command)
      CMD_IDLE: begin
        if (header_info[46:0] != '0 || data_info != '0)
          report("idle request flit with a payload");
      end
      CMD_READ: begin
        if (data_info[3:0] == 0)
          report("read with an empty mask");
        if (data_info[255:4] != '0)
          report("read with data bits set above its mask");
        for (int s = 0; s < 4; s++)
          if (data_info[s]) begin
            logic [39:0] key;
            logic [1:0] failure;
            key = {2'(CHANNEL), pc, address[36:2], 2'(s)};
            read_link_tag[key] = tag;
            failure = CAUSE_NONE;
            if (failure_plan.exists(key)) begin
              failure = 2'(failure_plan[key]);
              failure_plan.delete(key);
            end
            schedule_answer(KIND_READ, tag, 2'(s), storage_read(pc, {address[36:2], 2'(s)}), failure);
          end
      end
      CMD_WRITE: begin
        storage[{pc, address}] = data_info;
        schedule_answer(KIND_WRITE_ACK, tag, address[1:0], '0);
      end
      CMD_WRITE_HEADER: begin
        if (data_info[255:32] != '0)
          report("write header with data bits set above its strobes");
        partial_pending = 1;
        partial_tag = tag;
        partial_pc = pc;
        partial_address = address;
        partial_strobes = data_info[31:0];
      end
      CMD_WRITE_DATA: begin
        if (!partial_pending || partial_tag != tag || partial_pc != pc || partial_address != address) begin
          report("write data flit without a matching header");
        end else begin
          storage[{pc, address}] = apply_strobes(storage_read(pc, address), data_info, partial_strobes);
          schedule_answer(KIND_WRITE_ACK, tag, address[1:0], '0);
        end
        partial_pending = 0;
      end
      default:
        report($sformatf("reserved command %0d", command));
    endcase
  endfunction

  // Votes on the alignment field, as the partition's receiver does.
  function automatic void receive_normal(logic [7:0][41:0] words);
    int normal_votes;
    int skip_votes;
    int odd_votes;
    logic [319:0] payload;
    normal_votes = 0;
    skip_votes = 0;
    odd_votes = 0;
    for (int l = 0; l < 8; l++) begin
      if (words[l][41:40] == expected_align)
        normal_votes++;
      else if (words[l][41:40] == ~expected_align)
        skip_votes++;
      else
        odd_votes++;
    end
    if (normal_votes >= 5) begin
      if (skip_votes > 0) begin
        report("request lane out of alignment");
        enter_training();
        return;
      end
      if (odd_votes > 0)
        report("alignment error on a request lane");
      expected_align = ~expected_align;
      for (int l = 0; l < 8; l++)
        payload[40*l +: 40] = words[l][39:0];
      execute(payload);
    end else if (skip_votes >= 5) begin
      if (normal_votes > 0) begin
        report("request lane out of alignment in a skip");
        enter_training();
        return;
      end
      skips_received++;
    end else if (odd_votes >= 5) begin
      enter_training();
    end else begin
      report("request link alignment lost");
      enter_training();
    end
  endfunction

  // A marker taken on all lanes. One with locked = 0 while we send normal flits and wait for the
  // peer's first one means that the peer has started training again, so we train again too. The
  // same holds when our receiver loses its alignment then, since the peer may have ended training.
  function automatic void take_marker(logic [7:0][41:0] words);
    bit locked;
    locked = 1;
    for (int l = 0; l < 8; l++)
      locked &= words[l][39];
    if (locked)
      peer_locked = 1;
    else if (tx_normal)
      enter_training();
  endfunction

  // Counts the group position of each training flit taken, and flips the armed A bit in the one at
  // the chosen position once we have ended training and wait for the peer's normal flit 0.
  function automatic logic [7:0][41:0] disturb_taken(logic [7:0][41:0] words);
    bit marker;
    bit idle;
    marker = 1;
    idle = 1;
    for (int l = 0; l < 8; l++) begin
      marker &= request_marker(words[l], l);
      idle &= request_training_idle(words[l], l);
    end
    if (marker)
      rx_position = 0;
    else if (idle)
      rx_position++;
    if (receive_flip_armed && tx_normal && (marker || idle) && rx_position == align_position) begin
      words[align_lane][40 + align_bit] ^= 1'b1;
      receive_flip_armed = 0;
      flipped_seq = inject_seen;
      injected_seq = inject_seen;
    end
    return words;
  endfunction

  function automatic void receive_flit(logic [7:0][41:0] flit);
    logic [7:0][41:0] words;
    int markers;
    int idles;
    int zeros;
    if (rx_state == RX_NORMAL) begin
      receive_normal(flit);
      return;
    end
    words = disturb_taken(flit);
    markers = 0;
    idles = 0;
    zeros = 0;
    for (int l = 0; l < 8; l++) begin
      markers += request_marker(words[l], l);
      idles += request_training_idle(words[l], l);
      zeros += words[l][41:40] == ALIGN_EVEN;
    end
    if (markers == 8) begin
      take_marker(words);
      if (rx_state == RX_CHECK) begin
        rx_state = RX_ALIGNED;
        rx_aligned = 1;
      end
    end else if (idles == 8) begin
    end else if (rx_state == RX_ALIGNED && zeros >= 5) begin
      rx_state = RX_NORMAL;
      rx_normal = 1;
      expected_align = ALIGN_EVEN;
      receive_normal(words);
    end else if (tx_normal) begin
      enter_training();
    end else begin
      rx_state = RX_DESKEW;
      rx_aligned = 0;
    end
  endfunction

  function automatic logic [7:0][41:0] pop_flit();
    logic [7:0][41:0] words;
    for (int l = 0; l < 8; l++) begin
      words[l] = lane_head(l);
      lane_read[l]++;
    end
    return words;
  endfunction

  function automatic bit flit_ready();
    for (int l = 0; l < 8; l++)
      if (!lane_ready(l))
        return 0;
    return 1;
  endfunction

  // Deskew: each lane drops words until a marker heads it, then all eight markers leave together.
  function automatic void receive_step();
    logic [7:0][41:0] words;
    int guard;
    if (rx_state == RX_DESKEW) begin
      for (int l = 0; l < 8; l++)
        while (lane_ready(l) && !request_marker(lane_head(l), l))
          lane_read[l]++;
      if (!flit_ready())
        return;
      words = pop_flit();
      rx_state = RX_CHECK;
      rx_position = 0;
      take_marker(words);
    end
    guard = 0;
    while (flit_ready() && guard < 4 && rx_state != RX_DESKEW) begin
      receive_flit(pop_flit());
      guard++;
    end
  endfunction

  longint fclk_rise_fs = 0;

  always @(posedge fclk) begin
    fclk_rise_fs = now_fs();
    if (start)
      receive_step();
  end

  function automatic bit word_due(int l, int index, longint time_fs);
    return index < lane_write[l] && lane_time[l][index % LANE_DEPTH]
           + longint'(control.receive_delay) * control.fclk_period_fs <= time_fs;
  endfunction

  // Whether our receiver will be aligned and hold a locked marker of the peer, or its normal flit 0,
  // after the last fclk edge up to time_fs. The training steps of the receiver run ahead on the words
  // captured so far, which include every word due by then when the receive path is longer than the
  // rest of the group, and nothing of the receiver's own state is changed.
  function automatic bit receiver_ready_by(longint time_fs);
    int read [8];
    int state;
    bit locked;
    bit due;
    bit all_locked;
    int markers;
    int idles;
    int zeros;
    longint edge_fs;
    logic [41:0] word;
    if (rx_aligned && (peer_locked || rx_normal))
      return 1;
    edge_fs = fclk_rise_fs + (time_fs - fclk_rise_fs) / control.fclk_period_fs * control.fclk_period_fs;
    state = rx_state;
    locked = peer_locked;
    for (int l = 0; l < 8; l++)
      read[l] = lane_read[l];
    forever begin
      due = 1;
      for (int l = 0; l < 8; l++) begin
        if (state == RX_DESKEW)
          while (word_due(l, read[l], edge_fs) && !request_marker(lane_words[l][read[l] % LANE_DEPTH], l))
            read[l]++;
        due &= word_due(l, read[l], edge_fs);
      end
      if (!due)
        return 0;
      markers = 0;
      idles = 0;
      zeros = 0;
      all_locked = 1;
      for (int l = 0; l < 8; l++) begin
        word = lane_words[l][read[l] % LANE_DEPTH];
        read[l]++;
        markers += request_marker(word, l);
        idles += request_training_idle(word, l);
        zeros += word[41:40] == ALIGN_EVEN;
        all_locked &= word[39];
      end
      if (markers == 8) begin
        locked |= all_locked;
        state = state == RX_DESKEW ? RX_CHECK : RX_ALIGNED;
      end else if (idles != 8) begin
        // the peer sends normal flit 0 only once it has ended training
        if (state == RX_ALIGNED && zeros >= 5)
          return 1;
        state = RX_DESKEW;
      end
      if (state == RX_ALIGNED && locked)
        return 1;
    end
  endfunction

  // The controller's own reset takes effect at once. It drops everything, the words on their way
  // through its receive path included.
  always @(control.restart)
    if (control.restart != restart_seen) begin
      restart_seen = control.restart;
      for (int l = 0; l < 8; l++)
        lane_read[l] = lane_write[l];
      enter_training();
    end

  // transmitter
  function automatic logic [7:0][37:0] training_flit();
    logic [7:0][37:0] words;
    for (int l = 0; l < 8; l++) begin
      if (group_position == 0)
        words[l] = {ALIGN_MARKER, group_locked, 3'b101, 4'(l), 28'ha5a_c3c3};
      else
        words[l] = {ALIGN_TRAIN_IDLE, group_locked, 3'b010, 4'(l), 28'h0};
    end
    return words;
  endfunction

  // Whether the group being sent ends our training, as the receiver will stand at its last flit
  function automatic bit last_group();
    return groups_sent + 1 >= TRAIN_MIN_GROUPS && locked_groups + group_locked >= 1
           && receiver_ready_by(now_fs() + longint'(TRAIN_GROUP - 1 - group_position) * control.period_fs);
  endfunction

  function automatic void arm_injection();
    if (inject.seq == inject_seen)
      return;
    inject_seen = inject.seq;
    if (inject.slip_lane >= 0 && inject.slip_lane < 8)
      slip_pending[inject.slip_lane] = 1;
    flip_armed = inject.flip != '0;
    flip_trigger = inject.trigger;
    flip_mask = inject.flip;
    status_armed = inject.status_error;
    header_change = inject.header_change;
    sweep_left = inject.sweep;
    sweep_step = 0;
    train_flip_armed = inject.train_flip;
    receive_flip_armed = inject.receive_flip;
    align_position = inject.align_position;
    align_lane = inject.align_lane;
    align_bit = inject.align_bit;
    lock_flip_armed = inject.lock_flip;
    lock_receive_armed = inject.lock_receive_flip;
    if (!flip_armed && !status_armed && header_change == '0 && sweep_left == 0 && !train_flip_armed
        && !receive_flip_armed && !lock_flip_armed && !lock_receive_armed)
      injected_seq = inject_seen;
  endfunction

  function automatic void transmit_step();
    logic [7:0][37:0] words;
    logic [287:0] payload;
    logic [11:0] header;
    logic [255:0] data;
    logic [319:0] header_code;
    logic [319:0] data_code;
    bit due;
    bit send_skip;
    logic [1:0] failure;
    arm_injection();
    if (!tx_normal) begin
      if (group_position == 0)
        group_locked = rx_aligned && !control.hold_unlocked;
      words = training_flit();
      if (train_flip_armed && group_position == align_position && last_group()) begin
        words[align_lane][36 + align_bit] ^= 1'b1;
        train_flip_armed = 0;
        train_flip_sent = 1;
        flipped_seq = inject_seen;
      end
      if (lock_flip_armed && group_position == 0 && group_locked) begin
        words[align_lane][35] ^= 1'b1;
        lock_flip_armed = 0;
        lock_flip_sent = 1;
        flipped_seq = inject_seen;
      end
      group_position++;
      if (group_position == TRAIN_GROUP) begin
        group_position = 0;
        groups_sent++;
        locked_groups += group_locked;
        if (groups_sent >= TRAIN_MIN_GROUPS && rx_aligned && (peer_locked || rx_normal) && locked_groups >= 1) begin
          tx_normal = 1;
          ended_on_normal = !peer_locked;
          next_align = ALIGN_EVEN;
          since_skip = 0;
          // A flip counts as done only in the group that ended training. One whose position had
          // passed before that group was known to be the last is dropped, and the test sees it
          // never land.
          if (train_flip_sent || (lock_flip_sent && locked_groups == 1))
            injected_seq = inject_seen;
          train_flip_armed = 0;
        end else if (train_flip_sent) begin
          errors++;
          $display("ERROR: controller %0d: the training flip fell in a group that did not end training at %0t ns",
                   CHANNEL, $realtime);
        end
        // The flipped marker must stay the only locked one that the partition gets, or the case
        // tests nothing.
        if (lock_flip_sent && !tx_normal) begin
          errors++;
          $display("ERROR: controller %0d: the locked group with the flipped marker did not end training at %0t ns",
                   CHANNEL, $realtime);
        end
        train_flip_sent = 0;
        lock_flip_sent = 0;
      end
    end else begin
      due = answer_read != answer_write && answer_due[answer_read % ANSWER_DEPTH] <= now_fs();
      send_skip = since_skip >= control.skip_force || (!due && since_skip >= control.skip_interval);
      if (send_skip) begin
        for (int l = 0; l < 8; l++)
          words[l] = {last_align, 36'b0};
        since_skip = 0;
        skips_sent++;
      end else begin
        header = '0;
        data = '0;
        failure = CAUSE_NONE;
        if (due) begin
          header = answer_header[answer_read % ANSWER_DEPTH];
          data = answer_data[answer_read % ANSWER_DEPTH];
          failure = answer_failure[answer_read % ANSWER_DEPTH];
          if (failure == CAUSE_STATUS)
            header[11:10] = 2'd1;
          tag_pending[header[7:2]]--;
          answer_read++;
          if (status_armed && header[1:0] == KIND_READ) begin
            header[11:10] = 2'd1;
            status_armed = 0;
            injected_seq = inject_seen;
            injected_ltag = header[7:2];
            injected_sector = header[9:8];
          end
          // The header is changed before it is encoded, so the partition receives a clean code.
          if (header_change != '0 && header[1:0] == KIND_READ) begin
            injected_seq = inject_seen;
            injected_ltag = header[7:2];
            injected_sector = header[9:8];
            header = header ^ header_change;
            header_change = '0;
          end
        end
        header_code = secded_encode({244'b0, header}, RET_HEADER_BITS);
        data_code = secded_encode(data, RET_DATA_BITS);
        payload = {4'b0, data_code[265:0], header_code[17:0]};
        for (int l = 0; l < 8; l++)
          words[l] = {next_align, payload[36*l +: 36]};
        last_align = next_align;
        next_align = ~next_align;
        since_skip++;
        if (header[1:0] == KIND_READ) begin
          read_flit_seq = flit_seq;
          read_capture_fs = 0;
        end
        if (failure == CAUSE_DATA)
          words = words ^ (304'(1) << return_flip_position(40)) ^ (304'(1) << return_flip_position(200));
        // A sweep flips one bit of the data code in each of the next read flits, stepping by 97,
        // which is prime to the code's 266 bits, so the first 266 flits visit every bit once.
        if (sweep_left > 0 && header[1:0] == KIND_READ) begin
          words = words ^ (304'(1) << return_flip_position(RET_HEADER_CODE_BITS + (sweep_step * 97) % RET_DATA_CODE_BITS));
          sweep_step++;
          sweep_left--;
          if (sweep_left == 0)
            injected_seq = inject_seen;
        end
        if (flip_armed && (flip_trigger == TRIGGER_ANY
                           || (flip_trigger == TRIGGER_READ && header[1:0] == KIND_READ)
                           || (flip_trigger == TRIGGER_WRITE && header[1:0] == KIND_WRITE_ACK)
                           || (flip_trigger == TRIGGER_IDLE && header[1:0] == KIND_IDLE))) begin
          words = words ^ flip_mask;
          flip_armed = 0;
          injected_seq = inject_seen;
          injected_ltag = header[7:2];
          injected_sector = header[9:8];
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (out_write[l] - out_read[l] >= OUT_DEPTH)
        out_read[l]++;
      out_words[l][out_write[l] % OUT_DEPTH] = words[l];
      out_flit[l][out_write[l] % OUT_DEPTH] = flit_seq;
      out_write[l]++;
    end
    flit_seq++;
  endfunction

  // A lane launches its word half a period before its rising edge. A slip sends the last word again,
  // so that lane runs one word behind the others from then on.
  function automatic void lane_edge(int l, longint time_fs);
    if (!lane_rise_next[l]) begin
      if (!lane_started[l] && out_write[l] != out_read[l])
        lane_started[l] = 1;
      if (lane_started[l]) begin
        if (slip_pending[l]) begin
          slip_pending[l] = 0;
        end else if (out_write[l] != out_read[l]) begin
          lane_word[l] = out_words[l][out_read[l] % OUT_DEPTH];
          lane_flit[l] = out_flit[l][out_read[l] % OUT_DEPTH];
          out_read[l]++;
        end
      end
      rx_data[l] = lane_word[l];
      rx_clk[l] = 1'b0;
      lane_rise_next[l] = 1;
      lane_next_fs[l] = time_fs + control.period_fs / 2;
    end else begin
      rx_clk[l] = !control.lane_stop[l];
      if (lane_flit[l] == read_flit_seq && !control.lane_stop[l] && time_fs > read_capture_fs)
        read_capture_fs = time_fs;
      lane_rise_next[l] = 0;
      lane_next_fs[l] = time_fs + control.period_fs - control.period_fs / 2;
    end
  endfunction

  task automatic wait_until(longint target_fs);
    longint target_ps;
    longint current_ps;
    target_ps = (target_fs + 500) / 1000;
    current_ps = now_ps();
    if (target_ps > current_ps)
      #((target_ps - current_ps) * 1.0e-3);
  endtask

  initial begin
    longint next_fs;
    rx_clk = '0;
    rx_data = '0;
    wait (start);
    enter_training();
    trainings = 0;
    base_next_fs = control.phase_fs;
    for (int l = 0; l < 8; l++) begin
      lane_delay_now_fs[l] = control.lane_delay_fs[l];
      lane_next_fs[l] = control.phase_fs + lane_delay_now_fs[l] + control.period_fs / 2;
    end
    forever begin
      next_fs = base_next_fs;
      for (int l = 0; l < 8; l++)
        if (lane_next_fs[l] < next_fs)
          next_fs = lane_next_fs[l];
      wait_until(next_fs);
      // A paused controller holds every clock where it is, and no word is lost. A lane delay
      // changed meanwhile is taken up while the clocks stand, and since a delay stays below one
      // period, no lane's next edge comes sooner than it would have without the pause.
      if (control.pause) begin
        base_next_fs += control.period_fs;
        for (int l = 0; l < 8; l++) begin
          lane_next_fs[l] += control.period_fs + longint'(control.lane_delay_fs[l]) - lane_delay_now_fs[l];
          lane_delay_now_fs[l] = control.lane_delay_fs[l];
        end
        continue;
      end
      if (base_next_fs == next_fs) begin
        transmit_step();
        base_next_fs = next_fs + control.period_fs;
      end
      for (int l = 0; l < 8; l++)
        if (lane_next_fs[l] == next_fs)
          lane_edge(l, next_fs);
    end
  end

endmodule
