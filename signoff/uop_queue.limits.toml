# uop_queue: one decode cluster's micro-op queue partition, placed eight times
kind = "block"
kit  = "asap7"
cells = 40000                      # twice the planned 20,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.6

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

# Outline fixed at RTL freeze: 104 x 69.12 um, the core area that 56%
# utilization gives the synthesized cells and the eight banks
[[goal]]
figure = "die_area_um2"
max    = 7188.5
