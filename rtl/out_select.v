// Output sample select

module out_select #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_first,
    input  wire        in_bad,
    input  wire [21:0] in_lo,
    input  wire [21:0] in_hi,
    output reg         sel_valid,
    output reg         sel_first,
    output reg  [21:0] sel_s0,
    output reg  [21:0] sel_s1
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
    localparam BEATS = N / 2 - 8;
    localparam HIGH = N / 4;
    localparam WIDTH = index_width(PERIOD);

    // Beats taken from the low lane, y[16] to y[N/2-1]
    localparam HEAD = N / 4 - 8;
    localparam HAS_HEAD = (HEAD > 0);

    // The last low-lane beat pairs the previous sample with the one on the input
    localparam BYPASS = HAS_HEAD ? HEAD - 1 : 0;
    localparam LOW_SLOTS = (BYPASS > 0) ? BYPASS : 1;

    // Load the first beat so that the last low-lane beat leaves just as y[N/2-1] arrives
    localparam LOAD_START = 15 + HEAD;

    // Previous pair
    reg [21:0] last_lo;
    reg [21:0] last_hi;

    always @(posedge clk) begin
        last_lo <= in_lo;
        last_hi <= in_hi;
    end

    // Input position and bad token
    reg             in_active;
    reg [WIDTH-1:0] in_index;
    reg             bad_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_active <= 1'b0;
            in_index <= {WIDTH{1'b0}};
            bad_seen <= 1'b0;
        end else begin
            bad_seen <= in_bad | (bad_seen & !in_first);
            if (in_first) begin
                in_active <= 1'b1;
                in_index <= 1;
            end else if (in_active) begin
                in_active <= (in_index != PERIOD - 1);
                in_index <= in_index + 1'b1;
            end
        end
    end

    // Store sample pairs {y[2m], y[2m+1]}
    reg [43:0] high_store [0:HIGH-1];
    reg [43:0] low_store [0:LOW_SLOTS-1];
    integer    write_entry;

    always @(posedge clk) begin
        for (write_entry = 0; write_entry < HIGH; write_entry = write_entry + 1) begin
            if (in_active & (in_index == 2 * write_entry + 1)) begin
                high_store[write_entry] <= {last_hi, in_hi};
            end
        end
        for (write_entry = 0; write_entry < BYPASS; write_entry = write_entry + 1) begin
            if (in_active & (in_index == 17 + 2 * write_entry)) begin
                low_store[write_entry] <= {last_lo, in_lo};
            end
        end
    end

    // Beat schedule
    reg             load;
    reg [WIDTH-1:0] load_index;
    reg             load_bad;

    always @(posedge clk) begin
        if (!rst_n) begin
            load <= 1'b0;
            load_index <= {WIDTH{1'b0}};
            load_bad <= 1'b0;
        end else if (in_active & (in_index == LOAD_START)) begin
            load <= 1'b1;
            load_index <= {WIDTH{1'b0}};
            load_bad <= bad_seen | in_bad;
        end else if (load) begin
            load <= (load_index != BEATS - 1);
            load_index <= load_index + 1'b1;
        end
    end

    // Pick the beat
    reg [43:0] low_beat;
    reg [43:0] high_beat;
    integer    read_entry;

    always @(*) begin
        low_beat = 44'd0;
        high_beat = 44'd0;
        for (read_entry = 0; read_entry < BYPASS; read_entry = read_entry + 1) begin
            if (load_index == read_entry) begin
                low_beat = low_store[read_entry];
            end
        end
        for (read_entry = 0; read_entry < HIGH; read_entry = read_entry + 1) begin
            if (load_index == read_entry + HEAD) begin
                high_beat = high_store[read_entry];
            end
        end
    end

    wire        from_low = HAS_HEAD && (load_index < BYPASS);
    wire        from_input = HAS_HEAD && (load_index == BYPASS);
    wire [43:0] later_beat = from_input ? {last_lo, in_lo} : high_beat;
    wire [43:0] beat = from_low ? low_beat : later_beat;

    // Drive the matrix, with no beat for a bad block
    wire beat_valid = load & !load_bad;

    always @(posedge clk) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel_first <= 1'b0;
            sel_s0 <= 22'd0;
            sel_s1 <= 22'd0;
        end else begin
            sel_valid <= beat_valid;
            sel_first <= beat_valid & (load_index == 0);
            sel_s0 <= beat_valid ? beat[43:22] : 22'd0;
            sel_s1 <= beat_valid ? beat[21:0] : 22'd0;
        end
    end

endmodule
