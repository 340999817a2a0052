include = ["signoff/nqg.limits.toml", "signoff/nqg.common.toml"]

# the routed block as the flow closed it
[files]
synth = "build/flow/synth/nqg.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"
