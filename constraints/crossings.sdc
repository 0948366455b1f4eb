# Asynchronous inputs and clock-domain crossings

# Bounds
# Every bound below is one clk_core period, the shortest of the three clocks, so that a value that crosses settles
# within one cycle of the faster side; each one drops its hold check, since the two sides have no fixed phase.

# rst_n
set reset_pins [get_pins {u_core.u_clocks.u_reset_core.reset_stage*/RESET_B
                          u_core.u_spi.command_read*/RESET_B u_core.u_spi.edge_count*/RESET_B
                          u_core.u_spi.held_*/RESET_B u_core.u_spi.read_toggle*/RESET_B
                          u_core.u_spi.shift_bits*/RESET_B u_core.u_spi.spi_miso*/RESET_B
                          u_core.u_spi.write_toggle*/RESET_B u_core.u_spi.u_sync_read_ack.sync_stage*/RESET_B}]
# Bound rst_n to the core reset synchronizer and the SPI registers that it clears: it asserts asynchronously, and is
# released through two stages in clk_core and, on the SPI side, only while spi_cs_n keeps the slave unarmed.
set_max_delay 8.696 -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# event_hold
# Bound event_hold to its synchronizer's first stage in clk_link: the board drives it with no relation to any clock.
set_max_delay 8.696 -from [get_ports event_hold] -to [get_pins {u_core.u_output.u_sync_hold.sync_stage1*/D}]
set_false_path -hold -from [get_ports event_hold] -to [get_pins {u_core.u_output.u_sync_hold.sync_stage1*/D}]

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
set input_word_loads [get_pins {u_core.u_input.issue_sample0*/D u_core.u_input.issue_sample1*/D
                                u_core.u_input.issue_beat*/D u_core.u_input.issue_valid*/D u_core.u_input.next_beat*/D
                                u_core.u_input.state*/D u_core.u_input.drop_samples*/D
                                u_core.u_input.frame_error_count*/D u_core.u_input.lost_taken*/D
                                u_core.u_input.u_fifo.empty*/D
                                u_core.u_input.u_fifo.rd_bin*/D u_core.u_input.u_fifo.rd_gray*/D
                                u_core.u_clocks.lane0_enable*/D u_core.u_clocks.lane1_enable*/D}]
# Bound the FIFO words to the read-side registers that decode them: a word is read two core cycles after its pointer
# is synchronized, never sooner.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_input.u_fifo.memory*}] -to $input_word_loads
set_false_path -hold -from [get_cells {u_core.u_input.u_fifo.memory*}] -to $input_word_loads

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
set output_word_loads [get_pins {u_core.u_output.event_data*/D u_core.u_output.event_shift*/D}]
# Bound the FIFO words to the serializer's registers: a word is read two link cycles after its pointer is synchronized.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_output.u_fifo.memory*}] -to $output_word_loads
set_false_path -hold -from [get_cells {u_core.u_output.u_fifo.memory*}] -to $output_word_loads

# Serializer stop handshake
# Bound the stop request to its synchronizer in clk_link: a level that the register file holds until it is answered.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_regs.stop_request*}] \
    -to [get_pins {u_core.u_output.u_sync_stop.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_regs.stop_request*}] \
    -to [get_pins {u_core.u_output.u_sync_stop.sync_stage1*/D}]
# Bound the serializer's stopped flag to its synchronizer in clk_core: a level held until the request falls.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_output.serial_stopped*}] \
    -to [get_pins {u_core.u_output.u_sync_stopped.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_output.serial_stopped*}] \
    -to [get_pins {u_core.u_output.u_sync_stopped.sync_stage1*/D}]

# SPI requests, clk_spi to clk_core
# Bound the write and read toggles to their synchronizer: each changes once a transfer.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_spi.write_toggle* u_core.u_spi.read_toggle*}] \
    -to [get_pins {u_core.u_regs.u_sync_requests.sync_stage1*/D}]
set_false_path -hold -from [get_cells {u_core.u_spi.write_toggle* u_core.u_spi.read_toggle*}] \
    -to [get_pins {u_core.u_regs.u_sync_requests.sync_stage1*/D}]
set held_word_loads [get_pins {u_core.u_regs.gain*/D u_core.u_regs.thresh_high*/D u_core.u_regs.thresh_low*/D
                               u_core.u_regs.merge_window*/D u_core.u_regs.min_count*/D u_core.u_regs.read_data*/D
                               u_core.u_regs.sequence_count*/D
                               u_core.u_regs.sequence_state*/D u_core.u_regs.stop_request*/D
                               u_core.u_regs.bist_selected*/D u_core.u_regs.dropped_clear*/D
                               u_core.u_regs.drops0_clear*/D u_core.u_regs.drops1_clear*/D
                               u_core.u_regs.frame_errors_clear*/D}]
# Bound the held SPI word to the registers that it writes or addresses: it stands from edge 24 until the next
# transfer, and the register file takes it only once the write or read toggle has passed its synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_spi.held_*}] -to $held_word_loads
set_false_path -hold -from [get_cells {u_core.u_spi.held_*}] -to $held_word_loads

# SPI read data, clk_core to clk_spi
set read_data_loads [get_pins {u_core.u_spi.shift_bits*/D u_core.u_spi.spi_miso*/D}]
# Bound the read data to the shift register and the MISO flop: it stands from its acknowledge toggle, which the SPI
# side synchronizes during the turnaround byte, until the next read.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_regs.read_data*}] -to $read_data_loads
set_false_path -hold -from [get_cells {u_core.u_regs.read_data*}] -to $read_data_loads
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
set armed_loads [get_pins {u_core.u_spi.command_read*/D u_core.u_spi.held_*/D u_core.u_spi.read_toggle*/D
                           u_core.u_spi.write_toggle*/D}]
# Bound the SPI arming flag to the SPI registers that it enables: it rises once after rst_n, while spi_cs_n is high
# and the shift logic is held in reset.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_spi.shift_armed*}] -to $armed_loads
set_false_path -hold -from [get_cells {u_core.u_spi.shift_armed*}] -to $armed_loads
