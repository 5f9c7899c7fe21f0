// Frequency-domain equalizer lane

module fdeq_lane #(
    parameter N = 64
) (
    input  wire        clk_core,
    input  wire        clk_cfg,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,

    input  wire        in_valid,
    input  wire        in_block_start,
    input  wire [7:0]  in_i0,
    input  wire [7:0]  in_q0,
    input  wire [7:0]  in_i1,
    input  wire [7:0]  in_q1,

    output wire        out_valid,
    output wire        out_block_start,
    output wire [9:0]  out_i0,
    output wire [9:0]  out_q0,
    output wire [9:0]  out_i1,
    output wire [9:0]  out_q1,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Framer to forward transform
    wire        fft_first;
    wire        fft_bad;
    wire [21:0] fft_lo;
    wire [21:0] fft_hi;
    wire        frame_error;

    // Forward transform to reorder store
    wire        fwd_first;
    wire        fwd_bad;
    wire [21:0] fwd_lo;
    wire [21:0] fwd_hi;
    wire [5:0]  fwd_sat;

    // Weighting slice
    wire        rd_first;
    wire [5:0]  rd_word;
    wire        rd_busy;
    wire        x_first;
    wire        x_bad;
    wire [21:0] x_lo;
    wire [21:0] x_hi;
    wire [21:0] p_lo;
    wire [21:0] p_hi;
    wire [25:0] a_lo;
    wire [25:0] b_lo;
    wire [25:0] a_hi;
    wire [25:0] b_hi;
    wire        y_first;
    wire        y_bad;
    wire [21:0] y_lo;
    wire [21:0] y_hi;
    wire [2:0]  weight_sat;

    // Inverse transform to output select
    wire        inv_first;
    wire        inv_bad;
    wire [21:0] inv_lo;
    wire [21:0] inv_hi;
    wire [5:0]  inv_sat;

    // Output select to matrix
    wire        sel_valid;
    wire        sel_first;
    wire [21:0] sel_s0;
    wire [21:0] sel_s1;
    wire [2:0]  matrix_sat;

    // Configuration to the data path
    wire [12:0] m00;
    wire [12:0] m01;
    wire [12:0] m10;
    wire [12:0] m11;
    wire        page_next;
    wire        wr_en;
    wire        wr_page;
    wire [6:0]  wr_bin;
    wire        wr_half;
    wire [12:0] wr_re;
    wire [12:0] wr_im;

    // Requests between the two configuration halves
    wire        req;
    wire        req_swap;
    wire        req_matrix0;
    wire        req_matrix1;
    wire        req_commit;
    wire [4:0]  req_clear;
    wire        req_coef;
    wire [6:0]  req_bin;
    wire        req_half;
    wire [12:0] req_low;
    wire [12:0] req_high;
    wire        flag_clr;
    wire [12:0] staged_m00;
    wire [12:0] staged_m01;
    wire [12:0] staged_m10;
    wire [12:0] staged_m11;
    wire        cfg_in_reset;
    wire        ack;
    wire        reset_flag;
    wire        active_page;
    wire        swap_pending;
    wire        swap_target;
    wire [15:0] frame_errors;
    wire [15:0] sat_forward;
    wire [15:0] sat_weight;
    wire [15:0] sat_inverse;
    wire [15:0] sat_matrix;

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Core reset, registered twice before it fans out
    // The reset has 444 ps left after its input budget, too little to reach 8,000 registers
    // along the lane, so it is pipelined and the sample input is delayed to match. The layout
    // flow clones the second register from placed timing.
    reg         core_reset_n;
    reg         unit_reset_n;

    always @(posedge clk_core) begin
        core_reset_n <= rst_core_n;
        unit_reset_n <= core_reset_n;
    end

    // Sample input, delayed by the two cycles of the reset pipeline
    reg         in_valid_1;
    reg         in_block_start_1;
    reg  [31:0] in_samples_1;
    reg         in_valid_2;
    reg         in_block_start_2;
    reg  [31:0] in_samples_2;

    always @(posedge clk_core) begin
        in_valid_1 <= in_valid;
        in_block_start_1 <= in_block_start;
        in_samples_1 <= {in_i0, in_q0, in_i1, in_q1};
        in_valid_2 <= in_valid_1;
        in_block_start_2 <= in_block_start_1;
        in_samples_2 <= in_samples_1;
    end

    in_framer #(
        .N(N)
    ) u_framer (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .in_valid(in_valid_2),
        .in_block_start(in_block_start_2),
        .in_i0(in_samples_2[31:24]),
        .in_q0(in_samples_2[23:16]),
        .in_i1(in_samples_2[15:8]),
        .in_q1(in_samples_2[7:0]),
        .fft_first(fft_first),
        .fft_bad(fft_bad),
        .fft_lo(fft_lo),
        .fft_hi(fft_hi),
        .frame_error(frame_error)
    );

    fwd_fft #(
        .N(N)
    ) u_fwd_fft (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .in_first(fft_first),
        .in_bad(fft_bad),
        .in_lo(fft_lo),
        .in_hi(fft_hi),
        .out_first(fwd_first),
        .out_bad(fwd_bad),
        .out_lo(fwd_lo),
        .out_hi(fwd_hi),
        .sat_events(fwd_sat)
    );

    bin_store #(
        .N(N)
    ) u_bin_store (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .in_first(fwd_first),
        .in_bad(fwd_bad),
        .in_lo(fwd_lo),
        .in_hi(fwd_hi),
        .rd_first(rd_first),
        .rd_word(rd_word),
        .rd_busy(rd_busy),
        .x_first(x_first),
        .x_bad(x_bad),
        .x_lo(x_lo),
        .x_hi(x_hi),
        .p_lo(p_lo),
        .p_hi(p_hi)
    );

    coef_store #(
        .N(N)
    ) u_coef_store (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .rd_first(rd_first),
        .rd_word(rd_word),
        .page_next(page_next),
        .wr_en(wr_en),
        .wr_page(wr_page),
        .wr_bin(wr_bin),
        .wr_half(wr_half),
        .wr_re(wr_re),
        .wr_im(wr_im),
        .a_lo(a_lo),
        .b_lo(b_lo),
        .a_hi(a_hi),
        .b_hi(b_hi)
    );

    bin_weight #(
        .N(N)
    ) u_bin_weight (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .x_first(x_first),
        .x_bad(x_bad),
        .x_lo(x_lo),
        .x_hi(x_hi),
        .p_lo(p_lo),
        .p_hi(p_hi),
        .a_lo(a_lo),
        .b_lo(b_lo),
        .a_hi(a_hi),
        .b_hi(b_hi),
        .y_first(y_first),
        .y_bad(y_bad),
        .y_lo(y_lo),
        .y_hi(y_hi),
        .sat_events(weight_sat)
    );

    inv_fft #(
        .N(N)
    ) u_inv_fft (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .in_first(y_first),
        .in_bad(y_bad),
        .in_lo(y_lo),
        .in_hi(y_hi),
        .out_first(inv_first),
        .out_bad(inv_bad),
        .out_lo(inv_lo),
        .out_hi(inv_hi),
        .sat_events(inv_sat)
    );

    out_select #(
        .N(N)
    ) u_out_select (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .in_first(inv_first),
        .in_bad(inv_bad),
        .in_lo(inv_lo),
        .in_hi(inv_hi),
        .sel_valid(sel_valid),
        .sel_first(sel_first),
        .sel_s0(sel_s0),
        .sel_s1(sel_s1)
    );

    iq_matrix u_iq_matrix (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .scan_en(scan_en),
        .sel_valid(sel_valid),
        .sel_first(sel_first),
        .sel_s0(sel_s0),
        .sel_s1(sel_s1),
        .m00(m00),
        .m01(m01),
        .m10(m10),
        .m11(m11),
        .out_valid(out_valid),
        .out_block_start(out_block_start),
        .out_i0(out_i0),
        .out_q0(out_q0),
        .out_i1(out_i1),
        .out_q1(out_q1),
        .sat_events(matrix_sat)
    );

    cfg_axi #(
        .N(N)
    ) u_cfg_axi (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .scan_en(scan_en),
        .rst_core_n(unit_reset_n),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .req(req),
        .req_swap(req_swap),
        .req_matrix0(req_matrix0),
        .req_matrix1(req_matrix1),
        .req_commit(req_commit),
        .req_clear(req_clear),
        .req_coef(req_coef),
        .req_bin(req_bin),
        .req_half(req_half),
        .req_low(req_low),
        .req_high(req_high),
        .flag_clr(flag_clr),
        .cfg_in_reset(cfg_in_reset),
        .ack(ack),
        .reset_flag(reset_flag),
        .active_page(active_page),
        .swap_pending(swap_pending),
        .swap_target(swap_target),
        .staged_m00(staged_m00),
        .staged_m01(staged_m01),
        .staged_m10(staged_m10),
        .staged_m11(staged_m11),
        .frame_errors(frame_errors),
        .sat_forward(sat_forward),
        .sat_weight(sat_weight),
        .sat_inverse(sat_inverse),
        .sat_matrix(sat_matrix)
    );

    cfg_core u_cfg_core (
        .clk(clk_core),
        .rst_n(unit_reset_n),
        .cfg_in_reset(cfg_in_reset),
        .scan_en(scan_en),
        .req(req),
        .req_swap(req_swap),
        .req_matrix0(req_matrix0),
        .req_matrix1(req_matrix1),
        .req_commit(req_commit),
        .req_clear(req_clear),
        .req_coef(req_coef),
        .req_bin(req_bin),
        .req_half(req_half),
        .req_low(req_low),
        .req_high(req_high),
        .flag_clr(flag_clr),
        .ack(ack),
        .reset_flag(reset_flag),
        .active_page(active_page),
        .swap_pending(swap_pending),
        .swap_target(swap_target),
        .frame_error(frame_error),
        .fwd_sat(fwd_sat),
        .weight_sat(weight_sat),
        .inv_sat(inv_sat),
        .matrix_sat(matrix_sat),
        .rd_first(rd_first),
        .rd_busy(rd_busy),
        .page_next(page_next),
        .wr_en(wr_en),
        .wr_page(wr_page),
        .wr_bin(wr_bin),
        .wr_half(wr_half),
        .wr_re(wr_re),
        .wr_im(wr_im),
        .staged_m00(staged_m00),
        .staged_m01(staged_m01),
        .staged_m10(staged_m10),
        .staged_m11(staged_m11),
        .m00(m00),
        .m01(m01),
        .m10(m10),
        .m11(m11),
        .frame_errors(frame_errors),
        .sat_forward(sat_forward),
        .sat_weight(sat_weight),
        .sat_inverse(sat_inverse),
        .sat_matrix(sat_matrix)
    );

endmodule
