// Saturation event count of a transform

module fft_event_count #(
    parameter SOURCES = 12,
    parameter TOTAL_BITS = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [3*SOURCES-1:0] stage_events,
    output reg  [3:0]           sat_events
);

    // Event registers
    reg [TOTAL_BITS-1:0] cycle_total;
    reg [TOTAL_BITS-1:0] cycle_sum;
    reg [15:0]           backlog;
    integer              index;

    // Add the events of every stage in this cycle
    always @(*) begin
        cycle_sum = {TOTAL_BITS{1'b0}};
        for (index = 0; index < SOURCES; index = index + 1) begin
            cycle_sum = cycle_sum + {{(TOTAL_BITS-3){1'b0}}, stage_events[3*index +: 3]};
        end
    end

    // Pass on at most 15 events a cycle and keep the rest
    // All stages together can clamp more than 15 components in one cycle, so
    // the excess waits in a backlog and no event is lost.
    wire [16:0] pending = {1'b0, backlog} + {{(17-TOTAL_BITS){1'b0}}, cycle_total};
    wire [3:0]  emitted = (pending > 17'd15) ? 4'd15 : pending[3:0];
    wire [16:0] remaining = pending - {13'd0, emitted};

    // Register the total and the backlog, which stops at its largest value
    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_total <= {TOTAL_BITS{1'b0}};
            backlog <= 16'd0;
            sat_events <= 4'd0;
        end else begin
            cycle_total <= cycle_sum;
            backlog <= remaining[16] ? 16'hffff : remaining[15:0];
            sat_events <= emitted;
        end
    end

endmodule
