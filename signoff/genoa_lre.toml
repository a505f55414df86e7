include = ["signoff/genoa_lre.limits.toml", "signoff/genoa_lre.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/genoa_lre/synth/genoa_lre.v"
def = "build/genoa_lre/layout/final.def"
gds = "build/genoa_lre/layout/final.gds"
