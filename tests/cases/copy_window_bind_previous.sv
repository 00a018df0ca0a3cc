bind ring_node copy_window_check u_copy_window_check (
  .core_clock (core_clock),
  .enabled    (core_reset_n),
  .copy       (copy_after_reset || (update_at_core != update_seen)),
  .source     ({nominal_frequency_register, loop_gains_register, slicer_threshold_register})
);
