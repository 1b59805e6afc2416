# The block has over 10,000 cells, so the kit's extra rules are left out, as at a release. make drc-extra
# runs them alone.
[decks]
extra_rules = false
