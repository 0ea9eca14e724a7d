include = ["signoff/kingaroy_tpp.limits.toml", "signoff/kingaroy_tpp.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/kingaroy_tpp.v"
def = "build/flow/final/kingaroy_tpp.def"
gds = "build/flow/final/kingaroy_tpp.gds"
