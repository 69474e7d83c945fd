`verilator_config

// the ECP5 cell declarations from the Yosys library are empty black boxes
lint_off -file "*/ecp5/cells_bb.v"
