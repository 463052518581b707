include = ["signoff/aou.limits.toml", "signoff/aou.sources.toml", "signoff/aou.common.toml"]
design = "designs/aou.json"

[files]
synth = "build/synth/aou/aou.v"
def = "build/aou/final.def"
gds = "build/aou/final.gds"
