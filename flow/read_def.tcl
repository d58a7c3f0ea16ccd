set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/kit.tcl
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
