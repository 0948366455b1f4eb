# Router settings beyond OpenROAD's, for placement and repairs

# Price the power of registers' clock pins in placement and repairs
# At 1 or more the placer also lines registers up for their clock. The setting is stored in the design, so that
# every later stage keeps it.
proc price_clock_power {} {
    set_opt_config -area_per_power 1
}
