# Pipit-PDET pulse detector: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size: a ceiling at twice the 31,000-cell estimate
cells = 62000

[limits]
# Static IR drop is linear in load current, so 2% at 1.25 times the
# power-virus load is 1.6% at the simulated load
ir_drop_pct = 1.6

# Power and IR drop at the slow corner, where every target holds
[power]
corner = "slow_1p08V_125C"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock, 115 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

# Sensor link clock, 100 MHz, and its copy forwarded with the events
[[timing.clock]]
name = ["clk_link", "event_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# SPI clock, 25 MHz
[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift, 25 MHz, on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sensor bus, on the sensor's forwarded clock
[[timing.port]]
name = ["sensor_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

# Event bus, on the forwarded event clock
[[timing.port]]
name = ["event_*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# SPI, 45% of its period
[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan pins in shift mode, 45% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Sustained sensor throughput: two samples per 10 ns link beat
[[goal]]
figure = "bench_throughput_msps"
min = 199.8

# Outline fixed at RTL freeze: a square die of 2,667 um, from the
# 53% starting core utilization
[[goal]]
figure = "die_area_um2"
min = 7112000
max = 7113000
