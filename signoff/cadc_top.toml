include = ["signoff/cadc_top.limits.toml", "signoff/cadc_top_setup.toml"]
design = "designs/cadc_top.json"

[files]
synth = "build/cadc_top/synth.v"
def = "build/cadc_top/final.def"
gds = "build/cadc_top/final.gds"
