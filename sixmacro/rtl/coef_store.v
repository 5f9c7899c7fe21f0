// Coefficient store, both pages in one macro per bin half

module coef_store #(
    parameter N = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        rd_first,
    input  wire [5:0]  rd_word,
    input  wire        page_next,
    input  wire        wr_en,
    input  wire        wr_page,
    input  wire [6:0]  wr_bin,
    input  wire        wr_half,
    input  wire [12:0] wr_re,
    input  wire [12:0] wr_im,
    output reg  [25:0] a_lo,
    output reg  [25:0] b_lo,
    output reg  [25:0] a_hi,
    output reg  [25:0] b_hi
);

    // Block geometry
    localparam WORDS = N / 2;
    localparam SLOT_BITS = (N == 128) ? 6 : (N == 64) ? 5 : 4;
    localparam [5:0] LAST_WORD = WORDS - 1;

    // Both pages of a half must fit in the 64 words of one macro
    generate
        if (N > 64) begin : g_too_deep
            $error("coef_store: N = %0d needs %0d words per macro, and the six-macro store holds 64; use N of 64 or less",
                   N, N);
        end
    endgenerate

    // Write masks, bits 63:52 are always written
    localparam [63:0] A_MASK = {{12{1'b1}}, {26{1'b0}}, {26{1'b1}}};
    localparam [63:0] B_MASK = {{12{1'b1}}, {26{1'b1}}, {26{1'b0}}};

    // Read window and page of the block
    reg read_more;
    reg read_loaded;
    reg block_page;

    wire read_active = rd_first | read_more;
    wire read_page = rd_first ? page_next : block_page;

    // Follow the block through stages 1 and 2, its last word is N/2 - 1
    always @(posedge clk) begin
        if (!rst_n) begin
            read_more <= 1'b0;
            read_loaded <= 1'b0;
            block_page <= 1'b0;
        end else begin
            read_more <= read_active & (rd_word != LAST_WORD);
            read_loaded <= read_active;
            if (rd_first) begin
                block_page <= page_next;
            end
        end
    end

    // Read the block's page, which is the address bit above the word, so
    // that the first word of a block reads the page that rd_first brings
    wire [5:0] read_address = ({5'd0, read_page} << SLOT_BITS) | ({1'b0, rd_word[4:0]} & LAST_WORD);

    // Write one half of a bin into its page, bins below N/2 into the low macro
    wire        write_high = wr_bin[SLOT_BITS];
    wire [5:0]  write_address = ({5'd0, wr_page} << SLOT_BITS) | ({1'b0, wr_bin[4:0]} & LAST_WORD);
    wire [63:0] write_data = {12'd0, wr_im, wr_re, wr_im, wr_re};
    wire [63:0] write_mask = wr_half ? B_MASK : A_MASK;
    wire [63:0] lo_data;
    wire [63:0] hi_data;

    sram_64x64_1r1w u_coef_lo (
        .clk(clk),
        .ren(read_active),
        .raddr(read_address),
        .rdata(lo_data),
        .wen(wr_en & ~write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    sram_64x64_1r1w u_coef_hi (
        .clk(clk),
        .ren(read_active),
        .raddr(read_address),
        .rdata(hi_data),
        .wen(wr_en & write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    // Gate the output registers while no word is in stage 2
    wire select_clk;

    lane_clock_gate u_select_gate (
        .clk(clk),
        .en(read_loaded | ~rst_n),
        .test_en(scan_en),
        .gclk(select_clk)
    );

    // Order each pair as {re, im}, stage 3
    always @(posedge select_clk) begin
        a_lo <= {lo_data[12:0], lo_data[25:13]};
        b_lo <= {lo_data[38:26], lo_data[51:39]};
        a_hi <= {hi_data[12:0], hi_data[25:13]};
        b_hi <= {hi_data[38:26], hi_data[51:39]};
    end

endmodule
