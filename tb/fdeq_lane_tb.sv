// Lane testbench

`timescale 1ns / 1ps

module fdeq_lane_tb;

  localparam int STREAM_DEPTH = 8192;
  localparam int BLOCK_DEPTH = 2048;
  localparam int EXPECT_DEPTH = 16384;
  localparam int CONFIG_DEPTH = 1024;
  localparam int N = 64;
  localparam int BEATS = (N - 16) / 2;
  localparam int BLOCK_PERIOD = N / 2;
  localparam int LATENCY_LIMIT = 184;
  localparam int SETTLE_CYCLES = 256;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int AXI_TIMEOUT = 1000;
  localparam int PRINT_LIMIT = 30;
  localparam int NEVER = 1 << 30;
  localparam int RESET_TRIALS = 11;
  localparam int ACCEPT_CYCLES = 4;
  localparam int COPY_CYCLE = 140;

  // Case file layout
  localparam int PAUSE = 15;
  localparam int PARAMETER_BASE = 16;
  localparam int MATRIX_BASE = 32;
  localparam int FIRST_BASE = 48;
  localparam int COEF_BASE = 64;
  localparam int WORDS_PER_SET = 128;
  localparam int OPEN = 16'hFFFF;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SWAP = 12'h008;
  localparam logic [11:0] MATRIX0 = 12'h010;
  localparam logic [11:0] MATRIX1 = 12'h014;
  localparam logic [11:0] MATRIX_COMMIT = 12'h018;
  localparam logic [11:0] FRAME_ERRORS = 12'h020;
  localparam logic [11:0] SAT_FORWARD = 12'h024;
  localparam logic [11:0] COEF = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4644_5131;
  localparam logic [31:0] MATRIX_MASK = 32'h1FFF_1FFF;
  localparam logic [31:0] IDENTITY_ROW0 = 32'h0000_0400;
  localparam logic [31:0] IDENTITY_ROW1 = 32'h0400_0000;
  localparam logic [31:0] CORE_RESET_BIT = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks, resets and ports
  real period_ns = 0.88889;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_block_start = 1'b0;
  logic [7:0] in_i0 = '0;
  logic [7:0] in_q0 = '0;
  logic [7:0] in_i1 = '0;
  logic [7:0] in_q1 = '0;
  wire out_valid;
  wire out_block_start;
  wire [9:0] out_i0;
  wire [9:0] out_q0;
  wire [9:0] out_i1;
  wire [9:0] out_q1;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  fdeq_lane dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_block_start(in_block_start),
    .in_i0(in_i0),
    .in_q0(in_q0),
    .in_i1(in_i1),
    .in_q1(in_q1),
    .out_valid(out_valid),
    .out_block_start(out_block_start),
    .out_i0(out_i0),
    .out_q0(out_q0),
    .out_i1(out_i1),
    .out_q1(out_q1),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  string test_name;
  logic [39:0] stream [0:STREAM_DEPTH-1];
  logic [95:0] block_table [0:BLOCK_DEPTH-1];
  logic [39:0] expect_beats [0:EXPECT_DEPTH-1];
  logic [31:0] config_words [0:CONFIG_DEPTH-1];
  int stream_lines;
  int block_count;
  int epoch_count;
  int loop_start;
  int loop_end;
  int loop_passes;
  int watchdog_cycles = WATCHDOG_CYCLES;

  // Run state
  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit core_reset_edge = 1'b0;
  bit [1:0] core_reset_delay = 2'b00;
  bit core_in_reset_at_cfg_edge = 1'b0;
  bit cfg_reset_at_cfg_edge = 1'b1;
  int last_core_reset_cycle = -NEVER;
  int slverr_count = 0;

  // Stream player state
  int block_cycle [0:BLOCK_DEPTH-1];
  int blocks_played = 0;
  bit marker_seen [0:PAUSE];
  bit stream_paused = 1'b0;
  bit stream_resume = 1'b0;
  bit stream_done = 1'b0;

  // Scoreboard state
  int next_block = 0;
  int blocks_checked = 0;
  int blocks_dropped = 0;
  int current_epoch = 0;
  int change_accept [0:15];
  int change_response [0:15];
  logic [11:0] change_address [0:15];
  bit collecting = 1'b0;
  bit unexpected = 1'b0;
  int beat_count = 0;
  int output_start = 0;
  logic [39:0] received [0:BEATS-1];
  int latency = -1;
  int first_block_output = -1;
  int last_block_output = -1;
  int output_samples = 0;
  int event_totals [0:3];
  int frame_error_offset = 0;
  bit counters_cleared = 1'b0;

  // AXI requests and results
  bit write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_epoch;
  bit read_request = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  int read_accept_cycle;
  logic [1:0] write_response;
  int write_accept_cycle;
  int write_response_cycle;

  // Generate clk_core and clk_cfg with rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Count cycles and note resets at each edge
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    // Delay the reset by the lane's two reset register stages
    core_reset_delay <= {core_reset_delay[0], !rst_core_n};
    core_reset_edge <= core_reset_delay[1];
    if (!rst_core_n) begin
      last_core_reset_cycle <= cycle + 3;
    end
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Note whether the core, two cycles behind rst_core_n, is in reset at each clk_cfg edge
  always @(posedge clk_cfg) begin
    core_in_reset_at_cfg_edge <= core_reset_delay[1];
    cfg_reset_at_cfg_edge <= !rst_cfg_n;
  end

  function automatic void report_error(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string show_beat(input logic [39:0] beat);
    return $sformatf("(%0d %0d) (%0d %0d)", $signed(beat[39:30]), $signed(beat[29:20]),
                     $signed(beat[19:10]), $signed(beat[9:0]));
  endfunction

  function automatic int start_line(input int block);
    return int'(block_table[block * epoch_count][79:64]);
  endfunction

  function automatic int block_events(input int block, input int epoch, input int unit);
    return int'(block_table[block * epoch_count + epoch][63 - 16 * unit -: 16]);
  endfunction

  function automatic logic [39:0] expected_beat(input int block, input int epoch, input int beat);
    int beat_set = int'(block_table[block * epoch_count][95:80]);
    return expect_beats[(beat_set * epoch_count + epoch) * BEATS + beat];
  endfunction

  function automatic logic [31:0] parameter_word(input int index);
    return config_words[PARAMETER_BASE + index];
  endfunction

  function automatic logic [31:0] matrix_word(input int set, input int index);
    return config_words[MATRIX_BASE + 2 * set + index];
  endfunction

  function automatic logic [31:0] coef_word(input int set, input int index);
    return config_words[COEF_BASE + WORDS_PER_SET * set + index];
  endfunction

  function automatic int first_block(input int epoch);
    return int'(config_words[FIRST_BASE + epoch][15:0]);
  endfunction

  function automatic bit needs_core(input logic [11:0] address);
    return address == SWAP || address == MATRIX0 || address == MATRIX1 || address == MATRIX_COMMIT
        || (address >= FRAME_ERRORS && address <= 12'h030 && address[1:0] == 2'b00)
        || (address >= COEF && address < COEF + 12'h200 && address[1:0] == 2'b00);
  endfunction

  // Compare the beats received so far with one configuration
  function automatic bit beats_match(input int block, input int epoch, input int count);
    for (int beat = 0; beat < count; beat++) begin
      if (received[beat] !== expected_beat(block, epoch, beat)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_mismatch(input int block, input int epoch, input int count);
    for (int beat = 0; beat < count; beat++) begin
      if (received[beat] !== expected_beat(block, epoch, beat)) begin
        report_error($sformatf("block %0d (stream line %0d) beat %0d: got %s, expected %s (configuration %0d)",
                               block, start_line(block), beat, show_beat(received[beat]),
                               show_beat(expected_beat(block, epoch, beat)), epoch));
        return;
      end
    end
  endfunction

  // Decide which configurations a block may use
  // The case gives the first block of a configuration where the model knows when the commit acts. A commit
  // that only the bench timed reaches exactly the blocks that start after cycle A - 140, where A is the
  // cycle that its acceptance edge starts, and a page swap may reach a block within a window.
  function automatic bit may_advance(input int block);
    int epoch = current_epoch + 1;
    if (epoch >= epoch_count) return 1'b0;
    if (first_block(epoch) != OPEN) return block >= first_block(epoch);
    if (change_accept[epoch] == NEVER) return 1'b0;
    if (change_address[epoch] == MATRIX_COMMIT) return block_cycle[block] > change_accept[epoch] - COPY_CYCLE;
    return output_start >= change_accept[epoch];
  endfunction

  function automatic bit must_advance(input int block);
    int epoch = current_epoch + 1;
    if (epoch >= epoch_count) return 1'b0;
    if (first_block(epoch) != OPEN || change_address[epoch] == MATRIX_COMMIT) return may_advance(block);
    return change_response[epoch] != NEVER
        && (block_cycle[block] > change_response[epoch]
            || output_start >= change_response[epoch] + SETTLE_CYCLES);
  endfunction

  // Pass over a configuration that no block uses, because the one after it starts at this block
  function automatic void skip_unused(input int block);
    while (current_epoch + 2 < epoch_count && first_block(current_epoch + 2) != OPEN
           && block >= first_block(current_epoch + 2)) begin
      current_epoch++;
    end
  endfunction

  // Accept a complete block under the old or the new configuration
  function automatic void finish_block();
    int epoch = -1;
    bit required;
    skip_unused(next_block);
    required = must_advance(next_block);
    if (!required && beats_match(next_block, current_epoch, BEATS)) begin
      epoch = current_epoch;
    end else if (may_advance(next_block) && beats_match(next_block, current_epoch + 1, BEATS)) begin
      epoch = current_epoch + 1;
    end else begin
      report_mismatch(next_block, required ? current_epoch + 1 : current_epoch, BEATS);
    end
    if (epoch > current_epoch) begin
      $display("block %0d (stream line %0d, start cycle %0d) leaves at cycle %0d under configuration %0d, accepted at cycle %0d",
               next_block, start_line(next_block), block_cycle[next_block], output_start, epoch, change_accept[epoch]);
    end
    if (epoch >= 0) begin
      current_epoch = epoch;
      for (int unit = 0; unit < 4; unit++) begin
        event_totals[unit] = event_totals[unit] + block_events(next_block, epoch, unit);
      end
    end
    blocks_checked++;
    next_block++;
    collecting = 1'b0;
  endfunction

  // Drop the blocks that a core reset flushed, checking the beats that left before it
  function automatic void flush_blocks();
    if (collecting && !unexpected) begin
      skip_unused(next_block);
      if (!beats_match(next_block, current_epoch, beat_count)
          && !(may_advance(next_block) && beats_match(next_block, current_epoch + 1, beat_count))) begin
        report_mismatch(next_block, current_epoch, beat_count);
      end
      next_block++;
      blocks_dropped++;
    end
    collecting = 1'b0;

    // Keep a block that starts in the first cycle after the reset, since rst_core_n was low in cycle - 3
    while (next_block < blocks_played && block_cycle[next_block] < cycle - 3) begin
      next_block++;
      blocks_dropped++;
    end
  endfunction

  function automatic void start_block();
    int measured;
    if (next_block >= blocks_played) begin
      report_error("output block with no block sent for it");
      collecting = 1'b1;
      unexpected = 1'b1;
      beat_count = 0;
      return;
    end
    measured = cycle - block_cycle[next_block];
    if (latency < 0) begin
      latency = measured;
    end else if (measured != latency) begin
      report_error($sformatf("block %0d latency %0d cycles, earlier blocks %0d", next_block, measured, latency));
    end
    if (measured > LATENCY_LIMIT) begin
      report_error($sformatf("block %0d latency %0d cycles exceeds %0d", next_block, measured, LATENCY_LIMIT));
    end
    collecting = 1'b1;
    unexpected = 1'b0;
    beat_count = 0;
    output_start = cycle;
  endfunction

  // Check the output port once a cycle
  function automatic void check_output();
    logic [39:0] beat = {out_i0, out_q0, out_i1, out_q1};
    if (core_reset_edge) begin
      flush_blocks();
    end
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0) begin
        report_error("out_valid is unknown");
      end
      if (beat !== '0) begin
        report_error($sformatf("output data %h while out_valid is low", beat));
      end
      if (out_block_start !== 1'b0) begin
        report_error("out_block_start while out_valid is low");
      end
      if (collecting && !unexpected) begin
        report_error($sformatf("block %0d ended after %0d beats", next_block, beat_count));
        next_block++;
      end
      collecting = 1'b0;
      return;
    end
    if (out_block_start === 1'b1) begin
      if (collecting) begin
        report_error($sformatf("out_block_start on beat %0d", beat_count));
        if (!unexpected) begin
          next_block++;
        end
      end
      start_block();
      if (first_block_output < 0) begin
        first_block_output = cycle;
      end
      last_block_output = cycle;
    end else if (out_block_start !== 1'b0) begin
      report_error("out_block_start is unknown");
    end else if (!collecting) begin
      report_error("valid output beat outside a block");
      return;
    end
    output_samples += 2;
    if (beat_count < BEATS) begin
      received[beat_count] = beat;
    end
    beat_count++;
    if (beat_count == BEATS && !unexpected) begin
      finish_block();
    end else if (beat_count > BEATS) begin
      report_error("block longer than 24 beats");
      collecting = 1'b0;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check_output();
    end
  end

  // Check the AXI outputs once a cycle and the handshakes before each clk_cfg edge
  always @(negedge clk_core) begin
    if (checking) begin
      if (s_axi_rvalid !== 1'b1 && (s_axi_rdata !== '0 || s_axi_rresp !== '0)) begin
        report_error("rdata or rresp not zero while rvalid is low");
      end
      if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== '0) begin
        report_error("bresp not zero while bvalid is low");
      end
      if (clk_cfg === 1'b0) begin
        if (s_axi_awready !== s_axi_wready) begin
          report_error("awready and wready differ");
        end
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) begin
          report_error("awready without awvalid and wvalid");
        end
        if (s_axi_arready === 1'b1 && s_axi_rvalid === 1'b1) begin
          report_error("arready while a read response is pending");
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1 && needs_core(s_axi_awaddr) && core_in_reset_at_cfg_edge) begin
          report_error($sformatf("write to %h made ready at a clk_cfg edge at which the core was in reset", s_axi_awaddr));
        end
        if (cfg_reset_at_cfg_edge && !rst_cfg_n && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
          report_error("AXI ready or valid high during the clk_cfg reset");
        end
      end
    end
  end

  // Move to the clk_core falling edge after (drive) or before (sample) a clk_cfg rising edge
  task automatic to_drive_point();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic to_sample_point();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
  endtask

  task automatic stop_run(input string message);
    report_error(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Serve the write channel; epoch numbers a write that starts a new configuration
  // The channels are served by their own processes, so that each request is only a few lines.
  initial forever begin
    int waited;
    wait (write_request);
    waited = 0;
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    to_sample_point();
    while (s_axi_awready !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) stop_run($sformatf("write to %h never accepted", write_address));
      to_sample_point();
    end
    write_accept_cycle = cycle + 1;
    if (write_epoch > 0 && change_accept[write_epoch] == NEVER) begin
      change_accept[write_epoch] = write_accept_cycle;
      change_address[write_epoch] = write_address;
    end
    to_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    to_sample_point();
    while (s_axi_bvalid !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) stop_run($sformatf("write to %h got no response", write_address));
      to_sample_point();
    end
    write_response = s_axi_bresp;
    write_response_cycle = cycle + 1;
    to_drive_point();
    s_axi_bready = 1'b0;
    write_request = 1'b0;
  end

  // Serve the read channel
  initial forever begin
    int waited;
    wait (read_request);
    waited = 0;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    to_sample_point();
    while (s_axi_arready !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) stop_run($sformatf("read of %h never accepted", read_address));
      to_sample_point();
    end
    read_accept_cycle = cycle + 1;
    to_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    to_sample_point();
    if (s_axi_rvalid !== 1'b1) begin
      report_error($sformatf("read data of %h did not follow arready by one clk_cfg cycle", read_address));
    end
    while (s_axi_rvalid !== 1'b1) begin
      if (++waited > AXI_TIMEOUT) stop_run($sformatf("read of %h got no data", read_address));
      to_sample_point();
    end
    read_data = s_axi_rdata;
    read_response = s_axi_rresp;
    to_drive_point();
    s_axi_rready = 1'b0;
    read_request = 1'b0;
  end

  // Request a write or a read at a drive point; both return at a drive point
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int epoch,
                           input logic [3:0] strobe);
    write_address = address;
    write_data = data;
    write_epoch = epoch;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic axi_read(input logic [11:0] address);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  // Write like firmware: repeat a write that a core reset ended with SLVERR
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int epoch);
    forever begin
      axi_write(address, data, epoch, 4'hF);
      if (write_response == OKAY) begin
        if (epoch > 0) begin
          change_response[epoch] = write_response_cycle;
        end
        break;
      end
      if (write_response != SLVERR || last_core_reset_cycle < write_accept_cycle - 4) begin
        report_error($sformatf("write to %h: response %0d", address, write_response));
        break;
      end

      // Forget the acceptance of a write that did not act
      if (epoch > 0) begin
        change_accept[epoch] = NEVER;
      end
      slverr_count++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    axi_read(address);
    if (read_response !== OKAY) begin
      report_error($sformatf("read of %h: response %0d", address, read_response));
    end
    if ((read_data & mask) !== (expected & mask)) begin
      report_error($sformatf("read of %h: got %h, expected %h (mask %h)", address, read_data, expected, mask));
    end
  endtask

  task automatic expect_slverr(input logic [11:0] address);
    axi_read(address);
    if (read_response !== SLVERR || read_data !== '0) begin
      report_error($sformatf("read of unmapped %h: response %0d, data %h", address, read_response, read_data));
    end
    axi_write(address, 32'hFFFF_FFFF, 0, 4'hF);
    if (write_response !== SLVERR) begin
      report_error($sformatf("write to unmapped %h: response %0d", address, write_response));
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask);
    for (int attempt = 0; attempt < 50; attempt++) begin
      axi_read(STATUS);
      if ((read_data & mask) == (expected & mask)) return;
    end
    report_error($sformatf("STATUS stays %h, expected %h (mask %h)", read_data, expected, mask));
  endtask

  task automatic clear_core_reset_flag();
    wait_status(CORE_RESET_BIT, CORE_RESET_BIT);
    write_register(STATUS, CORE_RESET_BIT, 0);
    read_expect(STATUS, 32'h0, CORE_RESET_BIT);
  endtask

  // Configure the lane
  task automatic load_page(input int set);
    for (int index = 0; index < WORDS_PER_SET; index++) begin
      write_register(COEF + 12'(4 * index), coef_word(set, index), 0);
    end
  endtask

  task automatic swap_page(input int page, input int epoch);
    write_register(SWAP, 32'(page), epoch);
    wait_status(32'(page), 32'h3);
  endtask

  task automatic stage_matrix(input int set);
    write_register(MATRIX0, matrix_word(set, 0), 0);
    write_register(MATRIX1, matrix_word(set, 1), 0);
  endtask

  // Stage both rows and commit them; only the commit changes the configuration
  task automatic write_matrix(input int set, input int epoch);
    stage_matrix(set);
    write_register(MATRIX_COMMIT, 32'h0, epoch);
  endtask

  task automatic coef_bin_write(input int set, input int bin);
    write_register(COEF + 12'(8 * bin), coef_word(set, 2 * bin), 0);
  endtask

  // Reset both domains, check the cleared state, put set 0 in page 1 (active), set 1 in page 0 and commit matrix set 0
  task automatic setup_lane();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) to_drive_point();
    checking = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    to_drive_point();
    read_expect(ID, ID_VALUE, '1);
    read_expect(STATUS, 32'h0, 32'hFFFF_FFF7);
    read_expect(MATRIX0, IDENTITY_ROW0, '1);
    read_expect(MATRIX1, IDENTITY_ROW1, '1);
    read_expect(MATRIX_COMMIT, 32'h0, '1);
    for (int unit = 0; unit < 5; unit++) begin
      read_expect(FRAME_ERRORS + 12'(4 * unit), 32'h0, '1);
    end
    clear_core_reset_flag();
    load_page(0);
    swap_page(1, 0);
    load_page(1);

    // Leave an identity set to the reset value, so that the first blocks check the committed reset value
    if (matrix_word(0, 0) != IDENTITY_ROW0 || matrix_word(0, 1) != IDENTITY_ROW1) begin
      write_matrix(0, 0);
    end
  endtask

  // Play the stream, one line a cycle, with even lines at clk_cfg rising edges
  task automatic play_stream();
    logic [39:0] line;
    int index = 0;
    int passes = 1;
    to_drive_point();
    while (index < stream_lines) begin
      line = stream[index];
      rst_core_n = !line[35];
      in_valid = line[34];
      in_block_start = line[33];
      {in_i0, in_q0, in_i1, in_q1} = line[31:0];
      if (blocks_played < block_count && start_line(blocks_played) == index) begin
        block_cycle[blocks_played] = cycle;
        blocks_played++;
      end
      if (line[39:36] == PAUSE) begin
        stream_paused = 1'b1;
        wait (stream_resume);
        stream_resume = 1'b0;
        stream_paused = 1'b0;
        to_drive_point();
      end else begin
        marker_seen[line[39:36]] = 1'b1;
        @(negedge clk_core);
      end

      // Go back to the loop's first line until its passes are played
      index++;
      if (index == loop_end && passes < loop_passes) begin
        index = loop_start;
        passes++;
      end
    end
    {rst_core_n, in_valid, in_block_start, in_i0, in_q0, in_i1, in_q1} = {1'b1, 34'd0};
    stream_done = 1'b1;
  endtask

  task automatic wait_marker(input int marker);
    wait (marker_seen[marker]);
  endtask

  task automatic wait_pause();
    wait (stream_paused);
  endtask

  task automatic resume_stream();
    stream_resume = 1'b1;
    wait (!stream_paused);
  endtask

  // Wait until every block sent so far has left the lane
  task automatic drain();
    int waited = 0;
    while (next_block < blocks_played || collecting) begin
      @(negedge clk_core);
      if (++waited > 2000) begin
        stop_run($sformatf("block %0d (stream line %0d) never left the lane", next_block, start_line(next_block)));
      end
    end
    repeat (16) @(negedge clk_core);
    to_drive_point();
  endtask

  task automatic check_counters();
    logic [31:0] expected;
    read_expect(FRAME_ERRORS, config_words[3] - frame_error_offset, '1);
    for (int unit = 0; unit < 4; unit++) begin
      expected = event_totals[unit] + (counters_cleared ? 0 : config_words[4 + unit]);
      read_expect(SAT_FORWARD + 12'(4 * unit), expected > 32'hFFFF ? 32'hFFFF : expected, '1);
    end
  endtask

  // Clear every counter with a write; frame_errors is the count of the stream so far
  task automatic clear_counters(input int frame_errors);
    for (int unit = 0; unit < 5; unit++) begin
      write_register(FRAME_ERRORS + 12'(4 * unit), 32'h1234_5678, 0);
      read_expect(FRAME_ERRORS + 12'(4 * unit), 32'h0, '1);
    end
    frame_error_offset = frame_errors;
    counters_cleared = 1'b1;
    for (int unit = 0; unit < 4; unit++) begin
      event_totals[unit] = 0;
    end
  endtask

  // Measure the output rate over whole block periods, up to one period after the last block start
  // The error is printed past the print limit, because it sums up the whole run.
  function automatic void check_throughput();
    int span;
    if (first_block_output < 0) begin
      report_error("no output block to measure the throughput on");
      return;
    end
    span = last_block_output + BLOCK_PERIOD - first_block_output;
    $display("FIGURE samples_per_cycle %0.4f", real'(output_samples) / real'(span));

    // Compare with 2(N-16)/N samples per cycle in integers
    if (output_samples * N < 2 * (N - 16) * span) begin
      errors++;
      $display("ERROR at cycle %0d: %0d samples in %0d cycles from cycle %0d, fewer than %0.1f samples per cycle",
               cycle, output_samples, span, first_block_output, real'(2 * (N - 16)) / real'(N));
    end
  endfunction

  // Drain, compare the counters, print the figures and the verdict
  task automatic finish_run();
    wait (stream_done);
    drain();
    check_counters();
    for (int epoch = 1; epoch < epoch_count; epoch++) begin
      if (change_response[epoch] == NEVER) begin
        report_error($sformatf("configuration %0d of the case was never written", epoch));
      end
    end
    if (blocks_checked == 0 && block_count > 0) begin
      report_error("no block was checked");
    end
    $display("run %s: %0d blocks checked, %0d dropped by core resets, %0d writes repeated after SLVERR, %0d cycles",
             test_name, blocks_checked, blocks_dropped, slverr_count, cycle);
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (test_name == "workload") begin
      check_throughput();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Pulse the clk_cfg reset for some clk_cfg cycles, ending at a drive point
  task automatic cfg_reset_pulse(input int cycles);
    rst_cfg_n = 1'b0;
    repeat (cycles) to_drive_point();
    rst_cfg_n = 1'b1;
  endtask

  // Runs

  task automatic run_workload();
    fork
      play_stream();
    join_none
  endtask

  task automatic run_pairing();
    fork
      play_stream();
    join_none

    // Swap with the stream stopped
    wait_pause();
    drain();
    swap_page(0, 1);
    resume_stream();

    // Load the third set and swap again
    wait_pause();
    drain();
    load_page(2);
    swap_page(1, 2);
    resume_stream();
  endtask

  task automatic run_load_reset();
    fork
      play_stream();
    join_none

    // Load the shadow page while a core reset hits the stream
    wait_marker(1);
    fork
      load_page(2);
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        repeat (40) @(negedge clk_core);
        to_drive_point();
        wait_status(32'hD, 32'hF);
        read_expect(MATRIX0, matrix_word(0, 0), MATRIX_MASK);
        read_expect(MATRIX1, matrix_word(0, 1), MATRIX_MASK);
      end
    join
    clear_core_reset_flag();

    // Commit the loaded page with the stream stopped
    wait_pause();
    drain();
    swap_page(0, 1);
    resume_stream();
  endtask

  task automatic run_swap();

    // Swap before the first block and write a coefficient at once
    write_register(SWAP, 32'h0, 0);
    coef_bin_write(2, parameter_word(0));
    read_expect(STATUS, 32'h0, 32'h3);
    fork
      play_stream();
    join_none

    // Swap during idle frames
    wait_marker(1);
    write_register(SWAP, 32'h1, 1);
    coef_bin_write(2, parameter_word(1));

    // Swap on a block's last beat; the coefficient write must wait for the swap
    wait_marker(2);
    write_register(SWAP, 32'h0, 2);
    fork
      coef_bin_write(2, parameter_word(2));
      axi_read(STATUS);
    join
    if (read_data[1] && write_accept_cycle <= read_accept_cycle) begin
      report_error("coefficient write accepted while the swap was pending");
    end

    // Swap with the stream stopped
    wait_pause();
    drain();
    swap_page(1, 3);
    resume_stream();
  endtask

  task automatic run_core_reset();
    fork
      play_stream();
    join_none

    // Access the lane in the first clk_cfg cycle after the core reset, and commit the staged row after it
    wait_marker(1);
    fork
      axi_read(ID);
      begin
        write_register(MATRIX0, matrix_word(1, 0), 0);
        write_register(MATRIX_COMMIT, 32'h0, 1);
      end
    join
    if (read_data !== ID_VALUE || read_response !== OKAY) begin
      report_error($sformatf("ID read after the core reset: %h, response %0d", read_data, read_response));
    end

    // Check that the cut beats left the framing errors and the configuration alone
    repeat (60) @(negedge clk_core);
    to_drive_point();
    read_expect(FRAME_ERRORS, parameter_word(0), '1);
    read_expect(MATRIX0, matrix_word(1, 0), MATRIX_MASK);
    read_expect(MATRIX1, matrix_word(0, 1), MATRIX_MASK);
    wait_status(32'hD, 32'hF);
    clear_core_reset_flag();
  endtask

  // Pulse rst_core_n for one clk_core cycle some cycles after a write is presented, before or after its acceptance
  // The core is in reset at the edge that starts cycle presented + delay + 3, and the edge numbers count
  // from the acceptance edge. The core acts at edge 1, so a reset at edge -1, 0 or 1 must end in SLVERR and
  // any other in OKAY.
  task automatic reset_trial(input logic [11:0] address, input logic [31:0] data, input int delay,
                             input int epoch);
    int presented = cycle;
    int reset_edge;
    logic [1:0] expected;
    fork
      axi_write(address, data, epoch, 4'hF);
      begin
        repeat (delay) @(negedge clk_core);
        rst_core_n = 1'b0;
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    to_drive_point();
    reset_edge = presented + delay + 3 - write_accept_cycle;
    expected = (reset_edge >= -1 && reset_edge <= 1) ? SLVERR : OKAY;
    $display("write to %h accepted %0d cycles after it was presented, core in reset at edge %0d of the acceptance: %s",
             address, write_accept_cycle - presented, reset_edge,
             write_response == OKAY ? "OKAY" : write_response == SLVERR ? "SLVERR" : "other");
    if (write_response !== expected) begin
      report_error($sformatf("write to %h with the core in reset at edge %0d of its acceptance: response %0d, expected %0d",
                             address, reset_edge, write_response, expected));
    end

    // Record the write's configuration only if it acted
    if (epoch > 0 && write_response == OKAY) begin
      change_response[epoch] = write_response_cycle;
    end else if (epoch > 0) begin
      change_accept[epoch] = NEVER;
    end
  endtask

  task automatic run_reset_pulse();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] page;
    bit acted;
    fork
      play_stream();
    join_none
    wait_pause();
    drain();
    resume_stream();
    wait_pause();
    to_drive_point();
    clear_core_reset_flag();

    // Coefficient writes into shadow page 0, repeated after SLVERR
    for (int delay = 0; delay < RESET_TRIALS; delay++) begin
      reset_trial(COEF + 12'(8 * parameter_word(delay)), coef_word(2, 2 * parameter_word(delay)), delay, 0);
      if (write_response == SLVERR) begin
        coef_bin_write(2, parameter_word(delay));
      end
      clear_core_reset_flag();
    end

    // Staging writes of MATRIX0; a write that ends in SLVERR has not acted, and a different value must then stay
    previous = matrix_word(0, 0);
    for (int delay = 0; delay < RESET_TRIALS; delay++) begin
      value = {3'd0, 13'(1024 - 3 * delay), 3'd0, 13'(100 * delay + 7)};
      reset_trial(MATRIX0, value, delay, 0);
      if (write_response == OKAY) begin
        read_expect(MATRIX0, value, MATRIX_MASK);
      end else begin
        read_expect(MATRIX0, previous, MATRIX_MASK);
        value = value ^ 32'h0001_0001;
        write_register(MATRIX0, value, 0);
      end
      previous = value;
      repeat (16) to_drive_point();
      read_expect(MATRIX0, value, MATRIX_MASK);
      clear_core_reset_flag();
    end

    // Commits of the two trial sets in turn, with one block after each to show whether it acted
    // A commit that ended in SLVERR must leave the old matrix on that block, and is repeated after it.
    for (int delay = 0; delay < RESET_TRIALS; delay++) begin
      stage_matrix(2 + delay % 2);
      reset_trial(MATRIX_COMMIT, 32'h0, delay, delay + 1);
      acted = write_response == OKAY;
      clear_core_reset_flag();
      resume_stream();
      wait_pause();
      drain();
      if (!acted) begin
        write_register(MATRIX_COMMIT, 32'h0, delay + 1);
      end
      clear_core_reset_flag();
    end

    // Page swaps; SLVERR must leave active_page, swap_pending and swap_target, and OKAY must change the page
    for (int delay = 0; delay < RESET_TRIALS; delay++) begin
      axi_read(STATUS);
      page = read_data & 32'h1;
      if ((read_data & 32'h7) !== (page | (page << 2))) begin
        report_error($sformatf("STATUS %h before the swap trial", read_data));
      end
      reset_trial(SWAP, page ^ 32'h1, delay, 0);
      if (write_response == OKAY) begin
        page = page ^ 32'h1;
      end else begin
        read_expect(STATUS, page | (page << 2), 32'h7);
        write_register(SWAP, page, 0);
      end
      repeat (16) to_drive_point();
      read_expect(STATUS, page | (page << 2), 32'h7);
      clear_core_reset_flag();
    end

    // Set the final configuration and check it on the stream
    write_matrix(1, 0);
    swap_page(0, RESET_TRIALS + 1);
    resume_stream();
  endtask

  task automatic run_cfg_reset();
    fork
      play_stream();
    join_none

    // Reset the clk_cfg domain, access it in the first cycle after and commit the staged row
    wait_marker(1);
    cfg_reset_pulse(3);
    fork
      axi_read(MATRIX0);
      begin
        write_register(MATRIX1, matrix_word(1, 1), 0);
        write_register(MATRIX_COMMIT, 32'h0, 1);
      end
    join
    if ((read_data & MATRIX_MASK) !== matrix_word(0, 0) || read_response !== OKAY) begin
      report_error($sformatf("MATRIX0 read after the clk_cfg reset: %h, response %0d", read_data, read_response));
    end
    read_expect(STATUS, 32'h5, 32'hF);

    // Reset it again and write a coefficient in the first cycle after
    wait_marker(2);
    cfg_reset_pulse(2);
    fork
      axi_read(ID);
      coef_bin_write(2, parameter_word(0));
    join
    if (read_data !== ID_VALUE || read_response !== OKAY) begin
      report_error($sformatf("ID read after the clk_cfg reset: %h, response %0d", read_data, read_response));
    end
  endtask

  task automatic run_axi_order();
    logic [31:0] old_value;
    fork
      play_stream();
    join_none
    wait_pause();
    drain();

    // Compare the counters, then read and clear FRAME_ERRORS in the same cycle
    check_counters();
    fork
      axi_read(FRAME_ERRORS);
      axi_write(FRAME_ERRORS, 32'h0, 0, 4'hF);
    join
    if (read_accept_cycle == write_accept_cycle && read_data !== parameter_word(1)) begin
      report_error($sformatf("FRAME_ERRORS read with its clearing write: %h", read_data));
    end
    clear_counters(parameter_word(1));

    // Commit the new matrix first, so that the staging writes below must leave the output alone
    write_matrix(1, 0);

    // Read the identification, write-only and unmapped addresses
    read_expect(ID, ID_VALUE, '1);
    read_expect(SWAP, 32'h0, '1);
    read_expect(MATRIX_COMMIT, 32'h0, '1);
    read_expect(COEF, 32'h0, '1);
    read_expect(COEF + 12'h1FC, 32'h0, '1);
    expect_slverr(12'h00C);
    expect_slverr(12'h034);
    expect_slverr(12'h7FC);
    expect_slverr(COEF + 12'h200);
    expect_slverr(12'hFFC);

    // Read and write MATRIX0 in the same cycle
    old_value = matrix_word(1, 0);
    fork
      axi_read(MATRIX0);
      axi_write(MATRIX0, 32'h0ABC_0123, 0, 4'hF);
    join
    if (write_response !== OKAY) begin
      report_error($sformatf("MATRIX0 write: response %0d", write_response));
    end
    if (read_accept_cycle == write_accept_cycle && (read_data & MATRIX_MASK) !== old_value) begin
      report_error($sformatf("MATRIX0 read with a write in the same cycle: %h, expected %h", read_data, old_value));
    end
    if ((read_data & MATRIX_MASK) !== old_value && (read_data & MATRIX_MASK) !== 32'h0ABC_0123) begin
      report_error($sformatf("MATRIX0 read beside a write: %h", read_data));
    end
    read_expect(MATRIX0, 32'h0ABC_0123, '1);
    write_register(MATRIX0, 32'hFFFF_FFFF, 0);
    read_expect(MATRIX0, MATRIX_MASK, '1);

    // Write MATRIX1 back to back; a partial write must fail and change nothing
    write_register(MATRIX1, 32'h0123_0456, 0);
    write_register(MATRIX1, 32'h0321_0654, 0);
    read_expect(MATRIX1, 32'h0321_0654, '1);
    axi_write(MATRIX1, 32'h0000_0000, 0, 4'h7);
    if (write_response !== SLVERR) begin
      report_error($sformatf("MATRIX1 write with wstrb 7: response %0d", write_response));
    end
    read_expect(MATRIX1, 32'h0321_0654, '1);

    // Commit with a partial strobe, which must fail and leave the committed matrix
    axi_write(MATRIX_COMMIT, 32'h0, 0, 4'h7);
    if (write_response !== SLVERR) begin
      report_error($sformatf("MATRIX_COMMIT write with wstrb 7: response %0d", write_response));
    end

    // Swap to the active page, which changes nothing
    write_register(SWAP, 32'h1, 0);
    read_expect(STATUS, 32'h5, 32'hF);

    // Set STATUS.core_reset with a core reset, then clear it with a read in the same cycle
    rst_core_n = 1'b0;
    to_drive_point();
    rst_core_n = 1'b1;
    wait_status(32'hD, 32'hF);
    write_register(STATUS, 32'h7, 0);
    read_expect(STATUS, 32'hD, 32'hF);
    fork
      axi_read(STATUS);
      axi_write(STATUS, CORE_RESET_BIT, 0, 4'hF);
    join
    if (read_accept_cycle == write_accept_cycle && (read_data & 32'hF) !== 32'hD) begin
      report_error($sformatf("STATUS read with its W1C write: %h", read_data));
    end
    read_expect(STATUS, 32'h5, 32'hF);

    // Write one coefficient twice; the second value must land
    coef_bin_write(2, parameter_word(0));
    coef_bin_write(3, parameter_word(0));
    swap_page(0, 1);
    resume_stream();
  endtask

  task automatic run_saturation();
    fork
      play_stream();
    join_none
    wait (stream_done);
    drain();
    check_counters();
    clear_counters(config_words[3]);
  endtask

  task automatic run_framing();
    fork
      play_stream();
    join_none
    wait_marker(1);
    read_expect(FRAME_ERRORS, parameter_word(0), '1);
  endtask

  task automatic run_matrix();
    int presented;
    fork
      play_stream();
    join_none

    // Stage MATRIX0 while blocks flow; reads show it, and the output keeps the committed matrix
    wait_marker(1);
    write_register(MATRIX0, matrix_word(1, 0), 0);
    read_expect(MATRIX0, matrix_word(1, 0), '1);
    read_expect(MATRIX1, matrix_word(0, 1), '1);

    // Stage MATRIX1
    wait_marker(2);
    write_register(MATRIX1, matrix_word(1, 1), 0);
    read_expect(MATRIX0, matrix_word(1, 0), '1);
    read_expect(MATRIX1, matrix_word(1, 1), '1);

    // Commit so that the core acts at the edge at which a block copies the matrix
    wait_marker(3);
    presented = cycle;
    write_register(MATRIX_COMMIT, 32'h0, 1);
    if (write_accept_cycle != presented + ACCEPT_CYCLES) begin
      report_error($sformatf("commit presented at cycle %0d accepted at cycle %0d, not %0d cycles later",
                             presented, write_accept_cycle, ACCEPT_CYCLES));
    end

    // Commit with nothing staged, which changes nothing
    wait_marker(4);
    write_register(MATRIX_COMMIT, 32'h0, 0);
    read_expect(MATRIX0, matrix_word(1, 0), '1);
    read_expect(MATRIX1, matrix_word(1, 1), '1);

    // Swap the page while blocks flow
    wait_marker(5);
    write_register(SWAP, 32'h0, 2);

    // Stage and commit a matrix with the stream stopped
    wait_pause();
    drain();
    stage_matrix(2);
    read_expect(MATRIX0, matrix_word(2, 0), '1);
    read_expect(MATRIX1, matrix_word(2, 1), '1);
    write_register(MATRIX_COMMIT, 32'h0, 3);
    resume_stream();
  endtask

  task automatic run_counters();
    fork
      play_stream();
    join_none

    // Check that every counter holds 0xFFFF while errors and events go on
    wait_marker(1);
    for (int unit = 0; unit < 5; unit++) begin
      read_expect(FRAME_ERRORS + 12'(4 * unit), parameter_word(unit), '1);
    end

    // Compare the counters at the top, clear them there and count the last blocks from zero
    wait_pause();
    drain();
    check_counters();
    clear_counters(config_words[3]);
    resume_stream();
  endtask

  // Load the case and start the run
  initial begin
    for (int epoch = 0; epoch < 16; epoch++) begin
      change_accept[epoch] = NEVER;
      change_response[epoch] = NEVER;
      change_address[epoch] = ID;
    end
    for (int unit = 0; unit < 4; unit++) begin
      event_totals[unit] = 0;
    end
    for (int marker = 0; marker <= PAUSE; marker++) begin
      marker_seen[marker] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stream.hex"}, stream);
    $readmemh({"tests/cases/", test_name, ".blocks.hex"}, block_table);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_beats);
    $readmemh({"tests/cases/", test_name, ".config.hex"}, config_words);
    stream_lines = int'(config_words[0]);
    block_count = int'(config_words[1]);
    epoch_count = int'(config_words[2]);
    loop_start = int'(config_words[10]);
    loop_end = int'(config_words[11]);
    loop_passes = int'(config_words[12]);
    watchdog_cycles = WATCHDOG_CYCLES + loop_passes * (loop_end - loop_start);
    if (config_words[0] === 'x || stream_lines == 0 || epoch_count == 0) begin
      $display("ERROR: case files of %s missing or empty", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s: %0d stream lines, loop of %0d passes, %0d blocks, %0d configurations, clk_core period %0.5f ns",
             test_name, stream_lines, loop_passes, block_count, epoch_count, period_ns);
    setup_lane();
    case (test_name)
      "workload": run_workload();
      "pairing": run_pairing();
      "load_reset": run_load_reset();
      "swap": run_swap();
      "core_reset": run_core_reset();
      "reset_pulse": run_reset_pulse();
      "cfg_reset": run_cfg_reset();
      "axi_order": run_axi_order();
      "saturation": run_saturation();
      "framing": run_framing();
      "matrix": run_matrix();
      "counters": run_counters();
      default: begin
        $display("ERROR: unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
