# guereza-rtmr top level (rtmr_top): sign-off with the four hardened lanes and six SRAMs

include = ["signoff/rtmr_top.limits.toml", "signoff/rtmr_top.common.toml"]
design = "design.json"

[files]
synth = "build/rtmr_top/1_synth.v"
odb = "build/rtmr_top/final.odb"
gds = "build/rtmr_top/final.gds"
