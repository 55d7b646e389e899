`timescale 1ns/1ps
// Four-state run of aiu from an unknown start: no control output may be x or z after the resets
module aiu_xcheck_tb;
  import aiu_pkg::*;
  import aiu_tb_pkg::*;

  // The clock is a whole number of picoseconds so that the controllers' lane clocks, which count
  // femtoseconds, keep exactly in step with it.
  localparam int FCLK_HALF_PS = 333;
  localparam longint FCLK_PERIOD_FS = 2 * FCLK_HALF_PS * 1000;
  localparam int FAB_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 6;

  int check_cycles = 500;
  string skip_reset = "";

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
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // crossbar pins
  logic [3:0] req_valid = '0;
  logic [3:0] req_write = '0;
  logic [3:0][39:0] req_addr = '0;
  logic [3:0][3:0] req_mask = '0;
  logic [3:0][9:0] req_tag = '0;
  logic [3:0][255:0] req_wdata = '0;
  logic [3:0][31:0] req_wstrb = '0;
  logic [3:0] rsp_ready = '1;
  wire req0_valid, req1_valid, req2_valid, req3_valid;
  wire req0_write, req1_write, req2_write, req3_write;
  wire [39:0] req0_addr, req1_addr, req2_addr, req3_addr;
  wire [3:0] req0_mask, req1_mask, req2_mask, req3_mask;
  wire [9:0] req0_tag, req1_tag, req2_tag, req3_tag;
  wire [255:0] req0_wdata, req1_wdata, req2_wdata, req3_wdata;
  wire [31:0] req0_wstrb, req1_wstrb, req2_wstrb, req3_wstrb;
  wire rsp0_ready, rsp1_ready, rsp2_ready, rsp3_ready;
  logic req0_ready, req1_ready, req2_ready, req3_ready;
  logic rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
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

  // pins gathered by port and channel
  assign {req3_valid, req2_valid, req1_valid, req0_valid} = req_valid;
  assign {req3_write, req2_write, req1_write, req0_write} = req_write;
  assign {req3_addr, req2_addr, req1_addr, req0_addr} = req_addr;
  assign {req3_mask, req2_mask, req1_mask, req0_mask} = req_mask;
  assign {req3_tag, req2_tag, req1_tag, req0_tag} = req_tag;
  assign {req3_wdata, req2_wdata, req1_wdata, req0_wdata} = req_wdata;
  assign {req3_wstrb, req2_wstrb, req1_wstrb, req0_wstrb} = req_wstrb;
  assign {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready} = rsp_ready;
  wire [3:0] req_ready = {req3_ready, req2_ready, req1_ready, req0_ready};
  wire [3:0] rsp_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  wire [3:0][9:0] rsp_tag = {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag};
  wire [3:0][1:0] rsp_sector = {rsp3_sector, rsp2_sector, rsp1_sector, rsp0_sector};
  wire [3:0] rsp_last = {rsp3_last, rsp2_last, rsp1_last, rsp0_last};
  wire [3:0] rsp_write = {rsp3_write, rsp2_write, rsp1_write, rsp0_write};
  wire [3:0] rsp_error = {rsp3_error, rsp2_error, rsp1_error, rsp0_error};
  wire [3:0][255:0] rsp_rdata = {rsp3_rdata, rsp2_rdata, rsp1_rdata, rsp0_rdata};
  wire [3:0][7:0][41:0] tx_data;
  wire [3:0][7:0] tx_clk;
  wire [3:0][7:0][37:0] rx_data;
  wire [3:0][7:0] rx_clk;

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

  // clocks
  always #(FCLK_HALF_PS * 1.0e-3) fclk = ~fclk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  // output checks
  logic checking = 0;
  int cycle = 0;
  int unknown_samples = 0;
  string offenders [$];
  int links_up_cycle [4] = '{default: -1};

  function automatic void probe(string name, logic [255:0] value, logic qualifier = 1'b1);
    if (qualifier !== 1'b1 || !$isunknown(value))
      return;
    if (unknown_samples == 0)
      $display("first unknown output: %s = %0h at cycle %0d after reset (%0.3f ns)", name, value, cycle, $realtime);
    unknown_samples++;
    if (!(name inside {offenders}))
      offenders.push_back(name);
  endfunction

  // Data buses are checked only while their valid is high. The scan outputs carry shift data and
  // are left out in functional mode.
  function automatic void sample();
    for (int p = 0; p < 4; p++) begin
      probe($sformatf("req%0d_ready", p), req_ready[p]);
      probe($sformatf("rsp%0d_valid", p), rsp_valid[p]);
      probe($sformatf("rsp%0d_last", p), rsp_last[p]);
      probe($sformatf("rsp%0d_write", p), rsp_write[p]);
      probe($sformatf("rsp%0d_error", p), rsp_error[p]);
      probe($sformatf("rsp%0d_tag", p), rsp_tag[p], rsp_valid[p]);
      probe($sformatf("rsp%0d_sector", p), rsp_sector[p], rsp_valid[p]);
      probe($sformatf("rsp%0d_rdata", p), rsp_rdata[p], rsp_valid[p]);
    end
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 8; l++) begin
        probe($sformatf("ch%0d_tx_clk%0d", c, l), tx_clk[c][l]);
        probe($sformatf("ch%0d_tx_data%0d", c, l), tx_data[c][l]);
      end
    end
    probe("ring_out_valid", ring_out_valid);
    probe("ring_out_data", ring_out_data, ring_out_valid);
  endfunction

  // sampled a quarter period after each edge
  always @(posedge fclk) begin
    if (checking) begin
      #(FCLK_HALF_PS * 0.5e-3);
      sample();
    end
  end

  always @(negedge fclk) begin
    if (checking) begin
      #(FCLK_HALF_PS * 0.5e-3);
      sample();
    end
  end

  always @(posedge fclk) begin
    if (checking)
      cycle++;
    for (int c = 0; c < 4; c++)
      if (checking && status[c].link_up && links_up_cycle[c] < 0)
        links_up_cycle[c] = cycle;
  end

  // A few requests on every port once the links are up, so that the response buses are seen with
  // their valid high: a one-sector write, its read, a joined line read and an empty mask. Together
  // they make seven beats.
  localparam int BEATS_PER_PORT = 7;
  int beats [4] = '{default: 0};

  always @(posedge fclk)
    for (int p = 0; p < 4; p++)
      if (checking && rsp_valid[p] === 1'b1 && rsp_ready[p])
        beats[p]++;

  task automatic offer(int p, logic write, logic [39:0] addr, logic [3:0] mask, logic [9:0] tag);
    #0.05;
    req_valid[p] = 1;
    req_write[p] = write;
    req_addr[p] = addr;
    req_mask[p] = mask;
    req_tag[p] = tag;
    req_wdata[p] = {8{32'h1234_5678 + tag}};
    req_wstrb[p] = '1;
    do
      @(posedge fclk);
    while (req_ready[p] !== 1'b1);
    #0.05;
    req_valid[p] = 0;
  endtask

  task automatic traffic(int p);
    logic [39:0] base;
    base = 40'h10_0000 * (p + 1);
    wait (status[0].link_up && status[1].link_up && status[2].link_up && status[3].link_up);
    @(posedge fclk);
    offer(p, 1, base, 4'b0001, 10'd1);
    offer(p, 0, base, 4'b0001, 10'd2);
    offer(p, 0, base + 40'h40, 4'b1111, 10'd3);
    offer(p, 0, base + 40'h80, 4'b0000, 10'd4);
  endtask

  // controller settings
  function automatic void set_controls();
    for (int c = 0; c < 4; c++) begin
      control[c] = '0;
      control[c].fclk_period_fs = FCLK_PERIOD_FS;
      control[c].period_fs = FCLK_PERIOD_FS;
      control[c].phase_fs = 1000000 + c * 157000;
      for (int l = 0; l < 8; l++)
        control[c].lane_delay_fs[l] = 32'((l * 97000 + c * 53000) % FCLK_PERIOD_FS);
      control[c].skip_interval = SKIP_INTERVAL;
      control[c].skip_force = SKIP_FORCE;
      control[c].quiet = 1;
      inject[c] = '0;
      inject[c].slip_lane = -1;
    end
  endfunction

  // Resets as the interface gives them, each held past its minimum length with its clock running.
  // +skip_reset=fab or +skip_reset=ring leaves that reset pin high throughout, which must fail.
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    set_controls();
    controllers_start = 1;
    fab_rst_n = skip_reset == "fab";
    ring_rst_n = skip_reset == "ring";
    if (skip_reset != "")
      $display("reset %s skipped", skip_reset);

    fork
      begin
        repeat (FAB_RESET_CYCLES)
          @(posedge fclk);
        #0.1;
        fab_rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES)
          @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1;
      end
    join
    @(posedge fclk);
    checking = 1;
    $display("resets released at %0.3f ns, checking %0d cycles", $realtime, check_cycles);
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        traffic(port);
      join_none
    end

    wait (cycle == check_cycles);
    @(negedge fclk);
    checking = 0;
    #1.0;
    for (int c = 0; c < 4; c++)
      $display("channel %0d link %s", c,
               links_up_cycle[c] < 0 ? "not up" : $sformatf("up at cycle %0d", links_up_cycle[c]));
    $display("response beats by port: %0d %0d %0d %0d", beats[0], beats[1], beats[2], beats[3]);
    if (beats != '{default: BEATS_PER_PORT})
      $error("XCHECK FAIL: %0d response beats expected on every port", BEATS_PER_PORT);
    if (unknown_samples != 0) begin
      $display("%0d outputs unknown, among them %s", offenders.size(), join_names(offenders, 8));
      $error("XCHECK FAIL: %0d unknown output samples in %0d cycles", unknown_samples, check_cycles);
    end else if (beats == '{default: BEATS_PER_PORT}) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", check_cycles);
    end
    $finish;
  end

  function automatic string join_names(string names [$], int most);
    string result;
    result = names[0];
    for (int index = 1; index < names.size() && index < most; index++)
      result = {result, ", ", names[index]};
    return result;
  endfunction

endmodule
