// Reorder store for bin pairing

module bin_store #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_first,
    input  wire        in_bad,
    input  wire [21:0] in_lo,
    input  wire [21:0] in_hi,
    output reg         rd_first,
    output wire [5:0]  rd_word,
    output reg         rd_busy,
    output reg         x_first,
    output reg         x_bad,
    output reg  [21:0] x_lo,
    output reg  [21:0] x_hi,
    output reg  [21:0] p_lo,
    output reg  [21:0] p_hi
);

    // Block geometry
    localparam WORDS = N / 2;
    localparam BANK_WORDS = N / 4;
    localparam SLOT_BITS = (N == 128) ? 6 : (N == 64) ? 5 : 4;
    localparam OFFSET_BITS = SLOT_BITS - 1;
    localparam [SLOT_BITS-1:0] LAST_SLOT = WORDS - 1;
    localparam [SLOT_BITS-1:0] START_SLOT = BANK_WORDS - 1;
    localparam [SLOT_BITS-1:0] ZERO_SLOT = 0;
    localparam [SLOT_BITS-1:0] QUARTER_SLOT = 1;
    localparam [5:0]           QUARTER_WORD = BANK_WORDS;

    // Word of a slot, j = bitrev(m), and slot of a word
    function [5:0] word_of;
        input [SLOT_BITS-1:0] slot;
        integer position;
        begin
            word_of = 6'd0;
            for (position = 0; position < SLOT_BITS; position = position + 1) begin
                word_of[position] = slot[SLOT_BITS-1-position];
            end
        end
    endfunction

    // Write slot of the block arriving from the forward transform
    reg                 write_active;
    reg [SLOT_BITS-1:0] write_count;
    reg                 write_parity;

    wire                 write_enable = in_first | write_active;
    wire [SLOT_BITS-1:0] write_slot = in_first ? ZERO_SLOT : write_count;
    wire                 write_block_parity = write_parity ^ in_first;
    wire [5:0]           write_word = word_of(write_slot);
    wire                 write_half = write_word[SLOT_BITS-1];
    wire [5:0]           write_address = {{(6 - OFFSET_BITS){1'b0}}, write_word[OFFSET_BITS-1:0]};
    wire [3:0]           bank_write;

    // Count the slots and flip the parity at each block
    always @(posedge clk) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_count <= {SLOT_BITS{1'b0}};
            write_parity <= 1'b1;
        end else begin
            write_active <= write_enable & (write_slot != LAST_SLOT);
            if (write_enable) begin
                write_count <= write_slot + 1'b1;
            end
            if (in_first) begin
                write_parity <= ~write_parity;
            end
        end
    end

    // Select the bank by block parity and word half
    assign bank_write[0] = write_enable & ~write_block_parity & ~write_half;
    assign bank_write[1] = write_enable & ~write_block_parity & write_half;
    assign bank_write[2] = write_enable & write_block_parity & ~write_half;
    assign bank_write[3] = write_enable & write_block_parity & write_half;

    // Trail the writes by N/4 slots, because a mirror word can arrive N/4 - 1 slots after its word
    wire read_start = write_active & (write_count == START_SLOT);

    // Read slot, stage 1
    reg                   read_active;
    reg [SLOT_BITS-1:0]   read_word;
    reg                   read_parity;
    reg [3:0]             bank_read;
    reg [OFFSET_BITS-1:0] low_address;
    reg [OFFSET_BITS-1:0] high_address;

    wire [6:0]             read_word_wide = {{(7 - SLOT_BITS){1'b0}}, read_word};
    wire [5:0]             read_slot_wide = word_of(read_word);
    wire [SLOT_BITS-1:0]   read_slot = read_slot_wide[SLOT_BITS-1:0];
    wire                   next_active = read_start | (read_active & (read_slot != LAST_SLOT));
    wire [SLOT_BITS-1:0]   next_slot = read_start ? ZERO_SLOT : read_slot + 1'b1;
    wire                   next_parity = read_start ? write_parity : read_parity;
    wire [5:0]             next_word = word_of(next_slot);
    wire                   next_half = next_word[SLOT_BITS-1];
    wire [OFFSET_BITS-1:0] next_offset = next_word[OFFSET_BITS-1:0];
    wire [OFFSET_BITS-1:0] next_mirror = {OFFSET_BITS{1'b0}} - next_offset;

    // Read word 0 from the low half only and word N/4 from the high half only
    wire next_low = next_active & (next_slot != QUARTER_SLOT);
    wire next_high = next_active & (next_slot != ZERO_SLOT);

    // Issue the word and its mirror word to the two banks of the block
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_first <= 1'b0;
            rd_busy <= 1'b0;
            read_active <= 1'b0;
            read_word <= {SLOT_BITS{1'b0}};
            read_parity <= 1'b0;
            bank_read <= 4'd0;
            low_address <= {OFFSET_BITS{1'b0}};
            high_address <= {OFFSET_BITS{1'b0}};
        end else begin
            rd_first <= read_start;
            rd_busy <= next_active | read_active;
            read_active <= next_active;
            bank_read[0] <= next_low & ~next_parity;
            bank_read[1] <= next_high & ~next_parity;
            bank_read[2] <= next_low & next_parity;
            bank_read[3] <= next_high & next_parity;
            if (next_active) begin
                read_word <= next_word[SLOT_BITS-1:0];
                read_parity <= next_parity;
                low_address <= next_half ? next_mirror : next_offset;
                high_address <= next_half ? next_offset : next_mirror;
            end
        end
    end

    assign rd_word = read_word_wide[5:0];

    // Lane selects, stage 2
    reg       steer_first;
    reg [3:0] word_select;
    reg [3:0] mirror_select;
    reg [1:0] self_select;

    wire word_half = read_word[SLOT_BITS-1];
    wire word_zero = (rd_word == 6'd0);
    wire word_quarter = (rd_word == QUARTER_WORD);

    // Take the mirror from the other half, or from the word itself at N/4
    always @(posedge clk) begin
        if (!rst_n) begin
            steer_first <= 1'b0;
            word_select <= 4'd0;
            mirror_select <= 4'd0;
            self_select <= 2'd0;
        end else begin
            steer_first <= rd_first;
            word_select[0] <= bank_read[0] & ~word_half;
            word_select[1] <= bank_read[1] & word_half;
            word_select[2] <= bank_read[2] & ~word_half;
            word_select[3] <= bank_read[3] & word_half;
            mirror_select[0] <= bank_read[0] & word_half;
            mirror_select[1] <= bank_read[1] & (~word_half | word_quarter);
            mirror_select[2] <= bank_read[2] & word_half;
            mirror_select[3] <= bank_read[3] & (~word_half | word_quarter);
            self_select[0] <= bank_read[0] & word_zero;
            self_select[1] <= bank_read[2] & word_zero;
        end
    end

    // Reorder banks, pair {X[j], X[j+N/2]} per word
    wire [45:0] bank_input = {2'b00, in_lo, in_hi};
    wire [5:0]  low_read_address = {{(6 - OFFSET_BITS){1'b0}}, low_address};
    wire [5:0]  high_read_address = {{(6 - OFFSET_BITS){1'b0}}, high_address};
    wire [45:0] bank_data0;
    wire [45:0] bank_data1;
    wire [45:0] bank_data2;
    wire [45:0] bank_data3;

    sram_32x46_1r1w u_bank0 (
        .clk(clk),
        .ren(bank_read[0]),
        .raddr(low_read_address[4:0]),
        .rdata(bank_data0),
        .wen(bank_write[0]),
        .waddr(write_address[4:0]),
        .wdata(bank_input),
        .wmask({46{1'b1}})
    );

    sram_32x46_1r1w u_bank1 (
        .clk(clk),
        .ren(bank_read[1]),
        .raddr(high_read_address[4:0]),
        .rdata(bank_data1),
        .wen(bank_write[1]),
        .waddr(write_address[4:0]),
        .wdata(bank_input),
        .wmask({46{1'b1}})
    );

    sram_32x46_1r1w u_bank2 (
        .clk(clk),
        .ren(bank_read[2]),
        .raddr(low_read_address[4:0]),
        .rdata(bank_data2),
        .wen(bank_write[2]),
        .waddr(write_address[4:0]),
        .wdata(bank_input),
        .wmask({46{1'b1}})
    );

    sram_32x46_1r1w u_bank3 (
        .clk(clk),
        .ren(bank_read[3]),
        .raddr(high_read_address[4:0]),
        .rdata(bank_data3),
        .wen(bank_write[3]),
        .waddr(write_address[4:0]),
        .wdata(bank_input),
        .wmask({46{1'b1}})
    );

    // Word lanes
    wire [21:0] word_lo = ({22{word_select[0]}} & bank_data0[43:22])
                        | ({22{word_select[1]}} & bank_data1[43:22])
                        | ({22{word_select[2]}} & bank_data2[43:22])
                        | ({22{word_select[3]}} & bank_data3[43:22]);
    wire [21:0] word_hi = ({22{word_select[0]}} & bank_data0[21:0])
                        | ({22{word_select[1]}} & bank_data1[21:0])
                        | ({22{word_select[2]}} & bank_data2[21:0])
                        | ({22{word_select[3]}} & bank_data3[21:0]);

    // Partner lanes, crossed except for word 0
    wire [21:0] partner_lo = ({22{mirror_select[0]}} & bank_data0[21:0])
                           | ({22{mirror_select[1]}} & bank_data1[21:0])
                           | ({22{mirror_select[2]}} & bank_data2[21:0])
                           | ({22{mirror_select[3]}} & bank_data3[21:0])
                           | ({22{self_select[0]}} & bank_data0[43:22])
                           | ({22{self_select[1]}} & bank_data2[43:22]);
    wire [21:0] partner_hi = ({22{mirror_select[0]}} & bank_data0[43:22])
                           | ({22{mirror_select[1]}} & bank_data1[43:22])
                           | ({22{mirror_select[2]}} & bank_data2[43:22])
                           | ({22{mirror_select[3]}} & bank_data3[43:22])
                           | ({22{self_select[0]}} & bank_data0[21:0])
                           | ({22{self_select[1]}} & bank_data2[21:0]);

    // Gate the lane registers while no block is in stages 1 and 2
    wire steer_clk;

    lane_clock_gate u_steer_gate (
        .clk(clk),
        .en(rd_busy | ~rst_n),
        .test_en(scan_en),
        .gclk(steer_clk)
    );

    // Register the steered lanes, stage 3
    always @(posedge steer_clk) begin
        x_lo <= word_lo;
        x_hi <= word_hi;
        p_lo <= partner_lo;
        p_hi <= partner_hi;
    end

    // Delay the bad token by the store's latency
    reg [BANK_WORDS:0] bad_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            bad_line <= {(BANK_WORDS + 1){1'b0}};
            x_first <= 1'b0;
            x_bad <= 1'b0;
        end else begin
            bad_line <= {bad_line[BANK_WORDS-1:0], in_bad};
            x_first <= steer_first;
            x_bad <= bad_line[BANK_WORDS];
        end
    end

endmodule
