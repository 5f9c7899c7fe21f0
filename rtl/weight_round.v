// Sum, rounding and saturation of one component

module weight_round (
    input  wire signed [24:0] direct,
    input  wire signed [24:0] mirror,
    output wire        [10:0] result,
    output wire               clamped
);

    // Add half an output step, so that only ties need a correction
    wire signed [25:0] sum = direct + mirror + 26'sd512;

    // Round half to even by clearing the last bit of a tie
    wire        tie = (sum[9:0] == 10'd0);
    wire [15:0] rounded = {sum[25:11], sum[10] & ~tie};

    // Saturate to 11 bits
    assign clamped = (rounded[15:10] != {6{rounded[10]}});
    assign result = clamped ? {rounded[15], {10{~rounded[15]}}} : rounded[10:0];

endmodule
