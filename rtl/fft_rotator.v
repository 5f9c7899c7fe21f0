// Complex multiplier by a twiddle factor

module fft_rotator (
    input  wire        clk,
    input  wire [21:0] data_in,
    input  wire [9:0]  cosine,
    input  wire [9:0]  sine,
    output reg  [21:0] data_out,
    output wire [1:0]  events
);

    // Split the operands
    wire signed [10:0] data_re = data_in[21:11];
    wire signed [10:0] data_im = data_in[10:0];
    wire signed [9:0]  cosine_value = cosine;
    wire signed [9:0]  sine_value = sine;

    // Multiply each component by each factor, first stage
    // A factor never exceeds 256 in magnitude, so every product fits 20 bits.
    reg signed [19:0] re_cosine;
    reg signed [19:0] re_sine;
    reg signed [19:0] im_cosine;
    reg signed [19:0] im_sine;

    always @(posedge clk) begin
        re_cosine <= data_re * cosine_value;
        re_sine <= data_re * sine_value;
        im_cosine <= data_im * cosine_value;
        im_sine <= data_im * sine_value;
    end

    // Sum the products, second stage
    wire signed [20:0] re_exact = re_cosine - im_sine;
    wire signed [20:0] im_exact = re_sine + im_cosine;

    // Round away eight fraction bits
    wire signed [12:0] re_rounded = round_eight(re_exact);
    wire signed [12:0] im_rounded = round_eight(im_exact);

    // Saturate and register the result and its clamps
    reg [1:0] clamp_flags;

    always @(posedge clk) begin
        data_out <= {saturate(re_rounded), saturate(im_rounded)};
        clamp_flags <= {clamps(re_rounded), clamps(im_rounded)};
    end

    assign events = {1'b0, clamp_flags[1]} + {1'b0, clamp_flags[0]};

    // Divide by 256, rounding half to even
    function signed [12:0] round_eight;
        input signed [20:0] value;
        reg                 increment;
        begin
            increment = value[7] & (value[8] | (|value[6:0]));
            round_eight = value[20:8] + increment;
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

endmodule
