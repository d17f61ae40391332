# ordered crossings into the register side
# Sign-off reads this file after the mode's own file, in both modes. The flow does not read it, so it
# changes no layout.
set ordered_crossings [get_pins {
  u_config_sync.u_core_reset_sync.stage1$_DFF_P_/D
  u_config_sync.u_busy_sync.stage1$_DFF_P_/D
  u_config_sync.u_acknowledge_sync.stage1$_DFF_P_/D
  u_config_sync.u_done_sync.stage1$_DFF_P_/D
  u_config_sync.u_read_error_sync.stage1$_DFF_P_/D
  u_config_sync.u_write_error_sync.stage1$_DFF_P_/D
}]

# The core launches these six levels and toggles one clk period apart, and the register side relies
# on seeing them in that order. The crossing bound of 943 ps lets two of them arrive together, so each
# is bound to 400 ps without the clock latencies, which keeps any two over 450 ps apart after skew.
set_max_delay 400 -ignore_clock_latency -from [get_clocks clk] -to $ordered_crossings
