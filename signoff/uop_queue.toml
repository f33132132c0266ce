# ============================================================================
# uop_queue.toml -- sign-off configuration of the queue partition
# ============================================================================

include = "signoff/uop_queue.limits.toml"
design  = "designs/uop_queue.json"
patience = 3

# The final database is the ECO stage's, written as its own flow variant.
[files]
synth = "build/uop_queue/results/asap7/uop_queue/base/1_synth.v"
odb   = "build/uop_queue/results/asap7/uop_queue/eco/6_final.odb"
gds   = "build/uop_queue/results/asap7/uop_queue/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/uop_queue.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uop_queue.shift.sdc"]

# Banks
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets, derived in the partition budgets document
# Decode port, from the die edge
[[timing.port]]
name      = ["dec_valid*", "dec_uop*", "dec_tag*"]
modes     = ["func"]
input_ns  = [-0.020, 0.540]
[[timing.port]]
name      = "dec_credit"
modes     = ["func"]
output_ns = [-0.020, 0.540]
[[timing.port]]
name      = ["dec_valid*", "dec_uop*", "dec_tag*"]
modes     = ["shift"]
input_ns  = [-0.020, 2.060]
[[timing.port]]
name      = "dec_credit"
modes     = ["shift"]
output_ns = [-0.020, 2.060]

# Grant word and head sequence, from the spine centre
[[timing.port]]
name      = ["grt_*", "hd_seq*"]
input_ns  = [0.050, 0.270]

# Rotated row, to the merge
[[timing.port]]
name      = "row_*"
output_ns = [0.020, 0.500]

# Block push, to the order table
[[timing.port]]
name      = "blk_*"
output_ns = [0.020, 0.390]

# Reset, enable and status
[[timing.port]]
name      = ["rst_n", "cfg_enable"]
input_ns  = [0.050, 0.410]
[[timing.port]]
name      = "sts_*"
output_ns = [-0.010, 0.350]

# Scan ports
[[timing.port]]
name      = ["scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.480]
[[timing.port]]
name      = ["scan_en", "scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 2.350]
[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 2.350]

# Drivers and loads of every port
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 104.0
max    = 104.0

[[goal]]
figure = "die_height_um"
min    = 69.12
max    = 69.12
