# Picture of a layout for the documents; openroad's batch renderer draws it
source flow/read_design.tcl
read_def $env(PICTURE_DEF)
save_image -width $env(PICTURE_WIDTH) $env(PICTURE_OUT)
