include = ["signoff/acq.limits.toml", "signoff/acq.base.toml", "signoff/acq_eco.base.toml"]

# The kit's extra rules take 10 to 20 GB a deck on the 15 mm2 top, more than
# the machine holds with them side by side; a release run of this size leaves
# them out as well.
[decks]
extra_rules = false
