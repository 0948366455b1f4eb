# Memory BIST mode

# Time BIST as functional mode
# BIST runs at speed on the functional clocks and differs from functional mode only in register state, so it is timed
# with the same clocks, ports and crossings.
source [file join [file dirname [info script]] func.sdc]
