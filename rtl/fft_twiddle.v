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

    // Find a quarter and an eighth of the group size M
    localparam [ADDRESS_BITS:0] QUARTER = (2 << ADDRESS_BITS) / 4;
    localparam [ADDRESS_BITS:0] EIGHTH = (2 << ADDRESS_BITS) / 8;

    wire [ADDRESS_BITS:0] lo_address;
    wire [ADDRESS_BITS:0] hi_address;

    // Address the factor of n3 and multiplier k1 + 2 * k2 of each lane
    // The table holds W^(m * n3) at m * M/4 + n3, so the addresses are fields of
    // the block phase. The phase leads the data by one cycle, because the
    // factors are registered.
    generate
        if (INVERSE == 0) begin : forward
            assign lo_address = {1'b0, phase};
            assign hi_address = {1'b1, phase};
        end else begin : inverse
            wire [ADDRESS_BITS:0] phase_wide = {1'b0, phase};
            wire [ADDRESS_BITS:0] offset = phase_wide % EIGHTH;
            wire [ADDRESS_BITS:0] quarter = (phase_wide / EIGHTH) % 2;
            wire [ADDRESS_BITS:0] half = phase_wide / QUARTER;
            wire [ADDRESS_BITS:0] multiplier = half + quarter + quarter;

            assign lo_address = multiplier * QUARTER + offset;
            assign hi_address = multiplier * QUARTER + offset + EIGHTH;
        end
    endgenerate

    // Look up the factors
    wire [9:0] lo_cosine;
    wire [9:0] lo_sine;
    wire [9:0] hi_cosine;
    wire [9:0] hi_sine;

    fft_twiddle_rom #(
        .ADDRESS_BITS(ADDRESS_BITS + 1),
        .INVERSE(INVERSE)
    ) u_lo_rom (
        .address(lo_address),
        .cosine(lo_cosine),
        .sine(lo_sine)
    );

    fft_twiddle_rom #(
        .ADDRESS_BITS(ADDRESS_BITS + 1),
        .INVERSE(INVERSE)
    ) u_hi_rom (
        .address(hi_address),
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
