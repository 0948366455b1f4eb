# Functional mode

# clk_core, the board's oscillator
create_clock -name clk_core -period 8.696 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_link, the sensor's forwarded clock
create_clock -name clk_link -period 10.0 [get_ports sensor_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# event_clk, clk_link forwarded with the events
create_generated_clock -name event_clk -source [get_ports sensor_clk] -divide_by 1 [get_ports event_clk]
set_clock_uncertainty -setup 0.30 [get_clocks event_clk]
set_clock_uncertainty -hold 0.05 [get_clocks event_clk]

# clk_spi, the SPI master's clock
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Clock slew
# Hold every clock pin to 225 ps, the slow-corner limit: sign-off's 150 ps at typical times the kit's slow to typical
# ratio of buffer slew. It binds at every corner, and a tree that meets it at the slow corner meets it at the others.
set_max_transition 0.225 -clock_path [all_clocks]

source [file join [file dirname [info script]] board.sdc]

# Test pins
# Hold test_mode low: in functional mode the clock multiplexers, gates and reset bypass stay in their normal state.
set_case_analysis 0 [get_ports test_mode]
# Hold test_scan_en low: the scan flip-flops take their functional data outside scan shift.
set_case_analysis 0 [get_ports test_scan_en]
# Bound the scan data inputs like a crossing, with no hold check: they act only while test_scan_en is high, and the
# scan flops' Liberty does not make their checks depend on SCE, so every link of a chain would else be timed as a
# functional path, across clocks too. Case analysis holds every SCE pin at 0 here, and the chains are timed in shift
# mode. The netlist before scan has no such pins.
set scan_data_pins [get_pins -quiet {*/SCD}]
if {[llength $scan_data_pins]} {
    set_max_delay 8.696 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
    # Bound the chain inputs to the chains' first flip-flops by the shift period less the tester's input delay. They
    # reach a scan input only while shifting, when the clock comes through the whole tree and the pin needs that much
    # hold delay, which the bound above would forbid. The bound goes through the pads, so that the ports stay
    # synchronous inputs of clk_link.
    set chain_inputs [get_pins {u_pad_sensor_data_0/p2c u_pad_sensor_data_1/p2c u_pad_sensor_data_2/p2c
                                u_pad_sensor_data_3/p2c u_pad_sensor_data_4/p2c u_pad_sensor_data_5/p2c
                                u_pad_sensor_data_6/p2c u_pad_sensor_data_7/p2c}]
    set_max_delay 22.0 -ignore_clock_latency -through $chain_inputs -to $scan_data_pins
}

# Sensor bus, 0.0 to 4.0 ns after sensor_clk at the pin
set sensor_inputs [get_ports {sensor_valid sensor_frame sensor_data[*]}]
set_input_delay -clock clk_link -max 4.0 $sensor_inputs
set_input_delay -clock clk_link -min 0.0 $sensor_inputs

# Event bus, 5.0 ns setup and 0 ns hold at the board, on event_clk at the pin
set event_outputs [get_ports {event_valid event_first event_data[*]}]
set_output_delay -clock event_clk -max 5.0 $event_outputs
set_output_delay -clock event_clk -min 0.0 $event_outputs

# SPI, 45% of the SPI period on each side
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk_spi -max 18.0 $spi_inputs
set_input_delay -clock clk_spi -min 0.0 $spi_inputs
set_output_delay -clock clk_spi -max 18.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
# Give spi_cs_n two SPI periods to turn the MISO driver on or off: the master samples MISO first at edge 17, and
# another slave may drive the line only after the 100 ns that spi_cs_n stays high between transfers.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]

source [file join [file dirname [info script]] crossings.sdc]
