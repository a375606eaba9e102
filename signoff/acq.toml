include = ["signoff/acq.limits.toml", "signoff/acq.base.toml"]
design = "designs/acq.json"

[files]
synth = "build/acq/synth.v"
def = "build/acq/final.def"
gds = "build/acq/final.gds"
