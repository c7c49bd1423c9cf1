include = ["signoff/cadc_top_eco.limits.toml", "signoff/cadc_top_setup.toml"]
design = "designs/cadc_top_eco.json"

[files]
synth = "build/cadc_top_eco/synth.v"
def = "build/cadc_top_eco/final.def"
gds = "build/cadc_top_eco/final.gds"

# Metal-only change on release 1.8's routed top
[frozen]
start = "build/cadc_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the SET_BUSY change reuses release 1.8's spare cells and reroutes only its own nets, on met1 to met3, so that only the masks from met1 to via2 change"

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8
