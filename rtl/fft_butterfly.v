// Radix-2 butterfly with rounding and saturation

module fft_butterfly #(
    parameter INVERSE = 0,
    parameter ROTATION = 0
) (
    input  wire        clk,
    input  wire        rotate,
    input  wire [21:0] lo_in,
    input  wire [21:0] hi_in,
    output reg  [21:0] sum_out,
    output reg  [21:0] difference_out,
    output wire [2:0]  events
);

    // Split the lanes into components
    wire signed [10:0] lo_re = lo_in[21:11];
    wire signed [10:0] lo_im = lo_in[10:0];
    wire signed [10:0] hi_re = hi_in[21:11];
    wire signed [10:0] hi_im = hi_in[10:0];

    // Choose the difference operands
    // A rotation by -j (forward) or +j (inverse) of the difference swaps its
    // components and negates one of them. The negated component is formed as
    // the reversed difference, so the rotation costs no adder of its own.
    wire               forward_rotate = rotate && (INVERSE == 0);
    wire               inverse_rotate = rotate && (INVERSE != 0);
    wire signed [10:0] re_minuend = forward_rotate ? lo_im : inverse_rotate ? hi_im : lo_re;
    wire signed [10:0] re_subtrahend = forward_rotate ? hi_im : inverse_rotate ? lo_im : hi_re;
    wire signed [10:0] im_minuend = forward_rotate ? hi_re : inverse_rotate ? lo_re : lo_im;
    wire signed [10:0] im_subtrahend = forward_rotate ? lo_re : inverse_rotate ? hi_re : hi_im;

    // Add and subtract, halving in the forward transform
    wire signed [12:0] sum_re_scaled = scale(lo_re, hi_re, 1'b0);
    wire signed [12:0] sum_im_scaled = scale(lo_im, hi_im, 1'b0);
    wire signed [12:0] difference_re_scaled = scale(re_minuend, re_subtrahend, 1'b1);
    wire signed [12:0] difference_im_scaled = scale(im_minuend, im_subtrahend, 1'b1);

    // Saturate the sum
    // The halved sum of two 11-bit values always fits, so only the inverse clamps it.
    wire [10:0] sum_re = (INVERSE != 0) ? saturate(sum_re_scaled) : sum_re_scaled[10:0];
    wire [10:0] sum_im = (INVERSE != 0) ? saturate(sum_im_scaled) : sum_im_scaled[10:0];

    // Saturate the difference, twice for the negated component of a rotation
    // The negated component w is the reversed difference. The butterfly
    // result is SAT(-w) and the rotation gives SAT(-SAT(-w)), which is w
    // clamped to [-1023, 1023]. The butterfly clamps when w is below -1023 or
    // above 1024, and the rotation clamps when w is 1024 or more. In the
    // forward transform w lies in [-1024, 1024], so at most one of them clamps.
    wire [10:0] difference_re = inverse_rotate ? saturate_symmetric(difference_re_scaled) : saturate(difference_re_scaled);
    wire [10:0] difference_im = forward_rotate ? saturate_symmetric(difference_im_scaled) : saturate(difference_im_scaled);
    wire        difference_re_clamp = inverse_rotate ? clamps_negated(difference_re_scaled) : clamps(difference_re_scaled);
    wire        difference_im_clamp = forward_rotate ? clamps_symmetric(difference_im_scaled) : clamps(difference_im_scaled);

    // Register the results and their clamps
    // Only clamps that can occur get a flag. The forward transform clamps only
    // differences, and only a rotating inverse step clamps one component twice.
    localparam FLAGS = (INVERSE == 0) ? 2 : (ROTATION != 0) ? 5 : 4;

    wire [FLAGS-1:0] clamp_next;
    reg  [FLAGS-1:0] clamp_flags;

    generate
        if (INVERSE == 0) begin : forward_flags
            assign clamp_next = {difference_re_clamp, difference_im_clamp};
        end else if (ROTATION != 0) begin : rotation_flags
            wire rotation_clamp = inverse_rotate && (difference_re_scaled > 13'sd1023);

            assign clamp_next = {rotation_clamp, clamps(sum_re_scaled), clamps(sum_im_scaled), difference_re_clamp, difference_im_clamp};
        end else begin : inverse_flags
            assign clamp_next = {clamps(sum_re_scaled), clamps(sum_im_scaled), difference_re_clamp, difference_im_clamp};
        end
    endgenerate

    always @(posedge clk) begin
        sum_out <= {sum_re, sum_im};
        difference_out <= {difference_re, difference_im};
        clamp_flags <= clamp_next;
    end

    // Count the clamps of the registered results
    assign events = count_ones({{(5-FLAGS){1'b0}}, clamp_flags});

    // Add or subtract, halving with rounding half to even in the forward transform
    // Half to even adds bit 1 of the exact result before the shift. That bit
    // comes from the two low bits of the operands, so it enters the adder as
    // a carry and no second carry chain is needed.
    function signed [12:0] scale;
        input signed [10:0] minuend;
        input signed [10:0] subtrahend;
        input               subtract;
        reg                 round_bit;
        reg   signed [12:0] round_term;
        reg   signed [12:0] biased;
        begin
            if (subtract) begin
                round_bit = minuend[1] ^ subtrahend[1] ^ (~minuend[0] & subtrahend[0]);
            end else begin
                round_bit = minuend[1] ^ subtrahend[1] ^ (minuend[0] & subtrahend[0]);
            end
            round_term = (INVERSE == 0) ? {12'd0, round_bit} : 13'd0;
            if (subtract) begin
                biased = {{2{minuend[10]}}, minuend} - {{2{subtrahend[10]}}, subtrahend} + round_term;
            end else begin
                biased = {{2{minuend[10]}}, minuend} + {{2{subtrahend[10]}}, subtrahend} + round_term;
            end
            scale = (INVERSE != 0) ? biased : (biased >>> 1);
        end
    endfunction

    // Count the flags that are set
    function [2:0] count_ones;
        input [4:0] flags;
        integer     index;
        begin
            count_ones = 3'd0;
            for (index = 0; index < 5; index = index + 1) begin
                count_ones = count_ones + {2'd0, flags[index]};
            end
        end
    endfunction

    // Clamp to 11 bits
    function [10:0] saturate;
        input signed [12:0] value;
        begin
            if (value > 13'sd1023) begin
                saturate = 11'h3ff;
            end else if (value < -13'sd1024) begin
                saturate = 11'h400;
            end else begin
                saturate = value[10:0];
            end
        end
    endfunction

    // Count a clamp to 11 bits
    function clamps;
        input signed [12:0] value;
        begin
            clamps = (value > 13'sd1023) || (value < -13'sd1024);
        end
    endfunction

    // Clamp to [-1023, 1023]
    function [10:0] saturate_symmetric;
        input signed [12:0] value;
        begin
            if (value > 13'sd1023) begin
                saturate_symmetric = 11'h3ff;
            end else if (value < -13'sd1023) begin
                saturate_symmetric = 11'h401;
            end else begin
                saturate_symmetric = value[10:0];
            end
        end
    endfunction

    // Count a clamp to [-1023, 1023]
    function clamps_symmetric;
        input signed [12:0] value;
        begin
            clamps_symmetric = (value > 13'sd1023) || (value < -13'sd1023);
        end
    endfunction

    // Count a butterfly clamp under the negated component
    function clamps_negated;
        input signed [12:0] value;
        begin
            clamps_negated = (value < -13'sd1023) || (value > 13'sd1024);
        end
    endfunction

endmodule
