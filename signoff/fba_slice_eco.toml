# ============================================================================
# fba_slice_eco.toml : sign-off configuration of the timing ECO
# ============================================================================

include = ["signoff/fba_slice.limits.toml", "signoff/fba_slice.bumps.toml", "signoff/fba_slice.common.toml"]

# Built views
# The ECO changes no logic, so the synthesized netlist stays the base run's.
# The views are those of the Vt swap that follows the ECO's route.
[files]
synth = "build/flow/results/asap7/fba_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fba_slice/eco_vt/6_final.odb"
gds   = "build/flow/results/asap7/fba_slice/eco_vt/6_final.gds"

# Repair on the routed base run
# Only buffers, sizes, Vt swaps and clones may change. New and resized cells
# are legalized and their nets routed again, so placement and wiring are not
# held.
[frozen]
start  = "build/flow/results/asap7/fba_slice/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO repairs setup, hold and slew on the routed database and must leave the function, ports, clock tree and outline as built"
