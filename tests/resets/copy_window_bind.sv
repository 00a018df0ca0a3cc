bind ring_node copy_window_check u_copy_window_check (
  .core_clock (core_clock),
  .enabled    (both_reset_n),
  .copy       (update_at_core != update_seen),
  .source     (config_transfer)
);
