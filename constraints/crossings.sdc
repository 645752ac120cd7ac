# ring to core

set ring_reset_first [get_pins u_ring.ring_reset_sync.first*/D]
# ring_reset enters a two-stage synchronizer on core_clk. It arrives 5 ns after ring_clk,
# so its wire to the first stage is held to that budget plus one core_clk period, and
# hold is not checked against the unrelated clock.
set_max_delay 6250 -ignore_clock_latency -from [get_ports ring_reset] -to $ring_reset_first
set_false_path -hold -from [get_ports ring_reset] -to $ring_reset_first

set ring_strobes [get_pins {u_ring.settings_sync.first*/D u_ring.sample_request_sync.first*/D}]
# The settings and sample toggles enter two-stage synchronizers on core_clk. One core_clk
# period bounds the wire to the first stage, and hold is not checked between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_strobes
set_false_path -hold -from [get_clocks ring_clk] -to $ring_strobes

# ? stands for the bracket of the bit, which OpenROAD escapes, and keeps control_core out
set ring_settings [get_cells {u_ring.control?0?* u_ring.control?1?* u_ring.watermark_setting*}]
# The core copies of CONTROL and WATERMARK load two to three core_clk cycles after the
# ring_clk edge that launched the settings, so one core_clk period bounds the settings with
# a cycle to spare. They are stable when the copies load, so hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from $ring_settings -to [get_clocks core_clk]
set_false_path -hold -from $ring_settings -to [get_clocks core_clk]

# core to ring

set core_strobes [get_pins u_ring.sample_done_sync.first*/D]
# The snapshot acknowledge enters a two-stage synchronizer on ring_clk. One core_clk period
# bounds the wire to the first stage, and hold is not checked between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_strobes
set_false_path -hold -from [get_clocks core_clk] -to $core_strobes

set core_snapshot [get_cells {u_ring.snapshot_drained* u_ring.snapshot_reinserted* u_ring.snapshot_passes* u_ring.snapshot_occupancy* u_ring.snapshot_status*}]
# The ring reads the snapshot only after its acknowledge has passed the synchronizer, two
# ring_clk cycles after the snapshot was taken, so one core_clk period bounds the snapshot
# with time to spare. It is stable while it is read, so hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from $core_snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $core_snapshot -to [get_clocks ring_clk]
