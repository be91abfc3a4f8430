`verilator_config
// the kit's models are read, not linted
lint_off -file "*/platforms/asap7/*"
// scan inputs are stitched to the flip-flops in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/naics.sv" -match "*'scan_in'*"
// reserved fields of the RE stream are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/re_ingress.sv" -match "*'re_tdata'[127:126]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/re_ingress.sv" -match "*'re_tuser'[7]*"
// the serving reset's early request is not needed on clk, only its reset
lint_off -rule PINCONNECTEMPTY -file "*rtl/naics.sv" -match "*'quiet'*"
