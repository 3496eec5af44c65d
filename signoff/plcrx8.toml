include = ["signoff/plcrx8.limits.toml", "signoff/receiver.toml"]
design = "design_plcrx8.json"

[vars]
flow = "build/plcrx8/flow/orfs/results/ihp-sg13g2/plcrx8/base"

[files]
synth = "build/plcrx8/flow/synth/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"
