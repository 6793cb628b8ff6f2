include = ["signoff/cuphea_lsc.limits.toml", "flow/cuphea_lsc/bump_sources.toml", "signoff/cuphea_lsc_setup.toml"]
design = "designs/cuphea_lsc.json"

[files]
synth = "build/cuphea_lsc/synth/cuphea_lsc.v"
def = "build/cuphea_lsc/final/cuphea_lsc.def"
gds = "build/cuphea_lsc/final/cuphea_lsc.gds"
