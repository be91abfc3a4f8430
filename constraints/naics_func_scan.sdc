# functional mode of the laid-out netlist, read after naics_func.sdc

# scan hops between the domains
# Layout stitches the serving domain's flip-flops into the middle chain, so
# two hops join a clk flip-flop and a srv_clk one. They carry data only in
# shift mode, where both domains run on clk and the shift constraints time
# them; with scan_en at 0 no functional data crosses there.
set hops [get_pins -quiet -hierarchical */SI]
if {[llength $hops] > 0} {
  # a clk flip-flop into the serving domain's scan input
  set_false_path -from [get_clocks clk] -to [get_clocks srv_clk] -through $hops
  # a serving flip-flop into the main domain's scan input
  set_false_path -from [get_clocks srv_clk] -to [get_clocks clk] -through $hops
}
