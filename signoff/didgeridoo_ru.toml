# ==============================================================
# didgeridoo_ru.toml  Sign-off configuration of the block
# ==============================================================

include = "signoff/didgeridoo_ru.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/didgeridoo_ru.v"
odb   = "build/final/didgeridoo_ru.odb"
gds   = "build/final/didgeridoo_ru.gds"
def   = "build/final/didgeridoo_ru.def"

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ==============================================================
# Macros
# ==============================================================

# The fault package goes with the first model, which every bench reads
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/ru_macro_fault_pkg.sv", "tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# ==============================================================
# Scan and structure
# ==============================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops become scan flops after the floorplan and are stitched into 16 chains after global placement, so function is compared with shift and test clocking held off"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a chain passes from the APB tree to the core tree, clocked by the APB tree to give the core flop the 6 ns high phase of tck as hold in shift"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "Registers sit at word addresses, and no register has a field in bits 30 to 25"

# ==============================================================
# Crossings
# ==============================================================

# Listed first, because the first entry that matches takes a crossing
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "mbist", "capture"]
reason = "scan_out is sampled only in shift, with every chain on tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.ack", "u_apb.core_up", "u_apb.recovering_q", "u_apb.irq_toggle", "u_apb.irq_seen_last", "u_mbist.done_q", "u_tap.start_toggle", "u_tap.scan_ctrl"]
reason = "Access toggles, core ready and recovery levels, interrupt toggles and echoes, BIST done and start, SCAN_CTRL one-pulse bit, each through ru_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_index", "u_apb.req_write", "u_apb.req_wdata", "u_apb.core_rdata", "u_apb.core_error", "u_mbist.fail_q", "u_tap.bist_ctrl"]
reason = "Access address, data and answer held while their toggle crosses, BIST flags read under the synchronized done, BIST select taken on the start toggle"

[[crossing]]
scheme = "static"
from   = ["u_occ.pulses"]
reason = "Capture pulse count, read over the TAP only after the capture window has closed"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "tap_trst_n", "u_rst_sync_apb.second_stage"]
to     = ["u_rst_sync_core.*", "u_rst_sync_apb.*", "u_rst_sync_bist.*", "u_tap.u_done_sync.*", "u_apb.u_apb_up_sync.*"]
modes  = ["func", "mbist"]
reason = "Each reset is released through ru_rst_sync in its own domain, and the APB reset reaches the core half of the handshake through a synchronizer"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
to     = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP flops directly. The chip releases tap_trst_n with tap_tms high (Didgeridoo-RU integration notes, section 3), which holds Test-Logic-Reset, where every TAP flop takes its reset value again"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "tap_trst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset inactive through a capture"

# ==============================================================
# Power and IR drop
# ==============================================================

