# shaoyang-dms strip, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # top's own logic, twice the 14,000 planned

[timing]
max_delay_ns = 0.889               # longest bound on a crossing or an asynchronous input

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# register port clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 250 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# tile stream
[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# output stream
[[timing.port]]
name = ["rgb_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports seen in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 1.7                  # of the 2% static budget; a partition takes 0.3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0

# sustained throughput: eight 16x16 output tiles in at most 80,000 core cycles
[[goal]]
figure = "bench_batch_cycles"
max = 80000

# outline fixed at RTL freeze from 53% utilization inside the partitions: 832.464 x 208.44 um
[[goal]]
figure = "die_area_um2"
max = 173530
