// Delay commutator between butterflies

module fft_commutator #(
    parameter DEPTH = 16
) (
    input  wire        clk,
    input  wire        swap,
    input  wire [21:0] lo_in,
    input  wire [21:0] hi_in,
    output wire [21:0] lo_out,
    output wire [21:0] hi_out
);

    reg  [21:0] hi_delay [0:DEPTH-1];
    reg  [21:0] lo_delay [0:DEPTH-1];
    wire [21:0] hi_delayed;
    wire [21:0] lo_switched;
    integer     index;

    // Exchange the low lane with the delayed high lane
    // The switch exchanges in the second half of each group of 2*DEPTH words
    // and passes straight otherwise, so a block reads only its own words and
    // blocks may follow each other at any spacing of one block or more.
    assign hi_delayed = hi_delay[DEPTH-1];
    assign lo_switched = swap ? hi_delayed : lo_in;
    assign hi_out = swap ? lo_in : hi_delayed;

    // Delay the high lane ahead of the switch
    always @(posedge clk) begin
        hi_delay[0] <= hi_in;
        for (index = 1; index < DEPTH; index = index + 1) begin
            hi_delay[index] <= hi_delay[index-1];
        end
    end

    // Delay the low lane after the switch
    always @(posedge clk) begin
        lo_delay[0] <= lo_switched;
        for (index = 1; index < DEPTH; index = index + 1) begin
            lo_delay[index] <= lo_delay[index-1];
        end
    end

    assign lo_out = lo_delay[DEPTH-1];

endmodule
