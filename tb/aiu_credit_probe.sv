`timescale 1ns/1ps
// Credit loop of one channel, timed at the controller's pins, under a stream of single-sector reads.
// It adds its own stream to the bench, so only the credit loop runs bind it in.
module aiu_credit_probe
  import aiu_pkg::*;
  import aiu_tb_pkg::*;
();

  localparam int WARM_BEATS = 256;
  localparam int WINDOW_CYCLES = 1000;
  localparam int FLIT_DEPTH = 64;
  // Up to about 16 cycles' answers are on their way from the return pins to the ports at either end
  // of the window.
  localparam int ANSWER_SLACK = 32;

  // Settings, all from plusargs:
  //   +credit_ports=N      mask of the ports that stream to the channel, in decimal (15 by default)
  //   +credit_channel=N    the channel (0 by default)
  //   +credit_late=N       fclk cycles that its controller answers past its nominal latency
  //                        (+credit_late_all=N by default, see below)
  //   +credit_reads=N      reads queued in all, shared among the ports (2000 by default)
  bit enabled = 0;
  int ports_mask = 4'b1111;
  int channel_under_test = 0;
  int late = 0;
  int reads = 2000;
  int reads_per_port;

  // window
  bit window_open = 0;
  longint window_answers = 0;
  real controller_sum = 0.0;
  real controller_min = 1.0e9;
  real controller_max = 0.0;
  int controller_count = 0;
  real block_sum = 0.0;
  real block_min = 1.0e9;
  real block_max = 0.0;
  int block_count = 0;

  function automatic real cycles_of(longint fs);
    return real'(fs) / real'(aiu_tb.fclk_period_fs);
  endfunction

  function automatic void controller_sample(longint fs);
    real cycles;
    cycles = cycles_of(fs);
    controller_sum += cycles;
    controller_count++;
    if (cycles < controller_min)
      controller_min = cycles;
    if (cycles > controller_max)
      controller_max = cycles;
  endfunction

  function automatic void block_sample(longint fs);
    real cycles;
    cycles = cycles_of(fs);
    block_sum += cycles;
    block_count++;
    if (cycles < block_min)
      block_min = cycles;
    if (cycles > block_max)
      block_max = cycles;
  endfunction

  // link tags of the channel under test
  longint command_fs [64];
  longint answer_fs [64];
  int sectors_left [64];
  bit first_answer_due [64];
  bit reuse_due [64];

  initial
    for (int t = 0; t < 64; t++) begin
      sectors_left[t] = 0;
      first_answer_due[t] = 0;
      reuse_due[t] = 0;
    end

  // A flit is at a set of pins at the rising clock edge of the last lane that carries it.
  // Commands are taken with their tag and mask, answers with their tag.
  function automatic void take_command(logic [7:0][41:0] words, longint time_fs);
    logic [319:0] payload;
    logic [255:0] header_info;
    logic [255:0] data_info;
    code_status_e header_status;
    code_status_e data_status;
    logic [2:0] command;
    logic [5:0] tag;
    for (int l = 0; l < 8; l++) begin
      if (words[l][41:40] != ALIGN_EVEN && words[l][41:40] != ALIGN_ODD)
        return;
      payload[40*l +: 40] = words[l][39:0];
    end
    header_status = secded_decode({266'b0, payload[53:0]}, REQ_HEADER_BITS, header_info);
    if (header_status == CODE_UNCORRECTABLE)
      return;
    command = header_info[2:0];
    tag = header_info[9:4];
    if (command != CMD_READ && command != CMD_WRITE && command != CMD_WRITE_HEADER)
      return;
    if (reuse_due[tag] && window_open)
      block_sample(time_fs - answer_fs[tag]);
    reuse_due[tag] = 0;
    first_answer_due[tag] = 1;
    command_fs[tag] = time_fs;
    sectors_left[tag] = 1;
    if (command == CMD_READ) begin
      data_status = secded_decode({54'b0, payload[319:54]}, REQ_DATA_BITS, data_info);
      if (data_status != CODE_UNCORRECTABLE)
        sectors_left[tag] = $countones(data_info[3:0]);
    end
  endfunction

  function automatic void take_answer(logic [7:0][37:0] words, longint time_fs);
    logic [287:0] payload;
    logic [255:0] header_info;
    logic [1:0] kind;
    logic [5:0] tag;
    for (int l = 0; l < 8; l++) begin
      if (words[l][37:36] != ALIGN_EVEN && words[l][37:36] != ALIGN_ODD)
        return;
      payload[36*l +: 36] = words[l][35:0];
    end
    if (secded_decode({302'b0, payload[17:0]}, RET_HEADER_BITS, header_info) == CODE_UNCORRECTABLE)
      return;
    kind = header_info[1:0];
    tag = header_info[7:2];
    if (kind != KIND_READ && kind != KIND_WRITE_ACK)
      return;
    if (window_open)
      window_answers++;
    if (first_answer_due[tag] && window_open)
      controller_sample(time_fs - command_fs[tag]);
    first_answer_due[tag] = 0;
    if (sectors_left[tag] > 0)
      sectors_left[tag]--;
    if (sectors_left[tag] == 0) begin
      answer_fs[tag] = time_fs;
      reuse_due[tag] = 1;
    end
  endfunction

  // request lanes
  logic [7:0] tx_seen = '0;
  logic [41:0] tx_words [8][FLIT_DEPTH];
  longint tx_rises [8] = '{default: 0};
  longint tx_taken = 0;

  always @(aiu_tb.tx_clk) begin
    for (int l = 0; l < 8; l++)
      if (aiu_tb.tx_clk[channel_under_test][l] === 1'b1 && tx_seen[l] !== 1'b1) begin
        tx_words[l][tx_rises[l] % FLIT_DEPTH] = aiu_tb.tx_data[channel_under_test][l];
        tx_rises[l]++;
      end
    tx_seen = aiu_tb.tx_clk[channel_under_test];
    forever begin
      logic [7:0][41:0] words;
      bit complete;
      complete = 1;
      for (int l = 0; l < 8; l++)
        if (tx_rises[l] <= tx_taken)
          complete = 0;
      if (!complete)
        break;
      for (int l = 0; l < 8; l++)
        words[l] = tx_words[l][tx_taken % FLIT_DEPTH];
      if (enabled)
        take_command(words, now_ps() * 1000);
      tx_taken++;
    end
  end

  // return lanes
  // The controller model starts every lane with the same flit, so the k-th rising edge of each
  // lane's clock carries a word of flit k.
  logic [7:0] rx_seen = '0;
  logic [37:0] rx_words [8][FLIT_DEPTH];
  longint rx_rises [8] = '{default: 0};
  longint rx_taken = 0;

  always @(aiu_tb.rx_clk) begin
    for (int l = 0; l < 8; l++)
      if (aiu_tb.rx_clk[channel_under_test][l] === 1'b1 && rx_seen[l] !== 1'b1) begin
        rx_words[l][rx_rises[l] % FLIT_DEPTH] = aiu_tb.rx_data[channel_under_test][l];
        rx_rises[l]++;
      end
    rx_seen = aiu_tb.rx_clk[channel_under_test];
    forever begin
      logic [7:0][37:0] words;
      bit complete;
      complete = 1;
      for (int l = 0; l < 8; l++)
        if (rx_rises[l] <= rx_taken)
          complete = 0;
      if (!complete)
        break;
      for (int l = 0; l < 8; l++)
        words[l] = rx_words[l][rx_taken % FLIT_DEPTH];
      if (enabled)
        take_answer(words, now_ps() * 1000);
      rx_taken++;
    end
  end

  function automatic longint beats_of_ports();
    longint total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      if (ports_mask[p])
        total += aiu_tb.beat_count[p];
    return total;
  endfunction

  task automatic wait_links_up();
    bit all_up;
    do begin
      @(posedge aiu_tb.fclk);
      all_up = aiu_tb.fab_rst_n === 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (!aiu_tb.status[c].link_up)
          all_up = 0;
    end while (!all_up);
  endtask

  // +credit_late_all=N makes every controller N cycles late from link-up, with or without the stream.
  initial begin
    int late_all;
    if ($value$plusargs("credit_late_all=%d", late_all)) begin
      wait_links_up();
      for (int c = 0; c < CHANNELS; c++)
        aiu_tb.control[c].extra_latency = late_all;
      $display("credit probe: every controller %0d cycles late", late_all);
    end
  end

  // The stream is queued while the bench's startup waits its last cycles after link-up, so the
  // first drain of the port-pair run, which follows, waits for it to end.
  initial begin
    longint start_beats;
    longint window_beats;
    int waited;
    bit warm;
    real rate;
    int latency_before;

    if ($test$plusargs("credit_probe")) begin
      enabled = 1;
      void'($value$plusargs("credit_ports=%d", ports_mask));
      void'($value$plusargs("credit_channel=%d", channel_under_test));
      if (!$value$plusargs("credit_late=%d", late))
        void'($value$plusargs("credit_late_all=%d", late));
      void'($value$plusargs("credit_reads=%d", reads));
      if (4'(ports_mask) == 4'b0000) begin
        aiu_tb.fail("credit probe: +credit_ports names no port");
        ports_mask = 1;
      end
      reads_per_port = reads / $countones(4'(ports_mask));

      wait_links_up();
      latency_before = aiu_tb.control[channel_under_test].extra_latency;
      aiu_tb.control[channel_under_test].extra_latency = late;
      for (int p = 0; p < PORTS; p++)
        if (ports_mask[p]) begin
          int queued;
          aiu_tb.profile[p].gap_percent = 0;
          aiu_tb.profile[p].ready_percent = 100;
          queued = 0;
          for (int line = 0; queued < reads_per_port; line++)
            for (int s = 0; s < 4 && queued < reads_per_port; s++) begin
              logic [39:0] address;
              logic [39:0] key;
              address = aiu_tb.address_of(p, 1, 8192 + line, s);
              key = aiu_tb.reference.sector_key(address);
              if (key[39:38] == 2'(channel_under_test)) begin
                aiu_tb.send(p, 0, address, 4'b0001 << s);
                queued++;
              end
            end
        end
      $display("credit probe: %0d single-sector reads from each of ports %b to channel %0d, controller %0d cycles late",
               reads_per_port, 4'(ports_mask), channel_under_test, late);

      // warm-up, as in the bench's throughput windows
      start_beats = beats_of_ports();
      waited = 0;
      do begin
        @(posedge aiu_tb.fclk);
        waited++;
        warm = beats_of_ports() - start_beats >= WARM_BEATS;
      end while (!warm && waited < 4000);
      if (!warm)
        aiu_tb.fail($sformatf("credit probe: fewer than %0d beats taken", WARM_BEATS));

      window_beats = -beats_of_ports();
      window_open = 1;
      repeat (WINDOW_CYCLES)
        @(posedge aiu_tb.fclk);
      window_open = 0;
      window_beats += beats_of_ports();
      aiu_tb.control[channel_under_test].extra_latency = latency_before;
      for (int p = 0; p < PORTS; p++)
        if (ports_mask[p] && aiu_tb.send_queue[p].size() == 0)
          aiu_tb.fail($sformatf("credit probe: port %0d ran out of reads inside the window", p));

      rate = real'(window_beats) / real'(WINDOW_CYCLES);
      $display("credit probe: %0d beats at the response ports and %0d answers at the return pins in %0d cycles",
               window_beats, window_answers, WINDOW_CYCLES);

      // Other traffic in the window, or flits put together from the wrong words, would part the two.
      if (window_beats - window_answers > ANSWER_SLACK || window_answers - window_beats > ANSWER_SLACK)
        aiu_tb.fail($sformatf("credit probe: %0d beats at the ports against %0d answers at the pins", window_beats,
                              window_answers));
      if (controller_count == 0 || block_count == 0) begin
        aiu_tb.fail("credit probe: no link tag was timed");
      end else begin
        $display("credit probe: command at the request pins to its answer at the return pins %0.2f cycles (%0.2f to %0.2f, %0d tags)",
                 controller_sum / controller_count, controller_min, controller_max, controller_count);
        $display("credit probe: answer at the return pins to the next command with its tag %0.2f cycles (%0.2f to %0.2f, %0d tags)",
                 block_sum / block_count, block_min, block_max, block_count);
        $display("FIGURE credit_controller_cycles %0.2f", controller_sum / controller_count);
        $display("FIGURE credit_block_cycles %0.2f", block_sum / block_count);
        $display("FIGURE credit_loop_cycles %0.2f", controller_sum / controller_count + block_sum / block_count);
      end
      $display("FIGURE credit_rate %0.3f", rate);
    end
  end

endmodule

bind aiu_tb aiu_credit_probe u_credit_probe ();
