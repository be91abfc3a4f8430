include = ["signoff/naics.limits.toml", "signoff/naics.power.toml"]
design = "design.json"
patience = 3

# layout is the final DEF; CI names the placed one for the placement checks
[vars]
layout = "build/naics/flow/6_final.def"

[files]
synth = "build/naics/synth/naics.v"
def = "$layout"
gds = "build/naics/flow/6_final.gds"

# A0 period; the B0 configuration gives 709.2
[[mode]]
name = "func"
sdc = ["constraints/naics_func.sdc"]
vars = { CLK_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/naics_shift.sdc"]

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
reason = "flip-flops are swapped for scan flip-flops and stitched into 16 chains in the layout; scan_out is tied low in the RTL"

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
