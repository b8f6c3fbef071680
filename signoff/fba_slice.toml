# ============================================================================
# fba_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/fba_slice.limits.toml"
design  = "design.json"
patience = 4

# Built views
[files]
synth = "build/flow/results/asap7/fba_slice/base/1_synth.v"
odb   = "build/flow/results/asap7/fba_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/fba_slice/base/6_final.gds"

# Kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_32x46"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fba_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fba_slice_shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the implementation flow"

# Scan ports in functional mode sit on the west and east edges, so they take
# the west budget, which the east scan ports' 450 ps also meets. The clock
# pin is driven like every other west input.
[[timing.port]]
name      = ["scan_*", "clk"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
