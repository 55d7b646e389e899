// Testbench types, link code, hashes and the reference model
package aiu_tb_pkg;
  import aiu_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CTRL_LATENCY = 12;

  // link code sizes
  localparam int REQ_HEADER_BITS = 47;
  localparam int REQ_DATA_BITS = 256;
  localparam int RET_HEADER_BITS = 12;
  localparam int RET_DATA_BITS = 256;
  localparam int RET_HEADER_CODE_BITS = 18;
  localparam int RET_DATA_CODE_BITS = 266;

  typedef enum int {CODE_CLEAN, CODE_CORRECTED, CODE_UNCORRECTABLE} code_status_e;

  // injection triggers
  localparam int TRIGGER_ANY = 0;
  localparam int TRIGGER_READ = 1;
  localparam int TRIGGER_IDLE = 2;
  localparam int TRIGGER_WRITE = 3;

  // controller model settings, changed by the running test
  typedef struct packed {
    longint fclk_period_fs;
    longint period_fs;
    longint phase_fs;
    logic [7:0][31:0] lane_delay_fs;
    int skip_interval;
    int skip_force;
    logic [7:0] lane_stop;
    logic quiet;
    logic hold_unlocked;
    int restart;
    int receive_delay;
    logic capture_off;
    int extra_latency;
    logic pause;
  } ctrl_control_t;

  // error injection, acted on when seq changes
  typedef struct packed {
    int seq;
    int trigger;
    logic [303:0] flip;
    int slip_lane;
    logic status_error;
    logic [11:0] header_change;
    int sweep;
    // One bit of the A field of one lane, in the controller's last training group (train_flip) or
    // in a request training flit taken after the controller has ended training (receive_flip), at
    // group position align_position (0 for the marker)
    logic train_flip;
    logic receive_flip;
    int align_position;
    int align_lane;
    int align_bit;
    // The locked bit of lane align_lane, in the controller's first locked marker sent (lock_flip) or
    // in the partition's first locked marker captured (lock_receive_flip)
    logic lock_flip;
    logic lock_receive_flip;
  } ctrl_inject_t;

  typedef struct packed {
    logic link_up;
    logic tx_normal;
    int trainings;
    int commands;
    logic [31:0] pc_trace;
    int issued;
    logic [36:0] last_address;
    longint last_command_fs;
    int injected_seq;
    int flipped_seq;
    logic [5:0] injected_ltag;
    logic [1:0] injected_sector;
    longint read_capture_fs;
    int errors;
    int skips_sent;
    int skips_received;
    logic rx_aligned;
    // the last end of training came on the partition's normal flit 0, with no locked marker taken
    logic ended_on_normal;
  } ctrl_status_t;

  // Simulation time in picoseconds. Taken from here because one simulator truncates $realtime to
  // whole nanoseconds inside tasks, which stretched every generated clock.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // SEC-DED code

  function automatic int check_bits(int k);
    int r = 1;
    while ((1 << r) < k + r + 1)
      r++;
    return r;
  endfunction

  function automatic bit is_power_of_two(int p);
    return (p & (p - 1)) == 0;
  endfunction

  // Returns c[0..n] in bits [n:0], n = k + r.
  function automatic logic [319:0] secded_encode(logic [255:0] info, int k);
    logic [319:0] c;
    int n;
    int index;
    int syndrome;
    c = '0;
    n = k + check_bits(k);
    index = 0;
    syndrome = 0;
    for (int p = 3; p <= n; p++) begin
      if (!is_power_of_two(p)) begin
        c[p] = info[index];
        if (info[index])
          syndrome ^= p;
        index++;
      end
    end
    for (int j = 0; (1 << j) <= n; j++)
      c[1 << j] = syndrome[j];
    c[0] = ^c;
    return c;
  endfunction

  function automatic code_status_e secded_decode(logic [319:0] codeword, int k, output logic [255:0] info);
    logic [319:0] c;
    int n;
    int syndrome;
    bit parity;
    int index;
    code_status_e status;
    c = codeword;
    n = k + check_bits(k);
    syndrome = 0;
    parity = 0;
    for (int p = 0; p <= n; p++) begin
      if (c[p]) begin
        syndrome ^= p;
        parity ^= 1'b1;
      end
    end
    status = CODE_CLEAN;
    if (parity) begin
      if (syndrome <= n) begin
        c[syndrome] = ~c[syndrome];
        status = CODE_CORRECTED;
      end else begin
        status = CODE_UNCORRECTABLE;
      end
    end else if (syndrome != 0) begin
      status = CODE_UNCORRECTABLE;
    end
    info = '0;
    index = 0;
    for (int p = 3; p <= n; p++) begin
      if (!is_power_of_two(p)) begin
        info[index] = c[p];
        index++;
      end
    end
    return status;
  endfunction

  // Flip mask position of payload bit b of a return flit (lane word bits [35:0]).
  function automatic int return_flip_position(int payload_bit);
    return 38 * (payload_bit / 36) + (payload_bit % 36);
  endfunction

  // hashes and configuration

  function automatic logic [2:0] hash_apply(logic [2:0][39:0] rows, logic [39:0] address);
    logic [2:0] out;
    for (int k = 0; k < 3; k++)
      out[k] = ^(rows[k] & address);
    return out;
  endfunction

  function automatic bit dropped_invertible(logic [2:0][39:0] rows);
    logic [2:0][2:0] m;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        m[i][j] = rows[i][2 + j];
    return (m[0][0] & (m[1][1] & m[2][2] ^ m[1][2] & m[2][1]))
         ^ (m[0][1] & (m[1][0] & m[2][2] ^ m[1][2] & m[2][0]))
         ^ (m[0][2] & (m[1][0] & m[2][1] ^ m[1][1] & m[2][0]));
  endfunction

  function automatic bit sibling_invertible(logic [2:0][39:0] rows);
    return (rows[0][0] & rows[1][1]) ^ (rows[0][1] & rows[1][0]);
  endfunction

  function automatic cfg_t reset_cfg();
    cfg_t cfg;
    cfg.line_hash[0] = LINE_ROW0_RESET;
    cfg.line_hash[1] = LINE_ROW1_RESET;
    cfg.line_hash[2] = LINE_ROW2_RESET;
    cfg.sector_hash[0] = SECTOR_ROW0_RESET;
    cfg.sector_hash[1] = SECTOR_ROW1_RESET;
    cfg.sector_hash[2] = SECTOR_ROW2_RESET;
    cfg.boundary = '0;
    cfg.limit = '1;
    return cfg;
  endfunction

  // Memory contents before the first write, known to both the controller models and the reference.
  function automatic logic [255:0] initial_data(logic [1:0] channel, logic pc, logic [36:0] local_address);
    logic [255:0] data;
    logic [31:0] seed;
    seed = local_address[31:0] ^ {local_address[36:32], channel, pc, 24'h5a17c3};
    for (int i = 0; i < 8; i++) begin
      seed = seed * 32'h2c1b3c6d + 32'h297a2d39 + i;
      data[32*i +: 32] = seed ^ (seed >> 15);
    end
    return data;
  endfunction

  function automatic logic [255:0] apply_strobes(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] strobes);
    logic [255:0] merged;
    merged = old_data;
    for (int b = 0; b < 32; b++)
      if (strobes[b])
        merged[8*b +: 8] = new_data[8*b +: 8];
    return merged;
  endfunction

  // random numbers, the same sequence in every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function logic [255:0] data();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Read answers that the controller models fail on purpose, by sector key, with the cause the
  // partition must report (CAUSE_STATUS or CAUSE_DATA). An entry is taken by the first read
  // command for that sector.
  int failure_plan [logic [39:0]];

  // link tag of the last read command each controller model received for a sector key
  logic [5:0] read_link_tag [logic [39:0]];

  // Slowest bypass answer timed by aiu_bypass_probe for each channel and port, in cycles from the
  // head of the return queue to rsp_valid, both counted, or 0 where none was timed
  int bypass_head_cycles [CHANNELS][PORTS];

  // expectations

  localparam int KIND_TOP_ERROR = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_BYPASS = 2;
  localparam int KIND_JOINED = 3;

  typedef struct packed {
    logic [1:0] sector;
    logic last;
    logic write;
    logic error;
    logic check;
    logic either;
    logic [255:0] rdata;
    logic [255:0] other;
    logic [39:0] key;
    logic [1:0] channel;
  } beat_t;

  class request_t;
    int id;
    int port;
    logic [9:0] tag;
    logic write;
    logic [39:0] address;
    logic [3:0] mask;
    logic [255:0] wdata;
    logic [31:0] wstrb;
    int kind;
    beat_t beats[$];
    int next_beat;
    logic [3:0] channels;
    longint accept_fs;
    longint first_beat_fs;
    bit error_seen;
    bit probe;
    logic [3:0] planned_failures;
  endclass

  // Reference model of the port behaviour. Storage is kept per (channel, pc, local address), as in the
  // controllers, so a read after a commit returns whatever the new mapping points at. A sector whose
  // last write may or may not have taken effect keeps both values, and one with two such writes is
  // no longer checked.
  class aiu_reference;
    cfg_t cfg;
    logic [255:0] memory[logic [39:0]];
    int last_writer[logic [39:0]];
    bit uncertain[logic [39:0]];
    logic [255:0] alternate[logic [39:0]];
    bit ambiguous[logic [39:0]];
    int open_writes[logic [39:0]];
    int next_id;

    function new();
      cfg = reset_cfg();
      next_id = 1;
    endfunction

    function bit outside(logic [39:0] address);
      return address[39:5] > cfg.limit;
    endfunction

    function bit line_region(logic [39:0] address);
      return address[39:5] < cfg.boundary;
    endfunction

    // {channel, pc, local address} of one sector
    function logic [39:0] sector_key(logic [39:0] address);
      logic [2:0] route;
      if (line_region(address))
        route = hash_apply(cfg.line_hash, {address[39:2], 2'b00});
      else
        route = hash_apply(cfg.sector_hash, address);
      return {route[1:0], route[2], address[39:5], address[1:0]};
    endfunction

    function logic [255:0] read_key(logic [39:0] key);
      if (memory.exists(key))
        return memory[key];
      return initial_data(key[39:38], key[37], key[36:0]);
    endfunction

    function bit key_uncertain(logic [39:0] key);
      return uncertain.exists(key) && uncertain[key];
    endfunction

    function bit key_ambiguous(logic [39:0] key);
      return ambiguous.exists(key) && ambiguous[key];
    endfunction

    // Decides the beats of an accepted request and applies its write.
    function void accept(request_t r);
      int lowest;
      beat_t beat;
      int count;
      r.id = next_id;
      next_id++;
      r.beats.delete();
      r.next_beat = 0;
      r.channels = '0;
      r.error_seen = 0;
      lowest = 0;
      count = 0;
      for (int s = 3; s >= 0; s--)
        if (r.mask[s])
          lowest = s;
      for (int s = 0; s < 4; s++)
        count += r.mask[s];
      beat = '0;
      if (r.mask == 0 || (r.write && count > 1) || outside({r.address[39:2], 2'b00})) begin
        r.kind = KIND_TOP_ERROR;
        beat.sector = 2'(lowest);
        beat.last = 1;
        beat.write = r.write;
        beat.error = 1;
        r.beats.push_back(beat);
        return;
      end
      for (int s = 0; s < 4; s++) begin
        if (r.mask[s]) begin
          logic [39:0] key;
          key = sector_key({r.address[39:2], 2'(s)});
          beat = '0;
          beat.sector = 2'(s);
          beat.write = r.write;
          beat.key = key;
          beat.channel = key[39:38];
          r.channels[key[39:38]] = 1;
          if (r.write) begin
            beat.rdata = read_key(key);
            memory[key] = apply_strobes(beat.rdata, r.wdata, r.wstrb);
            last_writer[key] = r.id;
            open_writes[key] = open_writes.exists(key) ? open_writes[key] + 1 : 1;
            if (r.wstrb == '1) begin
              uncertain[key] = 0;
              ambiguous[key] = 0;
            end else if (key_uncertain(key)) begin
              alternate[key] = apply_strobes(alternate[key], r.wdata, r.wstrb);
            end
          end else begin
            beat.rdata = read_key(key);
            beat.check = !key_ambiguous(key);
            beat.either = key_uncertain(key);
            if (beat.either)
              beat.other = alternate[key];
          end
          r.beats.push_back(beat);
        end
      end
      r.beats[r.beats.size() - 1].last = 1;
      r.kind = r.write ? KIND_WRITE : (count == 1 ? KIND_BYPASS : KIND_JOINED);
    endfunction

    // A write answered with an error, or dropped by a reset, may or may not have taken effect. Only
    // the last write to a sector, with no other write to it still open, leaves two known values.
    function void write_lost(request_t r);
      if (r.kind != KIND_WRITE)
        return;
      for (int i = 0; i < r.beats.size(); i++) begin
        logic [39:0] key;
        key = r.beats[i].key;
        if (key_uncertain(key) || open_writes[key] > 1 || last_writer[key] != r.id)
          ambiguous[key] = 1;
        else
          alternate[key] = r.beats[i].rdata;
        uncertain[key] = 1;
      end
    endfunction

    function void write_done(request_t r);
      if (r.kind != KIND_WRITE)
        return;
      for (int i = 0; i < r.beats.size(); i++)
        open_writes[r.beats[i].key]--;
    endfunction

    function void writes_dropped();
      open_writes.delete();
    endfunction
  endclass

endpackage
