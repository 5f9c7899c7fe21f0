# fdeq_lane sign-off settings of every level, its layouts and its metal-only changes

# clk_cfg is clk_core divided by two at the top, with rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The kit's register files ship a model with other ports, so they take the project's own
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_in is unread and scan_out tied low in the RTL; layout swaps in the scan flip-flops and stitches the chains"

# Writes ignore the reserved bits 15:13 and 31:29 of every writable register
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the register map keeps its fields in bits 12:0 and 28:16; bits 15:13 and 31:29 are reserved and no write uses them"
