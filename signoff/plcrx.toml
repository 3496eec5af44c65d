include = ["signoff/plcrx.limits.toml", "signoff/receiver.toml"]
design = "design.json"

[vars]
flow = "build/flow/orfs/results/ihp-sg13g2/plcrx/base"

[files]
synth = "build/flow/synth/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"