# Feed points on the M9 straps under each bump's 25 x 25 um pad, at the
# bump sites of the block specification, section 9.2. Each strap of the
# pad's net that lies within the pad gets three points, 10 um apart along
# it, since the pad joins the strap over its whole width. The sources
# below are written by scripts/feed_points.py.
# The SRAM powers come from the limits, which take the requirements'
# assumed figures, so IR drop is an estimate.
[power]
mode = "func"
sources.VDD = [
    ["M9", 30.16, 11.28],
    ["M9", 30.16, 21.28],
    ["M9", 30.16, 31.28],
    ["M9", 36.16, 11.28],
    ["M9", 36.16, 21.28],
    ["M9", 36.16, 31.28],
    ["M9", 42.16, 11.28],
    ["M9", 42.16, 21.28],
    ["M9", 42.16, 31.28],
    ["M9", 48.16, 11.28],
    ["M9", 48.16, 21.28],
    ["M9", 48.16, 31.28],
    ["M9", 126.16, 11.28],
    ["M9", 126.16, 21.28],
    ["M9", 126.16, 31.28],
    ["M9", 132.16, 11.28],
    ["M9", 132.16, 21.28],
    ["M9", 132.16, 31.28],
    ["M9", 138.16, 11.28],
    ["M9", 138.16, 21.28],
    ["M9", 138.16, 31.28],
    ["M9", 144.16, 11.28],
    ["M9", 144.16, 21.28],
    ["M9", 144.16, 31.28],
    ["M9", 78.16, 61.28],
    ["M9", 78.16, 71.28],
    ["M9", 78.16, 81.28],
    ["M9", 84.16, 61.28],
    ["M9", 84.16, 71.28],
    ["M9", 84.16, 81.28],
    ["M9", 90.16, 61.28],
    ["M9", 90.16, 71.28],
    ["M9", 90.16, 81.28],
    ["M9", 96.16, 61.28],
    ["M9", 96.16, 71.28],
    ["M9", 96.16, 81.28],
    ["M9", 180.16, 61.28],
    ["M9", 180.16, 71.28],
    ["M9", 180.16, 81.28],
    ["M9", 186.16, 61.28],
    ["M9", 186.16, 71.28],
    ["M9", 186.16, 81.28],
    ["M9", 192.16, 61.28],
    ["M9", 192.16, 71.28],
    ["M9", 192.16, 81.28],
    ["M9", 198.16, 61.28],
    ["M9", 198.16, 71.28],
    ["M9", 198.16, 81.28],
    ["M9", 30.16, 111.28],
    ["M9", 30.16, 121.28],
    ["M9", 30.16, 131.28],
    ["M9", 36.16, 111.28],
    ["M9", 36.16, 121.28],
    ["M9", 36.16, 131.28],
    ["M9", 42.16, 111.28],
    ["M9", 42.16, 121.28],
    ["M9", 42.16, 131.28],
    ["M9", 48.16, 111.28],
    ["M9", 48.16, 121.28],
    ["M9", 48.16, 131.28],
    ["M9", 126.16, 111.28],
    ["M9", 126.16, 121.28],
    ["M9", 126.16, 131.28],
    ["M9", 132.16, 111.28],
    ["M9", 132.16, 121.28],
    ["M9", 132.16, 131.28],
    ["M9", 138.16, 111.28],
    ["M9", 138.16, 121.28],
    ["M9", 138.16, 131.28],
    ["M9", 144.16, 111.28],
    ["M9", 144.16, 121.28],
    ["M9", 144.16, 131.28],
]
sources.VSS = [
    ["M9", 81.16, 11.28],
    ["M9", 81.16, 21.28],
    ["M9", 81.16, 31.28],
    ["M9", 87.16, 11.28],
    ["M9", 87.16, 21.28],
    ["M9", 87.16, 31.28],
    ["M9", 93.16, 11.28],
    ["M9", 93.16, 21.28],
    ["M9", 93.16, 31.28],
    ["M9", 177.16, 11.28],
    ["M9", 177.16, 21.28],
    ["M9", 177.16, 31.28],
    ["M9", 183.16, 11.28],
    ["M9", 183.16, 21.28],
    ["M9", 183.16, 31.28],
    ["M9", 189.16, 11.28],
    ["M9", 189.16, 21.28],
    ["M9", 189.16, 31.28],
    ["M9", 195.16, 11.28],
    ["M9", 195.16, 21.28],
    ["M9", 195.16, 31.28],
    ["M9", 27.16, 61.28],
    ["M9", 27.16, 71.28],
    ["M9", 27.16, 81.28],
    ["M9", 33.16, 61.28],
    ["M9", 33.16, 71.28],
    ["M9", 33.16, 81.28],
    ["M9", 39.16, 61.28],
    ["M9", 39.16, 71.28],
    ["M9", 39.16, 81.28],
    ["M9", 45.16, 61.28],
    ["M9", 45.16, 71.28],
    ["M9", 45.16, 81.28],
    ["M9", 129.16, 61.28],
    ["M9", 129.16, 71.28],
    ["M9", 129.16, 81.28],
    ["M9", 135.16, 61.28],
    ["M9", 135.16, 71.28],
    ["M9", 135.16, 81.28],
    ["M9", 141.16, 61.28],
    ["M9", 141.16, 71.28],
    ["M9", 141.16, 81.28],
    ["M9", 147.16, 61.28],
    ["M9", 147.16, 71.28],
    ["M9", 147.16, 81.28],
    ["M9", 81.16, 111.28],
    ["M9", 81.16, 121.28],
    ["M9", 81.16, 131.28],
    ["M9", 87.16, 111.28],
    ["M9", 87.16, 121.28],
    ["M9", 87.16, 131.28],
    ["M9", 93.16, 111.28],
    ["M9", 93.16, 121.28],
    ["M9", 93.16, 131.28],
    ["M9", 177.16, 111.28],
    ["M9", 177.16, 121.28],
    ["M9", 177.16, 131.28],
    ["M9", 183.16, 111.28],
    ["M9", 183.16, 121.28],
    ["M9", 183.16, 131.28],
    ["M9", 189.16, 111.28],
    ["M9", 189.16, 121.28],
    ["M9", 189.16, 131.28],
    ["M9", 195.16, 111.28],
    ["M9", 195.16, 121.28],
    ["M9", 195.16, 131.28],
]
