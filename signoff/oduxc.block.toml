# Macros, inserted scan ports, allowances and crossings of the slice, the same in every speed grade

# Register-file macros: the kit's LEF and Liberty, our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after placement; the RTL ties scan_out low"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the two low bits of an AXI4-Lite byte address are ignored, as every register is a 32-bit word (interface specification, Configuration interface)"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "write strobes are ignored and every write takes the whole word (interface specification, Configuration interface, axi_wstrb)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]"]
reason = "no writable register has a field in bits 15 to 29, and bits without a field are ignored on write (interface specification, Register map)"

# Crossings between unrelated clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray"]
reason = "Gray pointers of the ingress FIFO, each synchronized by two flops on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray", "u_egress_fifo.line_running"]
reason = "Gray pointers of the egress FIFO and the line side's run flag, each synchronized by two flops on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_return.write_gray", "u_credit_return.read_gray", "u_credit_return.ready", "u_credit_return.cli_cr_reset"]
reason = "Gray pointers of the credit FIFO and the credit reset handshake, each synchronized by two flops on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["line_mfs_toggle"]
reason = "the line multiframe strobe, carried into core_clk as a toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cli_rst_n", "line_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.tags"]
to = ["u_ingress_fifo.word_tag"]
reason = "client tags held in flops beside the FIFO macros, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.labels"]
to = ["u_egress_fifo.fetched_label"]
reason = "slot and page labels held in flops beside the FIFO macros, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_credit_return.tokens"]
to = ["u_credit_return.cli_cr_clear", "u_credit_return.cli_cr_tag"]
reason = "credit words held in the credit FIFO's flops, read only behind the synchronized write pointer"

# Runs beyond the twelve that design.json may list: the same testbench, at each
# grade's core period, for coverage and the mutant draw
[[extra_bench]]
top = "oduxc_tb"
files = ["model/oduxc_model_pkg.sv", "tb/oduxc_tb.sv"]
inc = ["model", "tb"]
timescale = "1ns/1ps"
plusargs = ["+test=deep_underflow", "+test=express_phases", "+test=sticky_reset", "+test=fill_term"]
