`timescale 1ns/1ps
// Top-level testbench of aiu: crossbar traffic, channel controller models and the register ring
module aiu_tb;
  import aiu_pkg::*;
  import aiu_tb_pkg::*;

  // bypass bound, from the return flit at the rx pins to rsp_valid
  localparam int BYPASS_BOUND_CYCLES = 16;
  localparam int STALL_CYCLES = 4000;
  localparam int BANK_STEPS = 18;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // a ring reset ends two ring_clk edges after ring_rst_n rises
  localparam int RING_RESET_END_CYCLES = 2;

  // register map
  localparam logic [7:0] REG_LINE_HASH = 8'h00;
  localparam logic [7:0] REG_SECTOR_HASH = 8'h03;
  localparam logic [7:0] REG_BOUNDARY = 8'h06;
  localparam logic [7:0] REG_LIMIT = 8'h07;
  localparam logic [7:0] REG_COMMIT = 8'h08;
  localparam logic [7:0] REG_SNAP_ADDR = 8'h09;
  localparam logic [7:0] REG_SNAP_DATA = 8'h0a;
  localparam logic [7:0] REG_SNAP_STATUS = 8'h0b;

  // snapshot indexes
  localparam logic [8:0] SNAP_ACTIVE_BOUNDARY = 9'h006;
  localparam logic [8:0] SNAP_COMMITS_ACCEPTED = 9'h01d;
  localparam logic [8:0] SNAP_COMMITS_REFUSED = 9'h01e;
  localparam logic [8:0] SNAP_LINK_STATE = 9'h000;
  localparam logic [8:0] SNAP_CORRECTED_HEADER = 9'h001;
  localparam logic [8:0] SNAP_CORRECTED_DATA = 9'h002;
  localparam logic [8:0] SNAP_CORRECTED_ALIGN = 9'h003;
  localparam logic [8:0] SNAP_UNCORRECTABLE_DATA = 9'h004;
  localparam logic [8:0] SNAP_CHANNEL_DOWNS = 9'h005;
  localparam logic [8:0] SNAP_DOWN_CAUSE = 9'h008;
  localparam logic [8:0] SNAP_CREDITS = 9'h006;
  localparam logic [8:0] SNAP_TAGS_IN_USE = 9'h007;
  localparam logic [8:0] SNAP_UNUSED = 9'h0ff;
  localparam logic [8:0] SNAP_ERROR_RECORD = 9'h100;
  localparam logic [8:0] SNAP_ACCEPTED = 9'h010;
  localparam logic [8:0] SNAP_BEATS = 9'h014;

  // commit status
  localparam int COMMIT_ACCEPTED = 1;
  localparam int COMMIT_BUSY = 2;
  localparam int COMMIT_SINGULAR = 3;

  // Region boundary used by most runs: addresses below 2^24 are line-interleaved.
  localparam logic [34:0] SPLIT_BOUNDARY = 35'h0008_0000;
  localparam logic [34:0] SPLIT_LIMIT = 35'h000f_ffff;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.66667;
  longint fclk_period_fs = 666670;
  bench_random rng;
  aiu_reference reference;
  int failures = 0;
  cfg_t shadow;

  // clocks, resets and test pins
  logic fclk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic fab_rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  longint cycle = 0;

  // pins gathered by port and channel
  logic [3:0] req_valid = '0;
  logic [3:0] req_write = '0;
  logic [3:0][39:0] req_addr = '0;
  logic [3:0][3:0] req_mask = '0;
  logic [3:0][9:0] req_tag = '0;
  logic [3:0][255:0] req_wdata = '0;
  logic [3:0][31:0] req_wstrb = '0;
  logic [3:0] rsp_ready = '0;
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [3:0][9:0] rsp_tag;
  wire [3:0][1:0] rsp_sector;
  wire [3:0] rsp_last;
  wire [3:0] rsp_write;
  wire [3:0] rsp_error;
  wire [3:0][255:0] rsp_rdata;
  wire [3:0][7:0][41:0] tx_data;
  wire [3:0][7:0] tx_clk;
  wire [3:0][7:0][37:0] rx_data;
  wire [3:0][7:0] rx_clk;

  // crossbar pins
  logic req0_valid, req1_valid, req2_valid, req3_valid;
  logic req0_ready, req1_ready, req2_ready, req3_ready;
  logic req0_write, req1_write, req2_write, req3_write;
  logic [39:0] req0_addr, req1_addr, req2_addr, req3_addr;
  logic [3:0] req0_mask, req1_mask, req2_mask, req3_mask;
  logic [9:0] req0_tag, req1_tag, req2_tag, req3_tag;
  logic [255:0] req0_wdata, req1_wdata, req2_wdata, req3_wdata;
  logic [31:0] req0_wstrb, req1_wstrb, req2_wstrb, req3_wstrb;
  logic rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
  logic rsp0_ready, rsp1_ready, rsp2_ready, rsp3_ready;
  logic [9:0] rsp0_tag, rsp1_tag, rsp2_tag, rsp3_tag;
  logic [1:0] rsp0_sector, rsp1_sector, rsp2_sector, rsp3_sector;
  logic rsp0_last, rsp1_last, rsp2_last, rsp3_last;
  logic rsp0_write, rsp1_write, rsp2_write, rsp3_write;
  logic rsp0_error, rsp1_error, rsp2_error, rsp3_error;
  logic [255:0] rsp0_rdata, rsp1_rdata, rsp2_rdata, rsp3_rdata;

  // lane pins
  logic [41:0] ch0_tx_data0, ch0_tx_data1, ch0_tx_data2, ch0_tx_data3, ch0_tx_data4, ch0_tx_data5, ch0_tx_data6, ch0_tx_data7;
  logic ch0_tx_clk0, ch0_tx_clk1, ch0_tx_clk2, ch0_tx_clk3, ch0_tx_clk4, ch0_tx_clk5, ch0_tx_clk6, ch0_tx_clk7;
  logic [37:0] ch0_rx_data0, ch0_rx_data1, ch0_rx_data2, ch0_rx_data3, ch0_rx_data4, ch0_rx_data5, ch0_rx_data6, ch0_rx_data7;
  logic ch0_rx_clk0, ch0_rx_clk1, ch0_rx_clk2, ch0_rx_clk3, ch0_rx_clk4, ch0_rx_clk5, ch0_rx_clk6, ch0_rx_clk7;
  logic [41:0] ch1_tx_data0, ch1_tx_data1, ch1_tx_data2, ch1_tx_data3, ch1_tx_data4, ch1_tx_data5, ch1_tx_data6, ch1_tx_data7;
  logic ch1_tx_clk0, ch1_tx_clk1, ch1_tx_clk2, ch1_tx_clk3, ch1_tx_clk4, ch1_tx_clk5, ch1_tx_clk6, ch1_tx_clk7;
  logic [37:0] ch1_rx_data0, ch1_rx_data1, ch1_rx_data2, ch1_rx_data3, ch1_rx_data4, ch1_rx_data5, ch1_rx_data6, ch1_rx_data7;
  logic ch1_rx_clk0, ch1_rx_clk1, ch1_rx_clk2, ch1_rx_clk3, ch1_rx_clk4, ch1_rx_clk5, ch1_rx_clk6, ch1_rx_clk7;
  logic [41:0] ch2_tx_data0, ch2_tx_data1, ch2_tx_data2, ch2_tx_data3, ch2_tx_data4, ch2_tx_data5, ch2_tx_data6, ch2_tx_data7;
  logic ch2_tx_clk0, ch2_tx_clk1, ch2_tx_clk2, ch2_tx_clk3, ch2_tx_clk4, ch2_tx_clk5, ch2_tx_clk6, ch2_tx_clk7;
  logic [37:0] ch2_rx_data0, ch2_rx_data1, ch2_rx_data2, ch2_rx_data3, ch2_rx_data4, ch2_rx_data5, ch2_rx_data6, ch2_rx_data7;
  logic ch2_rx_clk0, ch2_rx_clk1, ch2_rx_clk2, ch2_rx_clk3, ch2_rx_clk4, ch2_rx_clk5, ch2_rx_clk6, ch2_rx_clk7;
  logic [41:0] ch3_tx_data0, ch3_tx_data1, ch3_tx_data2, ch3_tx_data3, ch3_tx_data4, ch3_tx_data5, ch3_tx_data6, ch3_tx_data7;
  logic ch3_tx_clk0, ch3_tx_clk1, ch3_tx_clk2, ch3_tx_clk3, ch3_tx_clk4, ch3_tx_clk5, ch3_tx_clk6, ch3_tx_clk7;
  logic [37:0] ch3_rx_data0, ch3_rx_data1, ch3_rx_data2, ch3_rx_data3, ch3_rx_data4, ch3_rx_data5, ch3_rx_data6, ch3_rx_data7;
  logic ch3_rx_clk0, ch3_rx_clk1, ch3_rx_clk2, ch3_rx_clk3, ch3_rx_clk4, ch3_rx_clk5, ch3_rx_clk6, ch3_rx_clk7;


  // pin gathering
  assign {req3_valid, req2_valid, req1_valid, req0_valid} = req_valid;
  assign req_ready = {req3_ready, req2_ready, req1_ready, req0_ready};
  assign {req3_write, req2_write, req1_write, req0_write} = req_write;
  assign {req3_addr, req2_addr, req1_addr, req0_addr} = req_addr;
  assign {req3_mask, req2_mask, req1_mask, req0_mask} = req_mask;
  assign {req3_tag, req2_tag, req1_tag, req0_tag} = req_tag;
  assign {req3_wdata, req2_wdata, req1_wdata, req0_wdata} = req_wdata;
  assign {req3_wstrb, req2_wstrb, req1_wstrb, req0_wstrb} = req_wstrb;
  assign rsp_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  assign {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready} = rsp_ready;
  assign rsp_tag = {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag};
  assign rsp_sector = {rsp3_sector, rsp2_sector, rsp1_sector, rsp0_sector};
  assign rsp_last = {rsp3_last, rsp2_last, rsp1_last, rsp0_last};
  assign rsp_write = {rsp3_write, rsp2_write, rsp1_write, rsp0_write};
  assign rsp_error = {rsp3_error, rsp2_error, rsp1_error, rsp0_error};
  assign rsp_rdata = {rsp3_rdata, rsp2_rdata, rsp1_rdata, rsp0_rdata};
  assign tx_data[0] = {ch0_tx_data7, ch0_tx_data6, ch0_tx_data5, ch0_tx_data4, ch0_tx_data3, ch0_tx_data2, ch0_tx_data1, ch0_tx_data0};
  assign tx_clk[0] = {ch0_tx_clk7, ch0_tx_clk6, ch0_tx_clk5, ch0_tx_clk4, ch0_tx_clk3, ch0_tx_clk2, ch0_tx_clk1, ch0_tx_clk0};
  assign {ch0_rx_data7, ch0_rx_data6, ch0_rx_data5, ch0_rx_data4, ch0_rx_data3, ch0_rx_data2, ch0_rx_data1, ch0_rx_data0} = rx_data[0];
  assign {ch0_rx_clk7, ch0_rx_clk6, ch0_rx_clk5, ch0_rx_clk4, ch0_rx_clk3, ch0_rx_clk2, ch0_rx_clk1, ch0_rx_clk0} = rx_clk[0];
  assign tx_data[1] = {ch1_tx_data7, ch1_tx_data6, ch1_tx_data5, ch1_tx_data4, ch1_tx_data3, ch1_tx_data2, ch1_tx_data1, ch1_tx_data0};
  assign tx_clk[1] = {ch1_tx_clk7, ch1_tx_clk6, ch1_tx_clk5, ch1_tx_clk4, ch1_tx_clk3, ch1_tx_clk2, ch1_tx_clk1, ch1_tx_clk0};
  assign {ch1_rx_data7, ch1_rx_data6, ch1_rx_data5, ch1_rx_data4, ch1_rx_data3, ch1_rx_data2, ch1_rx_data1, ch1_rx_data0} = rx_data[1];
  assign {ch1_rx_clk7, ch1_rx_clk6, ch1_rx_clk5, ch1_rx_clk4, ch1_rx_clk3, ch1_rx_clk2, ch1_rx_clk1, ch1_rx_clk0} = rx_clk[1];
  assign tx_data[2] = {ch2_tx_data7, ch2_tx_data6, ch2_tx_data5, ch2_tx_data4, ch2_tx_data3, ch2_tx_data2, ch2_tx_data1, ch2_tx_data0};
  assign tx_clk[2] = {ch2_tx_clk7, ch2_tx_clk6, ch2_tx_clk5, ch2_tx_clk4, ch2_tx_clk3, ch2_tx_clk2, ch2_tx_clk1, ch2_tx_clk0};
  assign {ch2_rx_data7, ch2_rx_data6, ch2_rx_data5, ch2_rx_data4, ch2_rx_data3, ch2_rx_data2, ch2_rx_data1, ch2_rx_data0} = rx_data[2];
  assign {ch2_rx_clk7, ch2_rx_clk6, ch2_rx_clk5, ch2_rx_clk4, ch2_rx_clk3, ch2_rx_clk2, ch2_rx_clk1, ch2_rx_clk0} = rx_clk[2];
  assign tx_data[3] = {ch3_tx_data7, ch3_tx_data6, ch3_tx_data5, ch3_tx_data4, ch3_tx_data3, ch3_tx_data2, ch3_tx_data1, ch3_tx_data0};
  assign tx_clk[3] = {ch3_tx_clk7, ch3_tx_clk6, ch3_tx_clk5, ch3_tx_clk4, ch3_tx_clk3, ch3_tx_clk2, ch3_tx_clk1, ch3_tx_clk0};
  assign {ch3_rx_data7, ch3_rx_data6, ch3_rx_data5, ch3_rx_data4, ch3_rx_data3, ch3_rx_data2, ch3_rx_data1, ch3_rx_data0} = rx_data[3];
  assign {ch3_rx_clk7, ch3_rx_clk6, ch3_rx_clk5, ch3_rx_clk4, ch3_rx_clk3, ch3_rx_clk2, ch3_rx_clk1, ch3_rx_clk0} = rx_clk[3];

  aiu dut (.*);

  // channel controllers
  ctrl_control_t control [4];
  ctrl_inject_t inject [4];
  ctrl_status_t status [4];
  logic controllers_start = 0;

  for (genvar c = 0; c < 4; c++) begin : channel
    aiu_ctrl_model #(.CHANNEL(c)) u_ctrl (
      .fclk(fclk),
      .start(controllers_start),
      .tx_data(tx_data[c]),
      .tx_clk(tx_clk[c]),
      .rx_data(rx_data[c]),
      .rx_clk(rx_clk[c]),
      .control(control[c]),
      .inject(inject[c]),
      .status(status[c])
    );
  end

  aiu_ring_master u_ring (
    .test_mode(test_mode),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("ERROR: %s at %0t ns", message, $realtime);
  endfunction

  function automatic longint now_fs();
    return now_ps() * 1000;
  endfunction

  task automatic wait_until(longint target_fs);
    longint target_ps;
    longint current_ps;
    target_ps = (target_fs + 500) / 1000;
    current_ps = now_ps();
    if (target_ps > current_ps)
      #((target_ps - current_ps) * 1.0e-3);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge fclk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // clocks
  task automatic run_fclk();
    longint edge_fs;
    edge_fs = 0;
    forever begin
      edge_fs += fclk ? fclk_period_fs - fclk_period_fs / 2 : fclk_period_fs / 2;
      wait_until(edge_fs);
      fclk = ~fclk;
    end
  endtask

  always @(posedge fclk)
    cycle++;

  task automatic run_ring_clk();
    forever #2.5 ring_clk = ~ring_clk;
  endtask

  task automatic run_scan_clk();
    forever #5.0 scan_clk = ~scan_clk;
  endtask

  // Reset checks: the pins must settle once the reset has had a few cycles to pass its synchronizer.
  int fab_reset_cycles = 0;

  always @(negedge fclk) begin
    fab_reset_cycles = fab_rst_n || test_mode ? 0 : fab_reset_cycles + 1;
    if (fab_reset_cycles >= 6) begin
      if (req_ready !== 4'b0)
        fail("req_ready high during the fclk reset");
      if (rsp_valid !== 4'b0)
        fail("rsp_valid high during the fclk reset");
      for (int c = 0; c < 4; c++)
        if (tx_data[c] !== '0)
          fail($sformatf("channel %0d tx_data not zero during the fclk reset", c));
    end
  end

  always @(tx_clk)
    if (fab_reset_cycles >= 6)
      fail("a tx_clk runs during the fclk reset");

  logic [3:0][7:0] tx_clk_seen = '0;
  int tx_clk_rises [4][8];

  always @(tx_clk) begin
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++)
        if (tx_clk[c][l] === 1'b1 && tx_clk_seen[c][l] !== 1'b1) begin
          tx_clk_rises[c][l]++;
          tx_rise_ps[c][l] = now_ps();
          if (!test_mode && fab_rst_n === 1'b1 && now_ps() - tx_change_ps[c][l] < LAUNCH_MARGIN_PS)
            fail($sformatf("ch%0d_tx_clk%0d rose %0d ps after its data changed", c, l,
                           now_ps() - tx_change_ps[c][l]));
        end
    tx_clk_seen = tx_clk;
  end

  // Request lane launch: tx_data must hold for 270 ps on both sides of each rising edge of its
  // lane's tx_clk.
  localparam longint LAUNCH_MARGIN_PS = 270;
  logic [3:0][7:0][41:0] tx_data_seen;
  longint tx_change_ps [4][8];
  longint tx_rise_ps [4][8];

  initial
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++) begin
        tx_change_ps[c][l] = -1000000;
        tx_rise_ps[c][l] = -1000000;
      end

  always @(tx_data) begin
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++)
        if (tx_data[c][l] !== tx_data_seen[c][l]) begin
          tx_change_ps[c][l] = now_ps();
          if (!test_mode && fab_rst_n === 1'b1 && now_ps() - tx_rise_ps[c][l] < LAUNCH_MARGIN_PS)
            fail($sformatf("ch%0d_tx_data%0d changed %0d ps after a rising edge of its clock", c, l,
                           now_ps() - tx_rise_ps[c][l]));
        end
    tx_data_seen = tx_data;
  end

  // Training at the partition's pins
  // Each request lane is followed from the start of each training to its first normal word, which
  // may come only once the partition has sent a whole group with locked = 1 and the controller has
  // reported lock, by a marker with locked = 1 on every return lane or by ending training itself
  // (interface, Training, step 4).
  logic [3:0][7:0] monitor_tx_clk = '0;
  logic [3:0][7:0] monitor_rx_clk = '0;
  bit [3:0][7:0] lane_training = '0;
  bit [3:0][7:0] lane_group_locked = '0;
  int lane_locked_run [4][8];
  bit [3:0][7:0] return_marker_locked = '0;
  bit [3:0] controller_ended = '0;

  always @(tx_clk or rx_clk or fab_rst_n or test_mode) begin
    logic [41:0] word;
    logic [37:0] back;
    bit marker;
    bit idle;
    if (fab_rst_n !== 1'b1 || test_mode) begin
      lane_training = '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (status[c].tx_normal)
          controller_ended[c] = 1;
        for (int l = 0; l < 8; l++) begin
          if (rx_clk[c][l] === 1'b1 && monitor_rx_clk[c][l] !== 1'b1) begin
            back = rx_data[c][l];
            if (back[37:36] === ALIGN_MARKER && back[34:0] === {3'b101, 4'(l), 28'ha5a_c3c3} && back[35] === 1'b1)
              return_marker_locked[c][l] = 1;
          end
          if (tx_clk[c][l] === 1'b1 && monitor_tx_clk[c][l] !== 1'b1) begin
            word = tx_data[c][l];
            marker = word[41:40] === ALIGN_MARKER && word[38:0] === {3'b101, 4'(l), 32'h5a5a_c3c3};
            idle = word[41:40] === ALIGN_TRAIN_IDLE && word[38:0] === {3'b010, 4'(l), 32'h0};
            if (marker || idle) begin
              if (!lane_training[c][l]) begin
                if (lane_training[c] == '0) begin
                  return_marker_locked[c] = '0;
                  controller_ended[c] = status[c].tx_normal;
                end
                lane_training[c][l] = 1;
                lane_group_locked[c][l] = 0;
                lane_locked_run[c][l] = 0;
              end
              if (word[39] !== 1'b1)
                lane_locked_run[c][l] = 0;
              else if (marker)
                lane_locked_run[c][l] = 1;
              else if (lane_locked_run[c][l] > 0)
                lane_locked_run[c][l]++;
              if (lane_locked_run[c][l] == TRAIN_GROUP)
                lane_group_locked[c][l] = 1;
            end else if (lane_training[c][l]) begin
              lane_training[c][l] = 0;
              if (!lane_group_locked[c][l])
                fail($sformatf("channel %0d: request lane %0d ended training without a whole group with locked = 1", c,
                               l));
              if (return_marker_locked[c] != '1 && !controller_ended[c])
                fail($sformatf("channel %0d: request lane %0d ended training before the controller reported lock", c, l));
            end
          end
        end
      end
    end
    monitor_tx_clk = tx_clk;
    monitor_rx_clk = rx_clk;
  end

  // controller settings
  // +lane_spread=N limits the lane-to-lane spread to N percent of a period (100 by default).
  function automatic void default_controls();
    int spread;
    if (!$value$plusargs("lane_spread=%d", spread))
      spread = 100;
    for (int c = 0; c < 4; c++) begin
      control[c].fclk_period_fs = fclk_period_fs;
      control[c].period_fs = fclk_period_fs;
      control[c].phase_fs = now_fs() + 1000000 + longint'(rng.below(int'(fclk_period_fs)));
      for (int l = 0; l < 8; l++)
        control[c].lane_delay_fs[l] = 32'(rng.below(int'(fclk_period_fs)) * spread / 100);
      control[c].skip_interval = SKIP_INTERVAL;
      control[c].skip_force = SKIP_FORCE;
      control[c].lane_stop = '0;
      control[c].quiet = 0;
      control[c].hold_unlocked = 0;
      control[c].restart = 0;
      control[c].receive_delay = 0;
      control[c].capture_off = 0;
      control[c].extra_latency = 0;
      control[c].pause = 0;
      inject[c] = '0;
      inject[c].slip_lane = -1;
    end
  endfunction

  int inject_seq = 0;

  task automatic inject_flip(int c, int trigger, logic [303:0] flip, int limit = 3000);
    int waited;
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].trigger = trigger;
    inject[c].flip = flip;
    inject[c].slip_lane = -1;
    inject[c].status_error = 0;
    waited = 0;
    while (status[c].injected_seq != inject_seq && waited < limit) begin
      @(posedge fclk);
      waited++;
    end
    if (status[c].injected_seq != inject_seq)
      fail($sformatf("channel %0d injection %0d never found its flit", c, inject_seq));
  endtask

  function automatic void arm_flip(int c, int trigger, logic [303:0] flip);
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].trigger = trigger;
    inject[c].flip = flip;
    inject[c].slip_lane = -1;
    inject[c].status_error = 0;
  endfunction

  task automatic inject_slip(int c, int lane);
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].flip = '0;
    inject[c].slip_lane = lane;
    inject[c].status_error = 0;
    wait_cycles(4);
  endtask

  task automatic inject_status(int c);
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].flip = '0;
    inject[c].slip_lane = -1;
    inject[c].status_error = 1;
  endtask

  task automatic wait_links_up(logic [3:0] channels, int limit = 3000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit all_up;
      all_up = 1;
      for (int c = 0; c < 4; c++)
        if (channels[c] && !status[c].link_up)
          all_up = 0;
      if (all_up)
        return;
      @(posedge fclk);
      waited++;
    end
    fail($sformatf("links %b not up after %0d cycles", channels, limit));
    $display("  controller 0: receiver state %0d, peer locked %0d, sending normal %0d", channel[0].u_ctrl.rx_state,
             channel[0].u_ctrl.peer_locked, channel[0].u_ctrl.tx_normal);
    $display("  controller 1: receiver state %0d, peer locked %0d, sending normal %0d", channel[1].u_ctrl.rx_state,
             channel[1].u_ctrl.peer_locked, channel[1].u_ctrl.tx_normal);
    $display("  controller 2: receiver state %0d, peer locked %0d, sending normal %0d", channel[2].u_ctrl.rx_state,
             channel[2].u_ctrl.peer_locked, channel[2].u_ctrl.tx_normal);
    $display("  controller 3: receiver state %0d, peer locked %0d, sending normal %0d", channel[3].u_ctrl.rx_state,
             channel[3].u_ctrl.peer_locked, channel[3].u_ctrl.tx_normal);
  endtask

  // requests and the scoreboard

  typedef struct packed {
    int write_percent;
    int multi_percent;
    int partial_percent;
    int malformed_percent;
    int line_percent;
    int lines;
    int gap_percent;
    int ready_percent;
  } profile_t;

  request_t send_queue [4][$];
  request_t current [4];
  request_t pending [int];
  bit quarantined [int];
  int pending_count = 0;
  int next_tag [4] = '{default: 0};
  bit background [4] = '{default: 0};
  profile_t profile [4];
  logic [3:0] error_channels = '0;
  longint beats_total = 0;
  longint last_beat_cycle = 0;
  int error_requests [4] = '{default: 0};
  int either_reads = 0;
  int accepted_count [4] = '{default: 0};
  int beat_count [4] = '{default: 0};
  int error_beat_count [4] = '{default: 0};
  int failed_line_count = 0;

  // response port state
  bit held [4] = '{default: 0};
  logic [9:0] held_tag [4];
  logic [1:0] held_sector [4];
  logic [255:0] held_rdata [4];
  bit line_open [4] = '{default: 0};
  logic [9:0] line_tag [4];

  function automatic logic [39:0] address_of(int port, bit sector_region, int line, int sector);
    logic [39:0] address;
    address = '0;
    address[1:0] = 2'(sector);
    address[19:2] = 18'(line);
    address[21:20] = 2'(port);
    address[24] = sector_region;
    return address;
  endfunction

  function automatic request_t new_request(int port, bit write, logic [39:0] address, logic [3:0] mask,
                                           logic [255:0] data, logic [31:0] strobes);
    request_t r;
    r = new();
    r.port = port;
    r.write = write;
    r.address = address;
    r.mask = mask;
    r.wdata = write ? data : '0;
    r.wstrb = write ? strobes : '0;
    r.probe = 0;
    r.id = 0;
    r.kind = -1;
    r.next_beat = 0;
    r.error_seen = 0;
    r.first_beat_fs = 0;
    r.planned_failures = '0;
    return r;
  endfunction

  function automatic void send(int port, bit write, logic [39:0] address, logic [3:0] mask,
                               logic [255:0] data = '0, logic [31:0] strobes = '1);
    send_queue[port].push_back(new_request(port, write, address, mask, data, strobes));
  endfunction

  function automatic logic [3:0] random_multi_mask();
    logic [3:0] mask;
    do
      mask = 4'(rng.below(16));
    while ((mask & (mask - 1)) == 0);
    return mask;
  endfunction

  function automatic request_t random_request(int port);
    profile_t settings;
    bit sector_region;
    logic [39:0] address;
    logic [3:0] mask;
    logic [31:0] strobes;
    bit write;
    settings = profile[port];
    sector_region = !rng.chance(settings.line_percent);
    address = address_of(port, sector_region, rng.below(settings.lines), rng.below(4));
    if (rng.chance(settings.malformed_percent)) begin
      case (rng.below(4))
        0: return new_request(port, rng.chance(50), address, 4'b0, rng.data(), '1);
        1: return new_request(port, 1, address, random_multi_mask(), rng.data(), '1);
        2: return new_request(port, 0, address | 40'h20_0000_0000, random_multi_mask(), '0, '0);
        default: return new_request(port, 1, address | 40'h02_0000_0000, 4'b1 << rng.below(4), rng.data(), '1);
      endcase
    end
    write = rng.chance(settings.write_percent);
    if (write) begin
      strobes = rng.chance(settings.partial_percent) ? 32'(rng.next()) : '1;
      return new_request(port, 1, address, 4'b1 << address[1:0], rng.data(), strobes);
    end
    mask = rng.chance(settings.multi_percent) ? random_multi_mask() : 4'b1 << address[1:0];
    return new_request(port, 0, address, mask, '0, '0);
  endfunction

  function automatic profile_t default_profile();
    profile_t settings;
    settings.write_percent = 30;
    settings.multi_percent = 30;
    settings.partial_percent = 20;
    settings.malformed_percent = 0;
    settings.line_percent = 0;
    settings.lines = 64;
    settings.gap_percent = 20;
    settings.ready_percent = 100;
    return settings;
  endfunction

  function automatic int queued_requests();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      count += send_queue[p].size() + (current[p] != null);
    return count;
  endfunction

  function automatic logic [9:0] take_tag(int port);
    for (int i = 0; i < 1024; i++) begin
      int key;
      logic [9:0] tag;
      tag = 10'(next_tag[port]);
      next_tag[port] = (next_tag[port] + 1) % 1024;
      key = port * 1024 + int'(tag);
      if (!pending.exists(key) && !quarantined.exists(key))
        return tag;
    end
    fail($sformatf("port %0d has no free tag", port));
    return '0;
  endfunction

  function automatic void accept_request(request_t r);
    r.accept_fs = now_fs() + fclk_period_fs / 2;
    reference.accept(r);
    if (!r.write)
      foreach (r.beats[b])
        read_link_tag.delete(r.beats[b].key);
    pending[r.port * 1024 + int'(r.tag)] = r;
    pending_count++;
    accepted_count[r.port]++;
  endfunction

  // Inputs change on the falling edge; a request is taken on the next rising edge if req_ready is high.
  function automatic void drive_request(int p);
    if (fab_rst_n !== 1'b1 || test_mode) begin
      req_valid[p] = 0;
      return;
    end
    if (current[p] == null) begin
      if (background[p] && send_queue[p].size() == 0)
        send_queue[p].push_back(random_request(p));
      if (send_queue[p].size() != 0 && !rng.chance(profile[p].gap_percent)) begin
        current[p] = send_queue[p].pop_front();
        current[p].tag = take_tag(p);
      end
    end
    if (current[p] == null) begin
      req_valid[p] = 0;
      return;
    end
    req_valid[p] = 1;
    req_write[p] = current[p].write;
    req_addr[p] = current[p].address;
    req_mask[p] = current[p].mask;
    req_tag[p] = current[p].tag;
    req_wdata[p] = current[p].wdata;
    req_wstrb[p] = current[p].wstrb;
    if (req_ready[p] === 1'b1) begin
      accept_request(current[p]);
      current[p] = null;
    end
  endfunction

  function automatic bit errors_allowed(request_t r);
    return (r.channels & error_channels) != 0 || r.planned_failures != 0;
  endfunction

  function automatic void check_beat(int p);
    int key;
    request_t r;
    beat_t expected;
    string where;
    key = p * 1024 + int'(rsp_tag[p]);
    where = $sformatf("port %0d tag %0d", p, rsp_tag[p]);
    beats_total++;
    beat_count[p]++;
    last_beat_cycle = cycle;
    if (quarantined.exists(key)) begin
      fail($sformatf("%s: response to a request dropped by the fclk reset", where));
      return;
    end
    if (!pending.exists(key)) begin
      fail($sformatf("%s: response with no request outstanding", where));
      return;
    end
    r = pending[key];
    expected = r.beats[r.next_beat];
    if (r.probe && r.next_beat == 0)
      r.first_beat_fs = now_fs() - fclk_period_fs / 2;
    if (rsp_sector[p] !== expected.sector || rsp_last[p] !== expected.last || rsp_write[p] !== expected.write)
      fail($sformatf("%s: beat %0d has sector %0d last %0d write %0d, expected %0d %0d %0d", where, r.next_beat,
                     rsp_sector[p], rsp_last[p], rsp_write[p], expected.sector, expected.last, expected.write));
    if (rsp_error[p] === 1'b1) begin
      error_beat_count[p]++;
      if (r.kind == KIND_JOINED && !r.error_seen)
        failed_line_count++;
      if (r.kind != KIND_TOP_ERROR && !errors_allowed(r))
        fail($sformatf("%s: unexpected error beat (address %h mask %b)", where, r.address, r.mask));
      if (r.kind != KIND_JOINED && rsp_rdata[p] !== '0)
        fail($sformatf("%s: error beat with read data", where));
      if (r.kind == KIND_JOINED && r.next_beat != 0 && !r.error_seen)
        fail($sformatf("%s: error set on a later beat of a joined line only", where));
      if (r.kind == KIND_JOINED && rsp_rdata[p] !== '0 && expected.check && !expected.either
          && !reference.key_uncertain(expected.key) && rsp_rdata[p] !== expected.rdata)
        fail($sformatf("%s: sector %0d of a failed line arrived with wrong data", where, expected.sector));
      if (!r.error_seen && r.kind != KIND_TOP_ERROR)
        for (int c = 0; c < 4; c++)
          if (r.channels[c])
            error_requests[c]++;
      r.error_seen = 1;
    end else if (rsp_error[p] !== 1'b0) begin
      fail($sformatf("%s: rsp_error unknown", where));
    end else if (r.kind == KIND_TOP_ERROR) begin
      fail($sformatf("%s: expected an error beat (address %h mask %b write %0d)", where, r.address, r.mask, r.write));
    end else if (r.kind == KIND_JOINED && r.error_seen) begin
      fail($sformatf("%s: beat %0d of a failed joined line without error", where, r.next_beat));
    end else if (r.planned_failures != 0) begin
      fail($sformatf("%s: beat %0d of a line with failed sectors %b without error", where, r.next_beat,
                     r.planned_failures));
    end else if (r.write) begin
      if (rsp_rdata[p] !== '0)
        fail($sformatf("%s: write acknowledgement with read data", where));
    end else if (expected.either) begin
      if (expected.check && !reference.key_ambiguous(expected.key)) begin
        if (rsp_rdata[p] !== expected.rdata && rsp_rdata[p] !== expected.other)
          fail($sformatf("%s: sector %0d of address %h read %h, neither value of a write that ended in error", where,
                         expected.sector, r.address, rsp_rdata[p][63:0]));
        else
          either_reads++;
      end
    end else if (expected.check && !reference.key_uncertain(expected.key) && rsp_rdata[p] !== expected.rdata) begin
      fail($sformatf("%s: sector %0d of address %h read %h, expected %h", where, expected.sector, r.address,
                     rsp_rdata[p][63:0], expected.rdata[63:0]));
    end
    r.next_beat++;
    if (expected.last) begin
      if (r.write && r.error_seen)
        reference.write_lost(r);
      reference.write_done(r);
      pending.delete(key);
      pending_count--;
      line_open[p] = 0;
    end else begin
      line_open[p] = 1;
      line_tag[p] = rsp_tag[p];
    end
  endfunction

  // Beats of a joined line must follow each other while rsp_ready stays high, and a beat that is
  // not taken must be held unchanged.
  function automatic void take_response(int p);
    bit valid;
    rsp_ready[p] = profile[p].ready_percent >= 100 || rng.chance(profile[p].ready_percent);
    if (fab_rst_n !== 1'b1 || test_mode) begin
      held[p] = 0;
      line_open[p] = 0;
      return;
    end
    valid = rsp_valid[p] === 1'b1;
    if (held[p] && (!valid || rsp_tag[p] !== held_tag[p] || rsp_sector[p] !== held_sector[p]
                    || rsp_rdata[p] !== held_rdata[p]))
      fail($sformatf("port %0d: response changed before it was taken", p));
    if (line_open[p] && rsp_ready[p] && !valid)
      fail($sformatf("port %0d: gap between beats of the line with tag %0d", p, line_tag[p]));
    if (line_open[p] && valid && rsp_tag[p] !== line_tag[p])
      fail($sformatf("port %0d: tag %0d interleaved into the line with tag %0d", p, rsp_tag[p], line_tag[p]));
    held[p] = valid && !rsp_ready[p];
    held_tag[p] = rsp_tag[p];
    held_sector[p] = rsp_sector[p];
    held_rdata[p] = rsp_rdata[p];
    if (valid && rsp_ready[p])
      check_beat(p);
  endfunction

  always @(negedge fclk) begin
    for (int p = 0; p < 4; p++) begin
      drive_request(p);
      check_first_request(p);
      take_response(p);
    end
    if (pending_count != 0 && cycle - last_beat_cycle > STALL_CYCLES) begin
      fail($sformatf("no response for %0d cycles with %0d requests outstanding", STALL_CYCLES, pending_count));
      finish_bench();
    end
    if (pending_count == 0)
      last_beat_cycle = cycle;
  end

  function automatic void background_on(logic [3:0] ports);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        background[p] = 1;
  endfunction

  function automatic void background_off();
    for (int p = 0; p < 4; p++)
      background[p] = 0;
  endfunction

  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while ((pending_count != 0 || queued_requests() != 0) && waited < limit) begin
      @(posedge fclk);
      waited++;
    end
    if (pending_count != 0 || queued_requests() != 0) begin
      fail($sformatf("%0d requests unanswered and %0d not taken after %0d cycles", pending_count,
                     queued_requests(), limit));
      foreach (pending[key]) begin
        $display("  unanswered: port %0d tag %0d address %h mask %b write %0d beats %0d of %0d", key / 1024,
                 key % 1024, pending[key].address, pending[key].mask, pending[key].write, pending[key].next_beat,
                 pending[key].beats.size());
        break;
      end
    end
  endtask

  // Requests accepted before an fclk reset are dropped without a response, and their writes may be lost.
  function automatic void drop_outstanding();
    foreach (pending[key]) begin
      quarantined[key] = 1;
      reference.write_lost(pending[key]);
    end
    reference.writes_dropped();
    pending.delete();
    pending_count = 0;
    for (int p = 0; p < 4; p++) begin
      held[p] = 0;
      line_open[p] = 0;
    end
  endfunction

  // Requests offered from the first cycle after an fclk reset ends, one class a port: a joined read,
  // a single-sector read, a write and a malformed request, at addresses below the split boundary,
  // where the reset configuration and the committed one route differently. Whatever a port had
  // queued and not yet handed over is dropped. Each of these must be the request that its port
  // takes in the first cycle that req_ready is high.
  request_t first_request [4];
  int first_gap_percent [4];
  longint fab_release_cycle = 0;

  task automatic queue_first_requests();
    wait (fab_rst_n === 1'b0);
    background_off();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      current[p] = null;
      first_gap_percent[p] = profile[p].gap_percent;
      profile[p].gap_percent = 0;
    end
    first_request[0] = new_request(0, 0, address_of(0, 0, 40, 0), 4'b1111, '0, '0);
    first_request[1] = new_request(1, 0, address_of(1, 0, 41, 2), 4'b0100, '0, '0);
    first_request[2] = new_request(2, 1, address_of(2, 0, 42, 1), 4'b0010, rng.data(), '1);
    first_request[3] = new_request(3, 0, address_of(3, 0, 43, 0), 4'b0000, '0, '0);
    for (int p = 0; p < 4; p++)
      send_queue[p].push_back(first_request[p]);
  endtask

  function automatic void check_first_request(int p);
    if (first_request[p] == null || fab_rst_n !== 1'b1 || req_ready[p] !== 1'b1)
      return;
    if (first_request[p].id == 0)
      fail($sformatf("port %0d took another request than the one waiting since the fclk reset", p));
    else
      $display("port %0d: req_ready high %0d cycles after fab_rst_n rose, the waiting request taken", p,
               cycle - fab_release_cycle);
    first_request[p] = null;
    profile[p].gap_percent = first_gap_percent[p];
  endfunction

  // Releases land a quarter period after a rising edge, so the next falling edge drives the first cycle.
  task automatic fab_reset(int length = FAB_RESET_CYCLES);
    @(posedge fclk);
    #(period_ns / 4.0);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 1;
    fab_rst_n = 0;
    drop_outstanding();
    accepted_count = '{default: 0};
    beat_count = '{default: 0};
    error_beat_count = '{default: 0};
    failed_line_count = 0;
    reference.cfg = reset_cfg();
    repeat (length)
      @(posedge fclk);
    while (!ring_rst_n)
      @(posedge fclk);
    #(period_ns / 4.0);
    fab_rst_n = 1;
    fab_release_cycle = cycle;
  endtask

  // A packet that the reset cut short is still sent to its end, and the release waits for it,
  // because the interface forbids a release in the middle of a packet.
  task automatic ring_reset(int length = RING_RESET_CYCLES);
    int held;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    shadow = reset_cfg();
    repeat (length)
      @(posedge ring_clk);
    #1.0;
    held = 0;
    while (u_ring.sending) begin
      @(posedge ring_clk);
      #1.0;
      held++;
    end
    if (held != 0)
      $display("ring reset held %0d ring cycles past its minimum length, until the packet in flight ended", held);
    ring_rst_n = 1;
  endtask

  // ring helpers

  task automatic write_shadow(cfg_t value);
    bit refused;
    for (int i = 0; i < 3; i++) begin
      if (shadow.line_hash[i] != value.line_hash[i]) begin
        u_ring.write_register(0, REG_LINE_HASH + 8'(i), 64'(value.line_hash[i]), refused);
        if (refused)
          fail("shadow line hash write refused");
      end
      if (shadow.sector_hash[i] != value.sector_hash[i]) begin
        u_ring.write_register(0, REG_SECTOR_HASH + 8'(i), 64'(value.sector_hash[i]), refused);
        if (refused)
          fail("shadow sector hash write refused");
      end
    end
    if (shadow.boundary != value.boundary) begin
      u_ring.write_register(0, REG_BOUNDARY, 64'(value.boundary), refused);
      if (refused)
        fail("shadow boundary write refused");
    end
    if (shadow.limit != value.limit) begin
      u_ring.write_register(0, REG_LIMIT, 64'(value.limit), refused);
      if (refused)
        fail("shadow limit write refused");
    end
    shadow = value;
  endtask

  task automatic commit_status(output logic [63:0] value);
    int polls;
    polls = 0;
    do begin
      u_ring.read_register(0, REG_COMMIT, value);
      polls++;
    end while (value[2] && polls < 8);
    if (value[2])
      fail("commit still pending");
  endtask

  task automatic commit(cfg_t value, int expected);
    logic [63:0] result;
    bit refused;
    write_shadow(value);
    u_ring.write_register(0, REG_COMMIT, 64'd1, refused);
    if (refused)
      fail("commit refused by the ring node");
    commit_status(result);
    if (int'(result[1:0]) != expected)
      fail($sformatf("commit status %0d, expected %0d", result[1:0], expected));
    if (result[1:0] == COMMIT_ACCEPTED)
      reference.cfg = value;
  endtask

  task automatic snapshot_check(int node, logic [8:0] index, logic [63:0] expected, string what);
    logic [63:0] value;
    ring_wait();
    u_ring.snapshot_streamed(3'(node), index, value);
    $display("node %0d %s = %0d", node, what, value);
    if (value !== expected)
      fail($sformatf("node %0d %s is %0d, expected %0d", node, what, value, expected));
  endtask

  // The fclk counters of one port against the scoreboard, read on an idle block.
  task automatic check_port_counters(int port);
    snapshot_check(0, SNAP_ACCEPTED + 9'(port), 64'(accepted_count[port]), $sformatf("port %0d requests accepted", port));
    snapshot_check(0, SNAP_BEATS + 9'(port), 64'(beat_count[port]), $sformatf("port %0d response beats", port));
  endtask

  // A run with no injected errors must leave every partition's corrected data count at zero.
  task automatic check_clean_links();
    for (int c = 0; c < 4; c++)
      snapshot_check(1 + c, SNAP_CORRECTED_DATA, 0, "corrected data errors");
  endtask

  // With minimum set, both resets hold for their minimum lengths from the start state, each in its
  // own clock, and the first cycle after each ends carries an access: a request on every port, and
  // a read of the shadow limit on the ring. With ring_first set, fab_rst_n rises after ring_rst_n.
  task automatic startup(bit minimum = 0, bit ring_first = 0);
    logic [63:0] data;
    fab_rst_n = 0;
    ring_rst_n = 0;
    controllers_start = 1;
    for (int p = 0; p < 4; p++)
      profile[p] = default_profile();
    shadow = reset_cfg();
    if (minimum) begin
      queue_first_requests();
      fork
        begin
          wait_cycles(FAB_RESET_CYCLES);
          while (!ring_rst_n)
            @(posedge fclk);
          #(period_ns / 4.0);
          fab_rst_n = 1;
          fab_release_cycle = cycle;
        end
        begin
          wait_ring_cycles(RING_RESET_CYCLES);
          #1.0;
          ring_rst_n = 1;
          wait_ring_cycles(RING_RESET_END_CYCLES);
          u_ring.read_register(0, REG_LIMIT, data);
          if (data != 64'(shadow.limit))
            fail("shadow limit read in the first ring cycle after the reset is not its reset value");
        end
      join
    end else if (ring_first) begin
      wait_ring_cycles(RING_RESET_CYCLES);
      #1.0;
      ring_rst_n = 1;
      wait_cycles(4);
      #(period_ns / 4.0);
      fab_rst_n = 1;
    end else begin
      wait_cycles(FAB_RESET_CYCLES + 4);
      wait_ring_cycles(2);
      #1.0;
      ring_rst_n = 1;
      wait_cycles(4);
      #(period_ns / 4.0);
      fab_rst_n = 1;
    end
    wait_links_up(4'b1111);
    if (failures != 0)
      finish_bench();
    $display("links up at cycle %0d", cycle);
    wait_cycles(8);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
  endtask

  task automatic finish_bench();
    int total;
    total = failures + u_ring.errors;
    for (int c = 0; c < 4; c++)
      total += status[c].errors;
    $display("%0d beats, %0d ring packets", beats_total, u_ring.packets);
    for (int c = 0; c < 4; c++)
      $display("controller %0d: %0d commands, %0d trainings, %0d skips sent", c, status[c].commands,
               status[c].trainings, status[c].skips_sent);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // latency probes on an idle block
  int idle_command_cycles = -1;
  real worst_bypass_cycles = 0.0;

  task automatic probe(int port, logic [39:0] address, logic [3:0] mask);
    request_t r;
    int channel;
    int waited;
    int command_cycles;
    real bypass_cycles;
    drain();
    wait_cycles(40);
    r = new_request(port, 0, address, mask, '0, '0);
    r.probe = 1;
    send_queue[port].push_back(r);
    waited = 0;
    while (!(r.id != 0 && r.next_beat == r.beats.size()) && waited < 400) begin
      @(posedge fclk);
      waited++;
    end
    if (r.id == 0 || r.next_beat != r.beats.size()) begin
      fail($sformatf("probe to %h not answered", address));
      return;
    end
    channel = r.beats[0].channel;
    command_cycles = int'((status[channel].last_command_fs - r.accept_fs + fclk_period_fs / 2) / fclk_period_fs) - 1;
    $display("probe port %0d address %h mask %b channel %0d: command at the tx pins %0d cycles after acceptance",
             port, address, mask, channel, command_cycles);
    if (idle_command_cycles < 0)
      idle_command_cycles = command_cycles;
    else if (command_cycles != idle_command_cycles)
      fail($sformatf("idle command latency %0d, earlier %0d", command_cycles, idle_command_cycles));
    if (r.kind == KIND_BYPASS) begin
      bypass_cycles = real'(r.first_beat_fs - status[channel].read_capture_fs) / real'(fclk_period_fs);
      $display("probe port %0d channel %0d: bypass %0.2f cycles from the return flit at the rx pins to rsp_valid",
               port, channel, bypass_cycles);
      if (bypass_cycles > worst_bypass_cycles)
        worst_bypass_cycles = bypass_cycles;
      if (bypass_cycles > real'(BYPASS_BOUND_CYCLES))
        fail($sformatf("bypass took %0.2f cycles, bound %0d", bypass_cycles, BYPASS_BOUND_CYCLES));
    end
  endtask

  // An address of the given port and region whose sector goes to the given channel.
  function automatic logic [39:0] address_for_channel(int port, bit sector_region, int channel, int start);
    for (int line = start; line < start + 64; line++)
      for (int s = 0; s < 4; s++) begin
        logic [39:0] address;
        address = address_of(port, sector_region, line, s);
        if (reference.sector_key(address)[39:38] == 2'(channel))
          return address;
      end
    fail("no address found for a channel");
    return '0;
  endfunction

  function automatic logic [39:0] address_for_queue(int port, int channel, int pc, int start);
    for (int line = start; line < start + 256; line++)
      for (int s = 0; s < 4; s++) begin
        logic [39:0] address;
        address = address_of(port, 1, line, s);
        if (reference.sector_key(address)[39:37] == {2'(channel), 1'(pc)})
          return address;
      end
    fail("no address found for a pseudo-channel");
    return '0;
  endfunction

  task automatic latency_probes();
    for (int c = 0; c < 4; c++) begin
      logic [39:0] address;
      address = address_for_channel(c, 1, c, 8 * c);
      probe(c, address, 4'b0001 << address[1:0]);
      address = address_for_channel(3 - c, 0, c, 4 * c);
      probe(3 - c, {address[39:2], 2'b00}, 4'b1111);
    end
    $display("FIGURE idle_command_cycles %0d", idle_command_cycles);
    $display("FIGURE bypass_cycles %0.2f", worst_bypass_cycles);
  endtask

  // A single-sector read for every channel and port on an idle block, each answer timed from the
  // head of its channel's return queue by aiu_bypass_probe, which fails the run past its bound
  task automatic test_bypass();
    int worst;
    startup();
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++) begin
        logic [39:0] address;
        address = address_for_channel(p, 1, c, 16 * (4 * p + c));
        probe(p, address, 4'b0001 << address[1:0]);
      end
    wait_cycles(2);
    worst = 0;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 4; p++) begin
        if (bypass_head_cycles[c][p] == 0)
          fail($sformatf("no answer of channel %0d to port %0d was timed from its return queue", c, p));
        $display("channel %0d to port %0d: %0d cycles from the head of the return queue to rsp_valid", c, p,
                 bypass_head_cycles[c][p]);
        if (bypass_head_cycles[c][p] > worst)
          worst = bypass_head_cycles[c][p];
      end
    $display("FIGURE bypass_head_cycles %0d", worst);
  endtask

  // Throughput in steady state. The window opens once every measured port has taken the given
  // number of beats of the stream (256 in the workload, more lines than a port has join slots, so
  // the slots, the return buffers and the credit loops have reached their running occupancy) and
  // closes after the given window (1,000 cycles in the workload). Every measured port must still
  // have requests waiting at its end, so the tail of the stream stays out too.
  task automatic measure(string figure, int warm_beats, int window, logic [3:0] ports,
                         output real beats_per_cycle);
    int start_beats [4];
    int waited;
    bit warm;
    longint first_beats;
    longint window_beats;
    for (int p = 0; p < 4; p++)
      start_beats[p] = beat_count[p];
    waited = 0;
    do begin
      @(posedge fclk);
      waited++;
      warm = 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && beat_count[p] - start_beats[p] < warm_beats)
          warm = 0;
    end while (!warm && waited < 4000);
    if (!warm)
      fail($sformatf("a port took fewer than %0d beats of the stream", warm_beats));
    $display("window opens %0d cycles into the stream", waited);
    first_beats = 0;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        first_beats += beat_count[p];
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    window_beats = -first_beats;
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        window_beats += beat_count[p];
        if (send_queue[p].size() == 0 && !background[p])
          fail($sformatf("port %0d ran out of requests inside the window", p));
      end
    beats_per_cycle = real'(window_beats) / real'(window);
    $display("FIGURE %s %0.1f", figure, beats_per_cycle * 32.0 * 1.5);
  endtask

  function automatic void full_speed();
    for (int p = 0; p < 4; p++) begin
      profile[p].gap_percent = 0;
      profile[p].ready_percent = 100;
    end
  endfunction

  // Sustained workload: full lines in the line region, four- and two-sector lines in the sector region.
  task automatic test_workload();
    cfg_t value;
    real rate;
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    full_speed();
    for (int line = 0; line < 16; line++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++) begin
          send(p, 1, address_of(p, 0, line, s), 4'b1 << s, rng.data());
          send(p, 1, address_of(p, 1, line, s), 4'b1 << s, rng.data());
        end
    drain();
    // Lines 0 to 15 cover a whole period of the reset line hash, so every channel
    // gets the same share; each port starts at its own quarter to stagger them.
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < 4; p++) begin
        int line;
        line = (i + 4 * p) % 16;
        send(p, 0, address_of(p, 0, line, 0), 4'b1111);
        send(p, 0, address_of(p, 1, line, 0), 4'b1111);
        send(p, 0, address_of(p, 1, line, 0), 4'b0011);
        send(p, 0, address_of(p, 1, line, 2), 4'b1100);
      end
    measure("throughput_gbps", 256, 1000, 4'b1111, rate);
    drain();
  endtask

  task automatic test_uniform();
    real rate;
    startup();
    full_speed();
    for (int i = 0; i < 700; i++)
      for (int p = 0; p < 4; p++) begin
        logic [39:0] address;
        address = address_of(p, 1, rng.below(1 << 18), rng.below(4));
        send(p, 0, address, 4'b1 << address[1:0]);
      end
    measure("uniform_gbps", 128, 500, 4'b1111, rate);
    drain();
    arbitration_shares();
    write_alternation();
    check_clean_links();
    if ($test$plusargs("port_pair"))
      port_pair();
  endtask

  // One port fed by two channels. Port 1 reads sector-region lines joined two sectors at a time,
  // the two that hash to channels 1 and 2, with a single-sector read to one of those channels
  // after each. Each (channel, port) pair carries RET_CREDITS sectors per return credit loop, and
  // the port must still take a sector every cycle. The other ports stay idle.
  localparam int PAIR_PORT = 1;
  localparam int PAIR_FIRST = 1;
  localparam int PAIR_SECOND = 2;
  localparam int PAIR_LINES = 320;
  localparam real PAIR_BEATS_NEEDED = 0.97;

  task automatic port_pair();
    real rate;
    drain();
    full_speed();
    for (int i = 0; i < PAIR_LINES; i++) begin
      logic [39:0] address;
      logic [3:0] mask;
      address = address_of(PAIR_PORT, 1, 4096 + i, 0);
      mask = sectors_to(address, PAIR_FIRST) | sectors_to(address, PAIR_SECOND);
      send(PAIR_PORT, 0, address, mask);
      address = address_for_channel(PAIR_PORT, 1, i % 2 ? PAIR_SECOND : PAIR_FIRST, 8192 + i);
      send(PAIR_PORT, 0, address, 4'b1 << address[1:0]);
    end
    measure("port_pair_gbps", 128, 500, 4'b1 << PAIR_PORT, rate);
    $display("port %0d fed by channels %0d and %0d: %0.3f beats a cycle", PAIR_PORT, PAIR_FIRST, PAIR_SECOND, rate);
    if (rate < PAIR_BEATS_NEEDED)
      fail($sformatf("port %0d took %0.3f beats a cycle from two channels, at least %0.2f needed", PAIR_PORT, rate,
                     PAIR_BEATS_NEEDED));
    drain();
  endtask

  task automatic test_port_pair();
    startup();
    port_pair();
    check_port_counters(PAIR_PORT);
  endtask

  // Ports of the commands at each controller, in link order, while a check records them. The
  // channel-local address keeps a[21:20] at bits [18:17], where address_of puts the port.
  bit command_log_on = 0;
  int command_log [4][$];
  int issued_seen [4] = '{default: 0};

  always @(posedge fclk)
    for (int c = 0; c < 4; c++)
      if (status[c].issued != issued_seen[c]) begin
        issued_seen[c] = status[c].issued;
        if (command_log_on)
          command_log[c].push_back(int'(status[c].last_address[18:17]));
      end

  // Ports that contend for one pseudo-channel queue share it evenly, because every channel grants
  // round-robin. The queue takes about one command a cycle and each contender keeps a request
  // waiting through the window, so the taken counts may differ only by the pipeline's slack. Each
  // channel sees all four ports, both pairs of opposite ports and all four pairs of neighbours,
  // which puts its pointer in front of every port with the ports before it idle. Two channels
  // with disjoint pairs run together.
  task automatic arbitration_shares();
    logic [3:0][3:0] phases [16];
    logic [3:0] pairs [6] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100, 4'b0110, 4'b1001};
    for (int c = 0; c < 4; c++) begin
      phases[c] = '0;
      phases[c][c] = 4'b1111;
    end
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < 6; k++) begin
        phases[4 + 6 * half + k] = '0;
        phases[4 + 6 * half + k][2 * half] = pairs[k];
        phases[4 + 6 * half + k][2 * half + 1] = pairs[k ^ 1];
      end
    for (int i = 0; i < 16; i++) begin
      int pc;
      int start [4];
      int taken [4];
      pc = i % 2;
      drain();
      for (int c = 0; c < 4; c++)
        for (int p = 0; p < 4; p++) begin
          int line;
          line = 1000;
          if (phases[i][c][p])
            for (int n = 0; n < 64 / $countones(phases[i][c]) + 12; n++) begin
              logic [39:0] address;
              address = address_for_queue(p, c, pc, line);
              line = int'(address[19:2]) + 1;
              send(p, 0, address, 4'b1 << address[1:0]);
            end
        end
      wait_cycles(20);
      for (int p = 0; p < 4; p++)
        start[p] = accepted_count[p];
      for (int c = 0; c < 4; c++)
        command_log[c].delete();
      command_log_on = 1;
      wait_cycles(48);
      command_log_on = 0;
      for (int p = 0; p < 4; p++)
        taken[p] = accepted_count[p] - start[p];
      for (int c = 0; c < 4; c++) begin
        int mean;
        mean = 0;
        if (phases[i][c] != 0) begin
          for (int p = 0; p < 4; p++)
            if (phases[i][c][p])
              mean += taken[p];
          mean /= $countones(phases[i][c]);
          $display("channel %0d queue %0d, ports %b: requests taken %0d %0d %0d %0d", c, pc, phases[i][c],
                   phases[i][c][0] ? taken[0] : 0, phases[i][c][1] ? taken[1] : 0, phases[i][c][2] ? taken[2] : 0,
                   phases[i][c][3] ? taken[3] : 0);
          for (int p = 0; p < 4; p++)
            if (phases[i][c][p] && (taken[p] > mean + 4 + mean / 8 || taken[p] + 4 + mean / 8 < mean))
              fail($sformatf("port %0d took %0d of channel %0d queue %0d, the contenders' mean is %0d", p, taken[p],
                             c, pc, mean));
          round_robin_order(c, pc, phases[i][c]);
        end
      end
    end
    drain();
  endtask

  // Round-robin order at the queue, from the commands that reached the controller in the window.
  // Every contender still has requests waiting then, so each must get a command within any 2n
  // commands of the queue for n contenders. Strict rotation would be n, but the grant pairs go
  // out lower port first and the switch from pairs to single grants reorders one round.
  function automatic void round_robin_order(int c, int pc, logic [3:0] ports);
    int bound;
    int since [4];
    int sources [$];
    string order;
    bound = 2 * $countones(ports);
    since = '{default: 0};
    sources = command_log[c];
    order = "";
    foreach (sources[k]) begin
      order = {order, $sformatf("%0d", sources[k])};
      if (!ports[sources[k]])
        fail($sformatf("channel %0d queue %0d took a command from port %0d, which sent none", c, pc, sources[k]));
      for (int p = 0; p < 4; p++)
        if (ports[p])
          since[p] = p == sources[k] ? 0 : since[p] + 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && since[p] == bound)
          fail($sformatf("port %0d waited through %0d commands of channel %0d queue %0d (order %s)", p, bound, c,
                         pc, order));
    end
    $display("channel %0d queue %0d, ports %b: order %s", c, pc, ports, order);
  endfunction

  // Round-robin under the staging rule. Port L is served alone on a channel, so the channel's
  // priority passes to the ports after it. Ports L and M then stream writes to one queue of that
  // channel from the same cycle. The first cycle grants both (lower port on cq0), after which the
  // hold buffer allows one write a cycle, and round-robin must give the next one to M and then
  // alternate. Each channel sees every port as L, two channels at a time with disjoint ports.
  task automatic write_alternation();
    localparam int WRITES = 4;
    for (int round = 0; round < 8; round++) begin
      int channel [2];
      int lone [2];
      int other [2];
      int pc;
      pc = round % 2;
      for (int k = 0; k < 2; k++) begin
        channel[k] = (round + k) % 4;
        lone[k] = (round / 4) * 2 + k;
        other[k] = lone[k] ^ 2;
      end
      drain();
      for (int k = 0; k < 2; k++) begin
        logic [39:0] address;
        address = address_for_queue(lone[k], channel[k], pc, 2000 + 64 * round);
        send(lone[k], 0, address, 4'b1 << address[1:0]);
      end
      drain();
      wait_cycles(4);
      for (int c = 0; c < 4; c++)
        command_log[c].delete();
      command_log_on = 1;
      for (int k = 0; k < 2; k++)
        for (int j = 0; j < 2; j++) begin
          int port;
          int line;
          port = j == 0 ? lone[k] : other[k];
          line = 2000 + 64 * round;
          for (int n = 0; n < WRITES; n++) begin
            logic [39:0] address;
            address = address_for_queue(port, channel[k], pc, line);
            line = int'(address[19:2]) + 1;
            send(port, 1, address, 4'b1 << address[1:0], rng.data());
          end
        end
      drain();
      command_log_on = 0;
      for (int k = 0; k < 2; k++) begin
        int expected [$];
        int sources [$];
        string order;
        expected.push_back(lone[k] < other[k] ? lone[k] : other[k]);
        expected.push_back(lone[k] < other[k] ? other[k] : lone[k]);
        for (int n = 1; n < WRITES; n++) begin
          expected.push_back(other[k]);
          expected.push_back(lone[k]);
        end
        sources = command_log[channel[k]];
        order = "";
        foreach (sources[n])
          order = {order, $sformatf("%0d", sources[n])};
        $display("channel %0d queue %0d, port %0d served alone, then writes from ports %0d and %0d: order %s",
                 channel[k], pc, lone[k], lone[k], other[k], order);
        if (sources != expected)
          fail($sformatf("channel %0d wrote in the order %s after port %0d was served alone", channel[k], order,
                         lone[k]));
      end
    end
  endtask

  // Region boundary in the middle, both hashes, partial writes and read-after-write from one port.
  // One port's requests to one sector take effect in order (specification, Request handling).
  task automatic test_regions();
    cfg_t value;
    logic [3:0] masks [8] = '{4'b1111, 4'b0101, 4'b1010, 4'b0011, 4'b0110, 4'b1110, 4'b1001, 4'b0111};
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    latency_probes();
    for (int p = 0; p < 4; p++)
      profile[p].gap_percent = 10;
    for (int line = 0; line < 8; line++)
      for (int region = 0; region < 2; region++)
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 4; s++) begin
            send(p, 1, address_of(p, region, line, s), 4'b1 << s, rng.data());
            if (rng.chance(40))
              send(p, 1, address_of(p, region, line, s), 4'b1 << s, rng.data(), 32'(rng.next()));
          end
    for (int line = 0; line < 8; line++)
      for (int region = 0; region < 2; region++)
        for (int p = 0; p < 4; p++) begin
          send(p, 0, address_of(p, region, line, 0), masks[(line + p) % 8]);
          send(p, 0, address_of(p, region, line, rng.below(4)), 4'b1111);
          send(p, 0, address_of(p, region, line, line % 4), 4'b1 << (line % 4));
        end
    drain();

    // addresses that differ only in bits no hash uses
    for (int p = 0; p < 4; p++)
      for (int region = 0; region < 2; region++)
        for (int i = 0; i < 4; i++) begin
          logic [39:0] address;
          logic [39:0] alias_address;
          address = address_of(p, region, 32 + i, i);
          alias_address = address | (region ? 40'h00_4000_0000 : 40'h00_0080_0000);
          if (reference.sector_key(address)[39:37] != reference.sector_key(alias_address)[39:37])
            fail("alias addresses do not hash alike");
          send(p, 1, address, 4'b1 << i, rng.data());
          send(p, 1, alias_address, 4'b1 << i, rng.data());
          send(p, 0, address, 4'b1 << i);
          send(p, 0, alias_address, 4'b1111);
        end
    drain();

    // Two writes reach one pseudo-channel queue in the same cycle while it is empty, so the
    // second one's data waits in the hold buffer.
    for (int i = 0; i < 4; i++)
      for (int pc = 0; pc < 2; pc++) begin
        logic [39:0] first;
        logic [39:0] second;
        first = address_for_queue(0, 0, pc, 64 + 16 * i);
        second = address_for_queue(1, 0, pc, 64 + 16 * i);
        for (int p = 0; p < 2; p++)
          profile[p].gap_percent = 0;
        send(0, 1, first, 4'b1 << first[1:0], rng.data(), i[0] ? 32'(rng.next()) : '1);
        send(1, 1, second, 4'b1 << second[1:0], rng.data(), i[1] ? 32'(rng.next()) : '1);
        drain();
        send(0, 0, first, 4'b1 << first[1:0]);
        send(1, 0, second, 4'b1 << second[1:0]);
        drain();
      end
    for (int p = 0; p < 4; p++)
      profile[p].gap_percent = 10;

    // every join slot of every port in use, then freed and used again
    for (int p = 0; p < 4; p++) begin
      profile[p].ready_percent = 0;
      for (int line = 0; line < 70; line++)
        send(p, 0, address_of(p, 1, 128 + line, 0), 4'b1111);
    end
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      profile[p].ready_percent = 100;
    drain();
    for (int p = 0; p < 4; p++)
      for (int line = 0; line < 70; line++)
        send(p, 0, address_of(p, 1, 128 + line, 0), line % 2 ? 4'b1011 : 4'b0110);
    drain();

    // read straight after a write to the same sector from the same port
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < 4; p++) begin
        logic [39:0] address;
        address = address_of(p, rng.below(2), 48 + rng.below(8), rng.below(4));
        send(p, 1, address, 4'b1 << address[1:0], rng.data(), rng.chance(50) ? '1 : 32'(rng.next()));
        send(p, 0, address, rng.chance(50) ? 4'b1 << address[1:0] : 4'b1111);
      end
    drain();
  endtask

  // Malformed requests get one error beat and never touch memory (specification, Request handling).
  task automatic test_malformed();
    cfg_t value;
    logic [39:0] outside [$];
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    value.limit = SPLIT_LIMIT;
    commit(value, COMMIT_ACCEPTED);
    for (int p = 0; p < 4; p++) begin
      send(p, 0, address_of(p, 0, 1, 0), 4'b0000);
      send(p, 1, address_of(p, 1, 1, 0), 4'b0000, rng.data());
      send(p, 1, address_of(p, 1, 2, 1), 4'b0110, rng.data());
      send(p, 1, address_of(p, 0, 2, 1), 4'b1111, rng.data());
      send(p, 0, address_of(p, 1, 3, 2) | 40'h00_0200_0000, 4'b0100);
      send(p, 0, address_of(p, 0, 3, 0) | 40'h00_0200_0000, 4'b1111);
      outside.push_back(address_of(p, 1, 4, 3) | 40'h00_0200_0000);
      send(p, 1, outside[outside.size() - 1], 4'b1000, rng.data());
      send(p, 0, address_of(p, 1, 2, 1), 4'b0110);
      send(p, 0, address_of(p, 0, 2, 0), 4'b1111);
    end
    for (int p = 0; p < 4; p++) begin
      profile[p].malformed_percent = 25;
      profile[p].line_percent = 50;
      profile[p].lines = 16;
    end
    background_on(4'b1111);
    wait_cycles(800);
    background_off();
    drain();
    value.limit = '1;
    commit(value, COMMIT_ACCEPTED);
    foreach (outside[i])
      send(i, 0, outside[i], 4'b1000);
    drain();
  endtask

  function automatic logic [303:0] flip_bits(int first, int second = -1);
    logic [303:0] flip;
    flip = '0;
    flip[first] = 1;
    if (second >= 0)
      flip[second] = 1;
    return flip;
  endfunction

  typedef struct {
    request_t r;
    int slot;
    logic [3:0] failed;
    logic [1:0] cause;
    logic [3:0][5:0] link_tags;
    logic [3:0] tags_known;
    bit check_good;
  } record_check_t;

  // The record of a failed line names the cause of its first failed sector, the sectors that came
  // back good and the route of every requested sector, and is compared field by field. A link tag
  // is known for each sector whose read command the controller model received after the request
  // was accepted. The search starts at the expected slot and wraps round.
  task automatic check_record(record_check_t check, logic [63:0] first_record);
    request_t r;
    logic [63:0] record;
    bit found;
    r = check.r;
    found = 0;
    for (int i = 0; i < SLOTS_PER_PORT && !found; i++) begin
      int slot;
      slot = (check.slot + i) % SLOTS_PER_PORT;
      if (i == 0)
        record = first_record;
      else
        u_ring.snapshot_streamed(0, SNAP_ERROR_RECORD + 9'(r.port * SLOTS_PER_PORT + slot), record);
      if (record[9:0] == r.tag && record[13:10] == r.mask) begin
        string where;
        found = 1;
        where = $sformatf("error record of port %0d slot %0d", r.port, slot);
        $display("%s: %h", where, record);
        if (check.check_good && record[17:14] !== (r.mask & ~check.failed))
          fail($sformatf("%s has good sectors %b, expected %b", where, record[17:14], r.mask & ~check.failed));
        if (record[19:18] !== check.cause)
          fail($sformatf("%s has cause %0d, expected %0d", where, record[19:18], check.cause));
        foreach (r.beats[b]) begin
          logic [7:0] route;
          int s;
          s = r.beats[b].sector;
          route = record[20 + 8 * s +: 8];
          if (route[7:6] !== r.beats[b].channel)
            fail($sformatf("%s routes sector %0d to channel %0d, expected %0d", where, s, route[7:6],
                           r.beats[b].channel));
          if (check.tags_known[s] && route[5:0] !== check.link_tags[s])
            fail($sformatf("%s names link tag %0d for sector %0d, expected %0d", where, route[5:0], s,
                           check.link_tags[s]));
        end
        for (int s = 0; s < 4; s++)
          if (!r.mask[s] && record[20 + 8 * s +: 8] !== '0)
            fail($sformatf("%s has a route for sector %0d, which was not requested", where, s));
        if (record[63:52] !== '0)
          fail($sformatf("%s has bits set above bit 51", where));
      end
    end
    if (!found)
      fail($sformatf("no error record for port %0d tag %0d", r.port, r.tag));
  endtask

  function automatic logic [3:0] sectors_on(request_t r, int channel);
    logic [3:0] sectors;
    sectors = '0;
    foreach (r.beats[b])
      if (r.beats[b].channel == 2'(channel))
        sectors[r.beats[b].sector] = 1;
    return sectors;
  endfunction

  task automatic wait_injected(int c, int limit = 1000);
    int waited;
    waited = 0;
    while (status[c].injected_seq != inject_seq && waited < limit) begin
      @(posedge fclk);
      waited++;
    end
    if (status[c].injected_seq != inject_seq)
      fail($sformatf("channel %0d injection %0d never found its flit", c, inject_seq));
  endtask

  // Records of failed lines are read in the background, while the bench goes on with traffic that
  // leaves no new record. Every other ring access waits for the queue to empty.
  record_check_t record_checks [$];
  record_check_t records_reading [$];
  localparam int RECORD_BATCH = 8;

  // Up to eight waiting records are read in one stream.
  task automatic read_records();
    forever begin
      logic [8:0] indexes [$];
      logic [63:0] values [$];
      while (record_checks.size() == 0)
        @(posedge fclk);
      while (record_checks.size() != 0 && records_reading.size() < RECORD_BATCH)
        records_reading.push_back(record_checks.pop_front());
      indexes.delete();
      foreach (records_reading[k])
        indexes.push_back(SNAP_ERROR_RECORD + 9'(records_reading[k].r.port * SLOTS_PER_PORT + records_reading[k].slot));
      u_ring.snapshot_list(0, indexes, values);
      foreach (records_reading[k])
        check_record(records_reading[k], values[k]);
      records_reading.delete();
    end
  endtask

  // whether the record of a slot is still to be read
  function automatic bit record_unread(int port, int slot);
    foreach (record_checks[k])
      if (record_checks[k].r.port == port && record_checks[k].slot == slot)
        return 1;
    foreach (records_reading[k])
      if (records_reading[k].r.port == port && records_reading[k].slot == slot)
        return 1;
    return 0;
  endfunction

  task automatic ring_wait();
    while (records_reading.size() != 0 || record_checks.size() != 0)
      @(posedge fclk);
  endtask

  function automatic void check_record_later(request_t r, int slot, logic [3:0] failed, logic [1:0] cause,
                                             int channel = -1, bit check_good = 1);
    record_check_t check;
    check.check_good = check_good;
    check.r = r;
    check.slot = slot;
    check.failed = failed;
    check.cause = cause;
    check.link_tags = '0;
    check.tags_known = '0;
    foreach (r.beats[b])
      if (read_link_tag.exists(r.beats[b].key)) begin
        check.tags_known[r.beats[b].sector] = 1;
        check.link_tags[r.beats[b].sector] = read_link_tag[r.beats[b].key];
      end
    if (channel >= 0) begin
      check.tags_known[status[channel].injected_sector] = 1;
      check.link_tags[status[channel].injected_sector] = status[channel].injected_ltag;
    end
    record_checks.push_back(check);
  endfunction

  // One sector of a full line fails with cause 2 (a double data error) or 1 (a controller status
  // error). Given a second channel, that channel then goes down while the line's sectors on it
  // wait in their controller, and the record must keep the first cause. Lines that wait for
  // rsp_ready hold the slots below the given one first, so the failed line lands in that slot when
  // free slots are taken from the bottom.
  task automatic failed_line(int port, int slot, int first, logic [1:0] cause, int start, int second = -1);
    request_t fillers [$];
    request_t r;
    logic [39:0] address;
    int waited;
    int trainings;
    if (slot > 0) begin
      profile[port].ready_percent = 0;
      for (int i = 0; i < slot; i++) begin
        fillers.push_back(new_request(port, 0, address_of(port, 0, start + i, 0), 4'b0011, '0, '0));
        send_queue[port].push_back(fillers[i]);
      end
      waited = 0;
      while (fillers[slot - 1].id == 0 && waited < 2000) begin
        @(posedge fclk);
        waited++;
      end
      // every filler answered before the injection is armed
      wait_cycles(80);
    end

    r = null;
    for (int line = start + 64; line < start + 192 && r == null; line++) begin
      address = address_of(port, 1, line, 0);
      if (sectors_to(address, first) != 0 && (second < 0 || sectors_to(address, second) != 0))
        r = new_request(port, 0, address, 4'b1111, '0, '0);
    end
    if (r == null) begin
      fail("no line found with sectors on the channels asked for");
      return;
    end
    while (record_unread(port, slot))
      @(posedge fclk);
    error_channels = 4'b1 << first;
    if (second >= 0) begin
      error_channels[second] = 1;
      control[second].extra_latency = 400;
    end
    if (cause == CAUSE_DATA)
      arm_flip(first, TRIGGER_READ, flip_bits(return_flip_position(40), return_flip_position(200)));
    else
      inject_status(first);
    send_queue[port].push_back(r);
    wait_injected(first);
    wait_cycles(40);
    if (second >= 0) begin
      trainings = status[second].trainings;
      control[second].quiet = 1;
      arm_flip(second, TRIGGER_ANY, flip_bits(3, 9));
      wait_retrained(second, trainings);
      control[second].quiet = 0;
      control[second].extra_latency = 0;
    end
    profile[port].ready_percent = 100;
    drain();
    error_channels = 4'b0000;
    if (!r.error_seen)
      fail($sformatf("line on port %0d with a failed sector answered without error", port));
    check_record_later(r, slot, 4'b1 << status[first].injected_sector | (second < 0 ? 4'b0 : sectors_on(r, second)),
                       cause, first);
  endtask

  // sectors of the line at this address that go to the channel
  function automatic logic [3:0] sectors_to(logic [39:0] address, int channel);
    logic [3:0] sectors;
    for (int s = 0; s < 4; s++)
      sectors[s] = reference.sector_key({address[39:2], 2'(s)})[39:38] == 2'(channel);
    return sectors;
  endfunction

  // Two failed lines on every port, in slots drawn over the whole join buffer. In the first a
  // sector fails with cause 2 or 1, and in the second one sector fails with cause 2 and then
  // another with cause 3. Port 0 comes last, so that the records of its earlier lines are read
  // while the other ports run.
  task automatic join_causes();
    for (int i = 1; i <= 4; i++) begin
      int p;
      p = i % 4;
      failed_line(p, rng.below(SLOTS_PER_PORT), (p + 2) % 4, p % 2 ? CAUSE_STATUS : CAUSE_DATA, 2000 + 512 * p);
      failed_line(p, rng.below(SLOTS_PER_PORT), (p + 3) % 4, CAUSE_DATA, 2256 + 512 * p, p);
    end
  endtask

  // Failed lines back to back on each port in turn. Each line has one sector on every channel,
  // and its sector on the late channel fails with cause 2 and arrives last, so the line ends in
  // error as that sector lands and the arrivals behind it wait while its record is read out. The
  // failing sectors of the last lines pass through the third and second places of the join's
  // arrival queue. Ring reads are slow, so only the last line's record is read back, which must
  // still name cause 2 and the route of every sector.
  localparam int QUEUED_LINES = 5;
  localparam int QUEUED_LATE = 16;

  task automatic queued_failures(int first_line);
    for (int p = 0; p < 4; p++) begin
      request_t lines [QUEUED_LINES];
      profile_t saved;
      int late;
      int line;
      late = (p + 1) % 4;
      line = first_line + 256 * p;
      for (int k = 0; k < QUEUED_LINES; k++)
        while (record_unread(p, k))
          @(posedge fclk);
      saved = profile[p];
      profile[p].gap_percent = 0;
      control[late].extra_latency = QUEUED_LATE;
      for (int k = 0; k < QUEUED_LINES; k++) begin
        logic [39:0] address;
        address = line_with_sector_on(p, late, k % 4, line);
        plan_failure(address, k % 4, CAUSE_DATA);
        lines[k] = new_request(p, 0, address, 4'b1111, '0, '0);
        lines[k].planned_failures = 4'b1 << (k % 4);
        send_queue[p].push_back(lines[k]);
      end
      drain();
      control[late].extra_latency = 0;
      profile[p] = saved;
      check_record_later(lines[QUEUED_LINES - 1], QUEUED_LINES - 1, lines[QUEUED_LINES - 1].planned_failures,
                         CAUSE_DATA);
    end
  endtask

  // Error records of every join slot of port 0. With rsp_ready low, 64 full lines take the slots in
  // order, in four batches of sixteen. In batch b channel b answers first and the other channels
  // 30, 36 and 42 cycles later, so the first failure of each line is its sector on channel b, with
  // cause 1 or 2, before any sector of the line has come back good. A sector on one of the later
  // channels then fails with the other cause, and the last to arrive is sector slot mod 4. Arrivals
  // at the join hold while a record is on its way, so the lines go out SWEEP_PACE cycles apart, to
  // keep the records from queuing up and every line's failures in the order its channels answer.
  // Two single-sector reads follow the lines and wait beside them. They come last because a held
  // bypass beat stops its channel's queue in the port return buffer, and lines behind it would soon
  // find the port at its bound of sectors out to that channel. Once every line is complete the port
  // must send a beat in every cycle, the lines back to back and each single read between two lines.
  localparam int SWEEP_BATCH = 16;
  localparam int SWEEP_LATE = 30;
  localparam int SWEEP_PACE = 6;
  localparam int SWEEP_SETTLE = 48;
  localparam int SWEEP_RESTART_BEATS = 8;
  localparam logic [8:0] SNAP_ERROR_BEATS = 9'h018;

  // Ring reads are slow, so sixteen records are read back: two in each group of eight slots that
  // the record read-out merges, each offset within a group twice, each bank offset (slot mod 4)
  // four times and four slots of each batch.
  localparam int SWEEP_READ_SLOTS [16] = '{0, 6, 10, 11, 20, 21, 24, 30, 34, 39, 43, 44, 49, 55, 57, 61};
  localparam logic [8:0] SNAP_FAILED_LINES = 9'h01c;

  request_t sweep_lines [SLOTS_PER_PORT];
  logic [1:0] sweep_causes [SLOTS_PER_PORT];
  int uncorrectable_planned [4] = '{default: 0};

  function automatic void plan_failure(logic [39:0] address, int sector, logic [1:0] cause);
    logic [39:0] key;
    key = reference.sector_key({address[39:2], 2'(sector)});
    failure_plan[key] = int'(cause);
    if (cause == CAUSE_DATA)
      uncorrectable_planned[key[39:38]]++;
  endfunction

  // A sector-region line of the port with one sector on each channel and the given sector on the
  // given channel.
  function automatic logic [39:0] line_with_sector_on(int port, int channel, int sector, inout int line);
    for (int tries = 0; tries < 256; tries++) begin
      logic [39:0] address;
      bit spread;
      address = address_of(port, 1, line, 0);
      line++;
      spread = 1;
      for (int c = 0; c < 4; c++)
        if ($countones(sectors_to(address, c)) != 1)
          spread = 0;
      if (spread && sectors_to(address, channel) == 4'b1 << sector)
        return address;
    end
    fail("no line found with its sectors spread over the channels");
    return '0;
  endfunction

  function automatic int sector_on(logic [39:0] address, int channel);
    logic [3:0] sectors;
    sectors = sectors_to(address, channel);
    for (int s = 0; s < 4; s++)
      if (sectors[s])
        return s;
    return 0;
  endfunction

  task automatic record_sweep(int first_line);
    request_t singles [$];
    profile_t saved;
    int line;
    int start_beats;
    int total;
    int gaps;
    int waited;
    saved = profile[0];
    profile[0].gap_percent = 0;
    profile[0].ready_percent = 0;
    line = first_line;
    for (int batch = 0; batch < SLOTS_PER_PORT / SWEEP_BATCH; batch++) begin
      for (int rank = 0; rank < 4; rank++)
        control[(batch + rank) % 4].extra_latency = rank == 0 ? 0 : SWEEP_LATE + 6 * (rank - 1);
      for (int j = 0; j < SWEEP_BATCH; j++) begin
        request_t r;
        logic [39:0] address;
        int slot;
        int second;
        slot = batch * SWEEP_BATCH + j;
        second = (batch + 1 + (j / 2) % 3) % 4;
        address = line_with_sector_on(0, (batch + 3) % 4, slot % 4, line);
        sweep_causes[slot] = j % 2 ? CAUSE_DATA : CAUSE_STATUS;
        plan_failure(address, sector_on(address, batch), sweep_causes[slot]);
        plan_failure(address, sector_on(address, second), CAUSE_STATUS + CAUSE_DATA - sweep_causes[slot]);
        r = new_request(0, 0, address, 4'b1111, '0, '0);
        r.planned_failures = sectors_to(address, batch) | sectors_to(address, second);
        sweep_lines[slot] = r;
        send_queue[0].push_back(r);
        waited = 0;
        while (r.id == 0 && waited < 400) begin
          @(posedge fclk);
          waited++;
        end
        wait_cycles(SWEEP_PACE);
      end
      if (batch < SLOTS_PER_PORT / SWEEP_BATCH - 1)
        wait_cycles(SWEEP_SETTLE);
    end
    for (int c = 1; c <= 2; c++) begin
      logic [39:0] address;
      address = address_for_channel(0, 1, c, line);
      singles.push_back(new_request(0, 0, address, 4'b1 << address[1:0], '0, '0));
      send_queue[0].push_back(singles[singles.size() - 1]);
    end
    wait_cycles(SWEEP_LATE + 80);
    for (int c = 0; c < 4; c++)
      control[c].extra_latency = 0;

    start_beats = beat_count[0];
    total = 4 * SLOTS_PER_PORT + singles.size();
    profile[0].ready_percent = 100;
    waited = 0;
    while (beat_count[0] == start_beats && waited < 100) begin
      @(posedge fclk);
      waited++;
    end
    gaps = 0;
    while (beat_count[0] - start_beats < total && gaps < 100) begin
      int seen;
      seen = beat_count[0];
      @(posedge fclk);
      if (beat_count[0] == seen && seen - start_beats >= SWEEP_RESTART_BEATS)
        gaps++;
    end
    $display("record sweep: %0d beats on port 0 with %0d cycles between them empty", beat_count[0] - start_beats, gaps);
    if (gaps != 0)
      fail($sformatf("port 0 left %0d cycles without a beat while complete lines and single reads waited", gaps));
    drain();
    profile[0] = saved;

    snapshot_check(0, SNAP_ERROR_BEATS, error_beat_count[0], "port 0 error beats");
    snapshot_check(0, SNAP_FAILED_LINES, failed_line_count, "joined lines ended in error");
    foreach (SWEEP_READ_SLOTS[k])
      check_record_later(sweep_lines[SWEEP_READ_SLOTS[k]], SWEEP_READ_SLOTS[k],
                         sweep_lines[SWEEP_READ_SLOTS[k]].planned_failures, sweep_causes[SWEEP_READ_SLOTS[k]]);
  endtask

  task automatic wait_retrained(int c, int trainings_before);
    int waited;
    waited = 0;
    while (status[c].trainings == trainings_before && waited < 2000) begin
      @(posedge fclk);
      waited++;
    end
    if (status[c].trainings == trainings_before)
      fail($sformatf("channel %0d did not go down", c));
    wait_links_up(4'b1 << c);
  endtask

  // Every channel takes a single error in each bit of the data code of its next read flits. Each
  // is corrected, and the counts pass 256, where the counters carry into their upper part.
  task automatic sweep_data_code();
    int sweep_seq [4];
    int waited;
    bit done;
    for (int c = 0; c < 4; c++) begin
      inject_seq++;
      sweep_seq[c] = inject_seq;
      inject[c].seq = inject_seq;
      inject[c].flip = '0;
      inject[c].slip_lane = -1;
      inject[c].status_error = 0;
      inject[c].sweep = RET_DATA_CODE_BITS;
    end
    waited = 0;
    do begin
      @(posedge fclk);
      waited++;
      done = 1;
      for (int c = 0; c < 4; c++)
        if (status[c].injected_seq != sweep_seq[c])
          done = 0;
    end while (!done && waited < 4000);
    if (!done)
      fail("a data code sweep did not finish");
    for (int c = 0; c < 4; c++)
      inject[c].sweep = 0;
  endtask

  // Corrected errors are counted and leave the link up. An untrusted header or a misaligned lane takes
  // the channel down and every outstanding request is answered once, with an error (specification,
  // Link formats and Channel down).
  task automatic test_link_errors();
    request_t r;
    logic [39:0] address;
    int trainings;
    request_t flushed [3];
    startup();
    record_sweep(3072);
    join_causes();
    queued_failures(5000);
    profile[3].multi_percent = 0;
    background_on(4'b1111);
    wait_cycles(200);

    // single errors
    inject_flip(0, TRIGGER_READ, flip_bits(0));
    inject_flip(0, TRIGGER_READ, flip_bits(5 + rng.below(13)));
    inject_flip(1, TRIGGER_READ, flip_bits(return_flip_position(18 + rng.below(266))));
    inject_flip(1, TRIGGER_READ, flip_bits(return_flip_position(283)));
    inject_flip(2, TRIGGER_READ, flip_bits(return_flip_position(18 + rng.below(266))));
    for (int l = 0; l < 8; l++)
      for (int b = 36; b < 38; b++)
        inject_flip(3, TRIGGER_ANY, flip_bits(38 * l + b));
    sweep_data_code();
    background_off();
    drain();

    // a controller status error on a bypassed read
    error_channels = 4'b0010;
    address = address_for_channel(2, 1, 1, 100);
    r = new_request(2, 0, address, 4'b1 << address[1:0], '0, '0);
    inject_status(1);
    send_queue[2].push_back(r);
    drain();
    if (!r.error_seen)
      fail("read with a controller data error answered without error");

    snapshot_check(1, SNAP_CORRECTED_HEADER, 2, "corrected header errors");
    snapshot_check(1, SNAP_CORRECTED_DATA, RET_DATA_CODE_BITS, "corrected data errors");
    snapshot_check(2, SNAP_CORRECTED_DATA, RET_DATA_CODE_BITS + 2, "corrected data errors");
    snapshot_check(3, SNAP_CORRECTED_DATA, RET_DATA_CODE_BITS + 1, "corrected data errors");
    snapshot_check(4, SNAP_CORRECTED_ALIGN, 16, "corrected alignment errors");
    snapshot_check(4, SNAP_CHANNEL_DOWNS, 1, "channel downs");

    // A header error takes channel 2 down with three joined lines waiting on it. Every flushed
    // sector fails with cause 3, and returns that arrive during the flush are dropped.
    error_channels = 4'b0100;
    for (int i = 0; i < 3; i++) begin
      address = address_for_channel(3, 1, 2, 180 + 64 * i);
      flushed[i] = new_request(3, 0, {address[39:2], 2'b00}, 4'b1111, '0, '0);
    end
    trainings = status[2].trainings;
    control[2].quiet = 1;
    inject_seq++;
    inject[2].seq = inject_seq;
    inject[2].trigger = TRIGGER_READ;
    inject[2].flip = flip_bits(3, 9);
    inject[2].slip_lane = -1;
    inject[2].status_error = 0;
    for (int i = 0; i < 3; i++)
      send_queue[3].push_back(flushed[i]);
    wait_retrained(2, trainings);
    control[2].quiet = 0;
    drain();
    error_channels = 4'b0000;
    for (int i = 0; i < 3; i++) begin
      if (!flushed[i].error_seen)
        fail($sformatf("joined line %0d answered without error after the channel went down", i));
      else
        check_record_later(flushed[i], i, sectors_on(flushed[i], 2), CAUSE_DOWN);
    end
    snapshot_check(3, SNAP_CHANNEL_DOWNS, 2, "channel downs");
    snapshot_check(3, SNAP_DOWN_CAUSE, 1, "last down cause");

    // channel downs in mid-traffic
    error_requests = '{default: 0};
    error_channels = 4'b0111;
    profile[3].multi_percent = 30;
    background_on(4'b1111);
    wait_cycles(150);
    trainings = status[0].trainings;
    control[0].quiet = 1;
    inject_flip(0, TRIGGER_ANY, flip_bits(3, 9));
    wait_retrained(0, trainings);
    control[0].quiet = 0;
    wait_cycles(150);
    trainings = status[1].trainings;
    inject_slip(1, 5);
    wait_retrained(1, trainings);
    wait_cycles(150);
    trainings = status[2].trainings;
    inject_flip(2, TRIGGER_ANY, flip_bits(38 * 2 + 36, 38 * 2 + 37));
    wait_retrained(2, trainings);
    wait_cycles(150);
    background_off();
    drain();
    $display("requests answered with an error: %0d %0d %0d %0d", error_requests[0], error_requests[1],
             error_requests[2], error_requests[3]);
    for (int c = 0; c < 3; c++)
      if (error_requests[c] == 0)
        fail($sformatf("channel %0d went down with nothing outstanding", c));
    error_channels = 4'b0000;

    // traffic resumes
    background_on(4'b1111);
    wait_cycles(300);
    background_off();
    drain();
    snapshot_check(1, SNAP_CHANNEL_DOWNS, 2, "channel downs");
    snapshot_check(1, SNAP_DOWN_CAUSE, 1, "last down cause");
    snapshot_check(2, SNAP_DOWN_CAUSE, 2, "last down cause");
    snapshot_check(3, SNAP_CHANNEL_DOWNS, 3, "channel downs");
    snapshot_check(3, SNAP_DOWN_CAUSE, 2, "last down cause");
    snapshot_check(3, SNAP_UNCORRECTABLE_DATA, 2 + uncorrectable_planned[2], "uncorrectable data errors");
  endtask

  // Errors in idle flits and write acknowledgements of one channel on an otherwise quiet link: their
  // data fields are counted as their headers are, and an uncorrectable data field fails no write.
  localparam int COUNT_CHANNEL = 1;

  function automatic int header_code_position();
    return return_flip_position(rng.below(RET_HEADER_CODE_BITS));
  endfunction

  function automatic int data_code_position();
    return return_flip_position(RET_HEADER_CODE_BITS + rng.below(RET_DATA_CODE_BITS));
  endfunction

  task automatic acknowledgement_flip(logic [303:0] flip, int line);
    logic [39:0] address;
    address = address_for_channel(0, 1, COUNT_CHANNEL, line);
    arm_flip(COUNT_CHANNEL, TRIGGER_WRITE, flip);
    send(0, 1, address, 4'b1 << address[1:0], rng.data());
    drain();
    if (status[COUNT_CHANNEL].injected_seq != inject_seq)
      fail("no write acknowledgement carried the flip");
    send(0, 0, address, 4'b1 << address[1:0]);
    drain();
  endtask

  task automatic test_link_error_counts();
    int trainings;
    int first;
    int second;
    startup();
    trainings = status[COUNT_CHANNEL].trainings;
    wait_cycles(20);

    // idle flits
    inject_flip(COUNT_CHANNEL, TRIGGER_IDLE, flip_bits(data_code_position()));
    wait_cycles(4);
    inject_flip(COUNT_CHANNEL, TRIGGER_IDLE, flip_bits(data_code_position()));
    wait_cycles(4);
    inject_flip(COUNT_CHANNEL, TRIGGER_IDLE, flip_bits(header_code_position()));
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CORRECTED_HEADER, 1, "corrected header errors");
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CORRECTED_DATA, 2, "corrected data errors");

    // write acknowledgements
    acknowledgement_flip(flip_bits(data_code_position()), 0);
    acknowledgement_flip(flip_bits(header_code_position()), 64);
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CORRECTED_HEADER, 2, "corrected header errors");
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CORRECTED_DATA, 3, "corrected data errors");

    // uncorrectable data fields
    first = RET_HEADER_CODE_BITS + rng.below(RET_DATA_CODE_BITS);
    second = RET_HEADER_CODE_BITS + (first - RET_HEADER_CODE_BITS + 1 + rng.below(RET_DATA_CODE_BITS - 1))
             % RET_DATA_CODE_BITS;
    inject_flip(COUNT_CHANNEL, TRIGGER_IDLE, flip_bits(return_flip_position(first), return_flip_position(second)));
    acknowledgement_flip(flip_bits(return_flip_position(first), return_flip_position(second)), 128);
    snapshot_check(1 + COUNT_CHANNEL, SNAP_UNCORRECTABLE_DATA, 2, "uncorrectable data errors");
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CORRECTED_DATA, 3, "corrected data errors");
    snapshot_check(1 + COUNT_CHANNEL, SNAP_CHANNEL_DOWNS, 0, "channel downs");
    if (status[COUNT_CHANNEL].trainings != trainings)
      fail($sformatf("channel %0d trained again", COUNT_CHANNEL));
  endtask

  // fab_rst_n alone in mid-traffic, with one return lane clock stopped until after the reset. The lane
  // must come up once its clock runs (specification, Resets: rx lane reset handshake).
  task automatic test_fab_reset();
    int commands;
    int count [2];
    logic [31:0] trace;
    logic [63:0] data;
    cfg_t value;
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    for (int p = 0; p < 4; p++)
      profile[p].line_percent = 50;
    background_on(4'b1111);
    wait_cycles(300);
    fork
      fab_reset();
      queue_first_requests();
      begin
        wait_cycles(4);
        control[1].lane_stop[3] = 1;
        control[3].lane_stop[6] = 1;
        control[2].hold_unlocked = 1;
      end
    join
    for (int p = 0; p < 4; p++)
      send(p, 0, address_of(p, 1, p, 0), 4'b1111);

    // both queues of channel 3 filled while its link is down
    for (int i = 0; i < 5; i++)
      for (int pc = 0; pc < 2; pc++) begin
        logic [39:0] address;
        address = address_for_queue(pc, 3, pc, 300 + 32 * i);
        send(pc, 0, address, 4'b1 << address[1:0]);
      end
    wait_links_up(4'b0001);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;

    // A controller that sends only unlocked markers must keep channel 2 in training.
    wait_cycles(200);
    if (channel[2].u_ctrl.rx_normal)
      fail("channel 2 ended training before its peer sent a locked marker");
    if (status[1].link_up || status[3].link_up)
      fail("a channel came up with a lane clock stopped");
    control[2].hold_unlocked = 0;

    // Issue alternates between the two queues while both hold commands.
    commands = status[3].commands;
    control[3].lane_stop[6] = 0;
    wait_links_up(4'b1100);
    wait_cycles(60);
    commands = status[3].commands - commands;
    trace = status[3].pc_trace;
    count = '{default: 0};
    for (int i = 0; i < commands && i < 32; i++)
      count[trace[i]]++;
    for (int i = 1; i < 2 * (count[0] < count[1] ? count[0] : count[1]); i++)
      if (trace[commands - 1 - i] == trace[commands - i])
        fail($sformatf("channel 3 issued %0d commands with pseudo-channels %b, not alternating", commands,
                       trace & ((32'd1 << commands) - 1)));
    control[1].lane_stop[3] = 0;
    while (!status[1].link_up)
      @(posedge fclk);
    @(posedge fclk);
    send(1, 0, address_for_channel(1, 1, 1, 200), 4'b1111);
    send(2, 1, address_for_channel(2, 1, 1, 210), 4'b0001, rng.data());
    background_on(4'b1111);
    wait_cycles(400);
    background_off();
    drain();

    // The shadows keep their values, the active copy is back at reset and the counters count
    // from the reset on.
    u_ring.read_register(0, REG_BOUNDARY, data);
    if (data != 64'(SPLIT_BOUNDARY))
      fail("shadow boundary changed in the fclk reset");
    snapshot_check(0, SNAP_ACTIVE_BOUNDARY, 0, "active boundary after the fclk reset");
    check_port_counters(2);

    // fab_rst_n again 1 to 16 cycles after it rose, across each cycle of the lane reset handshakes
    for (int gap = 0; gap < FAB_RESET_CYCLES; gap++) begin
      wait_cycles(gap);
      fab_reset();
    end
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
    for (int p = 0; p < 4; p++)
      send(p, 0, address_of(p, 1, 16 + p, 0), 4'b1111);
    drain();

    shift_clocks();
    background_on(4'b1111);
    wait_cycles(200);
    background_off();
    drain();
  endtask

  // In shift mode the root muxes take scan_clk and every clock gate is open, so each forwarded
  // clock is scan_clk inverted. Shifting leaves any state behind, so both resets follow. In a
  // netlist the chains also shift their bits onto the partitions' inputs and outputs, which either
  // side would take as returns and credits, so both resets are held low through shift mode as a
  // tester does. The resets go low first, for their minimum lengths in their own clocks, since
  // each synchronizer asserts its reset only two edges after the pin falls; shift starts after.
  task automatic shift_clocks();
    int scan_cycles;
    drain();
    for (int c = 0; c < 4; c++)
      control[c].quiet = 1;
    $display("shift mode: resets low at %0d ns", now_ps() / 1000);
    fork
      begin
        @(posedge fclk);
        #(period_ns / 4.0);
        fab_rst_n = 0;
        repeat (FAB_RESET_CYCLES)
          @(posedge fclk);
      end
      begin
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 0;
        repeat (RING_RESET_CYCLES)
          @(posedge ring_clk);
      end
    join
    @(negedge scan_clk);
    $display("shift mode: shifting from %0d ns", now_ps() / 1000);
    test_mode = 1;
    scan_en = 1;
    repeat (4)
      @(posedge scan_clk);
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++)
        tx_clk_rises[c][l] = 0;
    scan_cycles = 20;
    repeat (scan_cycles)
      @(posedge scan_clk);
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++)
        if (tx_clk_rises[c][l] < scan_cycles - 1 || tx_clk_rises[c][l] > scan_cycles + 1)
          fail($sformatf("ch%0d_tx_clk%0d rose %0d times in %0d scan_clk cycles of shift mode", c, l,
                         tx_clk_rises[c][l], scan_cycles));
    $display("shift mode: ch0_tx_clk0 rose %0d times in %0d scan_clk cycles", tx_clk_rises[0][0], scan_cycles);
    @(negedge scan_clk);
    test_mode = 0;
    scan_en = 0;
    fork
      fab_reset();
      ring_reset();
    join
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
  endtask

  // ring_rst_n alone: traffic goes on, shadows return to reset values and the active copy keeps
  // whatever the fclk side had already captured (specification, Resets).
  task automatic test_ring_reset();
    cfg_t value;
    logic [63:0] data;
    logic [79:0] answer;
    bit lost;
    bit refused;
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    for (int p = 0; p < 4; p++)
      profile[p].line_percent = 50;
    background_on(4'b1111);
    wait_cycles(200);
    ring_reset();
    wait_cycles(100);
    background_off();
    drain();
    snapshot_check(0, SNAP_ACTIVE_BOUNDARY, 64'(SPLIT_BOUNDARY), "active boundary after the ring reset");
    snapshot_check(0, SNAP_ACCEPTED + 9'd3, 64'(accepted_count[3]), "port 3 requests accepted");

    // during a commit
    value.boundary = SPLIT_BOUNDARY >> 1;
    write_shadow(value);
    fork
      u_ring.access(2'd1, 0, REG_COMMIT, 64'd1, answer, lost);
      begin
        wait_ring_cycles(12);
        ring_reset();
        wait_ring_cycles(3);
      end
    join
    u_ring.read_register(0, REG_BOUNDARY, data);
    if (data != 0)
      fail("shadow boundary kept its value through the ring reset");
    u_ring.snapshot(0, SNAP_ACTIVE_BOUNDARY, data);
    $display("active boundary after a ring reset during the commit: %h", data);
    if (data != 64'(SPLIT_BOUNDARY) && data != 64'(value.boundary))
      fail("active boundary is neither the old nor the new value");
    reference.cfg.boundary = data[34:0];

    // during a snapshot, with traffic
    background_on(4'b1111);
    fork
      u_ring.access(2'd1, 2, REG_SNAP_ADDR, 64'h5, answer, lost);
      begin
        wait_ring_cycles(11);
        ring_reset();
        wait_ring_cycles(3);
      end
    join
    snapshot_check(2, SNAP_LINK_STATE, 2, "link state");

    // an access in the first ring cycle after the reset ends
    ring_reset();
    wait_ring_cycles(RING_RESET_END_CYCLES);
    u_ring.write_register(0, REG_LIMIT, 64'h7_ffff_ffff, refused);
    u_ring.read_register(0, REG_LIMIT, data);
    if (data != 64'h7_ffff_ffff)
      fail("limit written in the first ring cycle after reset reads back wrong");

    // a reserved operation passes unchanged
    u_ring.access(2'd2, 0, REG_BOUNDARY, 64'h1234, answer, lost);
    if (lost || answer[2:0] != 0 || answer[79:16] != 64'h1234)
      fail("reserved ring operation was not forwarded unchanged");
    u_ring.access(2'd0, 7, REG_BOUNDARY, 64'h5678, answer, lost);
    if (lost || answer[2:0] != 0 || answer[79:16] != 64'h5678)
      fail("a read addressed to no node was not forwarded unchanged");
    wait_cycles(100);
    background_off();
    drain();
  endtask

  // Both resets at their minimum lengths from a busy state, then a commit crossing cut by a reset
  // at each cycle offset of its handshake. A commit still pending on the ring side is evaluated
  // after an fclk reset (specification, Resets).
  task automatic test_both_resets();
    logic [63:0] data;
    logic [79:0] answer;
    bit lost;
    cfg_t value;
    logic [34:0] previous;
    logic [63:0] status_value;
    int step;
    bit sweep_all;
    startup(1);
    for (int p = 0; p < 4; p++)
      profile[p].line_percent = 0;
    background_on(4'b1111);
    wait_cycles(100 + rng.below(100));
    // The ring reset falls in the last bytes of the snapshot write or just after them, so that its
    // release at the minimum length comes after the packet.
    fork
      u_ring.access(2'd1, 1, REG_SNAP_ADDR, 64'h3, answer, lost);
      begin
        wait_ring_cycles(6 + rng.below(5));
        fork
          fab_reset();
          ring_reset();
        join
        wait_ring_cycles(3);
      end
    join
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
    wait_cycles(200);
    background_off();
    drain();
    snapshot_check(1, SNAP_LINK_STATE, 2, "link state");

    // The ring reset falls in each ring cycle of the commit's handshake, from the cycle before the
    // request is set (offset 2) to the one after the acknowledge has fallen on the ring side
    // (offset 8). The fclk reset's offsets span 64 fclk cycles, in which the request reaches the
    // fclk side at about offset 24 and the acknowledge has fallen on the ring side by about offset
    // 61. The run takes offsets 12 to 48, one in each step of the handshake, and +fclk_sweep_all
    // takes every one.
    if (!$value$plusargs("sweep_step=%d", step))
      step = 1;
    sweep_all = $test$plusargs("fclk_sweep_all");
    value = reset_cfg();
    value.boundary = SPLIT_BOUNDARY;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = kind == 0 ? 2 : (sweep_all ? 0 : 12); offset <= (kind == 0 ? 8 : (sweep_all ? 63 : 48));
           offset += (kind == 0 ? step : (sweep_all ? 1 : 12))) begin
        if (kind == 0)
          value.boundary = reference.cfg.boundary == SPLIT_BOUNDARY ? SPLIT_BOUNDARY >> 1 : SPLIT_BOUNDARY;
        previous = reference.cfg.boundary;
        write_shadow(value);
        fork
          u_ring.access(2'd1, 0, REG_COMMIT, 64'd1, answer, lost);
          begin
            wait_ring_cycles(kind == 0 ? 5 : 8);
            if (kind == 0) begin
              wait_ring_cycles(offset);
              ring_reset();
              wait_ring_cycles(3);
            end else begin
              wait_cycles(offset);
              fab_reset();
            end
          end
        join
        if (kind == 1) begin
          wait_links_up(4'b1111);
          for (int c = 0; c < 4; c++)
            control[c].quiet = 0;
        end
        status_value = '0;
        if (kind == 1)
          commit_status(status_value);
        u_ring.snapshot(0, SNAP_ACTIVE_BOUNDARY, data);
        $display("%s reset at offset %0d: active boundary %h, was %h, committing %h, status %0d",
                 kind == 0 ? "ring" : "fclk", offset, data, previous, value.boundary, status_value[1:0]);
        if (kind == 0 && data != 64'(previous) && data != 64'(value.boundary))
          fail("active boundary is neither the old nor the new value");
        if (kind == 1 && status_value[1:0] != COMMIT_ACCEPTED && status_value[1:0] != COMMIT_BUSY)
          fail($sformatf("commit cut by the fclk reset ended with status %0d", status_value[1:0]));
        if (kind == 1 && data != 0 && !(data == 64'(value.boundary) && status_value[1:0] == COMMIT_ACCEPTED))
          fail("active boundary after the fclk reset is neither the reset value nor a commit accepted after it");
        reference.cfg.boundary = data[34:0];
      end

    // the configuration the sweep left behind is the one traffic sees
    for (int p = 0; p < 4; p++)
      for (int line = 0; line < 4; line++) begin
        logic [39:0] address;
        address = address_of(p, line % 2, line, rng.below(4));
        send(p, 1, address, 4'b1 << address[1:0], rng.data());
        send(p, 0, {address[39:2], 2'b00}, 4'b1111);
      end
    drain();
  endtask

  // Snapshot handshake cut by resets
  // The top's node snapshots the active boundary and channel 0's node its link state, because the
  // fclk reset changes both, so the value shows on which side of the reset it was taken. A ring
  // reset falls in each ring cycle from the one before the request is set to the one after the
  // acknowledge has fallen on the ring side. The fclk resets start about six fclk cycles before
  // the request reaches the fclk side and end about eight after that side has released its
  // acknowledge (specification, Reset cases).
  localparam int SNAP_RING_START = 6;
  localparam int SNAP_RING_OFFSETS = 8;
  localparam int SNAP_FCLK_START = 10;
  localparam int SNAP_FCLK_OFFSETS = 40;

  function automatic logic [8:0] snapshot_index(int node);
    return node == 0 ? SNAP_ACTIVE_BOUNDARY : SNAP_LINK_STATE;
  endfunction

  // A ring reset in the SNAP_ADDR write or its handshake, with traffic running
  task automatic snapshot_ring_cut(int node, int offset, cfg_t value);
    logic [63:0] data;
    logic [79:0] answer;
    bit lost;
    write_shadow(value);
    fork
      u_ring.access(2'd1, 3'(node), REG_SNAP_ADDR, 64'(snapshot_index(node)), answer, lost);
      begin
        wait_ring_cycles(SNAP_RING_START + node + offset);
        ring_reset();
        wait_ring_cycles(RING_RESET_END_CYCLES);
      end
    join
    $display("ring reset at offset %0d of node %0d's snapshot: write %s", offset, node, lost ? "lost" : "answered");

    // ring side at its reset values
    u_ring.read_register(3'(node), REG_SNAP_ADDR, data);
    if (data != 0)
      fail($sformatf("node %0d SNAP_ADDR reads %h after the ring reset", node, data));
    u_ring.read_register(3'(node), REG_SNAP_DATA, data);
    if (data != 0)
      fail($sformatf("node %0d SNAP_DATA reads %h after the ring reset", node, data));
    u_ring.read_register(3'(node), REG_SNAP_STATUS, data);
    if (data != 0)
      fail($sformatf("node %0d SNAP_STATUS reads %h after the ring reset", node, data));
    u_ring.read_register(0, REG_BOUNDARY, data);
    if (data != 0)
      fail("shadow boundary kept its value through the ring reset");
    u_ring.read_register(0, REG_COMMIT, data);
    if (data != 0)
      fail($sformatf("COMMIT reads %h after the ring reset", data));

    // the fclk side untouched, and the next snapshot
    snapshot_check(node, snapshot_index(node), node == 0 ? 64'(reference.cfg.boundary) : 64'd2,
                   "snapshot after the ring reset");
  endtask

  // An fclk reset in the handshake of a snapshot on an idle block. The snapshot must still be
  // answered, with the value from before the reset or the one from just after it.
  task automatic snapshot_fclk_cut(int node, int offset, cfg_t value);
    logic [63:0] data;
    logic [63:0] previous;
    logic [63:0] reset_value;
    commit(value, COMMIT_ACCEPTED);
    previous = node == 0 ? 64'(value.boundary) : 64'd2;
    reset_value = node == 0 ? 64'd0 : 64'd1;
    fork
      u_ring.snapshot(3'(node), snapshot_index(node), data);
      begin
        wait_ring_cycles(SNAP_FCLK_START + node);
        wait_cycles(offset);
        fab_reset();
      end
    join
    $display("fclk reset at offset %0d of node %0d's snapshot: value %0d, %s the reset", offset, node, data,
             data == previous ? "from before" : data == reset_value ? "from after" : "from neither side of");
    if (data != previous && data != reset_value)
      fail($sformatf("snapshot cut by the fclk reset read %0d, neither %0d nor %0d", data, previous, reset_value));
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;

    // shadows kept, active copy and counters from reset, and the next transfers
    u_ring.read_register(0, REG_BOUNDARY, data);
    if (data != 64'(value.boundary))
      fail("shadow boundary changed in the fclk reset");
    snapshot_check(0, SNAP_ACTIVE_BOUNDARY, 0, "active boundary after the fclk reset");
    for (int p = 0; p < 4; p++)
      send(p, 0, address_of(p, 1, offset, p), 4'b1 << p);
    drain();
    check_port_counters(0);
    snapshot_check(node, snapshot_index(node), node == 0 ? 64'd0 : 64'd2, "snapshot after the fclk reset");
  endtask

  task automatic test_snapshot_resets();
    cfg_t value;
    startup(0, 1);
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    snapshot_check(0, SNAP_ACTIVE_BOUNDARY, 64'(SPLIT_BOUNDARY), "active boundary");
    snapshot_check(1, SNAP_LINK_STATE, 2, "link state");
    background_on(4'b1111);
    for (int node = 0; node < 2; node++)
      for (int offset = 0; offset < SNAP_RING_OFFSETS; offset++)
        snapshot_ring_cut(node, offset, value);
    background_off();
    drain();
    for (int node = 0; node < 2; node++)
      for (int offset = 0; offset < SNAP_FCLK_OFFSETS; offset++)
        snapshot_fclk_cut(node, offset, value);
  endtask

  // rx FIFO word crossing cut by fclk resets
  // The offsets count from the cycle in which channel 0's controller takes a read, which it answers
  // 12 cycles later. The reset reaches the FIFO read side six cycles after its offset, so the first
  // offsets cut the answer's lane words before they are written, the next ones in each cycle of
  // their crossing into fclk, and the last ones on their way to the port and after the beat
  // (specification, Reset cases).
  localparam int RX_FIFO_OFFSETS = 40;

  task automatic rx_fifo_cut(int offset);
    logic [8:0] indexes [$];
    logic [63:0] values [$];
    int expected [$];
    logic [39:0] address;
    request_t r;
    int commands;
    longint taken_fs;
    address = address_for_channel(0, 1, 0, 4 * offset);
    r = new_request(0, 0, address, 4'b1 << address[1:0], '0, '0);
    commands = status[0].commands;
    send_queue[0].push_back(r);
    wait (status[0].commands != commands);
    taken_fs = now_fs();
    wait_cycles(offset);
    fab_reset();
    $display("fclk reset at offset %0d of a return word's crossing: read %s, its words written at %0.1f", offset,
             r.next_beat == r.beats.size() ? "answered" : "dropped",
             real'(status[0].read_capture_fs - taken_fs) / real'(fclk_period_fs));
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;

    // the channel's status from reset once its link is up
    indexes = '{SNAP_LINK_STATE, SNAP_CORRECTED_HEADER, SNAP_CORRECTED_DATA, SNAP_CORRECTED_ALIGN,
                SNAP_UNCORRECTABLE_DATA, SNAP_CHANNEL_DOWNS, SNAP_CREDITS, SNAP_TAGS_IN_USE};
    expected = '{2, 0, 0, 0, 0, 0, OUTSTANDING, 0};
    u_ring.snapshot_list(1, indexes, values);
    foreach (indexes[k])
      if (values[k] != 64'(expected[k]))
        fail($sformatf("channel 0 status %h reads %0d after the fclk reset, expected %0d", indexes[k], values[k],
                       expected[k]));

    // the same read again and a request on every other port
    send(0, 0, address, 4'b1 << address[1:0]);
    for (int p = 1; p < 4; p++)
      send(p, 0, address_of(p, 1, offset, p), 4'b1 << p);
    drain();
  endtask

  task automatic test_rx_fifo_resets();
    startup(0, 1);
    for (int offset = 0; offset < RX_FIFO_OFFSETS; offset++)
      rx_fifo_cut(offset);
  endtask

  // Commit refused while busy, refused for a singular dropped-bit or sibling submatrix, accepted when
  // idle, after which data written earlier reads back through the new mapping (specification, Address
  // map and hashing: commit rule).
  logic [39:0] commit_rows [0:17];

  task automatic test_commit();
    cfg_t value;
    cfg_t singular;
    logic [63:0] data;
    $readmemh("tests/cases/commit_hashes.hex", commit_rows);
    startup();
    for (int line = 0; line < 16; line++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          send(p, 1, address_of(p, line % 2, line, s), 4'b1 << s, rng.data());
    drain();

    value = reference.cfg;
    for (int i = 0; i < 3; i++) begin
      value.line_hash[i] = commit_rows[i];
      value.sector_hash[i] = commit_rows[3 + i];
    end
    value.boundary = SPLIT_BOUNDARY;
    if (!dropped_invertible(value.line_hash) || !dropped_invertible(value.sector_hash)
        || !sibling_invertible(value.sector_hash))
      fail("alternative hash in the case file is not invertible");

    // busy
    full_speed();
    for (int p = 0; p < 4; p++)
      profile[p].gap_percent = 0;
    background_on(4'b1111);
    wait_cycles(100);
    commit(value, COMMIT_BUSY);
    background_off();
    drain();
    u_ring.snapshot(0, 9'h000, data);
    if (data[39:0] != LINE_ROW0_RESET)
      fail("a refused commit changed the active line hash");

    // singular
    for (int set = 1; set < 3; set++) begin
      singular = value;
      for (int i = 0; i < 3; i++) begin
        singular.line_hash[i] = commit_rows[6 * set + i];
        singular.sector_hash[i] = commit_rows[6 * set + 3 + i];
      end
      commit(singular, COMMIT_SINGULAR);
    end

    // accepted, then everything written reads back through the new mapping
    commit(value, COMMIT_ACCEPTED);
    for (int line = 0; line < 16; line++)
      for (int p = 0; p < 4; p++) begin
        send(p, 0, address_of(p, line % 2, line, 0), 4'b1111);
        send(p, 0, address_of(p, line % 2, line, line % 4), 4'b1 << (line % 4));
      end
    drain();
    snapshot_check(0, SNAP_COMMITS_ACCEPTED, 1, "commits accepted");
    snapshot_check(0, SNAP_COMMITS_REFUSED, 3, "commits refused");
  endtask

  // An accepted commit loads every active copy as written, columns 1 and 0 of the line hash too,
  // and line-region reads still go where the hash with a[1:0] forced to zero sends them.
  task automatic test_commit_readback();
    cfg_t value;
    logic [63:0] committed [8];
    logic [63:0] data;
    startup();
    value = reference.cfg;
    value.line_hash[0] = 40'h00_0002_4927;
    value.line_hash[1] = 40'h00_0004_924a;
    value.line_hash[2] = 40'h00_0009_2491;
    value.boundary = SPLIT_BOUNDARY;
    value.limit = SPLIT_LIMIT;
    if (!dropped_invertible(value.line_hash))
      fail("line hash with columns 1 and 0 set is not invertible");
    commit(value, COMMIT_ACCEPTED);

    for (int i = 0; i < 3; i++) begin
      committed[i] = 64'(value.line_hash[i]);
      committed[3 + i] = 64'(value.sector_hash[i]);
    end
    committed[6] = 64'(value.boundary);
    committed[7] = 64'(value.limit);
    for (int i = 0; i < 8; i++) begin
      u_ring.snapshot_streamed(0, 9'(i), data);
      $display("node 0 active copy of register 0x%02h = %h", i, data);
      if (data !== committed[i])
        fail($sformatf("active copy of register 0x%02h reads %h, committed %h", i, data, committed[i]));
    end

    for (int line = 0; line < 16; line++)
      for (int p = 0; p < 4; p++)
        send(p, 0, address_of(p, 0, line, 0), 4'b1111);
    drain();
  endtask

  // late lane of a channel from the given stop of its return clocks on, most of a flit behind
  localparam int LATE_LANE_PERCENT = 90;

  function automatic int late_lane(int c, int stop);
    return (7 - 2 * c + stop) % 8;
  endfunction

  function automatic void set_late_lane(int c, int stop);
    for (int l = 0; l < 8; l++)
      control[c].lane_delay_fs[l] = l == late_lane(c, stop) ? 32'(fclk_period_fs * LATE_LANE_PERCENT / 100) : 0;
  endfunction

  task automatic stop_return_clocks(int c, int stop);
    int lane;
    lane = late_lane(c, stop);
    @(posedge rx_clk[c][lane]);
    #(period_ns / 5.0);
    control[c].pause = 1;
    set_late_lane(c, stop + 1);
    wait_cycles(3 + stop);
    control[c].pause = 0;
  endtask

  // Return clocks off frequency: two channels fast and two slow by 2000 ppm. The controllers send a skip
  // every 256 flits instead of 4096, which keeps up with that offset in a short run (specification,
  // Link formats: skips).
  task automatic test_ppm();
    int ppm [4] = '{-2000, 2000, -2000, 2000};
    int skips [4];
    for (int c = 0; c < 4; c++) begin
      control[c].period_fs = fclk_period_fs - fclk_period_fs * ppm[c] / 1000000;
      control[c].skip_interval = 256;
      control[c].skip_force = 512;
      set_late_lane(c, 0);
      $display("channel %0d return clock %0d ppm from fclk, period %0d fs", c, ppm[c], control[c].period_fs);
    end
    startup();
    for (int c = 0; c < 4; c++)
      skips[c] = status[c].skips_sent;
    background_on(4'b1111);
    wait_cycles(500);

    // Every return clock of every channel stops for a few flits in mid-traffic. The FIFOs run
    // empty, which is no fault, and returns wait until the clocks run again. Each stop comes a
    // fifth of a period after a rising edge of the late lane, when the other lanes have taken
    // the next word and it has not, so its FIFO alone runs empty. While the clocks stand the next
    // lane becomes the late one, and over the eight stops every lane of every channel does.
    for (int i = 0; i < 8; i++) begin
      fork
        stop_return_clocks(0, i);
        stop_return_clocks(1, i);
        stop_return_clocks(2, i);
        stop_return_clocks(3, i);
      join
      wait_cycles(100);
    end
    wait_cycles(200);
    background_off();
    drain();
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d: %0d skips sent, %0d trainings", c, status[c].skips_sent - skips[c], status[c].trainings);
      if (status[c].trainings != 0)
        fail($sformatf("channel %0d retrained", c));
      if (status[c].skips_sent - skips[c] < 4)
        fail($sformatf("channel %0d sent too few skips", c));
    end
  endtask

  task automatic test_mixed();
    cfg_t value;
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    value.limit = SPLIT_LIMIT;
    commit(value, COMMIT_ACCEPTED);
    for (int p = 0; p < 4; p++) begin
      profile[p].write_percent = 20 + rng.below(40);
      profile[p].multi_percent = 20 + rng.below(40);
      profile[p].partial_percent = 30;
      profile[p].malformed_percent = 5;
      profile[p].line_percent = 50;
      profile[p].lines = 32;
      profile[p].gap_percent = rng.below(40);
      profile[p].ready_percent = 30 + rng.below(60);
    end
    background_on(4'b1111);
    wait_cycles(1500);
    background_off();
    drain();
    check_port_counters(1);
    snapshot_check(1, SNAP_CREDITS, OUTSTANDING, "credits");
    snapshot_check(3, SNAP_CREDITS, OUTSTANDING, "credits");
  endtask

  // Cases from the protocol models. Each one uses its own channel, so that the channel-down
  // counts stay apart, and the run prints how often each happened. A case that never happened
  // fails the run.
  int case_credits = 0;
  int case_stale = 0;
  int case_write_error = 0;
  int case_hold = 0;
  int case_failed_line = 0;
  int case_bank = 0;
  int case_unexpected = 0;

  // Port 0 is held not ready while its write's acknowledgement is lost and channel 1 retrains, and
  // port 0's reads then pile up behind it. The credits must never exceed OUTSTANDING, and an idle
  // channel must have all of them back, which a reload at link-up would break.
  task automatic credits_after_down();
    request_t write;
    logic [39:0] address;
    logic [63:0] credits;
    int trainings;
    profile[0].ready_percent = 0;
    error_channels = 4'b0010;
    address = address_for_channel(0, 1, 1, 400);
    write = new_request(0, 1, address, 4'b1 << address[1:0], rng.data(), '1);
    trainings = status[1].trainings;
    control[1].quiet = 1;
    arm_flip(1, TRIGGER_WRITE, flip_bits(3, 9));
    send_queue[0].push_back(write);
    wait_retrained(1, trainings);
    control[1].quiet = 0;
    for (int i = 0; i < 48; i++) begin
      address = address_for_channel(i % 4, 1, 1, 420 + 4 * i);
      send(i % 4, 0, address, 4'b1 << address[1:0]);
    end
    wait_cycles(200);
    u_ring.snapshot(2, SNAP_CREDITS, credits);
    $display("channel 1 credits with port 0 held: %0d", credits);
    if (credits > OUTSTANDING)
      fail($sformatf("channel 1 holds %0d credits", credits));
    if (write.next_beat != 0)
      fail("port 0 took a beat with rsp_ready low");
    profile[0].ready_percent = 100;
    drain();
    error_channels = 4'b0000;
    if (!write.error_seen)
      fail("write acknowledged without error after its channel went down");
    else
      case_credits++;
    snapshot_check(2, SNAP_CREDITS, OUTSTANDING, "credits");
  endtask

  // The controller restarts with reads and writes outstanding on channel 2. The partition sees it
  // training, answers every pending sector once with an error, and the link tags are used again.
  // A stale answer on a reused tag would take the channel down once more, with cause 4.
  task automatic stale_answers();
    request_t sent [$];
    logic [39:0] address;
    int trainings;
    int commands;
    int waited;
    error_channels = 4'b0100;
    commands = status[2].commands;
    for (int i = 0; i < 8; i++) begin
      request_t r;
      address = address_for_channel(i % 4, 1, 2, 600 + 8 * i);
      r = new_request(i % 4, i % 2, address, 4'b1 << address[1:0], rng.data(), '1);
      sent.push_back(r);
      send_queue[i % 4].push_back(r);
    end
    waited = 0;
    while (status[2].commands < commands + 6 && waited < 300) begin
      @(posedge fclk);
      waited++;
    end
    trainings = status[2].trainings;
    control[2].quiet = 1;
    control[2].restart++;
    wait_retrained(2, trainings);
    control[2].quiet = 0;
    drain();
    error_channels = 4'b0000;
    foreach (sent[i])
      if (sent[i].error_seen)
        case_stale++;

    // link tags of the flushed commands in use again
    for (int i = 0; i < 32; i++) begin
      address = address_for_channel(i % 4, 1, 2, 680 + 4 * i);
      send(i % 4, i % 3 == 0, address, 4'b1 << address[1:0], rng.data());
    end
    drain();
    snapshot_check(3, SNAP_DOWN_CAUSE, 3, "last down cause");
  endtask

  // A write whose acknowledgement is lost has taken effect, and one that the controller dropped
  // at its restart has not. Either way the beat has error set, and a later read may return
  // either value.
  task automatic write_ends_in_error();
    for (int variant = 0; variant < 2; variant++) begin
      request_t write;
      request_t read;
      logic [39:0] address;
      int trainings;
      int either;
      address = address_for_channel(1, 1, 3, 700 + 16 * variant);
      send(1, 1, address, 4'b1 << address[1:0], rng.data());
      drain();
      error_channels = 4'b1000;
      write = new_request(1, 1, address, 4'b1 << address[1:0], rng.data(), variant ? 32'(rng.next()) : '1);
      trainings = status[3].trainings;
      control[3].quiet = 1;
      if (variant == 0)
        arm_flip(3, TRIGGER_WRITE, flip_bits(3, 9));
      send_queue[1].push_back(write);
      if (variant == 1) begin
        while (write.id == 0)
          @(posedge fclk);
        wait_cycles(2);
        control[3].restart++;
      end
      wait_retrained(3, trainings);
      control[3].quiet = 0;
      drain();
      error_channels = 4'b0000;
      either = either_reads;
      read = new_request(1, 0, address, 4'b1 << address[1:0], '0, '0);
      send_queue[1].push_back(read);
      drain();
      if (!write.error_seen)
        fail("write acknowledged without error after its channel went down");
      else if (either_reads != either + 1)
        fail("read after a write that ended in error was not checked against both values");
      else
        case_write_error++;
    end
  endtask

  // Writes from ports 0 and 1 reach one channel in the same cycle, so port 1's data waits in the
  // hold buffer, and port 1 reads its sector in the next cycle. The writes go to one pseudo-channel
  // queue, and then to both, where port 1's write may reach the head of an empty queue before its
  // data is staged.
  task automatic read_after_write_hold();
    for (int i = 0; i < 16; i++) begin
      request_t first;
      request_t second;
      request_t read;
      logic [39:0] address [2];
      for (int p = 0; p < 2; p++)
        address[p] = address_for_queue(p, i % 4, i < 8 ? i / 4 : p ^ (i / 12), 800 + 16 * i);
      drain();
      wait_cycles(4);
      first = new_request(0, 1, address[0], 4'b1 << address[0][1:0], rng.data(), i[0] ? 32'(rng.next()) : '1);
      second = new_request(1, 1, address[1], 4'b1 << address[1][1:0], rng.data(), i[1] ? 32'(rng.next()) : '1);
      read = new_request(1, 0, address[1], 4'b1 << address[1][1:0], '0, '0);
      send_queue[0].push_back(first);
      send_queue[1].push_back(second);
      send_queue[1].push_back(read);
      send(0, 0, address[0], 4'b1 << address[0][1:0]);
      drain();
      if (first.accept_fs == second.accept_fs
          && (read.accept_fs - second.accept_fs + fclk_period_fs / 2) / fclk_period_fs == 1)
        case_hold++;
    end
  endtask

  // Channel 0 goes down under four full lines of port 3, one sector of each on that channel. Every
  // beat of a failed line has error set.
  task automatic failed_lines_flush();
    request_t lines [$];
    logic [39:0] address;
    int trainings;
    error_channels = 4'b0001;
    for (int i = 0; i < 4; i++) begin
      address = address_for_channel(3, 1, 0, 900 + 8 * i);
      lines.push_back(new_request(3, 0, {address[39:2], 2'b00}, 4'b1111, '0, '0));
    end
    trainings = status[0].trainings;
    control[0].quiet = 1;
    arm_flip(0, TRIGGER_READ, flip_bits(3, 9));
    foreach (lines[i])
      send_queue[3].push_back(lines[i]);
    wait_retrained(0, trainings);
    control[0].quiet = 0;
    drain();
    error_channels = 4'b0000;
    foreach (lines[i])
      if (lines[i].error_seen)
        case_failed_line++;
  endtask

  // All four channels go down together under two-sector lines of port 3. The flushed sectors then
  // reach the join close together, and some wait in its arrival queue behind the error records of
  // the lines before them. Each record must still name cause 3.
  task automatic all_channels_flush();
    request_t lines [$];
    int trainings [4];
    int commands [4];
    int waited;
    error_channels = 4'b1111;
    for (int c = 0; c < 4; c++)
      commands[c] = status[c].commands;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(new_request(3, 0, address_of(3, 1, 1100 + i, 0), 4'b0011, '0, '0));
      send_queue[3].push_back(lines[i]);
    end
    waited = 0;
    while (waited < 300 && status[0].commands + status[1].commands + status[2].commands + status[3].commands
                           < commands[0] + commands[1] + commands[2] + commands[3] + 12) begin
      @(posedge fclk);
      waited++;
    end
    for (int c = 0; c < 4; c++) begin
      trainings[c] = status[c].trainings;
      control[c].quiet = 1;
      arm_flip(c, TRIGGER_ANY, flip_bits(3, 9));
    end
    for (int c = 0; c < 4; c++)
      wait_retrained(c, trainings[c]);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
    drain();
    error_channels = 4'b0000;
    foreach (lines[i])
      if (lines[i].error_seen)
        check_record_later(lines[i], i, '0, CAUSE_DOWN, -1, 0);
  endtask

  // The join's bank case from the model, on port 2 with four line-region reads, each answered by
  // its own channel: A (sectors 0 and 2), B (1 and 3), C (0 and 1) and D (2 and 3). In consecutive
  // slots the drain reads one bank for A's sector 2 and then B's sector 1, and D's sector 3 and C's
  // sector 0 live in that bank too. Channels 2 and 3 answer late, so that D and then C come back
  // while A and B drain, and a sweep of their latencies moves D's sector 3 onto the cycle of A's
  // sector 2 and C's sector 0 onto the next, when the bank's write buffer is still full. The
  // ports show only the outcome: every line's beats leave back to back with the right data.
  task automatic bank_stall();
    logic [3:0] masks [4] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100};
    for (int step = 0; step < BANK_STEPS; step++) begin
      request_t lines [4];
      int beats;
      drain();
      wait_cycles(8);
      for (int i = 0; i < 4; i++)
        lines[i] = new_request(2, 0, address_for_line_channel(2, i, 1000 + 32 * step + 8 * i), masks[i], '0, '0);
      control[3].extra_latency = 2 + step / 3;
      control[2].extra_latency = control[3].extra_latency + 1 + step % 3;
      for (int i = 0; i < 4; i++)
        send_queue[2].push_back(lines[i]);
      drain();
      beats = 0;
      for (int i = 0; i < 4; i++)
        beats += lines[i].next_beat;
      if (beats == 8)
        case_bank++;
    end
    for (int c = 0; c < 4; c++)
      control[c].extra_latency = 0;
  endtask

  // A read answer with a tag that is not in use, and one for a sector that is not pending, each
  // take channel 2 down with cause 4. The read is then answered once, with an error. An index that
  // the partition does not use reads zero.
  task automatic unexpected_answers();
    logic [11:0] changes [2] = '{12'h080, 12'h100};
    for (int variant = 0; variant < 2; variant++) begin
      request_t read;
      logic [39:0] address;
      int c;
      int trainings;
      c = 2;
      drain();
      address = address_for_channel(0, 1, c, 1300 + 16 * variant);
      read = new_request(0, 0, address, 4'b1 << address[1:0], '0, '0);
      error_channels = 4'b1 << c;
      trainings = status[c].trainings;
      control[c].quiet = 1;
      inject_seq++;
      inject[c].seq = inject_seq;
      inject[c].trigger = TRIGGER_READ;
      inject[c].flip = '0;
      inject[c].slip_lane = -1;
      inject[c].status_error = 0;
      inject[c].header_change = changes[variant];
      send_queue[0].push_back(read);
      wait_retrained(c, trainings);
      inject[c].header_change = '0;
      control[c].quiet = 0;
      drain();
      error_channels = 4'b0000;
      if (read.error_seen)
        case_unexpected++;
      else
        fail($sformatf("read on channel %0d answered without error after an unexpected answer", c));
    end
    snapshot_check(3, SNAP_DOWN_CAUSE, 4, "last down cause");
    snapshot_check(3, SNAP_UNUSED, 0, "an unused index");
  endtask

  // Ports 0 and 1 reach one channel in the same cycle, a read from one and a write from the other,
  // to the two pseudo-channel queues while both are empty. The write then reads back.
  task automatic read_beside_write();
    for (int i = 0; i < 16; i++) begin
      logic [39:0] address [2];
      int writer;
      writer = i % 2;
      for (int p = 0; p < 2; p++)
        address[p] = address_for_queue(p, (i / 2) % 4, p ^ (i / 8), 1400 + 16 * i);
      drain();
      wait_cycles(4);
      send(writer, 1, address[writer], 4'b1 << address[writer][1:0], rng.data(), i[2] ? 32'(rng.next()) : '1);
      send(1 - writer, 0, address[1 - writer], 4'b1 << address[1 - writer][1:0]);
      send(writer, 0, address[writer], 4'b1 << address[writer][1:0]);
    end
    drain();
  endtask

  // With its answers held back, channel 0 issues single-sector reads until every link tag is in use.
  task automatic all_tags_in_use();
    drain();
    control[0].extra_latency = 500;
    for (int i = 0; i < 48; i++) begin
      logic [39:0] address;
      address = address_for_channel(i % 4, 1, 0, 1500 + 4 * i);
      send(i % 4, 0, address, 4'b1 << address[1:0]);
    end
    wait_cycles(150);
    snapshot_check(1, SNAP_TAGS_IN_USE, OUTSTANDING, "link tags in use");
    control[0].extra_latency = 0;
    drain();
  endtask

  // A line-region address of the given port whose line goes to the given channel.
  function automatic logic [39:0] address_for_line_channel(int port, int channel, int start);
    for (int line = start; line < start + 64; line++) begin
      logic [39:0] address;
      address = address_of(port, 0, line, 0);
      if (reference.sector_key(address)[39:38] == 2'(channel))
        return address;
    end
    fail("no line-region address found for a channel");
    return '0;
  endfunction

  task automatic test_protocol();
    cfg_t value;
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    full_speed();
    credits_after_down();
    stale_answers();
    write_ends_in_error();
    read_after_write_hold();
    read_beside_write();
    failed_lines_flush();
    all_channels_flush();
    bank_stall();
    unexpected_answers();
    all_tags_in_use();
    $display("protocol case credits after a channel down: %0d", case_credits);
    $display("protocol case stale answers after retraining: %0d", case_stale);
    $display("protocol case write ends in error: %0d", case_write_error);
    $display("protocol case read after own write under a hold: %0d", case_hold);
    $display("protocol case failed sector in a joined line: %0d", case_failed_line);
    $display("protocol case join bank sequences: %0d", case_bank);
    $display("protocol case unexpected answers: %0d", case_unexpected);
    if (case_credits == 0 || case_stale == 0 || case_write_error == 0 || case_hold == 0 || case_failed_line == 0
        || case_bank == 0 || case_unexpected == 0)
      fail("a protocol model case did not happen");
  endtask

  // Request pins of each channel, read in the middle of each cycle. A channel's partition has ended
  // training from the first flit with A = 00 on every lane after training flits on every lane, until
  // its next training flit or fclk reset.
  bit request_training [4] = '{default: 0};
  bit partition_ended [4] = '{default: 0};
  longint first_end_cycle [4] = '{default: -1};

  function automatic int request_code(int c);
    int odd;
    int even;
    odd = 0;
    even = 0;
    for (int l = 0; l < 8; l++) begin
      odd += tx_data[c][l][41] ^ tx_data[c][l][40];
      even += tx_data[c][l][41:40] == 2'b00;
    end
    return odd == 8 ? 1 : even == 8 ? 2 : 0;
  endfunction

  always @(negedge fclk)
    for (int c = 0; c < 4; c++) begin
      if (fab_rst_n !== 1'b1) begin
        request_training[c] = 0;
        partition_ended[c] = 0;
        first_end_cycle[c] = -1;
      end else if (request_code(c) == 1) begin
        request_training[c] = 1;
        partition_ended[c] = 0;
      end else if (request_training[c] && request_code(c) == 2) begin
        request_training[c] = 0;
        partition_ended[c] = 1;
        if (first_end_cycle[c] < 0)
          first_end_cycle[c] = cycle;
      end
    end

  // Words that leave lane 0 of each channel after its last training flit. An fclk reset sends one
  // all-zero word as it takes effect, which looks like normal flit 0, so a partition that had ended
  // training before its reset took effect sends at least two.
  logic [3:0] lane0_clk_seen = '0;
  int words_after_training [4] = '{default: 0};

  always @(tx_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (tx_clk[c][0] === 1'b1 && lane0_clk_seen[c] !== 1'b1) begin
        if (tx_data[c][0][41] ^ tx_data[c][0][40])
          words_after_training[c] = 0;
        else
          words_after_training[c]++;
      end
      lane0_clk_seen[c] = tx_clk[c][0];
    end
  end

  // An fclk reset in which every controller resets too, as at power-up.
  task automatic power_up_reset();
    fork
      fab_reset();
      begin
        wait (fab_rst_n === 1'b0);
        for (int c = 0; c < 4; c++)
          control[c].restart++;
      end
    join
  endtask

  // Waits for the first cycle in which normal flit 0 is at a channel's request pins after training.
  task automatic wait_normal_flit0(int c);
    bit training;
    training = 0;
    forever begin
      @(negedge fclk);
      if (fab_rst_n !== 1'b1)
        training = 0;
      else if (request_code(c) == 1)
        training = 1;
      else if (training && request_code(c) == 2)
        return;
    end
  endtask

  // One single-sector read from every port to each channel in the mask, all answered.
  task automatic read_channels(logic [3:0] channels, int start);
    for (int c = 0; c < 4; c++)
      if (channels[c])
        for (int p = 0; p < 4; p++) begin
          logic [39:0] address;
          address = address_for_channel(p, 1, c, start + 4 * p);
          send(p, 0, address, 4'b1 << address[1:0]);
        end
    drain();
  endtask

  // The controller on channel 1 takes 24 fclk cycles from its pins to its decisions, so after an fclk
  // reset that both ends take at once the partition ends training first. The controller resets in the
  // first cycle in which the partition's normal flit 0 is at the pins, before it has ended training
  // itself, and the link must train again.
  localparam int SLOW_RECEIVE_CYCLES = 24;

  task automatic restart_at_first_flit();
    int c;
    c = 1;
    control[c].receive_delay = SLOW_RECEIVE_CYCLES;
    startup();
    fork
      power_up_reset();
      begin
        wait_normal_flit0(c);
        if (status[c].tx_normal)
          fail($sformatf("controller %0d ended training before the partition", c));
        control[c].restart++;
        $display("controller %0d reset at cycle %0d, with normal flit 0 at the request pins", c, cycle);
      end
    join
    read_channels(4'b1 << c, 2000);
    snapshot_check(1 + c, SNAP_LINK_STATE, 2, "link state");
    snapshot_check(1 + c, SNAP_CHANNEL_DOWNS, 0, "channel downs");
    control[c].receive_delay = 0;
  endtask

  // Controller resets at 24 moments after an fclk reset, four a round, one on each channel, with the
  // slow receive path on every controller. The partitions end training about 71 cycles after the
  // release and the controllers' links come up about 24 cycles later, and the moments run from 50 to
  // 96 cycles. An earlier moment can hang the link too, when the partition then ends training on a
  // locked marker that came before the reset.
  localparam int RESTART_ROUNDS = 6;

  task automatic restart_sweep();
    int window;
    window = 0;
    for (int c = 0; c < 4; c++)
      control[c].receive_delay = SLOW_RECEIVE_CYCLES;
    for (int round = 0; round < RESTART_ROUNDS; round++) begin
      power_up_reset();
      // The inner fork keeps the wait to these four processes.
      fork
        begin
          for (int c = 0; c < 4; c++)
            fork
              automatic int channel = c;
              automatic int moment = 50 + 2 * (4 * round + channel);
              begin
                string phase;
                wait_cycles(moment);
                if (!partition_ended[channel])
                  phase = "partition training";
                else if (!status[channel].tx_normal)
                  phase = "partition ended, controller training";
                else if (!status[channel].link_up)
                  phase = "both ended, controller's receiver training";
                else
                  phase = "controller's link up";
                window += partition_ended[channel] && !status[channel].link_up;
                control[channel].restart++;
                wait_cycles(4);
                wait_links_up(4'b1 << channel);
                $display("controller %0d reset %0d cycles after the fclk reset (%s), link up %0d cycles later",
                         channel, moment, phase, cycle - fab_release_cycle - moment);
              end
            join_none
          wait fork;
        end
      join
      for (int c = 0; c < 4; c++)
        control[c].quiet = 0;
      read_channels(4'b1111, 2100 + 16 * round);
    end
    for (int c = 0; c < 4; c++) begin
      control[c].receive_delay = 0;
      snapshot_check(1 + c, SNAP_LINK_STATE, 2, "link state");
    end
    $display("%0d of %0d controller resets fell after the partition had ended training and before the controller's link was up",
             window, 4 * RESTART_ROUNDS);
    if (window < 8)
      fail("too few controller resets fell between the partition's end of training and link-up");
  endtask

  // An fclk reset after channel 1's controller has ended training and before its partition has. In
  // the second variant the controller captures nothing from the reset's start to its release, so it
  // never sees the all-zero word that leaves the request lanes as the reset takes effect, and only
  // the partition's markers with locked = 0 can bring it back to training.
  task automatic fab_reset_after_controller();
    int c;
    c = 1;
    for (int variant = 0; variant < 2; variant++) begin
      longint reset_cycle;
      int trainings;
      power_up_reset();
      while (!status[c].tx_normal)
        @(posedge fclk);
      if (partition_ended[c])
        fail($sformatf("partition %0d ended training before its controller", c));
      trainings = status[c].trainings;
      reset_cycle = cycle;
      control[c].capture_off = variant == 1;
      fab_reset();
      control[c].capture_off = 0;
      if (words_after_training[c] > 1)
        fail($sformatf("partition %0d ended training before the fclk reset took effect", c));
      $display("fclk reset at cycle %0d with controller %0d sending normal flits and its partition training%s",
               reset_cycle, c, variant == 1 ? ", nothing captured in the reset" : "");
      wait_retrained(c, trainings);
      wait_links_up(4'b1111);
      for (int d = 0; d < 4; d++)
        control[d].quiet = 0;
      read_channels(4'b1111, 2300 + 16 * variant);
    end
  endtask

  task automatic test_train_restart();
    restart_at_first_flit();
    restart_sweep();
    fab_reset_after_controller();
  endtask

  // Bit errors in the last training groups
  // With the slow receive path of restart_at_first_flit on a controller, the partition ends training
  // first after an fclk reset that both ends take at once, and waits for the controller's normal
  // flit 0. One bit of the A field of one lane then flips in a flit of the controller's last group,
  // the partition's receiver restarts its deskew, and the partition must train again. It had issued
  // nothing on the channel, so every read is answered without error and no channel down is counted.
  // In the mirror case the controllers have the usual receive path and end training first, and the
  // flip is in a request flit of the partition's last group that a controller takes after that.

  // The wait for a channel to come back stays under STALL_CYCLES, so that a channel that never
  // does fails here with its position and the sweep goes on to the next.
  localparam int RETRAIN_CYCLES = 2000;
  localparam int LAND_CYCLES = 1000;
  localparam int DOWN_CAUSE_TRAINING = 3;

  function automatic void arm_align_flip(int c, bit receive, int position, int lane, int bit_index);
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].flip = '0;
    inject[c].slip_lane = -1;
    inject[c].status_error = 0;
    inject[c].header_change = '0;
    inject[c].sweep = 0;
    inject[c].train_flip = !receive;
    inject[c].receive_flip = receive;
    inject[c].align_position = position;
    inject[c].align_lane = lane;
    inject[c].align_bit = bit_index;
  endfunction

  // A new sequence number with no flip drops one that never found its flit.
  function automatic void disarm_align_flip(int c);
    inject[c].train_flip = 0;
    inject[c].receive_flip = 0;
    inject_seq++;
    inject[c].seq = inject_seq;
  endfunction

  // The A bit that turns a training flit's code into the wrong one asked for (2'b00 or 2'b11)
  function automatic int wrong_code_bit(int position, logic [1:0] code);
    if (position == 0)
      return code == 2'b00 ? 0 : 1;
    return code == 2'b11 ? 0 : 1;
  endfunction

  // A four-sector read in the sector region on every port, with one sector on each channel
  request_t line_reads_sent [$];

  function automatic void line_reads(int start);
    line_reads_sent.delete();
    for (int p = 0; p < 4; p++) begin
      int line;
      request_t r;
      line = start + 64 * p;
      r = new_request(p, 0, line_with_sector_on(p, 0, p, line), 4'b1111, '0, '0);
      line_reads_sent.push_back(r);
      send_queue[p].push_back(r);
    end
  endfunction

  function automatic int line_reads_failed();
    int count;
    count = 0;
    foreach (line_reads_sent[i])
      count += line_reads_sent[i].error_seen;
    return count;
  endfunction

  typedef struct {
    int position;
    logic [1:0] code;
    int lane;
  } align_flip_t;

  // Waits for the flip armed on one channel to land, then for the channel to train again and come
  // up, the controller's training count passing the one it had after the fclk reset. A flip in the
  // controller's last group counts as landed at the end of that group. A receive flip whose
  // position had passed when the controller ended training lands nowhere, and the link just comes
  // up. It also returns the cycle of the flip and whether the controller ended training first.
  task automatic retrain_after_flip(int c, bit receive, int seq, int trainings, string what, output bit landed,
                                    output bit up, output longint flip_cycle, output bit controller_first);
    int waited;
    bit ended_seen;
    landed = 0;
    up = 0;
    flip_cycle = -1;
    controller_first = 0;
    ended_seen = 0;
    waited = 0;
    while (status[c].injected_seq != seq && !status[c].link_up && waited < LAND_CYCLES) begin
      if (status[c].flipped_seq == seq && flip_cycle < 0)
        flip_cycle = cycle;
      if (status[c].tx_normal && !ended_seen) begin
        ended_seen = 1;
        controller_first = !partition_ended[c];
      end
      @(posedge fclk);
      waited++;
    end
    landed = status[c].injected_seq == seq;
    if (flip_cycle < 0)
      flip_cycle = cycle;
    disarm_align_flip(c);
    if (!landed) begin
      if (!receive)
        fail($sformatf("channel %0d: %s never landed", c, what));
      wait_links_up(4'b1 << c);
      up = status[c].link_up;
      return;
    end
    waited = 0;
    while (!(status[c].trainings != trainings && status[c].link_up) && waited < RETRAIN_CYCLES) begin
      @(posedge fclk);
      waited++;
    end
    if (status[c].trainings == trainings && status[c].link_up)
      fail($sformatf("channel %0d: no new training within %0d cycles of %s, with the controller up", c,
                     RETRAIN_CYCLES, what));
    else if (status[c].trainings == trainings)
      fail($sformatf("channel %0d: no new training within %0d cycles of %s, with the controller not up", c,
                     RETRAIN_CYCLES, what));
    else if (!status[c].link_up)
      fail($sformatf("channel %0d: controller not up within %0d cycles of %s", c, RETRAIN_CYCLES, what));
    else
      up = 1;
  endtask

  // When a flip came against the partition's first normal flit at its pins
  function automatic string against_partition_end(int c, longint flip_cycle, bit receive);
    string verb;
    if (receive)
      verb = "taken";
    else
      verb = "sent";
    if (first_end_cycle[c] < 0)
      return $sformatf("%s with the partition training", verb);
    if (flip_cycle < first_end_cycle[c])
      return $sformatf("%s %0d cycles before the partition's normal flit 0 at its pins", verb,
                       first_end_cycle[c] - flip_cycle);
    return $sformatf("%s %0d cycles after the partition's normal flit 0 at its pins", verb,
                     flip_cycle - first_end_cycle[c]);
  endfunction

  // One fclk reset with a flip armed on every channel in the mask. The reads queued at the release
  // must all be answered, on a receive flip once each and perhaps with an error, since a partition
  // that was up by then takes a channel down. A partition issues nothing before its link is up, so
  // the answers show that it came up after the flip. Returns the channels whose flip landed. A
  // round in which a channel stays down ends with the state of its links, and the next fclk reset
  // drops what was left unanswered, so that a sweep shows every position that fails.
  task automatic flip_round(logic [3:0] channels, bit receive, align_flip_t flips [4], int start,
                            output logic [3:0] landed_channels);
    int seq [4];
    int trainings [4];
    string what [4];
    bit landed [4];
    bit up [4];
    longint flip_cycle [4];
    bit controller_first [4];
    string side;
    int failures_before;
    landed_channels = '0;
    if (receive)
      side = "partition's";
    else
      side = "controller's";
    for (int c = 0; c < 4; c++)
      if (channels[c]) begin
        arm_align_flip(c, receive, flips[c].position, flips[c].lane,
                       wrong_code_bit(flips[c].position, flips[c].code));
        seq[c] = inject_seq;
        what[c] = $sformatf("A = %b on lane %0d at position %0d of the %s last group", flips[c].code, flips[c].lane,
                            flips[c].position, side);
      end
    error_channels = receive ? channels : 4'b0000;
    failures_before = failures;
    power_up_reset();
    for (int c = 0; c < 4; c++)
      trainings[c] = status[c].trainings;
    line_reads(start);
    fork
      begin
        for (int c = 0; c < 4; c++)
          if (channels[c])
            fork
              automatic int channel = c;
              begin
                retrain_after_flip(channel, receive, seq[channel], trainings[channel], what[channel],
                                   landed[channel], up[channel], flip_cycle[channel], controller_first[channel]);
                if (landed[channel] && up[channel])
                  $display("channel %0d: %s, %s, up again at cycle %0d", channel, what[channel],
                           against_partition_end(channel, flip_cycle[channel], receive), cycle);
                else if (landed[channel])
                  $display("channel %0d: %s, %s, given up at cycle %0d", channel, what[channel],
                           against_partition_end(channel, flip_cycle[channel], receive), cycle);
                else if (receive)
                  $display("channel %0d: %s passed before the controller ended training", channel, what[channel]);
                if (receive && !controller_first[channel])
                  fail($sformatf("channel %0d: the partition ended training before its controller", channel));
              end
            join_none
        wait fork;
      end
    join
    for (int c = 0; c < 4; c++)
      landed_channels[c] = channels[c] && landed[c];
    if (failures != failures_before) begin
      for (int c = 0; c < 4; c++)
        if (channels[c])
          snapshot_check(1 + c, SNAP_LINK_STATE, 2, "link state");
      error_channels = 4'b0000;
      return;
    end
    wait_links_up(4'b1111);
    for (int c = 0; c < 4; c++)
      control[c].quiet = 0;
    drain(RETRAIN_CYCLES);
    if (receive) begin
      $display("%0d of 4 line reads answered with an error", line_reads_failed());
      error_channels = 4'b0000;
      line_reads(start + 8);
      drain(RETRAIN_CYCLES);
    end
  endtask

  // Every link up, read after the last round. A flip in the controller's last group takes no
  // channel down, and one in the partition's takes it down with cause 3 if any.
  task automatic check_flip_links(logic [3:0] channels, bit receive);
    logic [8:0] indexes [$];
    logic [63:0] values [$];
    indexes.push_back(SNAP_LINK_STATE);
    indexes.push_back(SNAP_CHANNEL_DOWNS);
    if (receive)
      indexes.push_back(SNAP_DOWN_CAUSE);
    for (int c = 0; c < 4; c++)
      if (channels[c]) begin
        ring_wait();
        u_ring.snapshot_list(3'(1 + c), indexes, values);
        $display("node %0d link state = %0d, channel downs = %0d", 1 + c, values[0], values[1]);
        if (values[0] != 2)
          fail($sformatf("node %0d link state is %0d, expected 2", 1 + c, values[0]));
        if (!receive && values[1] != 0)
          fail($sformatf("node %0d counted %0d channel downs, expected none", 1 + c, values[1]));
        if (receive && values[1] != 0 && values[2] != DOWN_CAUSE_TRAINING)
          fail($sformatf("node %0d went down with cause %0d, expected %0d", 1 + c, values[2], DOWN_CAUSE_TRAINING));
      end
  endtask

  // The reported case: A = 11 on lane 5 in the last training idle of channel 1's controller
  task automatic last_idle_flip();
    align_flip_t flips [4];
    logic [3:0] landed;
    flips[1] = '{TRAIN_GROUP - 1, 2'b11, 5};
    control[1].receive_delay = SLOW_RECEIVE_CYCLES;
    flip_round(4'b0010, 0, flips, 2400, landed);
    check_flip_links(4'b0010, 0);
    control[1].receive_delay = 0;
  endtask

  // The controllers' own last groups: every position with both wrong codes, four a round, one on
  // each channel, each controller with the slow receive path
  task automatic last_group_sweep();
    align_flip_t flips [4];
    logic [3:0] landed;
    for (int c = 0; c < 4; c++)
      control[c].receive_delay = SLOW_RECEIVE_CYCLES;
    for (int round = 0; round < 2 * TRAIN_GROUP / 4; round++) begin
      for (int c = 0; c < 4; c++) begin
        int k;
        k = 4 * round + c;
        flips[c].position = k % TRAIN_GROUP;
        flips[c].code = k < TRAIN_GROUP ? 2'b11 : 2'b00;
        flips[c].lane = (3 * k) % 8;
      end
      flip_round(4'b1111, 0, flips, 2500 + 16 * round, landed);
    end
    check_flip_links(4'b1111, 0);
    for (int c = 0; c < 4; c++)
      control[c].receive_delay = 0;
  endtask

  // The mirror case, with the usual receive path, where a controller ends training about half a
  // group before its partition. The flips go to the second half of the partition's last group,
  // one position on each channel and the two wrong codes in turn. A position that passes before
  // the controller has ended training lands nowhere, but the last idle must always land.
  task automatic partition_group_sweep();
    align_flip_t flips [4];
    logic [3:0] landed;
    int total;
    total = 0;
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 4; c++) begin
        int k;
        k = 4 * round + c;
        flips[c].position = TRAIN_GROUP / 2 + k;
        flips[c].code = k % 2 == 0 ? 2'b11 : 2'b00;
        flips[c].lane = (3 * k + 1) % 8;
      end
      flip_round(4'b1111, 1, flips, 2700 + 16 * round, landed);
      for (int c = 0; c < 4; c++) begin
        total += landed[c];
        if (flips[c].position == TRAIN_GROUP - 1 && !landed[c])
          fail($sformatf("channel %0d: no flip in the last idle of the partition's last group", c));
      end
    end
    check_flip_links(4'b1111, 1);
    $display("%0d of %0d flips in the partition's last group landed", total, TRAIN_GROUP / 2);
  endtask

  task automatic test_train_error();
    startup();
    last_idle_flip();
    last_group_sweep();
    partition_group_sweep();
  endtask

  // A flipped locked bit in the only locked marker of a side's peer
  // In case A the controller captures nothing from the fclk reset until LOCK_LATE_CYCLES plus five
  // cycles for each lane number after the release. The partition's receiver takes its first word
  // about 14 cycles after the release, so the controller's starts 100 to 140 cycles later, and by
  // then the partition is aligned and sends locked groups. The controller aligns on two of them and ends
  // training after its first locked group, whose marker arrives with the locked bit of one return
  // lane flipped. In case B the controller's transmitter is paused from the fclk reset until its
  // receiver is aligned, so the first markers that the partition takes are locked and it ends
  // training after its first locked group. The locked bit of one request lane of that group's
  // marker flips before the controller captures it. Either way the side that got the flip must end
  // training on the peer's normal flit 0, and the link must come up with the reads answered.
  localparam int LOCK_LATE_CYCLES = 115;
  localparam int LOCK_ALIGN_CYCLES = 300;
  localparam int LOCK_UP_CYCLES = 1000;

  // Markers with locked = 1 at the pins of each lane since the channel's last lock flip was armed
  int request_locked_markers [4][8];
  int return_locked_markers [4][8];
  logic [3:0][7:0] marker_tx_clk_seen = '0;
  logic [3:0][7:0] marker_rx_clk_seen = '0;

  always @(tx_clk) begin
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++) begin
        if (tx_clk[c][l] === 1'b1 && marker_tx_clk_seen[c][l] !== 1'b1 && tx_data[c][l][41:40] == ALIGN_MARKER
            && tx_data[c][l][39:0] == {4'b1101, 4'(l), 32'h5a5a_c3c3})
          request_locked_markers[c][l]++;
        marker_tx_clk_seen[c][l] = tx_clk[c][l];
      end
  end

  always @(rx_clk) begin
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 8; l++) begin
        if (rx_clk[c][l] === 1'b1 && marker_rx_clk_seen[c][l] !== 1'b1 && rx_data[c][l][37:36] == ALIGN_MARKER
            && rx_data[c][l][35:0] == {4'b1101, 4'(l), 28'ha5a_c3c3})
          return_locked_markers[c][l]++;
        marker_rx_clk_seen[c][l] = rx_clk[c][l];
      end
  end

  function automatic void arm_lock_flip(int c, bit receive, int lane);
    inject_seq++;
    inject[c].seq = inject_seq;
    inject[c].flip = '0;
    inject[c].slip_lane = -1;
    inject[c].status_error = 0;
    inject[c].header_change = '0;
    inject[c].sweep = 0;
    inject[c].train_flip = 0;
    inject[c].receive_flip = 0;
    inject[c].align_lane = lane;
    inject[c].lock_flip = !receive;
    inject[c].lock_receive_flip = receive;
    for (int l = 0; l < 8; l++) begin
      request_locked_markers[c][l] = 0;
      return_locked_markers[c][l] = 0;
    end
  endfunction

  function automatic void disarm_lock_flip(int c);
    inject[c].lock_flip = 0;
    inject[c].lock_receive_flip = 0;
    inject_seq++;
    inject[c].seq = inject_seq;
  endfunction

  function automatic string lock_flip_what(bit receive, int lane);
    if (receive)
      return $sformatf("locked = 0 on request lane %0d in the partition's only locked marker", lane);
    return $sformatf("locked = 0 on return lane %0d in the controller's only locked marker", lane);
  endfunction

  // Waits for one channel's link after the fclk reset of a lock flip round and checks that the
  // flipped marker was the only locked one of the peer. The text of the flip is made where it is
  // printed, because one simulator shares a string argument between the four calls.
  task automatic lock_flip_channel(int c, bit receive, int lane, int seq);
    int waited;
    if (!receive) begin
      wait_cycles(LOCK_LATE_CYCLES + 5 * lane);
      if (request_code(c) != 1 || tx_data[c][0][39] !== 1'b1)
        fail($sformatf("channel %0d: the partition sends no locked group when its controller starts to capture", c));
      control[c].capture_off = 0;
    end else begin
      waited = 0;
      while (!status[c].rx_aligned && waited < LOCK_ALIGN_CYCLES) begin
        @(posedge fclk);
        waited++;
      end
      if (!status[c].rx_aligned)
        fail($sformatf("channel %0d: controller not aligned within %0d cycles of the release", c, LOCK_ALIGN_CYCLES));
      control[c].pause = 0;
    end
    waited = 0;
    while (!status[c].link_up && waited < LOCK_UP_CYCLES) begin
      @(posedge fclk);
      waited++;
    end
    if (status[c].injected_seq != seq)
      fail($sformatf("channel %0d: %s never landed", c, lock_flip_what(receive, lane)));
    // The controller sends one locked group in case A, with the flipped lane arriving unlocked. The
    // partition sends one in case B, and the controller takes it unlocked.
    for (int l = 0; l < 8; l++) begin
      if (!receive && return_locked_markers[c][l] != (l == lane ? 0 : 1))
        fail($sformatf("channel %0d: %0d locked markers at return lane %0d, expected %0d", c,
                       return_locked_markers[c][l], l, l == lane ? 0 : 1));
      if (receive && request_locked_markers[c][l] != 1)
        fail($sformatf("channel %0d: %0d locked markers at request lane %0d, expected 1", c,
                       request_locked_markers[c][l], l));
    end
    if (receive && status[c].tx_normal && !status[c].ended_on_normal)
      fail($sformatf("channel %0d: the controller ended training on a locked marker", c));
    if (!status[c].link_up)
      fail($sformatf("channel %0d: controller not up within %0d cycles of %s", c, LOCK_UP_CYCLES,
                     lock_flip_what(receive, lane)));
    else
      $display("channel %0d: %s, up at cycle %0d, %0d cycles after the release", c, lock_flip_what(receive, lane),
               cycle, cycle - fab_release_cycle);
  endtask

  // One fclk reset with a lock flip on each channel, on lanes first_lane to first_lane + 3
  task automatic lock_flip_round(bit receive, int first_lane, int start);
    int seq [4];
    int failures_before;
    failures_before = failures;
    for (int c = 0; c < 4; c++) begin
      arm_lock_flip(c, receive, first_lane + c);
      seq[c] = inject_seq;
    end
    // the models take up an injection on their next flit slot
    wait_cycles(2);
    for (int c = 0; c < 4; c++)
      if (receive)
        control[c].pause = 1;
      else
        control[c].capture_off = 1;
    power_up_reset();
    line_reads(start);
    fork
      begin
        for (int c = 0; c < 4; c++)
          fork
            automatic int channel = c;
            lock_flip_channel(channel, receive, first_lane + channel, seq[channel]);
          join_none
        wait fork;
      end
    join
    for (int c = 0; c < 4; c++) begin
      control[c].pause = 0;
      control[c].capture_off = 0;
      control[c].quiet = 0;
      disarm_lock_flip(c);
    end
    for (int c = 0; c < 4; c++)
      snapshot_check(1 + c, SNAP_LINK_STATE, 2, "link state");
    // A round with a link down leaves its reads to the next fclk reset, so that every lane is tried.
    if (failures != failures_before) begin
      if (pending_count != 0)
        fail($sformatf("%0d line reads unanswered %0d cycles after the release", pending_count,
                       cycle - fab_release_cycle));
      return;
    end
    drain(RETRAIN_CYCLES);
    if (line_reads_failed() != 0)
      fail($sformatf("%0d of 4 line reads answered with an error", line_reads_failed()));
  endtask

  task automatic test_train_lock_flip();
    startup();
    for (int round = 0; round < 2; round++)
      lock_flip_round(0, 4 * round, 2900 + 16 * round);
    for (int round = 0; round < 2; round++)
      lock_flip_round(1, 4 * round, 2940 + 16 * round);
    check_flip_links(4'b1111, 0);
  endtask

  // Stalled response ports
  // A port held with rsp_ready low streams reads that the others must not wait behind. Its answers
  // may pile up in the partitions only as far as the per-port bound on sectors out to a channel lets
  // them, so the other ports keep being served, and everything drains once rsp_ready rises.
  localparam int HELD_FILL_CYCLES = 2000;
  localparam int HELD_PROBE_READS = 20;
  localparam int HELD_PROBE_CYCLES = 200;
  localparam int HELD_WINDOW = 500;
  localparam int HELD_WINDOWS = 8;
  localparam int HELD_WINDOW_BEATS = 100;

  // A port that offers a new request every cycle it can: single-sector reads, or single-sector
  // writes, at random sector-region addresses, with rsp_ready held low.
  function automatic void hold_port(int p, bit writes);
    profile[p] = default_profile();
    profile[p].write_percent = writes ? 100 : 0;
    profile[p].multi_percent = 0;
    profile[p].partial_percent = 0;
    profile[p].line_percent = 0;
    profile[p].lines = 1 << 18;
    profile[p].gap_percent = 0;
    profile[p].ready_percent = 0;
    background[p] = 1;
  endfunction

  // A port that streams reads of every size in both regions at full speed.
  function automatic void stream_reads(int p);
    profile[p] = default_profile();
    profile[p].write_percent = 0;
    profile[p].multi_percent = 50;
    profile[p].line_percent = 50;
    profile[p].gap_percent = 0;
    profile[p].ready_percent = 100;
    background[p] = 1;
  endfunction

  task automatic check_channels_settled(string when);
    for (int c = 0; c < 4; c++) begin
      snapshot_check(1 + c, SNAP_CREDITS, OUTSTANDING, $sformatf("credits %s", when));
      snapshot_check(1 + c, SNAP_TAGS_IN_USE, 0, $sformatf("link tags in use %s", when));
    end
  endtask

  // Port 1 is held while it streams single-sector reads, and port 0 then reads.
  task automatic test_rsp_stall();
    request_t reads [$];
    int waited;
    int answered;
    startup();
    full_speed();
    hold_port(1, 0);
    wait_cycles(HELD_FILL_CYCLES);
    $display("port 1 held for %0d cycles: %0d requests accepted", HELD_FILL_CYCLES, accepted_count[1]);
    background_off();
    for (int i = 0; i < HELD_PROBE_READS; i++) begin
      logic [39:0] address;
      address = address_of(0, 1, rng.below(1 << 18), rng.below(4));
      reads.push_back(new_request(0, 0, address, 4'b1 << address[1:0], '0, '0));
      send_queue[0].push_back(reads[i]);
    end
    waited = 0;
    do begin
      @(posedge fclk);
      waited++;
      answered = 0;
      foreach (reads[i])
        if (reads[i].id != 0 && reads[i].next_beat == reads[i].beats.size())
          answered++;
    end while (answered < HELD_PROBE_READS && waited < HELD_PROBE_CYCLES);
    $display("port 0: %0d of %0d reads answered in %0d cycles with port 1 held", answered, HELD_PROBE_READS, waited);
    if (answered < HELD_PROBE_READS)
      fail($sformatf("port 0 had %0d of %0d reads answered within %0d cycles while port 1 was held", answered,
                     HELD_PROBE_READS, HELD_PROBE_CYCLES));
    for (int c = 0; c < 4; c++)
      snapshot_check(1 + c, SNAP_CREDITS, OUTSTANDING, "credits with port 1 held");
    profile[1].ready_percent = 100;
    drain();
    check_channels_settled("after the hold");
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // The held ports stream for HELD_WINDOWS windows while the others stream reads of every size,
  // and each of the others must take at least HELD_WINDOW_BEATS beats in every window.
  task automatic held_windows(logic [3:0] held, logic [3:0] writers);
    cfg_t value;
    int start_beats [4];
    startup();
    value = reference.cfg;
    value.boundary = SPLIT_BOUNDARY;
    commit(value, COMMIT_ACCEPTED);
    for (int p = 0; p < 4; p++)
      if (held[p])
        hold_port(p, writers[p]);
      else
        stream_reads(p);
    for (int w = 0; w < HELD_WINDOWS; w++) begin
      for (int p = 0; p < 4; p++)
        start_beats[p] = beat_count[p];
      wait_cycles(HELD_WINDOW);
      for (int p = 0; p < 4; p++)
        if (!held[p]) begin
          $display("window %0d: port %0d took %0d beats", w, p, beat_count[p] - start_beats[p]);
          if (beat_count[p] - start_beats[p] < HELD_WINDOW_BEATS)
            fail($sformatf("port %0d took %0d beats in window %0d with ports %b held, at least %0d needed", p,
                           beat_count[p] - start_beats[p], w, held, HELD_WINDOW_BEATS));
        end
    end
    background_off();
    for (int p = 0; p < 4; p++)
      profile[p].ready_percent = 100;
    drain();
    check_channels_settled("after the hold");
    for (int p = 0; p < 4; p++)
      check_port_counters(p);
  endtask

  task automatic test_rsp_stall_streams();
    held_windows(4'b0010, 4'b0000);
  endtask

  task automatic test_rsp_stall_two();
    held_windows(4'b0110, 4'b0100);
  endtask

  task automatic test_rsp_stall_three();
    held_windows(4'b1110, 4'b0100);
  endtask

  // Each test runs from an initial block of its own, which the main block starts and waits for, so
  // that a Verilator build compiles every test as a function of its own rather than one for all.
  bit test_started = 0;
  bit test_ended = 0;

  function automatic bit known_test(string name);
    case (name)
      "workload": return 1;
      "uniform": return 1;
      "port_pair": return 1;
      "regions": return 1;
      "malformed": return 1;
      "link_errors": return 1;
      "fab_reset": return 1;
      "ring_reset": return 1;
      "both_resets": return 1;
      "snapshot_resets": return 1;
      "rx_fifo_resets": return 1;
      "commit": return 1;
      "ppm": return 1;
      "mixed": return 1;
      "protocol": return 1;
      "commit_readback": return 1;
      "link_error_counts": return 1;
      "bypass": return 1;
      "train_restart": return 1;
      "train_error": return 1;
      "train_lock_flip": return 1;
      "rsp_stall": return 1;
      "rsp_stall_streams": return 1;
      "rsp_stall_two": return 1;
      "rsp_stall_three": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uniform") begin
      test_uniform();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "port_pair") begin
      test_port_pair();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regions") begin
      test_regions();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "link_errors") begin
      test_link_errors();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "snapshot_resets") begin
      test_snapshot_resets();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rx_fifo_resets") begin
      test_rx_fifo_resets();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commit") begin
      test_commit();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ppm") begin
      test_ppm();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mixed") begin
      test_mixed();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "protocol") begin
      test_protocol();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commit_readback") begin
      test_commit_readback();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "link_error_counts") begin
      test_link_error_counts();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bypass") begin
      test_bypass();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "train_restart") begin
      test_train_restart();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "train_error") begin
      test_train_error();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "train_lock_flip") begin
      test_train_lock_flip();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rsp_stall") begin
      test_rsp_stall();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rsp_stall_streams") begin
      test_rsp_stall_streams();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rsp_stall_two") begin
      test_rsp_stall_two();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rsp_stall_three") begin
      test_rsp_stall_three();
      test_ended = 1;
    end
  end

  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      fclk_period_fs = longint'(period_ns * 1.0e6 + 0.5);
    period_ns = real'(fclk_period_fs) * 1.0e-6;
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
    reference = new();
    default_controls();
    for (int p = 0; p < 4; p++)
      current[p] = null;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      case (test_name)
        "both_resets", "link_errors", "protocol", "rsp_stall", "rsp_stall_streams", "rsp_stall_two",
          "rsp_stall_three", "train_lock_flip": watchdog_cycles = 20000;
        "train_error": watchdog_cycles = 80000;
        "snapshot_resets": watchdog_cycles = 400000;
        "rx_fifo_resets": watchdog_cycles = 150000;
        default: watchdog_cycles = 10000;
      endcase
    $display("test %s seed %0d fclk period %0d fs", test_name, seed, fclk_period_fs);
    fork
      run_fclk();
      run_ring_clk();
      run_scan_clk();
      read_records();
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
        finish_bench();
      end
    join_none
    test_started = 1;
    if (!known_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_ended);
    ring_wait();
    finish_bench();
  end

endmodule
