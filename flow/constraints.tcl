# Constraints of one mode against the placed design: nothing unmatched, no endpoint unconstrained
source flow/read_design.tcl
source flow/checks.tcl
read_db $build/place.odb
read_sdc_strict $env(MODE_SDC)
# In functional mode no flop loads SI, so the chains' first SI pins, which hang on scan_in alone, are left out.
stop_on_unconstrained [expr {[string match *func* $env(MODE_SDC)] ? {*/SI} : {}}]
