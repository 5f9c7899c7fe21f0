// I/Q correction matrix

module iq_matrix (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sel_valid,
    input  wire        sel_first,
    input  wire [21:0] sel_s0,
    input  wire [21:0] sel_s1,
    input  wire [12:0] m00,
    input  wire [12:0] m01,
    input  wire [12:0] m10,
    input  wire [12:0] m11,
    output reg         out_valid,
    output reg         out_block_start,
    output reg  [9:0]  out_i0,
    output reg  [9:0]  out_q0,
    output reg  [9:0]  out_i1,
    output reg  [9:0]  out_q1,
    output reg  [2:0]  sat_events
);

    // Round half to even by 2^11 and saturate to 10 bits, flagging a clamp
    function [10:0] round_saturate;
        input [24:0] sum;
        reg   [13:0] rounded;
        begin
            rounded = sum[24:11] + (sum[10] & ((|sum[9:0]) | sum[11]));
            if (!rounded[13] & (|rounded[12:9])) begin
                round_saturate = {1'b1, 10'h1FF};
            end else if (rounded[13] & !(&rounded[12:9])) begin
                round_saturate = {1'b1, 10'h200};
            end else begin
                round_saturate = {1'b0, rounded[9:0]};
            end
        end
    endfunction

    // Stage 1: samples
    reg        valid_1;
    reg        first_1;
    reg [21:0] sample0_1;
    reg [21:0] sample1_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
        end else begin
            valid_1 <= sel_valid;
            first_1 <= sel_first;
        end
        sample0_1 <= sel_s0;
        sample1_1 <= sel_s1;
    end

    // Take the block's matrix as its first beat enters, so a block never mixes two sets
    wire              matrix_clk;
    reg signed [12:0] block_m00;
    reg signed [12:0] block_m01;
    reg signed [12:0] block_m10;
    reg signed [12:0] block_m11;

    lane_clock_gate u_matrix_gate (
        .clk(clk),
        .en(sel_valid & sel_first),
        .test_en(scan_en),
        .gclk(matrix_clk)
    );

    always @(posedge matrix_clk) begin
        block_m00 <= m00;
        block_m01 <= m01;
        block_m10 <= m10;
        block_m11 <= m11;
    end

    // Stage 2: partial products, with each sample split as 64 * upper + lower so that the multiply spreads over two stages
    wire signed [4:0]  i0_upper = sample0_1[21:17];
    wire signed [6:0]  i0_lower = {1'b0, sample0_1[16:11]};
    wire signed [4:0]  q0_upper = sample0_1[10:6];
    wire signed [6:0]  q0_lower = {1'b0, sample0_1[5:0]};
    wire signed [4:0]  i1_upper = sample1_1[21:17];
    wire signed [6:0]  i1_lower = {1'b0, sample1_1[16:11]};
    wire signed [4:0]  q1_upper = sample1_1[10:6];
    wire signed [6:0]  q1_lower = {1'b0, sample1_1[5:0]};

    reg               valid_2;
    reg               first_2;
    reg signed [17:0] i0_upper_part [0:1];
    reg signed [18:0] i0_lower_part [0:1];
    reg signed [17:0] q0_upper_part [0:1];
    reg signed [18:0] q0_lower_part [0:1];
    reg signed [17:0] i1_upper_part [0:1];
    reg signed [18:0] i1_lower_part [0:1];
    reg signed [17:0] q1_upper_part [0:1];
    reg signed [18:0] q1_lower_part [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            first_2 <= first_1;
        end
        i0_upper_part[0] <= block_m00 * i0_upper;
        i0_upper_part[1] <= block_m01 * q0_upper;
        i0_lower_part[0] <= block_m00 * i0_lower;
        i0_lower_part[1] <= block_m01 * q0_lower;
        q0_upper_part[0] <= block_m10 * i0_upper;
        q0_upper_part[1] <= block_m11 * q0_upper;
        q0_lower_part[0] <= block_m10 * i0_lower;
        q0_lower_part[1] <= block_m11 * q0_lower;
        i1_upper_part[0] <= block_m00 * i1_upper;
        i1_upper_part[1] <= block_m01 * q1_upper;
        i1_lower_part[0] <= block_m00 * i1_lower;
        i1_lower_part[1] <= block_m01 * q1_lower;
        q1_upper_part[0] <= block_m10 * i1_upper;
        q1_upper_part[1] <= block_m11 * q1_upper;
        q1_lower_part[0] <= block_m10 * i1_lower;
        q1_lower_part[1] <= block_m11 * q1_lower;
    end

    // Stage 3: sums of the partial products
    reg        valid_3;
    reg        first_3;
    reg [24:0] i0_sum;
    reg [24:0] q0_sum;
    reg [24:0] i1_sum;
    reg [24:0] q1_sum;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            first_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            first_3 <= first_2;
        end
        i0_sum <= ((i0_upper_part[0] + i0_upper_part[1]) <<< 6) + i0_lower_part[0] + i0_lower_part[1];
        q0_sum <= ((q0_upper_part[0] + q0_upper_part[1]) <<< 6) + q0_lower_part[0] + q0_lower_part[1];
        i1_sum <= ((i1_upper_part[0] + i1_upper_part[1]) <<< 6) + i1_lower_part[0] + i1_lower_part[1];
        q1_sum <= ((q1_upper_part[0] + q1_upper_part[1]) <<< 6) + q1_lower_part[0] + q1_lower_part[1];
    end

    // Stage 4: rounding, saturation and the output registers
    wire [10:0] i0_out = round_saturate(i0_sum);
    wire [10:0] q0_out = round_saturate(q0_sum);
    wire [10:0] i1_out = round_saturate(i1_sum);
    wire [10:0] q1_out = round_saturate(q1_sum);
    wire        beat = rst_n & valid_3;

    always @(posedge clk) begin
        out_valid <= beat;
        out_block_start <= beat & first_3;
        out_i0 <= beat ? i0_out[9:0] : 10'd0;
        out_q0 <= beat ? q0_out[9:0] : 10'd0;
        out_i1 <= beat ? i1_out[9:0] : 10'd0;
        out_q1 <= beat ? q1_out[9:0] : 10'd0;
        sat_events <= beat ? (i0_out[10] + q0_out[10] + i1_out[10] + q1_out[10]) : 3'd0;
    end

endmodule
