// Configuration agent on the core clock

module cfg_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_in_reset,
    input  wire        scan_en,

    input  wire        req,
    input  wire        req_swap,
    input  wire        req_matrix0,
    input  wire        req_matrix1,
    input  wire        req_commit,
    input  wire [4:0]  req_clear,
    input  wire        req_coef,
    input  wire [6:0]  req_bin,
    input  wire        req_half,
    input  wire [12:0] req_low,
    input  wire [12:0] req_high,
    input  wire        flag_clr,
    output reg         ack,
    output reg         reset_flag,
    output reg         active_page,
    output reg         swap_pending,
    output reg         swap_target,

    input  wire        frame_error,
    input  wire [5:0]  fwd_sat,
    input  wire [2:0]  weight_sat,
    input  wire [5:0]  inv_sat,
    input  wire [2:0]  matrix_sat,
    input  wire        rd_first,
    input  wire        rd_busy,

    output reg         page_next,
    output reg         wr_en,
    output reg         wr_page,
    output reg  [6:0]  wr_bin,
    output reg         wr_half,
    output reg  [12:0] wr_re,
    output reg  [12:0] wr_im,

    output reg  [12:0] staged_m00,
    output reg  [12:0] staged_m01,
    output reg  [12:0] staged_m10,
    output reg  [12:0] staged_m11,
    output reg  [12:0] m00,
    output reg  [12:0] m01,
    output reg  [12:0] m10,
    output reg  [12:0] m11,

    output reg  [15:0] frame_errors,
    output reg  [15:0] sat_forward,
    output reg  [15:0] sat_weight,
    output reg  [15:0] sat_inverse,
    output reg  [15:0] sat_matrix
);

    // Add events to a counter that stops at its top
    function [15:0] count_up;
        input [15:0] count;
        input [5:0]  events;
        reg   [16:0] sum;
        begin
            sum = count + events;
            count_up = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // Configuration state is cleared only while both domains are in reset
    wire clear_all = !rst_n & cfg_in_reset;

    // Request handshake
    reg       req_low_seen;
    reg [1:0] guard;

    wire act = rst_n & req & req_low_seen & !reset_flag & !ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
            req_low_seen <= 1'b0;
            guard <= 2'd2;
            reset_flag <= 1'b1;
        end else begin
            ack <= req & (ack | act);
            req_low_seen <= req_low_seen | !req;
            if (guard != 2'd0) begin
                guard <= guard - 2'd1;
            end
            if (flag_clr & (guard == 2'd0)) begin
                reset_flag <= 1'b0;
            end
        end
    end

    // Page swap at a slice block boundary, or at once with the slice empty
    wire apply = rst_n & swap_pending & (rd_first | !rd_busy);
    wire take_swap = act & req_swap;
    wire page_after = apply ? swap_target : active_page;
    wire target_after = take_swap ? req_low[0] : swap_target;
    wire pending_after = take_swap ? (req_low[0] != page_after) : (swap_pending & !apply);

    always @(posedge clk) begin
        if (clear_all) begin
            active_page <= 1'b0;
            swap_pending <= 1'b0;
            swap_target <= 1'b0;
            page_next <= 1'b0;
        end else begin
            active_page <= page_after;
            swap_pending <= pending_after;
            swap_target <= target_after;
            page_next <= pending_after ? target_after : page_after;
        end
    end

    // Staged matrix, identity after a full reset
    wire matrix0_clk;
    wire matrix1_clk;
    wire commit_clk;

    lane_clock_gate u_matrix0_gate (
        .clk(clk),
        .en(clear_all | (act & req_matrix0)),
        .test_en(scan_en),
        .gclk(matrix0_clk)
    );

    lane_clock_gate u_matrix1_gate (
        .clk(clk),
        .en(clear_all | (act & req_matrix1)),
        .test_en(scan_en),
        .gclk(matrix1_clk)
    );

    always @(posedge matrix0_clk) begin
        if (clear_all) begin
            staged_m00 <= 13'd1024;
            staged_m01 <= 13'd0;
        end else begin
            staged_m00 <= req_low;
            staged_m01 <= req_high;
        end
    end

    always @(posedge matrix1_clk) begin
        if (clear_all) begin
            staged_m10 <= 13'd0;
            staged_m11 <= 13'd1024;
        end else begin
            staged_m10 <= req_low;
            staged_m11 <= req_high;
        end
    end

    // Committed matrix, which takes all four staged values at once
    lane_clock_gate u_commit_gate (
        .clk(clk),
        .en(clear_all | (act & req_commit)),
        .test_en(scan_en),
        .gclk(commit_clk)
    );

    always @(posedge commit_clk) begin
        if (clear_all) begin
            m00 <= 13'd1024;
            m01 <= 13'd0;
            m10 <= 13'd0;
            m11 <= 13'd1024;
        end else begin
            m00 <= staged_m00;
            m01 <= staged_m01;
            m10 <= staged_m10;
            m11 <= staged_m11;
        end
    end

    // Coefficient write into the shadow page
    wire coef_clk;

    lane_clock_gate u_coef_gate (
        .clk(clk),
        .en(act & req_coef),
        .test_en(scan_en),
        .gclk(coef_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= act & req_coef;
        end
    end

    always @(posedge coef_clk) begin
        wr_page <= !active_page;
        wr_bin <= req_bin;
        wr_half <= req_half;
        wr_re <= req_low;
        wr_im <= req_high;
    end

    // Register the event counts from across the lane
    reg       frame_event;
    reg [5:0] forward_events;
    reg [2:0] weight_events;
    reg [5:0] inverse_events;
    reg [2:0] matrix_events;

    // A core reset must not drop an event already registered by its unit, so only the full reset clears these
    always @(posedge clk) begin
        if (clear_all) begin
            frame_event <= 1'b0;
            forward_events <= 6'd0;
            weight_events <= 3'd0;
            inverse_events <= 6'd0;
            matrix_events <= 3'd0;
        end else begin
            frame_event <= frame_error;
            forward_events <= fwd_sat;
            weight_events <= weight_sat;
            inverse_events <= inv_sat;
            matrix_events <= matrix_sat;
        end
    end

    // Count, with a clear taking priority over events
    wire [4:0] clear = {5{clear_all}} | ({5{act}} & req_clear);

    always @(posedge clk) begin
        frame_errors <= clear[0] ? 16'd0 : count_up(frame_errors, {5'd0, frame_event});
        sat_forward <= clear[1] ? 16'd0 : count_up(sat_forward, forward_events);
        sat_weight <= clear[2] ? 16'd0 : count_up(sat_weight, {3'd0, weight_events});
        sat_inverse <= clear[3] ? 16'd0 : count_up(sat_inverse, inverse_events);
        sat_matrix <= clear[4] ? 16'd0 : count_up(sat_matrix, {3'd0, matrix_events});
    end

endmodule
