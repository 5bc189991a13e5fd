# ============================================================================
# sf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/sf_top.limits.toml", "signoff/sf_top.sources.toml"]
design  = "designs/sf_top.json"

# The merged GDS holds the eight slices in full, so the tools' time-outs are
# stretched.
patience = 3

[files]
synth = "build/synth/sf_top/sf_top.v"
def   = "build/sf_top/7_final.def"
gds   = "build/sf_top/7_final.gds"

# ---------------------------------------------------------------- goals
# Release 1.1's area and power at the top, with the clock brought in from
# the south edge's centre, and release 1.2's allowance of 10 um2 for the
# broadcast logic. Power is the cluster's at the workload, and may not rise
# above release 1.0's 179.12 mW.
[[goal]]
figure = "cell_area_um2"
max    = 4810

[[goal]]
figure = "clock_arrival_clk_sf_func_SS_ns"
max    = 0.650

[[goal]]
figure = "power_mw"
max    = 179.12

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
lib.slow    = "build/sf_slice/abstract/sf_slice_slow.lib"
lib.typical = "build/sf_slice/abstract/sf_slice_typical.lib"
lib.fast    = "build/sf_slice/abstract/sf_slice_fast.lib"

# ---------------------------------------------------------------- structure
# Ports whose value the interface fixes, and inputs that it ignores.
[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the register block answers every transfer OKAY"

[[allow]]
what   = "constant_output"
names  = [
            "fab*_rsp_data[0]", "fab*_rsp_data[1]", "fab*_rsp_data[2]", "fab*_rsp_data[3]", "fab*_rsp_data[4]", "fab*_rsp_data[5]",
            "fab*_rsp_data[6]", "fab*_rsp_data[7]", "fab*_rsp_data[8]", "fab*_rsp_data[9]", "fab*_rsp_data[10]", "fab*_rsp_data[11]",
            "fab*_rsp_data[12]", "fab*_rsp_data[13]", "fab*_rsp_data[14]", "fab*_rsp_data[15]", "fab*_rsp_data[16]", "fab*_rsp_data[17]",
            "fab*_rsp_data[18]", "fab*_rsp_data[19]", "fab*_rsp_data[20]", "fab*_rsp_data[21]",
]
reason = "bits 21 to 0 of every response are reserved and read as zero"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are decoded, and NONSEQ and SEQ are told apart from IDLE and BUSY by bit 1 alone"

[[allow]]
what   = "unread_input"
names  = [
            "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
            "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
            "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
            "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
            "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register has a writable field above bit 4"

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
from   = ["u_ahb_regs.pwr_ack_held*"]
reason = "the regulator's acknowledge is captured in hclk within its 1.8 ns budget, and that register enters a two-flop synchroniser in clk_sf"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cmd_req", "u_reg_bridge.cmd_ack", "u_reg_bridge.event_req", "u_ahb_regs.u_event_sync.q",
          "u_power_ctrl.pwr_level", "u_power_ctrl.answer_off", "u_power_ctrl.pass_lookups"]
reason = "request and acknowledge toggles and status levels, each into a two-flop synchroniser"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ahb_regs.broadcast"]
gated_by = ["u_sf_reset.rst_sync_n"]
reason   = "the broadcast mode bit is a level held by hclk, taken into clk_sf by a two-flop synchroniser that the clk_sf reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cmd_code"]
to     = ["u_reg_bridge.cmd_code"]
reason = "the command code is held by hclk while its request is high and is taken in clk_sf only when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.event_bits"]
to     = ["u_ahb_regs.irq_status"]
reason = "the event bits are held until acknowledged and are taken in hclk on the rising edge of the synchronised event request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snap_*"]
to     = ["u_ahb_regs.copy_*"]
reason = "clk_sf changes the bank only at a snapshot, a cycle after it acknowledges the command, and clears it after rst_sf_n only while it sees no command request; hclk copies the bank as the synchronised acknowledge arrives and drops the request at the same edge, so the bank is stable from an hclk cycle before the copy until two clk_sf cycles after it"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func", "sf_off"]
reason = "scan_en is held at 0 in the functional modes, so the chains' inputs reach no register that samples them"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 8 and 9 after the floorplan"

# ---------------------------------------------------------------- power
# The top's activity is that of its workload over the merge-heavy window, and
# each slice counts with the power of its own run. The feed points under the
# bumps come from the included sources file.
[power]
workload = "test=workload"
from_ns  = "merge_start_ns"
to_ns    = "merge_end_ns"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "sf_power_ctrl"
text   = ["default: begin"]
reason = "the state register holds only the seven defined codes from reset on, so no input reaches the recovery from code 7"
