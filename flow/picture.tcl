# Picture of the placed design for the documents; openroad's batch renderer draws it
source flow/read_design.tcl
read_def $build/placed.def
save_image -width 440 doc/layout_placed.png
