source flow/setup.tcl
read_def $::env(FLOW_DEF)
save_image -width $::env(FLOW_IMAGE_WIDTH) $::env(FLOW_IMAGE)
