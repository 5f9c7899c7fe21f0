// Block phase counter

module fft_block_phase #(
    parameter BITS = 5
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            first,
    output reg  [BITS-1:0] phase
);

    // Count from the first token to the last cycle of the block, then rest at zero
    // Resting at zero gives the first cycle of the next block phase zero after any gap.
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= {BITS{1'b0}};
        end else if (first) begin
            phase <= {{(BITS-1){1'b0}}, 1'b1};
        end else if (phase != {BITS{1'b0}}) begin
            phase <= phase + 1'b1;
        end
    end

endmodule
