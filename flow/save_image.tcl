source flow/setup.tcl
read_def $::env(FLOW_DEF)
save_image -width 1200 $::env(FLOW_IMAGE)
