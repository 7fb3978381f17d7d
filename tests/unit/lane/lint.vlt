`verilator_config
// the packer takes only the palette component row and the channel tags
lint_off -rule UNUSEDSIGNAL -file "*rtl/edec_lane.sv" -match "*sample_y*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/edec_lane.sv" -match "*sample_entry*"
