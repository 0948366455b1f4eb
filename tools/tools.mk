# Tool commands for the Makefile

# Synthesis: gatesyn, by the script beside this file
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Floorplan, grid, scan and placement: laypnr, which runs OpenROAD's Tcl
PNR_RUN = laypnr -threads 8 -no_splash -exit

# The router's own repair and mending commands, which the final stage calls by the procedures in this file
export ROUTE_HOOKS := $(CURDIR)/tools/route_hooks.tcl

# The router's own settings for placement and repairs, which the floorplan stores in the design
export PLACE_HOOKS := $(CURDIR)/tools/place_hooks.tcl

# Equivalence: eqcheck against gatesyn's reference of the RTL, by the script beside this file
EQUIV_RUN = tools/equiv.sh
