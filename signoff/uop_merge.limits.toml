# uop_merge: the merge unit's top level, with eight uop_queue partitions
kind = "block"
kit  = "asap7"
cells = 20000                      # twice the planned 10,000 of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock, 933 MHz (2.8 GHz / 3)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0714
uncertainty_ns = [0.010, 0.030]

# Core clock in scan shift, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Control ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.250]

# Decode cluster ports: micro-ops in, block credits out
[[timing.port]]
name      = ["dec*_valid*", "dec*_uop*", "dec*_tag*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dec*_credit*"
modes     = ["func"]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Branch unit flush, from across the core
[[timing.port]]
name      = "flush_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Rename port: micro-ops out, slot credits in
[[timing.port]]
name      = "ren_credit*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ren_valid*", "ren_uop*", "ren_tag*"]
modes     = ["func"]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Control ring ports on ring_clk
[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Every other port in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Every port in scan shift, 2 ns of the 10 ns cycle
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Sustained throughput from the workload run
[[goal]]
figure = "bench_uops_per_cycle"
min    = 8.0

# Die fixed at RTL freeze: 456 x 198.24 um, two rows of four partition
# outlines, channels of at most 10 um and the spine
[[goal]]
figure = "die_area_um2"
max    = 90397.5
