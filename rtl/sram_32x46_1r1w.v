// Reorder bank, 32 x 46, one read and one write port

module sram_32x46_1r1w (
    input  wire        clk,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire [45:0] wmask
);

    fakeregfile_32x46 u_macro (
        .rclk(clk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wclk(clk),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

endmodule
