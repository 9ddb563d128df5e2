`verilator_config

// scan chains are stitched in the flow, so the scan inputs have no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*fec_module.sv" -match "*'scan_in'*"

// units 2 and up solve codewords without header bytes; synthesis removes their fix logic
lint_off -rule UNUSEDSIGNAL -file "*fec_module.sv" -match "*'unit_header_fix'*"
