proc stage_slack {side scene} {
  return [worst_slack -$side -scene $scene]
}

proc stage_tns {scene} {
  return [total_negative_slack -max -scene $scene]
}
