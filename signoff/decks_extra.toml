# Extra decks
# The extra rules take over an hour on a die of this size, past a plain run's time-out
patience = 3

[decks]
extra_rules = true
