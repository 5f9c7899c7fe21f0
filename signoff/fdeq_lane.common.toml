# fdeq_lane sign-off settings of both grades, their layouts and their metal-only changes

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

# Feed each M9 strap once, at its middle, where the top's grid joins it
[power]
sources.VDD = [
    ["M9", 7.090, 25.515], ["M9", 15.090, 25.515], ["M9", 23.090, 25.515], ["M9", 31.090, 25.515],
    ["M9", 39.090, 25.515], ["M9", 47.090, 25.515], ["M9", 55.090, 25.515], ["M9", 63.090, 25.515],
    ["M9", 71.090, 25.515], ["M9", 79.090, 25.515], ["M9", 87.090, 25.515], ["M9", 95.090, 25.515],
    ["M9", 103.090, 25.515], ["M9", 111.090, 25.515], ["M9", 119.090, 25.515], ["M9", 127.090, 25.515],
    ["M9", 135.090, 25.515], ["M9", 143.090, 25.515], ["M9", 151.090, 25.515], ["M9", 159.090, 25.515],
    ["M9", 167.090, 25.515], ["M9", 175.090, 25.515], ["M9", 183.090, 25.515], ["M9", 191.090, 25.515],
    ["M9", 199.090, 25.515], ["M9", 207.090, 25.515], ["M9", 215.090, 25.515], ["M9", 223.090, 25.515],
    ["M9", 231.090, 25.515], ["M9", 239.090, 25.515], ["M9", 247.090, 25.515], ["M9", 255.090, 25.515],
    ["M9", 263.090, 25.515], ["M9", 271.090, 25.515], ["M9", 279.090, 25.515], ["M9", 287.090, 25.515],
    ["M9", 295.090, 25.515], ["M9", 303.090, 25.515],
]
sources.VSS = [
    ["M9", 3.090, 25.395], ["M9", 11.090, 25.395], ["M9", 19.090, 25.395], ["M9", 27.090, 25.395],
    ["M9", 35.090, 25.395], ["M9", 43.090, 25.395], ["M9", 51.090, 25.395], ["M9", 59.090, 25.395],
    ["M9", 67.090, 25.395], ["M9", 75.090, 25.395], ["M9", 83.090, 25.395], ["M9", 91.090, 25.395],
    ["M9", 99.090, 25.395], ["M9", 107.090, 25.395], ["M9", 115.090, 25.395], ["M9", 123.090, 25.395],
    ["M9", 131.090, 25.395], ["M9", 139.090, 25.395], ["M9", 147.090, 25.395], ["M9", 155.090, 25.395],
    ["M9", 163.090, 25.395], ["M9", 171.090, 25.395], ["M9", 179.090, 25.395], ["M9", 187.090, 25.395],
    ["M9", 195.090, 25.395], ["M9", 203.090, 25.395], ["M9", 211.090, 25.395], ["M9", 219.090, 25.395],
    ["M9", 227.090, 25.395], ["M9", 235.090, 25.395], ["M9", 243.090, 25.395], ["M9", 251.090, 25.395],
    ["M9", 259.090, 25.395], ["M9", 267.090, 25.395], ["M9", 275.090, 25.395], ["M9", 283.090, 25.395],
    ["M9", 291.090, 25.395], ["M9", 299.090, 25.395],
]
