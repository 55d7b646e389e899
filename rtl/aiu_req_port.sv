// One crossbar request port from the ingress register to the arbiter.
// We take a request into R0 (a head register and one skid entry, so req_ready can come from a
// flop), hash and classify it in R1, and turn it into one command per channel in R2, where a
// joined read also gets its slot. R2 is a two-entry queue read by a registered pointer, so the
// late grants never reach R1 or R0. Write data waits in a five-entry store from acceptance
// until R3 copies the head's entry into a register beside the port, from which R4 takes it.
module aiu_req_port
  import aiu_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic clk,
  input  logic rst,

  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [39:0] req_addr,
  input  logic [3:0] req_mask,
  input  logic [9:0] req_tag,
  input  logic [255:0] req_wdata,
  input  logic [31:0] req_wstrb,
  output logic accepted,

  input  cfg_t cfg,

  output logic [3:0] request,
  output logic [3:0] request_pc,
  output logic [3:0] request_write,
  input  logic [3:0] grant,
  output logic [3:0] room,

  output logic copy_write,
  output logic [34:0] copy_address,
  output logic [12:0] copy_ctx,
  output logic [3:0] copy_pc,
  output logic [3:0][1:0] copy_low,
  output logic [3:0][3:0] copy_sectors,
  output logic [255:0] copy_wdata,
  output logic [31:0] copy_wstrb,

  output logic alloc_valid,
  output logic [5:0] alloc_slot,
  output logic [9:0] alloc_tag,
  output logic [3:0] alloc_mask,
  input  logic free_valid,
  input  logic [5:0] free_slot,
  input  logic [2:0] returned,
  input  logic [3:0] channel_returns,

  output logic lerr_valid,
  output logic [9:0] lerr_tag,
  output logic lerr_write,
  output logic [1:0] lerr_sector,
  input  logic lerr_ready,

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

  localparam int STORE_ENTRIES = 5;

  typedef struct packed {
    logic write;
    logic [39:2] address;
    logic [3:0] mask;
    logic [9:0] tag;
    logic [2:0] index;
  } ingress_t;

  typedef struct packed {
    logic error;
    logic write;
    logic [12:0] ctx;
    logic [1:0] error_sector;
    logic [34:0] address;
    logic [2:0] index;
    logic [3:0] want;
    logic [3:0] pc;
    logic [3:0][1:0] low;
    logic [3:0][3:0] sectors;
    logic [3:0][2:0] count;
  } entry_t;

  function automatic logic [1:0] lowest_sector(input logic [3:0] mask);
    if (mask[0])
      return 2'd0;
    else if (mask[1])
      return 2'd1;
    else if (mask[2])
      return 2'd2;
    else if (mask[3])
      return 2'd3;
    else
      return 2'd0;
  endfunction

  // Magnitude compare of two block numbers in seven-bit chunks, so that the chunks resolve side
  // by side and only their results ripple.
  function automatic logic above(input logic [34:0] left, input logic [34:0] right);
    logic result;
    result = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (left[7 * k +: 7] != right[7 * k +: 7])
        result = left[7 * k +: 7] > right[7 * k +: 7];
    end
    return result;
  endfunction

  // Reference for the route check, written bit by bit rather than as a reduction
  function automatic logic [2:0] reference_route(input cfg_t config_value, input logic [39:2] address,
                                                 input logic [1:0] sector);
    logic [39:0] sector_address;
    logic line_region;
    logic [2:0] result;
    sector_address = {address, sector};
    line_region = address[39:5] < config_value.boundary;
    result = 3'b000;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 40; i++) begin
        if (line_region)
          result[k] = result[k] ^ (config_value.line_hash[k][i] & sector_address[i] & (i > 1));
        else
          result[k] = result[k] ^ (config_value.sector_hash[k][i] & sector_address[i]);
      end
    end
    return result;
  endfunction

  logic r1_leave;
  logic r1_ready;

  // R0 ingress register and skid entry
  ingress_t incoming;
  ingress_t r0;
  ingress_t skid;
  logic r0_valid;
  logic skid_valid;
  logic r0_leave;
  logic r0_free;
  logic r0_valid_next;
  logic skid_valid_next;
  logic [2:0] store_pointer;

  assign accepted = req_valid & req_ready;

  assign incoming.write = req_write;
  assign incoming.address = req_addr[39:2];
  assign incoming.mask = req_mask;
  assign incoming.tag = req_tag;
  assign incoming.index = store_pointer;

  assign r0_leave = r0_valid & r1_ready;
  assign r0_free = ~r0_valid | r0_leave;

  always_comb begin
    r0_valid_next = r0_valid;
    skid_valid_next = skid_valid;
    if (r0_free) begin
      r0_valid_next = skid_valid | accepted;
      skid_valid_next = skid_valid & accepted;
    end else if (accepted) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      r0_valid <= r0_valid_next;
      skid_valid <= skid_valid_next;
      req_ready <= ~(r0_valid_next & skid_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (r0_free) begin
      if (skid_valid)
        r0 <= skid;
      else
        r0 <= incoming;
    end
    if (~skid_valid | r0_free)
      skid <= incoming;
  end

  // Write data store
  logic [STORE_ENTRIES-1:0][255:0] store_wdata;
  logic [STORE_ENTRIES-1:0][31:0] store_wstrb;

  always_ff @(posedge clk) begin
    if (rst)
      store_pointer <= 3'd0;
    else if (accepted)
      store_pointer <= (store_pointer == 3'(STORE_ENTRIES - 1)) ? 3'd0 : store_pointer + 3'd1;
  end

  // An entry is free whenever req_ready is high, so it is written without waiting for req_valid.
  // The data lands in a register beside the ingress first and reaches its entry a cycle later, so
  // that each crossbar input drives one flop instead of five spread over the band. The entry is
  // read at the earliest two cycles after that write.
  logic [255:0] land_wdata;
  logic [31:0] land_wstrb;
  logic land_write;
  logic [2:0] land_index;

  always_ff @(posedge clk) begin
    if (rst)
      land_write <= 1'b0;
    else
      land_write <= req_ready;
  end

  always_ff @(posedge clk) begin
    land_index <= store_pointer;
    if (req_ready) begin
      land_wdata <= req_wdata;
      land_wstrb <= req_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (land_write & (land_index == 3'(e))) begin
        store_wdata[e] <= land_wdata;
        store_wstrb[e] <= land_wstrb;
      end
    end
  end

  // Local copy of the active configuration
  // The hashes and region compares read a copy held beside the port rather than the shared active
  // registers, which stand up to 400 um away. The value crosses the band through a relay register
  // halfway, so the copy follows a commit two cycles late. A request taken in the commit cycle or the
  // cycle after is hashed whole with the old configuration, which the commit rule allows.
  cfg_t cfg_relay;
  cfg_t port_cfg;

  always_ff @(posedge clk) begin
    cfg_relay <= cfg;
    port_cfg <= cfg_relay;
  end

  // R1 hashes and region
  // Both hashes and both region compares are registered as they are, and the choice of hash and
  // the request class are formed from those flops in R2. The compares and the hash trees then run
  // side by side in R1 instead of one after the other.
  logic [39:0] hash_address;
  logic [2:0] line_route;
  logic [2:0] sector_base;
  logic [3:0][2:0] sector_route;
  logic outside;
  logic line_region;

  assign hash_address = {r0.address, 2'b00};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      line_route[k] = ^(port_cfg.line_hash[k] & hash_address);
      sector_base[k] = ^(port_cfg.sector_hash[k] & hash_address);
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 3; k++) begin
        sector_route[s][k] = sector_base[k] ^ (s[0] & port_cfg.sector_hash[k][0])
                             ^ (s[1] & port_cfg.sector_hash[k][1]);
      end
    end
  end

  assign outside = above(r0.address[39:5], port_cfg.limit);
  assign line_region = above(port_cfg.boundary, r0.address[39:5]);

  logic r1_valid;
  logic r1_write;
  logic r1_outside;
  logic r1_line;
  logic r1_mask_zero;
  logic r1_write_multiple;
  logic r1_read_multiple;
  logic [9:0] r1_tag;
  logic [3:0] r1_mask;
  logic [2:0] r1_sectors;
  logic [34:0] r1_address;
  logic [2:0] r1_index;
  logic [2:0] r1_line_route;
  logic [3:0][2:0] r1_sector_route;
  logic r1_error;
  logic r1_joined;
  logic [3:0][2:0] r1_route;

  assign r1_ready = ~r1_valid | r1_leave;

  always_ff @(posedge clk) begin
    if (rst)
      r1_valid <= 1'b0;
    else if (r1_ready)
      r1_valid <= r0_valid;
  end

  always_ff @(posedge clk) begin
    if (r1_ready) begin
      r1_write <= r0.write;
      r1_outside <= outside;
      r1_line <= line_region;
      r1_mask_zero <= r0.mask == 4'b0000;
      r1_write_multiple <= r0.write & (|(r0.mask & (r0.mask - 4'd1)));
      r1_read_multiple <= ~r0.write & (|(r0.mask & (r0.mask - 4'd1)));
      r1_tag <= r0.tag;
      r1_mask <= r0.mask;
      r1_sectors <= 3'($countones(r0.mask));
      r1_address <= r0.address[39:5];
      r1_index <= r0.index;
      r1_line_route <= line_route;
      r1_sector_route <= sector_route;
    end
  end

  // request class and route, from the R1 flops
  assign r1_error = r1_mask_zero | r1_outside | r1_write_multiple;
  assign r1_joined = r1_read_multiple & ~r1_outside;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      r1_route[s] = r1_line ? r1_line_route : r1_sector_route[s];
    end
  end

  // Slot allocation
  // A joined read takes the lowest free slot. The slot freed in the last cycle waits in a register
  // beside the free inputs and joins slot_held a cycle later, so that slot_held and the choice sit
  // in the band away from the port partition's pins. The choice itself is prepared a cycle ahead
  // from slot_free, as the lowest free slot and as the one after it for a read that takes the first.
  // The freed slot wins when it lies lower, which a compare of six bits decides, so R2 and the clear
  // of the taken slot start from flops.
  logic [63:0] slot_held;
  logic [63:0] slot_free;
  logic [63:0] base_one_hot;
  logic [5:0] base_slot;
  logic base_valid;
  logic freed_valid;
  logic [5:0] freed_slot;
  logic use_freed;
  logic [63:0] pick_one_hot;
  logic [5:0] pick;
  logic pick_valid;
  logic slot_take;
  logic [63:0] one_below;
  logic [63:0] two_below;
  logic [63:0] freed_below;
  logic [63:0] one_free_below;
  logic [63:0] two_free_below;
  logic [63:0] first_free;
  logic [63:0] second_free;
  logic any_free;
  logic two_free;

  function automatic logic [5:0] one_hot_index(input logic [63:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (one_hot[i])
        index = index | 6'(i);
    end
    return index;
  endfunction

  assign slot_free = slot_held | (freed_valid ? 64'd1 << freed_slot : 64'd0);
  assign use_freed = freed_valid & (~base_valid | (freed_slot < base_slot));
  assign pick = use_freed ? freed_slot : base_slot;
  assign pick_one_hot = use_freed ? 64'd1 << freed_slot : base_one_hot;
  assign pick_valid = base_valid | freed_valid;
  assign slot_take = r1_leave & r1_joined;

  // Prefixes of one and of two or more held slots below each position, in six steps. The freed
  // slot joins them afterwards through the positions above it, so that its decode runs beside the
  // prefixes rather than ahead of them.
  always_comb begin
    one_below = slot_held << 1;
    two_below = '0;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      two_below = two_below | (two_below << shift) | (one_below & (one_below << shift));
      one_below = one_below | (one_below << shift);
    end
    for (int i = 0; i < 64; i++) begin
      freed_below[i] = freed_valid & (freed_slot < 6'(i));
    end
  end

  assign one_free_below = one_below | freed_below;
  assign two_free_below = two_below | (one_below & freed_below);
  assign first_free = slot_free & ~one_free_below;
  assign second_free = slot_free & one_free_below & ~two_free_below;
  assign any_free = one_free_below[63] | slot_free[63];
  assign two_free = two_free_below[63] | (one_free_below[63] & slot_free[63]);

  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= 1'b1;
      base_one_hot <= 64'd1;
      base_slot <= 6'd0;
      freed_valid <= 1'b0;
    end else begin
      if (slot_take) begin
        base_valid <= two_free;
        base_one_hot <= second_free;
        base_slot <= one_hot_index(second_free);
      end else begin
        base_valid <= any_free;
        base_one_hot <= first_free;
        base_slot <= one_hot_index(first_free);
      end
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_held <= '1;
    else
      slot_held <= slot_free & ~({64{slot_take}} & pick_one_hot);
  end

  // Joined sectors out at the channels
  // We admit a joined read only while the port's joined sectors not yet back from the partitions
  // leave room for a whole line under JOINED_OUT. Without the bound a port that got ahead keeps its
  // surplus in the shared command queues and return buffers while another port runs dry.
  localparam int JOINED_OUT = 2 * OUTSTANDING;

  logic [6:0] joined_out;
  logic [6:0] joined_out_kept;
  logic [6:0] joined_out_taken;
  logic joined_room;

  assign joined_out_kept = joined_out - 7'(returned);
  assign joined_out_taken = joined_out_kept + 7'(r1_sectors);

  // The room flag looks at the count a cycle late, so it keeps space for one more line taken
  // meanwhile and stays a compare of flops with a constant.
  always_ff @(posedge clk) begin
    if (rst) begin
      joined_out <= '0;
      joined_room <= 1'b1;
    end else begin
      joined_out <= slot_take ? joined_out_taken : joined_out_kept;
      joined_room <= joined_out <= 7'(JOINED_OUT - 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= slot_take;
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      alloc_slot <= pick;
      alloc_tag <= r1_tag;
      alloc_mask <= r1_mask;
    end
  end

  // R2 split into per-channel commands
  entry_t fresh;

  always_comb begin
    fresh.error = r1_error;
    fresh.write = r1_write;
    if (r1_joined)
      fresh.ctx = {1'b1, PORT, 4'b0000, pick};
    else
      fresh.ctx = {1'b0, PORT, r1_tag};
    fresh.error_sector = lowest_sector(r1_mask);
    fresh.address = r1_address;
    fresh.index = r1_index;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        fresh.sectors[c][s] = r1_mask[s] & (r1_route[s][1:0] == 2'(c));
      end
      fresh.want[c] = ~r1_error & (|fresh.sectors[c]);
      fresh.count[c] = 3'($countones(fresh.sectors[c]));
      fresh.pc[c] = r1_route[lowest_sector(fresh.sectors[c])][2];
      if (r1_line & ~r1_write)
        fresh.low[c] = 2'd0;
      else
        fresh.low[c] = lowest_sector(fresh.sectors[c]);
    end
  end

  // R2 queue of two
  entry_t [1:0] r2;
  logic [1:0] r2_valid;
  logic r2_head;
  logic r2_tail;
  entry_t head;
  logic head_valid;
  logic head_done;

  assign head = r2[r2_head];
  assign head_valid = r2_valid[r2_head];
  assign r1_leave = r1_valid & ~(&r2_valid) & (~r1_joined | (pick_valid & joined_room));

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 2'b00;
      r2_head <= 1'b0;
      r2_tail <= 1'b0;
    end else begin
      if (head_done) begin
        r2_valid[r2_head] <= 1'b0;
        r2_head <= ~r2_head;
      end
      if (r1_leave) begin
        r2_valid[r2_tail] <= 1'b1;
        r2_tail <= ~r2_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_leave)
      r2[r2_tail] <= fresh;
  end

  // Arbiter requests of the head
  // The head's pending channels, queue, write and error bits are held in registers of their own,
  // which drive the arbiters straight from flops. Both possible next values, the head as it stays
  // and the entry behind it, are formed ahead of the grants, which only clear bits and choose
  // between the two at the end. A channel's queue and write bits matter only while the head asks
  // that channel, so they keep their value while it still asks and take the next entry's
  // otherwise. That leaves them to the channel's own grant rather than the whole head's.
  logic request_valid;
  logic request_error;
  logic [3:0] stay_request;
  logic stay_valid;
  logic stay_error;
  logic [3:0] next_request;
  logic [3:0] next_pc;
  logic next_write;
  logic next_valid;
  logic next_error;
  logic [3:0] asking;

  always_comb begin
    if (request_valid) begin
      stay_request = request;
      stay_valid = 1'b1;
      stay_error = request_error;
    end else begin
      stay_request = fresh.want;
      stay_valid = r1_leave;
      stay_error = fresh.error;
    end
    if (r2_valid[~r2_head]) begin
      next_request = r2[~r2_head].want;
      next_pc = r2[~r2_head].pc;
      next_write = r2[~r2_head].write;
      next_valid = 1'b1;
      next_error = r2[~r2_head].error;
    end else begin
      next_request = fresh.want;
      next_pc = fresh.pc;
      next_write = fresh.write;
      next_valid = r1_leave;
      next_error = fresh.error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 4'b0000;
      request_valid <= 1'b0;
      request_error <= 1'b0;
    end else if (head_done) begin
      request <= next_valid ? next_request : 4'b0000;
      request_valid <= next_valid;
      request_error <= next_valid & next_error;
    end else begin
      request <= stay_valid ? stay_request & ~grant : 4'b0000;
      request_valid <= stay_valid;
      request_error <= stay_valid & stay_error;
    end
  end

  assign asking = request & ~grant;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!asking[c]) begin
        request_pc[c] <= next_pc[c];
        request_write[c] <= next_write;
      end
    end
  end

  // Sectors out per channel
  // The answers of a port whose rsp_ready stays low wait in the channels' shared return buffers, so
  // the head may ask a channel only while its sectors there fit under PORT_SECTORS_OUT, counted from
  // the grant until they reach the top's transport register. The bound leaves room in a buffer for
  // a line of one port beside the sectors of the other three.
  //
  // The room flag of the next cycle is formed for each way the head can go (granted now, still
  // waiting, or not asking, with the entry behind it or else the request leaving R1 as the next
  // head) and the grant only picks one, so the arbiters read a flop and the bound is never passed.
  // The free part of the bound is kept in the same way, as it stands and as it would stand after a
  // grant of either R2 entry. The compares are formed for either entry as the head and a copy of
  // R2's head pointer picks one, which keeps the loads of the grants and of r2_head down, and the
  // late sectors of the request in R1 meet only the last gates.
  localparam int PORT_SECTORS_OUT = (RET_ENTRIES - 4) / (PORTS - 1);
  localparam int OUT_BITS = $clog2(PORT_SECTORS_OUT + 1);
  localparam int LEFT_BITS = OUT_BITS + 1;

  // room for n sectors as bit n, four standing for four or more
  function automatic logic [4:0] limit_code(input logic signed [LEFT_BITS-1:0] left);
    logic [4:0] code;
    code = '0;
    for (int n = 0; n < 4; n++)
      code[n] = left == LEFT_BITS'(n);
    code[4] = left >= 4;
    return code;
  endfunction

  // no more sectors set than the code allows
  function automatic logic fits_in(input logic [3:0] sectors, input logic [4:0] code);
    logic [4:0] at_most;
    at_most[0] = sectors == 4'b0000;
    at_most[1] = (sectors & (sectors - 4'd1)) == 4'b0000;
    at_most[2] = !((sectors[0] & sectors[1] & (sectors[2] | sectors[3]))
                   | (sectors[2] & sectors[3] & (sectors[0] | sectors[1])));
    at_most[3] = sectors != 4'b1111;
    at_most[4] = 1'b1;
    return |(code & at_most);
  endfunction

  logic room_head;
  logic granted_head;
  logic [3:0] granted;
  logic [3:0][OUT_BITS-1:0] left_kept;
  logic [1:0][3:0][OUT_BITS-1:0] left_granted;
  logic signed [LEFT_BITS-1:0] left_before [4];
  logic [3:0][OUT_BITS-1:0] left_now;
  logic signed [LEFT_BITS-1:0] taken [2][4];
  logic signed [LEFT_BITS-1:0] taken_pair [2][4];
  logic signed [LEFT_BITS-1:0] left_after [2][4];
  logic [1:0][3:0] entry_fits;
  logic [1:0][3:0] pair_fits;
  logic [1:0][3:0] fresh_pair_fits;
  logic [3:0] fresh_fits;
  logic behind_valid;
  logic [3:0] room_granted;
  logic [3:0] room_waiting;
  logic [3:0] room_idle;

  assign behind_valid = r2_valid[~room_head];

  // A return frees its sector at once. It is taken off the entries' counts, which come from
  // registers, rather than added to the free part, which comes through the grant's choice.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      left_before[c] = LEFT_BITS'(granted[c] ? left_granted[granted_head][c] : left_kept[c]);
      left_now[c] = OUT_BITS'(left_before[c]) + OUT_BITS'(channel_returns[c]);
      for (int k = 0; k < 2; k++)
        taken[k][c] = LEFT_BITS'(r2[k].count[c]) - LEFT_BITS'(channel_returns[c]);
      for (int k = 0; k < 2; k++) begin
        taken_pair[k][c] = taken[k][c] + LEFT_BITS'(r2[1 - k].count[c]);
        left_after[k][c] = left_before[c] - taken[k][c];
        entry_fits[k][c] = taken[k][c] <= left_before[c];
        pair_fits[k][c] = taken_pair[k][c] <= left_before[c];
        fresh_pair_fits[k][c] = fits_in(fresh.sectors[c], limit_code(left_after[k][c]));
      end
      fresh_fits[c] = fits_in(fresh.sectors[c], limit_code(LEFT_BITS'(left_now[c])));
      room_waiting[c] = entry_fits[room_head][c];
      room_idle[c] = behind_valid ? entry_fits[~room_head][c] : fresh_fits[c];
      room_granted[c] = behind_valid ? pair_fits[room_head][c] : fresh_pair_fits[room_head][c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_head <= 1'b0;
      granted <= 4'b0000;
      left_kept <= {4{OUT_BITS'(PORT_SECTORS_OUT)}};
      room <= 4'b1111;
    end else begin
      if (head_done)
        room_head <= ~room_head;
      granted <= grant;
      left_kept <= left_now;
      for (int c = 0; c < 4; c++) begin
        if (grant[c])
          room[c] <= room_granted[c];
        else
          room[c] <= request[c] ? room_waiting[c] : room_idle[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_head <= room_head;
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 4; c++)
        left_granted[k][c] <= OUT_BITS'(left_after[k][c]);
  end

  // Local error beats
  // An error head moves into a two-entry queue and leaves R2 at once. The queue's ready comes from
  // the merge across the die, so the port counts the free entries itself and learns of each beat
  // taken a cycle late, through error_taken. That keeps the ready and the queue's flops off the R2
  // pointers, and two entries still pass one error beat a cycle.
  typedef struct packed {
    logic [9:0] tag;
    logic write;
    logic [1:0] sector;
  } error_beat_t;

  error_beat_t [1:0] error_queue;
  logic [1:0] error_valid;
  logic error_write_ptr;
  logic error_read_ptr;
  logic error_push;
  logic error_taken;
  logic [1:0] error_space;

  assign error_push = request_valid & request_error & ((error_space != 2'd0) | error_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_taken <= 1'b0;
      error_space <= 2'd2;
    end else begin
      error_taken <= lerr_valid & lerr_ready;
      error_space <= error_push ? error_space + 2'(error_taken) - 2'd1 : error_space + 2'(error_taken);
    end
  end

  always_comb begin
    if (request_error)
      head_done = error_push;
    else
      head_done = request_valid & ~(|(request & ~grant));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 2'b00;
      error_write_ptr <= 1'b0;
      error_read_ptr <= 1'b0;
    end else begin
      if (lerr_valid & lerr_ready) begin
        error_valid[error_read_ptr] <= 1'b0;
        error_read_ptr <= ~error_read_ptr;
      end
      if (error_push) begin
        error_valid[error_write_ptr] <= 1'b1;
        error_write_ptr <= ~error_write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_queue[error_write_ptr] <= {head.ctx[9:0], head.write, head.error_sector};
    end
  end

  assign lerr_valid = error_valid[error_read_ptr];
  assign lerr_tag = error_queue[error_read_ptr].tag;
  assign lerr_write = error_queue[error_read_ptr].write;
  assign lerr_sector = error_queue[error_read_ptr].sector;

  // R3 copy of the head
  // The store is read with the head's own index, so the copy holds the entry in the cycle after
  // the grant, when R4 takes it, and the entry is not written again before the end of that cycle.
  // An index past the last entry reads zero rather than an unknown word.
  logic [255:0] store_read_wdata;
  logic [31:0] store_read_wstrb;

  always_comb begin
    store_read_wdata = '0;
    store_read_wstrb = '0;
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (head.index == 3'(e)) begin
        store_read_wdata = store_wdata[e];
        store_read_wstrb = store_wstrb[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_write <= head.write;
    copy_address <= head.address;
    copy_ctx <= head.ctx;
    copy_pc <= head.pc;
    copy_low <= head.low;
    copy_sectors <= head.sectors;
    copy_wdata <= store_read_wdata;
    copy_wstrb <= store_read_wstrb;
  end

  // idle, registered beside the port
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= ~r0_valid & ~skid_valid & ~r1_valid & ~(|r2_valid) & ~(|error_valid) & (&slot_free);
  end

  // Checks
  for (genvar s = 0; s < 4; s++) begin : g_route_check
    route_matches_hash: assert property (@(posedge clk) disable iff (rst || !checks_on)
      (r0_valid & r1_ready) |=> r1_route[s] == $past(reference_route(port_cfg, r0.address, 2'(s))));
  end

  address_matches_r0: assert property (@(posedge clk) disable iff (rst || !checks_on)
    (r0_valid & r1_ready) |=> r1_address == $past(r0.address[39:5]));

  request_matches_head: assert property (@(posedge clk) disable iff (rst || !checks_on)
    head_valid & ~head.error |-> (request & ~head.want) == 4'b0000
      & ((request_pc ^ head.pc) & request) == 4'b0000 & ((request_write ^ {4{head.write}}) & request) == 4'b0000);

  request_follows_head: assert property (@(posedge clk) disable iff (rst || !checks_on)
    request_valid == head_valid & (~head_valid | (request_error == head.error)));

  request_clear_unless_head: assert property (@(posedge clk) disable iff (rst || !checks_on)
    ~head_valid | head.error |-> request == 4'b0000);

  copy_follows_active: assert property (@(posedge clk) disable iff (rst || !checks_on)
    port_cfg == $past(cfg, 2));

  store_index_in_range: assert property (@(posedge clk) disable iff (rst || !checks_on)
    head_valid |-> head.index < 3'(STORE_ENTRIES));

  error_space_matches: assert property (@(posedge clk) disable iff (rst || !checks_on)
    error_space == 2'd2 - 2'(error_valid[0]) - 2'(error_valid[1]) - 2'(error_taken))
    else $error("error queue count differs from its entries");

  error_queue_not_overrun: assert property (@(posedge clk) disable iff (rst || !checks_on)
    error_push |-> ~error_valid[error_write_ptr]);

  slot_freed_once: assert property (@(posedge clk) disable iff (rst || !checks_on)
    free_valid |-> ~slot_free[free_slot]);

  pick_is_lowest_free: assert property (@(posedge clk) disable iff (rst || !checks_on)
    pick_valid |-> slot_free[pick] & ((slot_free & ((64'd1 << pick) - 64'd1)) == 64'd0));

  pick_valid_matches: assert property (@(posedge clk) disable iff (rst || !checks_on)
    pick_valid == (|slot_free));

  joined_out_in_range: assert property (@(posedge clk) disable iff (rst || !checks_on)
    joined_out <= 7'(JOINED_OUT) && joined_out >= 7'(returned));

  // sectors out after the last grant, before this cycle's returns
  logic [3:0][OUT_BITS-1:0] out_before;

  always_comb begin
    for (int c = 0; c < 4; c++)
      out_before[c] = OUT_BITS'(PORT_SECTORS_OUT) - OUT_BITS'(left_before[c]);
  end

  for (genvar c = 0; c < 4; c++) begin : g_out_check
    out_in_range: assert property (@(posedge clk) disable iff (rst || !checks_on)
      left_before[c] >= 0 && left_before[c] <= LEFT_BITS'(PORT_SECTORS_OUT))
      else $error("channel %0d sectors out outside 0 to %0d", c, PORT_SECTORS_OUT);

    grant_within_bound: assert property (@(posedge clk) disable iff (rst || !checks_on)
      grant[c] |-> 32'(out_before[c]) + 32'($countones(head.sectors[c])) <= 32'(PORT_SECTORS_OUT))
      else $error("channel %0d granted past the port's sectors out", c);

    room_matches_count: assert property (@(posedge clk) disable iff (rst || !checks_on)
      request[c] |-> room[c] == (32'(out_before[c]) + 32'($countones(head.sectors[c])) <= 32'(PORT_SECTORS_OUT)))
      else $error("channel %0d room flag differs from the port's sectors out", c);

    return_counted: assert property (@(posedge clk) disable iff (rst || !checks_on)
      channel_returns[c] |-> out_before[c] != '0)
      else $error("return from channel %0d with no sector out", c);
  end

  room_head_matches: assert property (@(posedge clk) disable iff (rst || !checks_on)
    room_head == r2_head)
    else $error("copy of the R2 head pointer differs from it");

  skid_not_overrun: assert property (@(posedge clk) disable iff (rst || !checks_on)
    accepted |-> ~(r0_valid & skid_valid));

endmodule
