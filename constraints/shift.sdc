# Scan shift mode

# clk_scan, every register through the test clock multiplexers
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Clock slew
# Hold every clock pin to the slow-corner limit of 225 ps, as in functional mode.
set_max_transition 0.225 -clock_path [all_clocks]

source [file join [file dirname [info script]] board.sdc]

# Tester settings
# Hold test_mode high: the multiplexers put every register on clk_core and the clock gates open.
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high: in test mode it reaches every register's reset, and the tester keeps it released while shifting.
set_case_analysis 1 [get_ports rst_n]
# Hold the functional clocks low: the tester stops sensor_clk and spi_sclk while shifting, so event_clk stands still.
set_case_analysis 0 [get_ports {sensor_clk spi_sclk}]
# Hold spi_cs_n high: the tester deselects the SPI slave, so spi_miso stays at high impedance.
set_case_analysis 1 [get_ports spi_cs_n]

# Scan inputs, outputs and enable, 45% of the shift period on each side
set scan_inputs [get_ports {test_scan_en sensor_valid sensor_frame sensor_data[*] event_hold spi_mosi}]
set_input_delay -clock clk_scan -max 18.0 $scan_inputs
set_input_delay -clock clk_scan -min 0.0 $scan_inputs
set scan_outputs [get_ports {event_valid event_first event_data[*] spi_miso}]
set_output_delay -clock clk_scan -max 18.0 $scan_outputs
set_output_delay -clock clk_scan -min 0.0 $scan_outputs
