# Main decks
# The decks' extra rules take over an hour on a die of this size; the main rules and density run
[decks]
extra_rules = false
