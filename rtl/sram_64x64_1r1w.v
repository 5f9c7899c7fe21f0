// Coefficient memory, 64 x 64, one read and one write port

module sram_64x64_1r1w (
    input  wire        clk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    fakeregfile_64x64 u_macro (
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
