// Input framer

module in_framer #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_block_start,
    input  wire [7:0]  in_i0,
    input  wire [7:0]  in_q0,
    input  wire [7:0]  in_i1,
    input  wire [7:0]  in_q1,
    output reg         fft_first,
    output reg         fft_bad,
    output reg  [21:0] fft_lo,
    output reg  [21:0] fft_hi,
    output reg         frame_error
);

    // Bits that count from 0 to count - 1
    function integer index_width;
        input integer count;
        begin
            index_width = 1;
            while ((1 << index_width) < count)
                index_width = index_width + 1;
        end
    endfunction

    // Block shape
    localparam PERIOD = N / 2;
    localparam BEATS = (N - 16) / 2;
    localparam HEAD = N / 4 - 8;
    localparam MIDDLE = N / 4 - 8;
    localparam TAIL = 8;
    localparam WIDTH = index_width(PERIOD);

    // Pair index of the last cycle in which the port can still mark the emitted block bad
    localparam LAST_BAD = PERIOD - 2 - HEAD;

    // At N = 32 the next block writes its tail while the overlap is still read, so the tail is doubled
    localparam TAIL_BANKS = (N == 32) ? 2 : 1;

    // Store sizes with at least one entry
    localparam HEAD_SLOTS = (HEAD > 0) ? HEAD : 1;
    localparam MIDDLE_SLOTS = (MIDDLE > 0) ? MIDDLE : 1;
    localparam TAIL_SLOTS = TAIL * TAIL_BANKS;

    // Input registers
    reg [31:0] sample_pair;
    reg        sample_valid;

    always @(posedge clk) begin
        sample_pair <= {in_i0, in_q0, in_i1, in_q1};
    end

    // Framing state
    reg             seen;
    reg             block_open;
    reg             in_beats;
    reg             in_gap;
    reg [WIDTH-1:0] age;
    reg             block_bad;
    reg             parity;

    // Classify the port beat
    wire start = in_valid & in_block_start;
    wire accept = start & !block_open;
    wire off_grid = start & block_open;
    wire missing = !in_valid & in_beats;
    wire gap_beat = in_valid & in_gap;
    wire stray = in_valid & !in_block_start & seen & !block_open;
    wire mark_bad = off_grid | missing | gap_beat;
    wire error = mark_bad | stray;

    // Track the grid of the last accepted start
    always @(posedge clk) begin
        if (!rst_n) begin
            seen <= 1'b0;
            block_open <= 1'b0;
            in_beats <= 1'b0;
            in_gap <= 1'b0;
            age <= {WIDTH{1'b0}};
            block_bad <= 1'b0;
            parity <= 1'b0;
        end else begin
            seen <= seen | accept;
            block_open <= accept | (block_open & (age != PERIOD - 1));
            in_beats <= accept | (in_beats & (age != BEATS - 1));
            in_gap <= (in_beats & (age == BEATS - 1)) | (in_gap & (age != PERIOD - 1));
            block_bad <= !accept & (block_bad | mark_bad);
            parity <= parity ^ accept;
            if (accept) begin
                age <= 1;
            end else if (block_open) begin
                age <= age + 1'b1;
            end
        end
    end

    // Register the beat position for the store writes
    reg             write_active;
    reg [WIDTH-1:0] write_beat;
    reg             write_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            write_active <= 1'b0;
            write_beat <= {WIDTH{1'b0}};
            write_bank <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            write_active <= accept | in_beats;
            write_beat <= accept ? {WIDTH{1'b0}} : age;
            write_bank <= (TAIL_BANKS == 2) & (parity ^ accept);
        end
    end

    // Take a missing beat as zero
    wire [31:0] write_pair = sample_valid ? sample_pair : 32'd0;

    // Stores of beat pairs, one clock gate per pair
    wire [32*HEAD_SLOTS-1:0]   head_flat;
    wire [32*MIDDLE_SLOTS-1:0] middle_flat;
    wire [32*TAIL_SLOTS-1:0]   tail_flat;

    genvar slot;
    generate
        if (HEAD == 0) begin : no_head
            assign head_flat = 32'd0;
        end

        if (MIDDLE == 0) begin : no_middle
            assign middle_flat = 32'd0;
        end

        // Samples x[16] to x[N/2-1]
        for (slot = 0; slot < HEAD; slot = slot + 1) begin : head
            wire       gclk;
            reg [31:0] pair;

            lane_clock_gate u_gate (
                .clk(clk),
                .en(write_active & (write_beat == slot)),
                .test_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                pair <= write_pair;
            end

            assign head_flat[32*slot +: 32] = pair;
        end

        // Samples x[N/2] to x[N-17]
        for (slot = 0; slot < MIDDLE; slot = slot + 1) begin : middle
            wire       gclk;
            reg [31:0] pair;

            lane_clock_gate u_gate (
                .clk(clk),
                .en(write_active & (write_beat == HEAD + slot)),
                .test_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                pair <= write_pair;
            end

            assign middle_flat[32*slot +: 32] = pair;
        end

        // Samples x[N-16] to x[N-1], the next block's overlap, cleared by reset
        for (slot = 0; slot < TAIL_SLOTS; slot = slot + 1) begin : tail
            wire       gclk;
            reg [31:0] pair;

            lane_clock_gate u_gate (
                .clk(clk),
                .en(!rst_n | (write_active & (write_beat == BEATS - TAIL + slot % TAIL) & (write_bank == slot / TAIL))),
                .test_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                if (!rst_n) begin
                    pair <= 32'd0;
                end else begin
                    pair <= write_pair;
                end
            end

            assign tail_flat[32*slot +: 32] = pair;
        end
    endgenerate

    // Pair feed schedule
    reg             load;
    reg [WIDTH-1:0] load_index;
    reg             load_bank;

    wire load_start = (HEAD == 0) ? accept : (block_open & (age == HEAD));

    always @(posedge clk) begin
        if (!rst_n) begin
            load <= 1'b0;
            load_index <= {WIDTH{1'b0}};
            load_bank <= 1'b0;
        end else if (load_start) begin
            load <= 1'b1;
            load_index <= {WIDTH{1'b0}};
            load_bank <= parity ^ accept;
        end else if (load) begin
            load <= (load_index != PERIOD - 1);
            load_index <= load_index + 1'b1;
        end
    end

    // Select the bank of the emitted block and of its overlap
    wire current_bank = (TAIL_BANKS == 2) ? load_bank : 1'b0;
    wire overlap_bank = (TAIL_BANKS == 2) ? !load_bank : 1'b0;

    // Pick the stored pairs for pair index c / 2
    wire [WIDTH-2:0] pair_index = load_index[WIDTH-1:1];
    reg  [31:0]      overlap_pair;
    reg  [31:0]      current_pair;
    reg  [31:0]      head_pair;
    reg  [31:0]      middle_pair;
    integer          entry;

    always @(*) begin
        overlap_pair = 32'd0;
        current_pair = 32'd0;
        head_pair = 32'd0;
        middle_pair = 32'd0;
        for (entry = 0; entry < TAIL_SLOTS; entry = entry + 1) begin
            if ((entry / TAIL == overlap_bank) && (pair_index == entry % TAIL)) begin
                overlap_pair = tail_flat[32*entry +: 32];
            end
            if ((entry / TAIL == current_bank) && (pair_index == entry % TAIL + (PERIOD - 16) / 2)) begin
                current_pair = tail_flat[32*entry +: 32];
            end
        end
        for (entry = 0; entry < HEAD; entry = entry + 1) begin
            if (pair_index == entry + 8) begin
                head_pair = head_flat[32*entry +: 32];
            end
        end
        for (entry = 0; entry < MIDDLE; entry = entry + 1) begin
            if (pair_index == entry) begin
                middle_pair = middle_flat[32*entry +: 32];
            end
        end
    end

    // Pick the low lane x[c]
    wire [31:0] low_pair = (load_index < 16) ? overlap_pair : head_pair;
    wire [15:0] low_sample = load_index[0] ? low_pair[15:0] : low_pair[31:16];

    // Pick the high lane x[c+N/2], taking x[N/2] straight from the input register
    wire [31:0] later_pair = (load_index < PERIOD - 16) ? middle_pair : current_pair;
    wire [31:0] high_pair = (load_index == 0) ? write_pair : later_pair;
    wire [15:0] high_sample = load_index[0] ? high_pair[15:0] : high_pair[31:16];

    // Drive the forward transform, scaling each component by 8
    // The bad token takes the port's beat check directly, so an error in the block's last cycle still marks pair LAST_BAD.
    always @(posedge clk) begin
        if (!rst_n) begin
            fft_first <= 1'b0;
            fft_bad <= 1'b0;
            fft_lo <= 22'd0;
            fft_hi <= 22'd0;
            frame_error <= 1'b0;
        end else begin
            fft_first <= load & (load_index == 0);
            fft_bad <= load & ((load_index <= LAST_BAD) ? (block_bad | mark_bad) : fft_bad);
            fft_lo <= load ? {low_sample[15:8], 3'b000, low_sample[7:0], 3'b000} : 22'd0;
            fft_hi <= load ? {high_sample[15:8], 3'b000, high_sample[7:0], 3'b000} : 22'd0;
            frame_error <= error;
        end
    end

endmodule
