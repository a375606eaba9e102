include = ["signoff/acq.limits.toml", "signoff/acq.base.toml", "signoff/acq_eco.base.toml"]

# The ECO'd top with the kit's extra DRC rules, run alone with its own --out
[decks]
extra_rules = true
