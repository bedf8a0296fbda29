# shaoyang-dms tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000 planned for one partition

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# scan shift, 250 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.3                  # of the 2% static budget; the top takes 1.7%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# outline fixed at RTL freeze from 53% utilization: 170.64 x 87.48 um
[[goal]]
figure = "die_area_um2"
max = 14930
