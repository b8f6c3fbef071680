# ============================================================================
# fba_slice.toml : sign-off configuration of the slice
# ============================================================================

include = ["signoff/fba_slice.limits.toml", "signoff/fba_slice.bumps.toml", "signoff/fba_slice.common.toml"]

# Database stage
# Sign-off reads the routed database. While the layout is being built, the
# logic and layout checks can be tried on the placed one with -D stage=3_place.
[vars]
stage = "6_final"

# Built views
[files]
synth = "build/flow/results/asap7/fba_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fba_slice/base/$stage.odb"
gds   = "build/flow/results/asap7/fba_slice/base/6_final.gds"

