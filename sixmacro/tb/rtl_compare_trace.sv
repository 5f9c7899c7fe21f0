// Port trace for the RTL comparison

module rtl_compare_trace #(
    parameter string FOLDER = "."
);

    string test_name;
    string trace_name;
    int trace_file;
    longint unsigned cycle = 0;

    // Open one trace a run, named after its test
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "unnamed";
        end
        trace_name = {FOLDER, "/", test_name, ".trace"};
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $display("ERROR: rtl_compare_trace cannot open %s", trace_name);
            $display("BENCH FAIL");
            $finish;
        end
        $fdisplay(trace_file, "cycle out_valid out_block_start out_i0 out_q0 out_i1 out_q1 s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out");
    end

    // Write the output ports as the clk_core edge samples them
    always @(posedge fdeq_lane_tb.clk_core) begin
        $fdisplay(trace_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                  fdeq_lane_tb.dut.out_valid,
                  fdeq_lane_tb.dut.out_block_start,
                  fdeq_lane_tb.dut.out_i0,
                  fdeq_lane_tb.dut.out_q0,
                  fdeq_lane_tb.dut.out_i1,
                  fdeq_lane_tb.dut.out_q1,
                  fdeq_lane_tb.dut.s_axi_awready,
                  fdeq_lane_tb.dut.s_axi_wready,
                  fdeq_lane_tb.dut.s_axi_bvalid,
                  fdeq_lane_tb.dut.s_axi_bresp,
                  fdeq_lane_tb.dut.s_axi_arready,
                  fdeq_lane_tb.dut.s_axi_rvalid,
                  fdeq_lane_tb.dut.s_axi_rdata,
                  fdeq_lane_tb.dut.s_axi_rresp,
                  fdeq_lane_tb.dut.scan_out);
        cycle <= cycle + 1;
    end

    // Close the trace
    final begin
        $fclose(trace_file);
    end

endmodule
