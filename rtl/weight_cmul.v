// Complex multiplier with pre-adds, three products

module weight_cmul #(
    parameter CONJUGATE = 0
) (
    input  wire               clk,
    input  wire [25:0]        coefficient,
    input  wire [21:0]        sample,
    output reg  signed [24:0] product_re,
    output reg  signed [24:0] product_im
);

    // Operands, (a + jb) times (c + jd)
    wire signed [12:0] a = coefficient[25:13];
    wire signed [12:0] b = coefficient[12:0];
    wire signed [10:0] c = sample[21:11];
    wire signed [10:0] d = sample[10:0];

    // Pre-adds, with c - d for a conjugated sample
    wire signed [13:0] coefficient_sum = a + b;
    wire signed [13:0] coefficient_difference = b - a;
    wire signed [11:0] sample_sum;

    generate
        if (CONJUGATE) begin : conjugate
            assign sample_sum = c - d;
        end else begin : direct
            assign sample_sum = c + d;
        end
    endgenerate

    // Products, stage 4, for re = a(c+d) - d(a+b) and im = a(c+d) + c(b-a)
    reg signed [24:0] common_product;
    reg signed [24:0] real_product;
    reg signed [24:0] imaginary_product;

    always @(posedge clk) begin
        common_product <= a * sample_sum;
        real_product <= d * coefficient_sum;
        imaginary_product <= c * coefficient_difference;
    end

    // Post-adds, stage 5, where a conjugated sample adds the real product
    always @(posedge clk) begin
        if (CONJUGATE) begin
            product_re <= common_product + real_product;
        end else begin
            product_re <= common_product - real_product;
        end
        product_im <= common_product + imaginary_product;
    end

endmodule
