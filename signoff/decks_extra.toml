# The kit's extra rules, for make drc-extra.
[decks]
extra_rules = true
