# Finishing of edec: fill, final database and netlist, extracted parasitics and the last timing report
source flow/read_corners.tcl
read_db $backend/route.odb
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Plain filler only, in each threshold flavour so that every gap matches its neighbours' implant. Decap
# cells dropped in after routing can break spacing to the wires beside them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $backend/final.odb
write_def $backend/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $backend/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL* DECAP*} $backend/final_pg.v

# parasitics
# The kit's extraction rules hold one RC model, so the slow and fast files come from one extraction; each
# corner still gets a file of its own name for the timer and the hand-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} { write_spef $backend/final_$corner.spef }

# timing on extracted wires
foreach corner {slow fast} { read_spef -corner $corner $backend/final_$corner.spef }
report_stage "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
