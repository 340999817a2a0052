include = ["signoff/nqg_1200.limits.toml", "signoff/grade_1200_nonfinite.toml", "signoff/nqg.common.toml",
  "signoff/nqg_1200-nonfinite.frozen.toml"]

# release 1.2: the non-finite flags as a functional ECO on the Vt-recovered database; files.synth is
# the patched RTL synthesized with the release settings
[files]
synth = "build/nonfinite_1200/synth/nqg.v"
def = "build/nonfinite_1200/results/6_final.def"
gds = "build/nonfinite_1200/results/6_final.gds"

# hand-off views of release 1.2, committed beside the released ones and held equal to the rebuilt ones
[[rebuilt]]
committed = "views/1200/nonfinite/nqg.lef"
built = "build/views_nonfinite_1200/nqg.lef"

[[rebuilt]]
committed = "views/1200/nonfinite/nqg_ss.lib"
built = "build/views_nonfinite_1200/nqg_ss.lib"

[[rebuilt]]
committed = "views/1200/nonfinite/nqg_ff.lib"
built = "build/views_nonfinite_1200/nqg_ff.lib"

[[rebuilt]]
committed = "views/1200/nonfinite/nqg.sdc"
built = "build/views_nonfinite_1200/nqg.sdc"
