// Coefficient store, active and shadow page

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

    // Read the block's page only, because the other page may be written meanwhile
    wire read_page0 = read_active & ~read_page;
    wire read_page1 = read_active & read_page;

    // Write one half of a bin into its page, bins below N/2 into the low macro
    wire        write_high = wr_bin[SLOT_BITS];
    wire [5:0]  write_address = wr_bin[5:0] & LAST_WORD;
    wire [63:0] write_data = {12'd0, wr_im, wr_re, wr_im, wr_re};
    wire [63:0] write_mask = wr_half ? B_MASK : A_MASK;
    wire [63:0] page0_lo_data;
    wire [63:0] page0_hi_data;
    wire [63:0] page1_lo_data;
    wire [63:0] page1_hi_data;

    sram_64x64_1r1w u_coef_p0_lo (
        .clk(clk),
        .ren(read_page0),
        .raddr(rd_word),
        .rdata(page0_lo_data),
        .wen(wr_en & ~wr_page & ~write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    sram_64x64_1r1w u_coef_p0_hi (
        .clk(clk),
        .ren(read_page0),
        .raddr(rd_word),
        .rdata(page0_hi_data),
        .wen(wr_en & ~wr_page & write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    sram_64x64_1r1w u_coef_p1_lo (
        .clk(clk),
        .ren(read_page1),
        .raddr(rd_word),
        .rdata(page1_lo_data),
        .wen(wr_en & wr_page & ~write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    sram_64x64_1r1w u_coef_p1_hi (
        .clk(clk),
        .ren(read_page1),
        .raddr(rd_word),
        .rdata(page1_hi_data),
        .wen(wr_en & wr_page & write_high),
        .waddr(write_address),
        .wdata(write_data),
        .wmask(write_mask)
    );

    // Gate the page select registers while no word is in stage 2
    wire select_clk;

    lane_clock_gate u_select_gate (
        .clk(clk),
        .en(read_loaded | ~rst_n),
        .test_en(scan_en),
        .gclk(select_clk)
    );

    // Select the page and order each pair as {re, im}, stage 3
    wire [63:0] lo_data = block_page ? page1_lo_data : page0_lo_data;
    wire [63:0] hi_data = block_page ? page1_hi_data : page0_hi_data;

    always @(posedge select_clk) begin
        a_lo <= {lo_data[12:0], lo_data[25:13]};
        b_lo <= {lo_data[38:26], lo_data[51:39]};
        a_hi <= {hi_data[12:0], hi_data[25:13]};
        b_hi <= {hi_data[38:26], hi_data[51:39]};
    end

endmodule
