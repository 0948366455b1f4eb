# Exceptions on registers that the design lacks

# Bound a flag of a block that does not exist: get_cells finds nothing, so the bound would have no start.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells -quiet {u_core.u_missing.flag*}] -to [get_clocks clk_core]
# Bound two synchronizers, one of which does not exist: the lookup still returns the other.
set_max_delay 8.696 -from [get_ports event_hold] \
    -to [get_pins {u_core.u_output.u_sync_hold.sync_stage1*/D u_core.u_output.u_sync_lost.sync_stage1*/D}]
