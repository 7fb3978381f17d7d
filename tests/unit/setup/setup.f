rtl/edec_pkg.sv
rtl/edec_setup_scan.sv
rtl/edec_setup_alias.sv
rtl/edec_setup_hist.sv
rtl/edec_setup_prefix.sv
rtl/edec_setup.sv
tests/unit/setup/tb_setup.sv
