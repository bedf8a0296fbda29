# Sign-off of the tile partition
include = "signoff/dms_partition.limits.toml"
design = "designs/dms_partition.json"

[files]
synth = "build/dms_partition/synth/dms_partition.v"
def = "build/dms_partition/final/dms_partition.def"
gds = "build/dms_partition/final/dms_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_partition.sdc"]

# Pin budgets of the partition, from the mean clock arrival
[[timing.port]]
name = ["weight_*", "tile_*", "command_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["weight_*", "tile_*", "command_*", "rst_n", "chain_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAMs, with the project's models (a write replaces the word)
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Only in the rest of the RTL, which the testbench runs around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# The partition alone at its pins, with random values on every bus while its valid is 0
[[extra_bench]]
top = "dms_partition_tb"
files = ["tb/dms_tb_pkg.sv", "tb/dms_partition_tb.sv"]
plusargs = [
  "+case=single_tile +partition=3",
  "+case=short_partial +partition=6 +reset_cycle=1500 +seed=2",
  "+case=overflow_dec2a +partition=1 +seed=3",
]

[[crossing]]
scheme = "static"
from = ["partition_id"]
reason = "tied to the copy's number at the top; it never changes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement; the RTL ties the scan outputs low"

# Workload power of one partition: 19.0 mW of SRAM adders, the rest cells and SRAM Liberty
[[goal]]
figure = "power_mw"
max = 30
