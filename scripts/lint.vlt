`verilator_config
// the kit's models are read, not linted
lint_off -file "*/platforms/asap7/*"
// scan inputs are stitched to the flip-flops in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/naics.sv" -match "*'scan_in'*"
