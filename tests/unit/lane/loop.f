rtl/edec_pkg.sv
rtl/edec_lane_rows.sv
rtl/edec_lane_predict.sv
rtl/edec_lane_walker.sv
rtl/edec_lane_loop.sv
tests/unit/lane/tb_lane_loop.sv
