# ----------------------------------------------------------------------
# zfa_top_b0.toml
# Sign-off configuration of the top's second stepping
# ----------------------------------------------------------------------

include = ["signoff/zfa_top.limits.toml", "signoff/zfa_top.bumps.toml"]
design  = "designs/zfa_top.json"

# The B0 lane's views, layout and whole sign-off run
[vars]
lane_views   = "build/zfa_lane_b0/views"
lane_signoff = "build/signoff/zfa_lane_b0"

# The B0 layout is proved against the A0 synthesis, whose RTL it keeps.
[files]
synth = "build/zfa_top/1_synth.v"
def   = "build/zfa_top_b0/6_final.def"
gds   = "build/zfa_top_b0/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zfa_top_b0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zfa_top_b0.shift.sdc"]

# ----------------------------------------------------------------------
# Hardened lane and memories
# ----------------------------------------------------------------------

[[macro]]
name = "zfa_lane"
lef  = "$lane_views/zfa_lane.lef"
gds  = "build/zfa_lane_b0/6_final.gds"
report = "$lane_signoff/report.json"
lib  = { slow = "$lane_views/zfa_lane_slow.lib", typical = "$lane_views/zfa_lane_typical.lib", fast = "$lane_views/zfa_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
          "in_tuser[6]", "in_tuser[7]"]
reason = "registers are word aligned and every writable field lies in byte 0, so the address's low bits and the upper strobes and data bytes are not read; in_tuser bits 7:6 are zero by the interface"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains, the lanes' too, are stitched after placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
modes  = ["func"]
reason = "register reset, asserted asynchronously and released through u_apb_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "both resets are held off while the chains shift; the release synchronizers are not in any chain"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["g_lane[*].u_lane.scan_in"]
modes  = ["func"]
reason = "the scan inputs reach the lanes' chains, which sample them only in shift mode; in functional mode scan_en holds every scan flip-flop on its functional input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request"]
reason = "register request toggle into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
reason = "core acknowledge toggle back into the register clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_rst_n"]
reason = "core reset state into the register clock, which ends accesses that no answer can reach"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_*"]
reason = "address, data and strobe held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_*"]
reason = "answer held stable from the acknowledge toggle until the next request"

# ----------------------------------------------------------------------
# Second stepping
# ----------------------------------------------------------------------

# The ECO starts from the copy of the A0 routed layout that it read. M8 and M9, and
# the vias to and between them, carry the supply alone.
[frozen]
start  = "build/zfa_top_b0/a0/6_final.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the B0 ECO repairs hold and transition on the A0 layout and keeps its trees, pins, outline and upper grid"

# At most 5% of the A0 top's 82,664 cells, fill, taps and lanes aside (run 39)
[[goal]]
figure = "cells_added"
max = 4133

[[goal]]
figure = "cells_resized"
max = 4133

[[goal]]
figure = "cells_moved"
max = 4133

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 4133
