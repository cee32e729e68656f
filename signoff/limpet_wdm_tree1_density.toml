include = ["signoff/limpet_wdm_tree1.toml"]

# the kit's density rules on release 1.1's filled gds, in a run of their own (make
# signoff-density). the extra rules run once, outside make signoff (make signoff-extra-rules).
[decks]
density = true
extra_rules = false
