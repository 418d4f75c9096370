include = "signoff/lpl_1500.limits.toml"
design = "eco/design_1500.json"
patience = 3

[files]
synth = "build/lpl_1500_eco/1_synth.v"
def = "build/lpl_1500_eco/6_final.def"
gds = "build/lpl_1500_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpl_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpl_1500_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en at 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

# scan shift bypasses the reset synchronizers, so the raw resets reach both domains
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn"]
reason = "scan_mode selects the reset ports in place of the synchronizers; in shift both resets are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register access handshake, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.req_wdata"]
reason = "the request word is held while its toggle is in flight and is copied once the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_word"]
reason = "the response word is held while the acknowledge toggle is in flight and is taken once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_seen.stage1", "u_core_reset_seen.stage2"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset_seen.stage1", "u_fabric_reset_seen.stage2"]
reason = "the fabric reset reaches the core domain only through its own two-flop synchronizer"

# metal-only change of function
# The FAST_FALL change is made on the signed-off base in metal alone: spare cells of the base are
# connected and no cell is added, moved, resized or removed. The layers listed are those held
# unchanged; the change alters M1 to M6 and the vias between them, since the load enable that it
# joins had M5 and M6 wiring in the base and is routed again below M5.
[frozen]
start = "build/lpl_1500/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change is routed on M1 to M6 alone, so the masks from V6 up are those of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Power and drop are judged over one frame of active video, where the statistics and pixel
# paths run at four pixels a cycle; the workload's full blanks would otherwise dilute them.
# They are taken at the slow corner, since the drop limit of 3% is a share of its 0.63 V
# supply (18.9 mV), and the typical corner's 0.7 V would allow 21.0 mV.
[power]
corner = "SS"
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"
