rtl/edec_pkg.sv
tb/models/fakeram7_2048x39.v
tb/models/fakeram_256x64.v
rtl/edec_clock_gate.sv
tests/unit/lane/icg_model.sv
rtl/edec_sram_2048x39.sv
rtl/edec_sram_256x64.sv
rtl/edec_bitreader.sv
rtl/edec_symdec_config.sv
rtl/edec_symdec_window.sv
rtl/edec_symdec_nbits.sv
rtl/edec_symdec.sv
tests/unit/symdec/tb_symdec.sv
