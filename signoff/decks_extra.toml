# Extra decks
# A longer time-out, since one part of the extra rules runs for half an hour on one core on this die
patience = 3

[decks]
extra_rules = true
