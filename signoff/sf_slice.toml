# ============================================================================
# sf_slice.toml
# Sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

[files]
synth = "build/synth/sf_slice/sf_slice.v"
def   = "build/sf_slice/7_final.def"
gds   = "build/sf_slice/7_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sf_slice/func.sdc"]

[[mode]]
name = "sf_off"
sdc  = ["constraints/sf_slice/sf_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice/shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The slice's own budgets against the top, as the constraints set them.
[[timing.port]]
name      = "*"
modes     = ["func", "sf_off"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sf_mem_inject_pkg.sv", "tb/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into one chain after the floorplan"

# ---------------------------------------------------------------- power
# The slice's activity is that of the top's workload run over its merge-heavy
# window. Each macro adds what its Liberty view leaves out of the macro power
# in the specification, 0.171 + 1.01 d mW at an access duty d. The duty of
# u_slice_0 over that window is 0.278 (4,169 accesses of its ten macros in
# 1,499 cycles, from 4,657 to 6,157 ns), as the macro access counter of the
# project's power check reads it beside the workload run, so the adder is
# 0.171 + 1.01 x 0.278 = 0.452 mW.
[power]
workload = "test=workload"
from_ns  = "merge_start_ns"
to_ns    = "merge_end_ns"
macro_mw.fakeram_256x64 = 0.452
