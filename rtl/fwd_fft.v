// Forward transform

module fwd_fft #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_first,
    input  wire        in_bad,
    input  wire [21:0] in_lo,
    input  wire [21:0] in_hi,
    output wire        out_first,
    output wire        out_bad,
    output wire [21:0] out_lo,
    output wire [21:0] out_hi,
    output wire [5:0]  sat_events
);

    // Size the pipeline
    // Step s pairs position bit STEPS-1-s. Even steps are butterfly A with the
    // -j rotation folded in, odd steps are butterfly B followed by a twiddle
    // stage, and a group of two steps shares one clock gate.
    localparam STEPS = log2(N);
    localparam PHASE_BITS = STEPS - 1;
    localparam GROUPS = (STEPS + 1) / 2;
    localparam LATENCY = step_entry(STEPS);
    localparam SOURCES = 2 * STEPS;

    // Count the bits of the size
    function integer log2;
        input integer value;
        integer       rest;
        begin
            log2 = 0;
            for (rest = value; rest > 1; rest = rest / 2) begin
                log2 = log2 + 1;
            end
        end
    endfunction

    // Give the commutator depth ahead of a step
    function integer depth;
        input integer step;
        begin
            depth = (step == 0) ? 0 : (1 << (STEPS - 1 - step));
        end
    endfunction

    // Tell whether a step rotates its difference by -j
    function integer rotated;
        input integer step;
        begin
            rotated = ((step % 2 == 0) && (step < STEPS - 1)) ? 1 : 0;
        end
    endfunction

    // Tell whether a twiddle stage follows a step
    function integer twiddled;
        input integer step;
        begin
            twiddled = ((step % 2 == 1) && (step < STEPS - 1)) ? 1 : 0;
        end
    endfunction

    // Give the cycle at which a block enters a step
    function integer step_entry;
        input integer step;
        integer       index;
        begin
            step_entry = 0;
            for (index = 0; index < step; index = index + 1) begin
                step_entry = step_entry + depth(index) + 1 + 2 * twiddled(index);
            end
        end
    endfunction

    // Carry the tokens with the data
    reg  [LATENCY:1]      first_line;
    reg  [LATENCY:1]      bad_line;
    reg  [LATENCY:1]      valid_line;
    wire [PHASE_BITS-1:0] step_phase [0:STEPS-2];
    wire                  input_valid = in_first || (step_phase[0] != {PHASE_BITS{1'b0}});
    wire [LATENCY:0]      first_at = {first_line, in_first};
    wire [LATENCY:0]      bad_at = {bad_line, in_bad};
    wire [LATENCY:0]      valid_at = {valid_line, input_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            first_line <= {LATENCY{1'b0}};
            bad_line <= {LATENCY{1'b0}};
            valid_line <= {LATENCY{1'b0}};
        end else begin
            first_line <= first_at[LATENCY-1:0];
            bad_line <= bad_at[LATENCY-1:0];
            valid_line <= valid_at[LATENCY-1:0];
        end
    end

    assign out_first = first_at[LATENCY];
    assign out_bad = bad_at[LATENCY];

    // Gate each group of steps while a block is in it
    // The valid words at a group's first and last registers cover the whole
    // time a block spends in the group, because the group is shorter than a block.
    wire [GROUPS-1:0] group_clock;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gate
            localparam START = step_entry(2 * group);
            localparam FINISH = step_entry((2 * group + 2 < STEPS) ? 2 * group + 2 : STEPS) - 1;
            wire enable = !rst_n || valid_at[START] || valid_at[FINISH];

            lane_clock_gate u_clock_gate (
                .clk(clk),
                .en(enable),
                .test_en(scan_en),
                .gclk(group_clock[group])
            );
        end
    endgenerate

    // Chain the steps
    wire [21:0]          step_lo [0:STEPS];
    wire [21:0]          step_hi [0:STEPS];
    wire [STEPS-1:1]     step_swap;
    wire [3*SOURCES-1:0] stage_events;

    assign step_lo[0] = in_lo;
    assign step_hi[0] = in_hi;

    genvar step;
    generate
        for (step = 0; step < STEPS; step = step + 1) begin : stage
            localparam ENTRY = step_entry(step);
            localparam BUTTERFLY = ENTRY + depth(step);
            localparam EXIT = step_entry(step + 1);
            wire        step_clock = group_clock[step / 2];
            wire [21:0] butterfly_lo;
            wire [21:0] butterfly_hi;
            wire        rotate;
            wire [21:0] sum;
            wire [21:0] difference;
            wire [2:0]  butterfly_events;
            wire [21:0] result_lo;
            wire [21:0] result_hi;

            // Bring the pairs of this step together
            if (step == 0) begin : direct
                assign butterfly_lo = step_lo[step];
                assign butterfly_hi = step_hi[step];
            end else begin : reorder
                fft_commutator #(
                    .DEPTH(depth(step))
                ) u_commutator (
                    .clk(step_clock),
                    .swap(step_swap[step]),
                    .lo_in(step_lo[step]),
                    .hi_in(step_hi[step]),
                    .lo_out(butterfly_lo),
                    .hi_out(butterfly_hi)
                );
            end

            // Follow the block phase at the butterfly
            // The next step's switch takes one phase bit, delayed to its entry.
            if (step < STEPS - 1) begin : control
                reg  [EXIT-BUTTERFLY:1] swap_line;
                wire [EXIT-BUTTERFLY:0] swap_chain = {swap_line, step_phase[step][STEPS-2-step]};

                fft_block_phase #(
                    .BITS(PHASE_BITS)
                ) u_phase (
                    .clk(clk),
                    .rst_n(rst_n),
                    .first(first_at[BUTTERFLY]),
                    .phase(step_phase[step])
                );

                always @(posedge clk) begin
                    if (!rst_n) begin
                        swap_line <= {(EXIT-BUTTERFLY){1'b0}};
                    end else begin
                        swap_line <= swap_chain[EXIT-BUTTERFLY-1:0];
                    end
                end

                assign step_swap[step+1] = swap_chain[EXIT-BUTTERFLY];
            end

            // Rotate the upper quarter of each group
            if (rotated(step) != 0) begin : quarter
                assign rotate = step_phase[step][STEPS-2-step];
            end else begin : straight
                assign rotate = 1'b0;
            end

            // Add and subtract
            fft_butterfly #(
                .INVERSE(0),
                .ROTATION(rotated(step))
            ) u_butterfly (
                .clk(step_clock),
                .rotate(rotate),
                .lo_in(butterfly_lo),
                .hi_in(butterfly_hi),
                .sum_out(sum),
                .difference_out(difference),
                .events(butterfly_events)
            );

            assign stage_events[3*step +: 3] = valid_at[BUTTERFLY+1] ? butterfly_events : 3'd0;

            // Multiply by the twiddle factors of the group
            if (twiddled(step) != 0) begin : twiddle
                wire [2:0] twiddle_events;

                fft_twiddle #(
                    .ADDRESS_BITS(STEPS - step),
                    .INVERSE(0)
                ) u_twiddle (
                    .clk(step_clock),
                    .phase(step_phase[step][STEPS-step-1:0]),
                    .lo_in(sum),
                    .hi_in(difference),
                    .lo_out(result_lo),
                    .hi_out(result_hi),
                    .events(twiddle_events)
                );

                assign stage_events[3*(STEPS+step) +: 3] = valid_at[EXIT] ? twiddle_events : 3'd0;
            end else begin : bypass
                assign result_lo = sum;
                assign result_hi = difference;
                assign stage_events[3*(STEPS+step) +: 3] = 3'd0;
            end

            assign step_lo[step+1] = result_lo;
            assign step_hi[step+1] = result_hi;
        end
    endgenerate

    assign out_lo = step_lo[STEPS];
    assign out_hi = step_hi[STEPS];

    // Count the clamped components
    // Each butterfly can clamp two components in a cycle and each twiddle
    // stage four, at most 26 at N = 128, so six bits carry the count.
    fft_event_count #(
        .SOURCES(SOURCES)
    ) u_events (
        .clk(clk),
        .rst_n(rst_n),
        .stage_events(stage_events),
        .sat_events(sat_events)
    );

endmodule
