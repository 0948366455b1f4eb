# Settings of release 1.3's spare stage
#
# The reach at which a bin's logic cells count for a centre in the coverage search (um); the true coverage is then
# measured from the placed cells against the plan's 200 um.
set plan_reach_um 190
# Each block of a group (a cluster with its tie cell, or the diodes with the tie-high cell) stands with its centre
# within the first of these distances (um) of the group's centre at which the whole group finds room. Where the clear
# runs are few, as in the channels between the macros, a group spreads.
set block_reaches {20 40 60 80 100 150 200 250 300}
# A group along a macro's pin row stands within this distance (um) of its point on the row
set macro_search_um 100
# A group beside an event-register clock gate has its centre within this distance (um) of the gate
set gate_search_um 80
