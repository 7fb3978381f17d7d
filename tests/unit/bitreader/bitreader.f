rtl/edec_bitreader.sv
tests/unit/bitreader/tb_bitreader.sv
