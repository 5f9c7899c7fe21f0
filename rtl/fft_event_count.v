// Saturation event count of a transform

module fft_event_count #(
    parameter SOURCES = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [3*SOURCES-1:0] stage_events,
    output reg  [5:0]           sat_events
);

    // Add the events of every stage in this cycle
    reg [5:0] cycle_sum;
    integer   index;

    always @(*) begin
        cycle_sum = 6'd0;
        for (index = 0; index < SOURCES; index = index + 1) begin
            cycle_sum = cycle_sum + {3'd0, stage_events[3*index +: 3]};
        end
    end

    // Register the total of the cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            sat_events <= 6'd0;
        end else begin
            sat_events <= cycle_sum;
        end
    end

endmodule
