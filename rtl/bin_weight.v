// Bin weighting with the mirror bin

module bin_weight #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        x_first,
    input  wire        x_bad,
    input  wire [21:0] x_lo,
    input  wire [21:0] x_hi,
    input  wire [21:0] p_lo,
    input  wire [21:0] p_hi,
    input  wire [25:0] a_lo,
    input  wire [25:0] b_lo,
    input  wire [25:0] a_hi,
    input  wire [25:0] b_hi,
    output reg         y_first,
    output reg         y_bad,
    output reg  [21:0] y_lo,
    output reg  [21:0] y_hi,
    output reg  [2:0]  sat_events
);

    // Block geometry
    localparam WORDS = N / 2;
    localparam SLOT_BITS = (N == 128) ? 6 : (N == 64) ? 5 : 4;
    localparam [SLOT_BITS-1:0] LAST_SLOT = WORDS - 1;
    localparam [SLOT_BITS-1:0] SECOND_SLOT = 1;

    // Words of the block at stage 3
    reg                 window_more;
    reg [SLOT_BITS-1:0] window_count;

    wire window_valid = x_first | window_more;

    // Count the words of the block from its first token
    always @(posedge clk) begin
        if (!rst_n) begin
            window_more <= 1'b0;
            window_count <= {SLOT_BITS{1'b0}};
        end else if (x_first) begin
            window_more <= 1'b1;
            window_count <= SECOND_SLOT;
        end else if (window_more) begin
            window_more <= (window_count != LAST_SLOT);
            window_count <= window_count + 1'b1;
        end
    end

    // Tokens and valid words, stages 4 to 6
    reg [1:0] first_line;
    reg [1:0] bad_line;
    reg [1:0] valid_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_line <= 2'd0;
            bad_line <= 2'd0;
            valid_line <= 2'd0;
            y_first <= 1'b0;
            y_bad <= 1'b0;
        end else begin
            first_line <= {first_line[0], x_first};
            bad_line <= {bad_line[0], x_bad};
            valid_line <= {valid_line[0], window_valid};
            y_first <= first_line[1];
            y_bad <= bad_line[1];
        end
    end

    // Gate the arithmetic registers while no word is in stages 3 to 5
    wire arithmetic_clk;

    lane_clock_gate u_arithmetic_gate (
        .clk(clk),
        .en(window_valid | valid_line[0] | valid_line[1] | ~rst_n),
        .test_en(scan_en),
        .gclk(arithmetic_clk)
    );

    // Complex products, stages 4 and 5
    wire signed [24:0] direct_lo_re;
    wire signed [24:0] direct_lo_im;
    wire signed [24:0] mirror_lo_re;
    wire signed [24:0] mirror_lo_im;
    wire signed [24:0] direct_hi_re;
    wire signed [24:0] direct_hi_im;
    wire signed [24:0] mirror_hi_re;
    wire signed [24:0] mirror_hi_im;

    weight_cmul #(
        .CONJUGATE(0)
    ) u_direct_lo (
        .clk(arithmetic_clk),
        .coefficient(a_lo),
        .sample(x_lo),
        .product_re(direct_lo_re),
        .product_im(direct_lo_im)
    );

    weight_cmul #(
        .CONJUGATE(1)
    ) u_mirror_lo (
        .clk(arithmetic_clk),
        .coefficient(b_lo),
        .sample(p_lo),
        .product_re(mirror_lo_re),
        .product_im(mirror_lo_im)
    );

    weight_cmul #(
        .CONJUGATE(0)
    ) u_direct_hi (
        .clk(arithmetic_clk),
        .coefficient(a_hi),
        .sample(x_hi),
        .product_re(direct_hi_re),
        .product_im(direct_hi_im)
    );

    weight_cmul #(
        .CONJUGATE(1)
    ) u_mirror_hi (
        .clk(arithmetic_clk),
        .coefficient(b_hi),
        .sample(p_hi),
        .product_re(mirror_hi_re),
        .product_im(mirror_hi_im)
    );

    // Sums, rounding and saturation, stage 6
    wire [10:0] lo_re;
    wire [10:0] lo_im;
    wire [10:0] hi_re;
    wire [10:0] hi_im;
    wire [3:0]  clamped;

    weight_round u_round_lo_re (
        .direct(direct_lo_re),
        .mirror(mirror_lo_re),
        .result(lo_re),
        .clamped(clamped[0])
    );

    weight_round u_round_lo_im (
        .direct(direct_lo_im),
        .mirror(mirror_lo_im),
        .result(lo_im),
        .clamped(clamped[1])
    );

    weight_round u_round_hi_re (
        .direct(direct_hi_re),
        .mirror(mirror_hi_re),
        .result(hi_re),
        .clamped(clamped[2])
    );

    weight_round u_round_hi_im (
        .direct(direct_hi_im),
        .mirror(mirror_hi_im),
        .result(hi_im),
        .clamped(clamped[3])
    );

    always @(posedge arithmetic_clk) begin
        y_lo <= {lo_re, lo_im};
        y_hi <= {hi_re, hi_im};
    end

    // Count the clamped components of valid words
    wire [2:0] clamp_count = {2'b00, clamped[0]} + {2'b00, clamped[1]} + {2'b00, clamped[2]} + {2'b00, clamped[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            sat_events <= 3'd0;
        end else begin
            sat_events <= valid_line[1] ? clamp_count : 3'd0;
        end
    end

endmodule
