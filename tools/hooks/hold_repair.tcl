# Ends that already meet the margin are left alone, since the padding of narrow ends for coupling takes over a
# thousand cells at the top, and a full buffer budget only warns.
repair_timing -hold -hold_margin $hold_repair_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent \
  -warn_on_max_buffer_count
