// Coefficient store unit testbench

`timescale 1ns / 1ps

module coef_store_tb;

  localparam int N = 64;
  localparam int WORDS = N / 2;
  localparam int BINS = N;
  localparam logic [5:0] LAST_WORD = WORDS - 1;
  localparam int RANDOM_BLOCKS = 80;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int PRINT_LIMIT = 8;

  // Checks
  localparam int READ_ENABLE_LO = 0;
  localparam int READ_ENABLE_HI = 1;
  localparam int WRITE_ENABLE_LO = 2;
  localparam int WRITE_ENABLE_HI = 3;
  localparam int STAGE3_DATA = 4;
  localparam int STAGE3_HOLD = 5;
  localparam int CHECKS = 6;

  // Stage 3 at an edge
  localparam int LOAD_UNKNOWN = 0;
  localparam int LOAD_WORD = 1;
  localparam int LOAD_RESET = 2;
  localparam int LOAD_NONE = 3;

  // Clock and ports
  real period_ns = 0.88889;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic rd_first = 1'b0;
  logic [5:0] rd_word = '0;
  logic page_next = 1'b0;
  logic wr_en = 1'b0;
  logic wr_page = 1'b0;
  logic [6:0] wr_bin = '0;
  logic wr_half = 1'b0;
  logic [12:0] wr_re = '0;
  logic [12:0] wr_im = '0;
  wire [25:0] a_lo;
  wire [25:0] b_lo;
  wire [25:0] a_hi;
  wire [25:0] b_hi;

  coef_store #(
    .N(N)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_first(rd_first),
    .rd_word(rd_word),
    .page_next(page_next),
    .wr_en(wr_en),
    .wr_page(wr_page),
    .wr_bin(wr_bin),
    .wr_half(wr_half),
    .wr_re(wr_re),
    .wr_im(wr_im),
    .a_lo(a_lo),
    .b_lo(b_lo),
    .a_hi(a_hi),
    .b_hi(b_hi)
  );

  // Macro pins
  wire ren_lo = dut.u_coef_lo.u_macro.ren_in;
  wire ren_hi = dut.u_coef_hi.u_macro.ren_in;
  wire wen_lo = dut.u_coef_lo.u_macro.wen_in;
  wire wen_hi = dut.u_coef_hi.u_macro.wen_in;

  // Reference model, one {re, im} pair for each page, bin and half
  logic [25:0] coef [0:2*BINS*2-1];
  logic model_known = 1'b0;
  logic window_more = 1'b0;
  logic block_page = 1'b0;
  logic stage2_valid = 1'b0;
  logic [103:0] stage2_value;
  int stage2_word;
  int stage2_page;
  int stage3_load = LOAD_UNKNOWN;
  logic [103:0] stage3_value;
  int stage3_word;
  int stage3_page;
  logic [103:0] previous_outputs;

  // Counts
  string check_names [0:CHECKS-1];
  int failures [0:CHECKS-1];
  int checked [0:CHECKS-1];
  int cycle = 0;
  int cycles_since_reset = 0;
  int holds_after_reset = 0;
  int window_cycles = 0;
  int blocks = 0;
  int swaps = 0;
  int window_resets = 0;
  int idle_resets = 0;
  int shadow_writes = 0;
  int writes = 0;
  int last_block_page = 0;

  initial begin
    check_names[READ_ENABLE_LO] = "read_enable_lo";
    check_names[READ_ENABLE_HI] = "read_enable_hi";
    check_names[WRITE_ENABLE_LO] = "write_enable_lo";
    check_names[WRITE_ENABLE_HI] = "write_enable_hi";
    check_names[STAGE3_DATA] = "stage3_data";
    check_names[STAGE3_HOLD] = "stage3_hold";
    for (int check = 0; check < CHECKS; check++) begin
      failures[check] = 0;
      checked[check] = 0;
    end
  end

  function automatic int coef_index(input int page, input int bin, input int half);
    return (page * BINS + bin) * 2 + half;
  endfunction

  // Give the four outputs that a word of a page must load, {a_lo, b_lo, a_hi, b_hi}
  function automatic logic [103:0] model_word(input int page, input int word);
    return {coef[coef_index(page, word, 0)], coef[coef_index(page, word, 1)],
            coef[coef_index(page, word + WORDS, 0)], coef[coef_index(page, word + WORDS, 1)]};
  endfunction

  function automatic void judge(input int check, input bit good, input string message);
    checked[check]++;
    if (!good) begin
      failures[check]++;
      if (failures[check] <= PRINT_LIMIT) begin
        $display("ERROR: %s at cycle %0d: %s", check_names[check], cycle, message);
      end
    end
  endfunction

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Check each cycle as its closing edge samples it, then step the model
  // The inputs change only at falling edges, so the values seen here are those of the cycle that ends.
  always @(posedge clk) begin : monitor
    logic window;
    logic read_page;
    logic [103:0] outputs;

    window = rd_first | window_more;
    read_page = rd_first ? page_next : block_page;
    outputs = {a_lo, b_lo, a_hi, b_hi};

    // Check the macro enables against the window and the writes
    if (model_known) begin
      judge(READ_ENABLE_LO, ren_lo === window,
            $sformatf("u_coef_lo ren %b, read window %b", ren_lo, window));
      judge(READ_ENABLE_HI, ren_hi === window,
            $sformatf("u_coef_hi ren %b, read window %b", ren_hi, window));
    end
    judge(WRITE_ENABLE_LO, wen_lo === (wr_en & ~wr_bin[5]),
          $sformatf("u_coef_lo wen %b, wr_en %b for bin %0d", wen_lo, wr_en, wr_bin));
    judge(WRITE_ENABLE_HI, wen_hi === (wr_en & wr_bin[5]),
          $sformatf("u_coef_hi wen %b, wr_en %b for bin %0d", wen_hi, wr_en, wr_bin));

    // Check what the last edge did to stage 3
    // The gate is open while rst_n is low, so an edge in reset may load stage 3 without a word in stage 2.
    if (stage3_load == LOAD_WORD) begin
      judge(STAGE3_DATA, outputs === stage3_value,
            $sformatf("outputs %h, expected %h from word %0d of page %0d", outputs, stage3_value,
                      stage3_word, stage3_page));
    end else if (stage3_load == LOAD_NONE) begin
      judge(STAGE3_HOLD, outputs === previous_outputs,
            $sformatf("outputs %h changed from %h with no word in stage 2, %0d edges after the last reset edge",
                      outputs, previous_outputs, cycles_since_reset));
      if (cycles_since_reset <= 2) begin
        holds_after_reset++;
      end
    end
    previous_outputs = outputs;

    // Step stage 3 and stage 2
    if (stage2_valid) begin
      stage3_load = LOAD_WORD;
      stage3_value = stage2_value;
      stage3_word = stage2_word;
      stage3_page = stage2_page;
    end else if (!rst_n) begin
      stage3_load = LOAD_RESET;
    end else if (model_known) begin
      stage3_load = LOAD_NONE;
    end
    stage2_valid = window & rst_n;
    if (window) begin
      stage2_value = model_word(read_page, rd_word[4:0]);
      stage2_word = rd_word[4:0];
      stage2_page = read_page;
      window_cycles++;
    end

    // Write the model after the read, as the macro does
    if (wr_en) begin
      coef[coef_index(wr_page, wr_bin, wr_half)] = {wr_re, wr_im};
      writes++;
      if (window && wr_page != read_page) begin
        shadow_writes++;
      end
    end

    // Step the window and the block's page
    if (!rst_n) begin
      window_more = 1'b0;
      block_page = 1'b0;
      model_known = 1'b1;
      cycles_since_reset = 0;
    end else begin
      window_more = window & (rd_word != LAST_WORD);
      if (rd_first) begin
        block_page = page_next;
      end
      cycles_since_reset++;
    end
    cycle++;
  end

  // Stimulus helpers
  function automatic logic [4:0] reversed(input int index);
    logic [4:0] value = index;
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Set the read inputs of one cycle and wait for its end
  task automatic read_inputs(input logic reset_n, input logic first, input logic [5:0] word, input logic page);
    rst_n = reset_n;
    rd_first = first;
    rd_word = word;
    page_next = page;
    @(negedge clk);
  endtask

  task automatic write_inputs(input logic page, input int bin, input logic half);
    wr_en = 1'b1;
    wr_page = page;
    wr_bin = bin;
    wr_half = half;
    wr_re = $urandom;
    wr_im = $urandom;
  endtask

  // Keep the write data moving while wr_en is low
  task automatic no_write();
    wr_en = 1'b0;
    wr_page = $urandom;
    wr_bin = $urandom;
    wr_half = $urandom;
    wr_re = $urandom;
    wr_im = $urandom;
  endtask

  // Hold the core reset for some cycles between blocks
  task automatic core_reset(input int cycles);
    no_write();
    repeat (cycles) begin
      read_inputs(1'b0, 1'b0, $urandom, $urandom);
    end
    idle_resets++;
  endtask

  // Leave the store idle, writing either page
  task automatic idle(input int cycles, input int write_percent);
    repeat (cycles) begin
      if (chance(write_percent)) begin
        write_inputs($urandom, $urandom % BINS, $urandom);
      end else begin
        no_write();
      end
      read_inputs(1'b1, 1'b0, $urandom, $urandom);
    end
  endtask

  // Read one block of a page, writing the shadow page meanwhile
  // A core reset at a word index cuts the block there. Its first cycle still carries that
  // word, as the reorder store's own registers do until the reset edge.
  task automatic read_block(input logic page, input bit bit_reversed, input int write_percent,
                            input int reset_index = -1, input int reset_cycles = 1);
    logic [5:0] word;

    if (page != last_block_page) begin
      swaps++;
    end
    last_block_page = page;
    blocks++;
    for (int index = 0; index < WORDS; index++) begin
      word = bit_reversed ? reversed(index) : index;
      if (index == reset_index) begin
        no_write();
        read_inputs(1'b0, 1'b0, word, $urandom);
        repeat (reset_cycles - 1) begin
          read_inputs(1'b0, 1'b0, $urandom, $urandom);
        end
        window_resets++;
        break;
      end
      if (chance(write_percent)) begin
        write_inputs(~page, $urandom % BINS, $urandom);
      end else begin
        no_write();
      end
      read_inputs(1'b1, index == 0, word, index == 0 ? page : $urandom);
    end
  endtask

  // Load every half of every bin in both pages
  task automatic load_pages();
    for (int page = 0; page < 2; page++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        for (int half = 0; half < 2; half++) begin
          write_inputs(page, bin, half);
          read_inputs(1'b1, 1'b0, $urandom, $urandom);
        end
      end
    end

    // Rewrite the A half of page 1, which must leave B in place
    for (int bin = 0; bin < BINS; bin++) begin
      write_inputs(1'b1, bin, 1'b0);
      read_inputs(1'b1, 1'b0, $urandom, $urandom);
    end
    no_write();
  endtask

  function automatic void report_progress(input string phase);
    int total = 0;
    for (int check = 0; check < CHECKS; check++) begin
      total += failures[check];
    end
    $display("coef_store_tb: %s: cycle %0d, %0d blocks, %0d failures so far", phase, cycle, blocks, total);
  endfunction

  // Run the directed blocks, then random ones
  initial begin
    int total;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("coef_store_tb: N = %0d, seed %0d, period %0.5f ns", N, seed, period_ns);
    no_write();
    core_reset(3);

    load_pages();
    report_progress("both pages loaded");

    // Read page 0 in word order, then in the transform's order while page 1 is written
    read_block(1'b0, 1'b0, 0);
    read_block(1'b0, 1'b1, 100);

    // Swap to page 1 at a block start and back, with no gap
    read_block(1'b1, 1'b0, 50);
    read_block(1'b0, 1'b1, 50);
    idle(3, 30);
    read_block(1'b1, 1'b1, 100);
    report_progress("page swaps done");

    // Reset in the middle of a window for one cycle, then for three, each followed
    // by a block in the first cycle after the reset, on page 1 while block_page is 0
    read_block(1'b1, 1'b0, 50, 10, 1);
    read_block(1'b1, 1'b0, 50);
    read_block(1'b0, 1'b1, 50, 20, 3);
    read_block(1'b1, 1'b1, 50);

    // Reset on the last word and on the word after rd_first
    read_block(1'b1, 1'b0, 0, 31, 1);
    idle(2, 0);
    read_block(1'b0, 1'b0, 0, 1, 1);
    idle(1, 0);
    read_block(1'b1, 1'b0, 0, 1, 2);
    read_block(1'b1, 1'b1, 0);

    // Reset between blocks
    core_reset(1);
    read_block(1'b1, 1'b0, 30);
    idle(2, 50);
    core_reset(2);
    idle(1, 0);
    read_block(1'b1, 1'b1, 30);
    core_reset(1);
    idle(4, 50);
    report_progress("directed resets done");

    // Random blocks, gaps, swaps and resets
    for (int block = 0; block < RANDOM_BLOCKS; block++) begin
      if (chance(10)) begin
        core_reset(1 + $urandom % 3);
      end
      if (chance(15)) begin
        read_block($urandom, $urandom, $urandom % 101, 1 + $urandom % (WORDS - 1), 1 + $urandom % 3);
      end else begin
        read_block($urandom, $urandom, $urandom % 101);
      end
      if (chance(50)) begin
        idle($urandom % 5, $urandom % 101);
      end
      if ((block + 1) % 20 == 0) begin
        report_progress($sformatf("random block %0d of %0d", block + 1, RANDOM_BLOCKS));
      end
    end

    // Let the last word leave stage 3
    idle(4, 0);

    total = 0;
    $display("coef_store_tb: %0d cycles, %0d blocks, %0d page swaps, %0d read window cycles", cycle, blocks, swaps,
             window_cycles);
    $display("coef_store_tb: %0d core resets in a read window, %0d between blocks, %0d writes, %0d to the shadow page during a read",
             window_resets, idle_resets, writes, shadow_writes);
    $display("coef_store_tb: %0d stage 3 holds checked within two cycles after a reset", holds_after_reset);
    for (int check = 0; check < CHECKS; check++) begin
      $display("coef_store_tb: %s: %0d cycles checked, %0d failures", check_names[check], checked[check],
               failures[check]);
      total += failures[check];
    end
    if (checked[STAGE3_DATA] == 0 || checked[STAGE3_HOLD] == 0 || holds_after_reset == 0) begin
      $display("ERROR: the run checked no stage 3 word or no hold");
      total++;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("coef_store_tb: %0d failures", total);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
