include = ["signoff/nqg.limits.toml", "signoff/grade_1100_nonfinite.toml", "signoff/nqg.common.toml",
  "signoff/nqg-nonfinite.frozen.toml"]

# release 1.2: the non-finite flags as a functional ECO on the Vt-recovered database; files.synth is
# the patched RTL synthesized with the release settings
[files]
synth = "build/nonfinite/synth/nqg.v"
def = "build/nonfinite/results/6_final.def"
gds = "build/nonfinite/results/6_final.gds"

# hand-off views of release 1.2, committed beside the released ones and held equal to the rebuilt ones
[[rebuilt]]
committed = "views/nonfinite/nqg.lef"
built = "build/views_nonfinite/nqg.lef"

[[rebuilt]]
committed = "views/nonfinite/nqg_ss.lib"
built = "build/views_nonfinite/nqg_ss.lib"

[[rebuilt]]
committed = "views/nonfinite/nqg_ff.lib"
built = "build/views_nonfinite/nqg_ff.lib"

[[rebuilt]]
committed = "views/nonfinite/nqg.sdc"
built = "build/views_nonfinite/nqg.sdc"
