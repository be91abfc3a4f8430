# The included limits keep the setup uncertainty of clk at the locked 22.2 ps,
# which is 0.9 ps above 3% of the B0 period of 709.2 ps.
include = ["signoff/naics.limits.toml", "signoff/naics.power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/naics/b0/b0_final.def"

[files]
synth = "build/naics/synth/naics.v"
def = "$layout"
gds = "build/naics/b0/b0_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naics_func.sdc"]
vars = { CLK_PERIOD = "709.2" }

[[mode]]
name = "shift"
sdc = ["constraints/naics_shift.sdc"]

# The power check's workload runs the bench at the B0 period, since the
# functional mode signs off at 709.2 ps (the bench's default is 741 ps).
[power]
workload = "test=workload +period_ns=0.7092"

[frozen]
start = "build/naics/flow/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is made from the frozen netlist and the routed A0 database by timing ECO rounds only"

[[goal]]
figure = "period_ns"
max = 0.7092

# 4% changed and 2% moved of the 115,347 instances of the A0 database of
# commit 7acd7a5, taps and fill aside (as the rounds' own count reports
# them). A resized cell that also moved counts twice here.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4613

[[goal]]
figure = "cells_moved"
max = 2306

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into 16 chains in the layout, chain 15 holding the serving domain alone; scan_out is tied low in the RTL"

# reserved fields of the interface
[[allow]]
what = "constant_output"
names = [
  "dec_tdata[207]", "dec_tdata[210]", "dec_tdata[211]", "dec_tdata[212]", "dec_tdata[213]", "dec_tdata[214]",
  "dec_tdata[215]", "dec_tdata[216]", "dec_tdata[217]", "dec_tdata[218]", "dec_tdata[219]", "dec_tdata[220]",
  "dec_tdata[221]", "dec_tdata[222]", "dec_tdata[223]", "dec_tdata[224]", "dec_tdata[225]", "dec_tdata[226]",
  "dec_tdata[227]", "dec_tdata[228]", "dec_tdata[229]", "dec_tdata[230]", "dec_tdata[231]", "dec_tdata[232]",
  "dec_tdata[233]", "dec_tdata[234]", "dec_tdata[235]", "dec_tdata[236]", "dec_tdata[237]", "dec_tdata[238]",
  "dec_tdata[239]", "dec_tdata[240]", "dec_tdata[241]", "dec_tdata[242]", "dec_tdata[243]", "dec_tdata[244]",
  "dec_tdata[245]", "dec_tdata[246]", "dec_tdata[247]", "dec_tdata[248]", "dec_tdata[249]", "dec_tdata[250]",
  "dec_tdata[251]", "dec_tdata[252]", "dec_tdata[253]", "dec_tdata[254]", "dec_tdata[255]",
]
reason = "reserved bits of the decision beat, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["re_tdata[126]", "re_tdata[127]", "re_tuser[7]"]
reason = "reserved bits of the RE beat and its flags, which the block ignores"

# crossings between clk and srv_clk, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_srv_ingress.u_fifo.write_gray*", "u_srv_ingress.u_fifo.read_gray*", "u_srv_ingress.busy_source*"]
reason = "Gray pointers of the serving FIFO and the registered main-domain busy flag, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_srv_ingress.u_fifo.memory*"]
reason = "FIFO words, read on clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "srv_rst_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "srv_rst_n"]
modes = ["shift"]
reason = "in shift both synchronizers of each reset run on clk through the test clock multiplexer, and the raw reset still reaches only their first stages"
