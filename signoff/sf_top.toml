# ============================================================================
# sf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/sf_top.limits.toml"
design  = "designs/sf_top.json"

[files]
synth = "build/synth/sf_top/sf_top.v"
def   = "build/sf_top/7_final.def"
gds   = "build/sf_top/7_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sf_top/func.sdc"]

[[mode]]
name = "sf_off"
sdc  = ["constraints/sf_top/sf_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_top/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sf_mem_inject_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "sf_slice"
lef  = "build/sf_slice/abstract/sf_slice.lef"
gds  = "build/sf_slice/7_final.gds"
lib  = { slow = "build/sf_slice/abstract/sf_slice_slow.lib", fast = "build/sf_slice/abstract/sf_slice_fast.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_sf_n", "hresetn"]
modes  = ["func", "sf_off"]
reason = "both resets are asserted asynchronously and released through two-flop synchronisers"

[[crossing]]
scheme = "other"
from   = ["rst_sf_n", "hresetn"]
modes  = ["shift"]
reason = "test mode hands each reset straight to its registers, which scan then controls"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sf_ack"]
reason = "the regulator's acknowledge is asynchronous and enters a two-flop synchroniser"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 8 and 9 after the floorplan"
