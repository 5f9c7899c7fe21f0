// Twiddle multiplication of both lanes

module fft_twiddle #(
    parameter ADDRESS_BITS = 5,
    parameter INVERSE = 0
) (
    input  wire                    clk,
    input  wire [ADDRESS_BITS-1:0] phase,
    input  wire [21:0]             lo_in,
    input  wire [21:0]             hi_in,
    output wire [21:0]             lo_out,
    output wire [21:0]             hi_out,
    output wire [2:0]              events
);

    // Find the group size M and its step through the 128-entry table
    localparam       SIZE = 2 << ADDRESS_BITS;
    localparam [6:0] QUARTER = SIZE / 4;
    localparam [6:0] EIGHTH = SIZE / 8;
    localparam [6:0] SCALE = 7'd1 << (6 - ADDRESS_BITS);

    wire [6:0] phase_wide = {{(7-ADDRESS_BITS){1'b0}}, phase};
    wire [6:0] lo_index;
    wire [6:0] hi_index;

    // Form the exponent n3 * (k1 + 2 * k2) of each lane from the block phase
    // The phase leads the data by one cycle, because the factors are registered.
    generate
        if (INVERSE == 0) begin : forward
            wire [6:0] offset = phase_wide % QUARTER;
            wire [6:0] half = phase_wide / QUARTER;

            assign lo_index = offset * half * SCALE;
            assign hi_index = offset * (half + 7'd2) * SCALE;
        end else begin : inverse
            wire [6:0] offset = phase_wide % EIGHTH;
            wire [6:0] quarter = (phase_wide / EIGHTH) % 7'd2;
            wire [6:0] half = phase_wide / QUARTER;
            wire [6:0] multiplier = half + 7'd2 * quarter;

            // Conjugate by negating the exponent, modulo the table size
            assign lo_index = 7'd0 - offset * multiplier * SCALE;
            assign hi_index = 7'd0 - (offset + EIGHTH) * multiplier * SCALE;
        end
    endgenerate

    // Look up the factors
    wire [9:0] lo_cosine;
    wire [9:0] lo_sine;
    wire [9:0] hi_cosine;
    wire [9:0] hi_sine;

    fft_twiddle_rom u_lo_rom (
        .index(lo_index),
        .cosine(lo_cosine),
        .sine(lo_sine)
    );

    fft_twiddle_rom u_hi_rom (
        .index(hi_index),
        .cosine(hi_cosine),
        .sine(hi_sine)
    );

    // Register the factors beside the data
    reg [9:0] lo_cosine_held;
    reg [9:0] lo_sine_held;
    reg [9:0] hi_cosine_held;
    reg [9:0] hi_sine_held;

    always @(posedge clk) begin
        lo_cosine_held <= lo_cosine;
        lo_sine_held <= lo_sine;
        hi_cosine_held <= hi_cosine;
        hi_sine_held <= hi_sine;
    end

    // Rotate both lanes
    wire [1:0] lo_events;
    wire [1:0] hi_events;

    fft_rotator u_lo_rotator (
        .clk(clk),
        .data_in(lo_in),
        .cosine(lo_cosine_held),
        .sine(lo_sine_held),
        .data_out(lo_out),
        .events(lo_events)
    );

    fft_rotator u_hi_rotator (
        .clk(clk),
        .data_in(hi_in),
        .cosine(hi_cosine_held),
        .sine(hi_sine_held),
        .data_out(hi_out),
        .events(hi_events)
    );

    assign events = lo_events + hi_events;

endmodule
