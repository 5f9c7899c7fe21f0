// Configuration AXI4-Lite slave

module cfg_axi #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        rst_core_n,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    output reg         req,
    output reg         req_swap,
    output reg         req_matrix0,
    output reg         req_matrix1,
    output reg         req_commit,
    output reg  [4:0]  req_clear,
    output reg         req_coef,
    output reg  [6:0]  req_bin,
    output reg         req_half,
    output reg  [12:0] req_low,
    output reg  [12:0] req_high,
    output reg         flag_clr,
    output reg         cfg_in_reset,

    input  wire        ack,
    input  wire        reset_flag,
    input  wire        active_page,
    input  wire        swap_pending,
    input  wire        swap_target,
    input  wire [12:0] staged_m00,
    input  wire [12:0] staged_m01,
    input  wire [12:0] staged_m10,
    input  wire [12:0] staged_m11,
    input  wire [15:0] frame_errors,
    input  wire [15:0] sat_forward,
    input  wire [15:0] sat_weight,
    input  wire [15:0] sat_inverse,
    input  wire [15:0] sat_matrix
);

    // Responses
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // Register map
    localparam [11:0] ID_ADDR = 12'h000;
    localparam [11:0] STATUS_ADDR = 12'h004;
    localparam [11:0] SWAP_ADDR = 12'h008;
    localparam [11:0] MATRIX0_ADDR = 12'h010;
    localparam [11:0] MATRIX1_ADDR = 12'h014;
    localparam [11:0] MATRIX_COMMIT_ADDR = 12'h018;
    localparam [11:0] FRAME_ERRORS_ADDR = 12'h020;
    localparam [11:0] SAT_FORWARD_ADDR = 12'h024;
    localparam [11:0] SAT_WEIGHT_ADDR = 12'h028;
    localparam [11:0] SAT_INVERSE_ADDR = 12'h02C;
    localparam [11:0] SAT_MATRIX_ADDR = 12'h030;
    localparam [31:0] ID_VALUE = 32'h4644_5131;

    // Coefficient words at 0x800 + 8k, A then B
    function is_coef;
        input [11:0] address;
        begin
            is_coef = address[11] & (address[1:0] == 2'b00) & (address[10:3] < N);
        end
    endfunction

    // Saturation and framing counters
    function is_counter;
        input [11:0] address;
        begin
            is_counter = (address == FRAME_ERRORS_ADDR) | (address == SAT_FORWARD_ADDR) | (address == SAT_WEIGHT_ADDR)
                       | (address == SAT_INVERSE_ADDR) | (address == SAT_MATRIX_ADDR);
        end
    endfunction

    // Writes that the core side carries out
    function needs_core;
        input [11:0] address;
        begin
            needs_core = (address == SWAP_ADDR) | (address == MATRIX0_ADDR) | (address == MATRIX1_ADDR)
                       | (address == MATRIX_COMMIT_ADDR) | is_counter(address) | is_coef(address);
        end
    endfunction

    // Decode the write
    wire        write_core = needs_core(s_axi_awaddr);
    wire        write_coef = is_coef(s_axi_awaddr);
    wire        write_local = (s_axi_awaddr == ID_ADDR) | (s_axi_awaddr == STATUS_ADDR);
    wire        write_status = s_axi_awaddr == STATUS_ADDR;
    wire        strobe_full = s_axi_wstrb == 4'hF;

    // Write channel state
    reg         write_ready;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;

    // Hold writes that need the core while it is in reset, still acknowledging, or swapping pages
    wire core_free = rst_core_n & !reset_flag & !ack;
    wire write_allowed = !write_core | (core_free & !(write_coef & swap_pending));
    wire write_idle = !write_ready & !req & !s_axi_bvalid;
    wire write_take = write_ready & s_axi_awvalid & s_axi_wvalid;
    wire write_request = write_take & write_core & strobe_full;
    wire status_clear = write_take & write_status & strobe_full & s_axi_wdata[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            req <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            write_ready <= write_idle & s_axi_awvalid & s_axi_wvalid & write_allowed;

            // Answer a local write at once, or pass it to the core
            if (write_request) begin
                req <= 1'b1;
            end else if (write_take) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= (strobe_full & write_local) ? OKAY : SLVERR;
            end

            // Finish a request on its acknowledge, or fail it when the core was reset
            if (req & reset_flag) begin
                req <= 1'b0;
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= SLVERR;
            end else if (req & ack) begin
                req <= 1'b0;
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= OKAY;
            end

            // Clear the response once taken
            if (s_axi_bvalid & s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
                s_axi_bresp <= OKAY;
            end
        end
    end

    // Request contents, held while req is high
    wire request_clk;

    lane_clock_gate u_request_gate (
        .clk(clk),
        .en(write_request),
        .test_en(scan_en),
        .gclk(request_clk)
    );

    always @(posedge request_clk) begin
        req_swap <= s_axi_awaddr == SWAP_ADDR;
        req_matrix0 <= s_axi_awaddr == MATRIX0_ADDR;
        req_matrix1 <= s_axi_awaddr == MATRIX1_ADDR;
        req_commit <= s_axi_awaddr == MATRIX_COMMIT_ADDR;
        req_clear <= {s_axi_awaddr == SAT_MATRIX_ADDR, s_axi_awaddr == SAT_INVERSE_ADDR, s_axi_awaddr == SAT_WEIGHT_ADDR,
                      s_axi_awaddr == SAT_FORWARD_ADDR, s_axi_awaddr == FRAME_ERRORS_ADDR};
        req_coef <= write_coef;
        req_bin <= s_axi_awaddr[9:3];
        req_half <= s_axi_awaddr[2];
        req_low <= s_axi_wdata[12:0];
        req_high <= s_axi_wdata[28:16];
    end

    // Register the reset for the core side, which has only half a clk_cfg period after an input delay
    always @(posedge clk) begin
        cfg_in_reset <= !rst_n;
    end

    // Record a core reset and clear the core's flag, one pulse at a time
    reg status_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_reset <= 1'b0;
            flag_clr <= 1'b0;
        end else begin
            status_reset <= reset_flag | (status_reset & !status_clear);
            flag_clr <= reset_flag & !flag_clr;
        end
    end

    // Read mux
    reg [31:0] read_value;
    reg [1:0]  read_resp;

    always @(*) begin
        read_value = 32'd0;
        read_resp = OKAY;
        case (s_axi_araddr)
            ID_ADDR: read_value = ID_VALUE;
            STATUS_ADDR: read_value = {28'd0, status_reset, swap_target, swap_pending, active_page};
            SWAP_ADDR: read_value = 32'd0;
            MATRIX0_ADDR: read_value = {3'd0, staged_m01, 3'd0, staged_m00};
            MATRIX1_ADDR: read_value = {3'd0, staged_m11, 3'd0, staged_m10};
            MATRIX_COMMIT_ADDR: read_value = 32'd0;
            FRAME_ERRORS_ADDR: read_value = {16'd0, frame_errors};
            SAT_FORWARD_ADDR: read_value = {16'd0, sat_forward};
            SAT_WEIGHT_ADDR: read_value = {16'd0, sat_weight};
            SAT_INVERSE_ADDR: read_value = {16'd0, sat_inverse};
            SAT_MATRIX_ADDR: read_value = {16'd0, sat_matrix};
            default: read_resp = is_coef(s_axi_araddr) ? OKAY : SLVERR;
        endcase
    end

    // Read channel: one read at a time, data one cycle after the address
    wire read_take = s_axi_arready & s_axi_arvalid;
    wire read_done = s_axi_rvalid & s_axi_rready;
    wire read_pending = read_take | (s_axi_rvalid & !read_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            s_axi_arready <= !read_pending;
            s_axi_rvalid <= read_pending;
        end
    end

    // Read data, zero while no response is out
    wire read_clk;

    lane_clock_gate u_read_gate (
        .clk(clk),
        .en(!rst_n | read_take | read_done),
        .test_en(scan_en),
        .gclk(read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n | !read_take) begin
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_resp;
        end
    end

endmodule
