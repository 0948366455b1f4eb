# Asynchronous inputs and clock-domain crossings

# Bounds
# Every bound below is one clk_core period, the shortest of the three clocks, so that a value that crosses settles
# within one cycle of the faster side; each one drops its hold check, since the two sides have no fixed phase.

# rst_n
# Bound rst_n to the reset synchronizers and the SPI word: it asserts asynchronously and is released through two stages.
set_max_delay 8.696 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# event_hold
# Bound event_hold to its synchronizer's first stage in clk_link: the board drives it with no relation to any clock.
set_max_delay 8.696 -from [get_ports event_hold] -to [get_pins {u_core.u_output.u_sync_hold.sync_stage1*/D}]
set_false_path -hold -from [get_ports event_hold]

# spi_cs_n into clk_core
# Bound spi_cs_n to its synchronizer in clk_core, which arms the SPI after reset. The bound counts from the SPI clock
# edge, so it holds the 18 ns input delay and one core period.
set_max_delay 26.696 -from [get_ports spi_cs_n] -to [get_pins {u_core.u_spi.u_sync_cs.sync_stage1*/D}]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_pins {u_core.u_spi.u_sync_cs.sync_stage1*/D}]

# Input FIFO, clk_link to clk_core
# Bound the Gray write pointer to its synchronizer: only one bit changes at a time, so skew under a period keeps it whole.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_input.u_fifo.wr_gray*}] \
    -to [get_pins {u_core.u_input.u_fifo.u_sync_wr_gray.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_input.u_fifo.wr_gray*}] \
    -to [get_pins {u_core.u_input.u_fifo.u_sync_wr_gray.sync_stage1*/D}]
# Bound the Gray read pointer back to the write side for the same reason.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_input.u_fifo.rd_gray*}] \
    -to [get_pins {u_core.u_input.u_fifo.u_sync_rd_gray.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_input.u_fifo.rd_gray*}] \
    -to [get_pins {u_core.u_input.u_fifo.u_sync_rd_gray.sync_stage1*/D}]
# Bound the FIFO words to the core: a word is read two core cycles after its pointer is synchronized, never sooner.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_input.u_fifo.memory*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_core.u_input.u_fifo.memory*}] -to [get_clocks clk_core]

# Output FIFO, clk_core to clk_link
# Bound the Gray write pointer to its synchronizer: only one bit changes at a time, so skew under a period keeps it whole.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_output.u_fifo.wr_gray*}] \
    -to [get_pins {u_core.u_output.u_fifo.u_sync_wr_gray.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_output.u_fifo.wr_gray*}] \
    -to [get_pins {u_core.u_output.u_fifo.u_sync_wr_gray.sync_stage1*/D}]
# Bound the Gray read pointer back to the write side for the same reason.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_output.u_fifo.rd_gray*}] \
    -to [get_pins {u_core.u_output.u_fifo.u_sync_rd_gray.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_output.u_fifo.rd_gray*}] \
    -to [get_pins {u_core.u_output.u_fifo.u_sync_rd_gray.sync_stage1*/D}]
# Bound the FIFO words to the serializer: a word is read two link cycles after its pointer is synchronized.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_output.u_fifo.memory*}] -to [get_clocks clk_link]
set_false_path -hold -from [get_cells {u_core.u_output.u_fifo.memory*}] -to [get_clocks clk_link]

# Serializer stop handshake
# Bound the stop request to its synchronizer in clk_link: a level that the register file holds until it is answered.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_regs.stop_request*}] \
    -to [get_pins {u_core.u_output.u_sync_stop.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_regs.stop_request*}] \
    -to [get_pins {u_core.u_output.u_sync_stop.sync_stage1*/D}]
# Bound the serializer's stopped flag to its synchronizer in clk_core: a level held until the request falls.
set_max_delay 8.696 -ignore_clock_latency -to [get_pins {u_core.u_output.u_sync_stopped.sync_stage1*/D}]
set_false_path -hold -to [get_pins {u_core.u_output.u_sync_stopped.sync_stage1*/D}]

# SPI requests, clk_spi to clk_core
# Bound the write and read toggles to their synchronizer: each changes once a transfer.
set_max_delay 8.696 -ignore_clock_latency -to [get_pins {u_core.u_regs.u_sync_requests.sync_stage1*/D}]
set_false_path -hold -to [get_pins {u_core.u_regs.u_sync_requests.sync_stage1*/D}]
# Bound the held SPI word to the register file: it stands from edge 24 until the next transfer, and the register file
# takes it only once the write toggle has passed its synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_spi.held_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_core.u_spi.held_*}] -to [get_clocks clk_core]

# SPI read data, clk_core to clk_spi
# Bound the read data to the shift register: it stands from its acknowledge toggle, which the SPI side synchronizes
# during the turnaround byte, until the next read.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_regs.read_data*}] -to [get_clocks clk_spi]
set_false_path -hold -from [get_cells {u_core.u_regs.read_data*}] -to [get_clocks clk_spi]
# Bound the acknowledge toggle to its synchronizer in clk_spi.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_regs.read_ack_toggle*}] \
    -to [get_pins {u_core.u_spi.u_sync_read_ack.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_regs.read_ack_toggle*}] \
    -to [get_pins {u_core.u_spi.u_sync_read_ack.sync_stage1*/D}]

# Reset and arming crossings
# Bound the core's block reset to the link reset synchronizer: it asserts there asynchronously and is released by
# two stages of clk_link.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_clocks.block_core_n*}] \
    -to [get_pins {u_core.u_clocks.u_reset_link.reset_stage*/RESET_B}]
set_false_path -hold -from [get_cells {u_core.u_clocks.block_core_n*}] \
    -to [get_pins {u_core.u_clocks.u_reset_link.reset_stage*/RESET_B}]
# Bound the SPI arming flag to the SPI shift logic: it rises once after rst_n, while spi_cs_n is high and the shift
# logic is held in reset.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_spi.shift_armed*}] -to [get_clocks clk_spi]
set_false_path -hold -from [get_cells {u_core.u_spi.shift_armed*}] -to [get_clocks clk_spi]
