# ============================================================================
# uop_merge.toml -- sign-off configuration of the top level
# ============================================================================

include = ["signoff/uop_merge.limits.toml", "signoff/uop_merge.bumps.toml"]
design  = "design.json"
patience = 6

[files]
synth = "build/uop_merge/results/asap7/uop_merge/base/1_synth.v"
odb   = "build/uop_merge/results/asap7/uop_merge/eco/6_final.odb"
gds   = "build/uop_merge/results/asap7/uop_merge/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/uop_merge.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uop_merge.shift.sdc"]

# Banks and partitions
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "uop_queue"
lef  = "build/uop_queue/views/uop_queue.lef"
gds  = "build/uop_queue/views/uop_queue.gds"
lib  = { slow = "build/uop_queue/views/uop_queue_slow.lib", fast = "build/uop_queue/views/uop_queue_fast.lib", typical = "build/uop_queue/views/uop_queue_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_8"]
reason = "lockup latch of chain 8 where it passes from clk to ring_clk, open while clk is low, so that the shift link holds for any skew between the two clock trees up to half a period"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["crossing.acknowledge", "crossing.request"]
reason = "request and acknowledge of each ring command, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from   = ["resets.core_rst_n"]
reason = "the core's reset, synchronized into the ring domain so that the ring side abandons a command while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["crossing.update_enable"]
to     = ["enables.wanted"]
reason = "the enable word is held stable while the request is up, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["crossing.capture"]
to     = ["enables.frame_gate.gate.ENA", "enables.frame_gate.gate_group*.ENA", "enables.wanted"]
reason = "the command's kind is held stable while the request is up, and the core reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["enables.frame"]
to     = ["control_ring.ring"]
reason = "the status frame is held stable by the core until the next request, and the ring loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "chain 8 ends on a ring clock register, and scan_out is read by the tester in shift mode alone, where both clocks come from one shift clock and the path is timed as synchronous; in functional mode its value is not used"

# Die fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 456.0
max    = 456.0

[[goal]]
figure = "die_height_um"
min    = 198.24
max    = 198.24
