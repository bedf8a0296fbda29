# Sign-off of the top after release 2.1's metal-only ECO: release 2.0's routed top with the batch
# count clear and wrap made from its spare cells, on the same partition views and the same limits
include = "signoff/dms_top.limits.toml"
name = "dms_top_batch"
design = "build/eco/batch/src/designs/dms_top.json"
patience = 2

[files]
synth = "build/eco/batch/synth/dms_top.v"
def = "build/eco/batch/final/dms_top.def"
gds = "build/eco/batch/final/dms_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_top.sdc"]

# Weight banks, with the project's model (a write replaces the word)
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/batch/src/rtl/models/fakeram7_256x256.sv"]

# The partition's SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/batch/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/batch/src/rtl/models/fakeram7_256x32.sv"]

# The hardened partition, with the views of its own layout
[[macro]]
name = "dms_partition"
lef = "build/dms_partition/views/dms_partition.lef"
gds = "build/dms_partition/final/dms_partition.gds"
lib = { slow = "build/dms_partition/views/dms_partition_slow.lib", typical = "build/dms_partition/views/dms_partition_typical.lib", fast = "build/dms_partition/views/dms_partition_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, any timing, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset pin, any timing, into its two-stage synchronizer"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level of a core-domain access, held until the acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.payload_write", "u_register_port.payload_index", "u_register_port.payload_data", "u_register_port.staging_word"]
reason = "loaded at or before the edge that raises the request and unchanged until the core has copied them; the core copies them only after its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge_level"]
reason = "acknowledge level of the core, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.result_word"]
reason = "loaded before the acknowledge rises and held until the next request; the register side reads it only after its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement; the RTL ties the scan outputs low"

# Workload power of the strip, 10% below release 1.0's 438.8 mW, as for release 2.0
[[goal]]
figure = "power_mw"
max = 395

# A metal-only change: no cell added, removed, moved or resized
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

# The cone plan (eco/batch/plan.rst) gives 37 nets whose wires change: 14 new, 16 of the release's
# signal nets and 7 tie nets. The margin is 0, since the router sees every other net as fixed
# wiring and can change no other.
[[goal]]
figure = "nets_rerouted"
max = 37

# What the ECO keeps from release 2.0's routed top. Ports, pin shapes, pin order and the outline
# are the integrator's contract; the base layers and every cell's place are the masks already
# made; the clock tree is kept, since the spare flip-flops' clock pins are on their leaf nets
# from release 2.0 on. The held layers are everything from V5 up: the ECO's wires are routed on
# M2 to M5 with every other net held as fixed wiring. V9 and Pad carry nothing in this design.
[frozen]
start = "build/dms_top/final/dms_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = []
reason = "release 2.1's metal-only ECO on release 2.0's routed top: spare gates and one spare flip-flop are connected, and only wires on M1 to M5 and vias V1 to V4 change"

# Supply fed at the bump array: a 40 um grid of bumps, the nets in a checkerboard. Each bump lands on the
# M9 straps of its net under a 16 um pad, given as three points along each strap: the pad's middle and ends.
# The two lists are generated: 'make power-sources' writes them from the power stage's bump list
# (scripts/power_sources.py), and 'make signoff' stops if they differ from it.
[power]
sources.VDD = [
  ["M9", 16.0, 12.0], ["M9", 16.0, 20.0], ["M9", 16.0, 28.0], ["M9", 22.0, 12.0], ["M9", 22.0, 20.0], ["M9", 22.0, 28.0],
  ["M9", 16.0, 92.0], ["M9", 16.0, 100.0], ["M9", 16.0, 108.0], ["M9", 22.0, 92.0], ["M9", 22.0, 100.0], ["M9", 22.0, 108.0],
  ["M9", 16.0, 172.0], ["M9", 16.0, 180.0], ["M9", 16.0, 188.0], ["M9", 22.0, 172.0], ["M9", 22.0, 180.0], ["M9", 22.0, 188.0],
  ["M9", 52.0, 52.0], ["M9", 52.0, 60.0], ["M9", 52.0, 68.0], ["M9", 58.0, 52.0], ["M9", 58.0, 60.0], ["M9", 58.0, 68.0],
  ["M9", 64.0, 52.0], ["M9", 64.0, 60.0], ["M9", 64.0, 68.0], ["M9", 52.0, 132.0], ["M9", 52.0, 140.0], ["M9", 52.0, 148.0],
  ["M9", 58.0, 132.0], ["M9", 58.0, 140.0], ["M9", 58.0, 148.0], ["M9", 64.0, 132.0], ["M9", 64.0, 140.0], ["M9", 64.0, 148.0],
  ["M9", 94.0, 12.0], ["M9", 94.0, 20.0], ["M9", 94.0, 28.0], ["M9", 100.0, 12.0], ["M9", 100.0, 20.0], ["M9", 100.0, 28.0],
  ["M9", 106.0, 12.0], ["M9", 106.0, 20.0], ["M9", 106.0, 28.0], ["M9", 94.0, 92.0], ["M9", 94.0, 100.0], ["M9", 94.0, 108.0],
  ["M9", 100.0, 92.0], ["M9", 100.0, 100.0], ["M9", 100.0, 108.0], ["M9", 106.0, 92.0], ["M9", 106.0, 100.0], ["M9", 106.0, 108.0],
  ["M9", 94.0, 172.0], ["M9", 94.0, 180.0], ["M9", 94.0, 188.0], ["M9", 100.0, 172.0], ["M9", 100.0, 180.0], ["M9", 100.0, 188.0],
  ["M9", 106.0, 172.0], ["M9", 106.0, 180.0], ["M9", 106.0, 188.0], ["M9", 136.0, 52.0], ["M9", 136.0, 60.0], ["M9", 136.0, 68.0],
  ["M9", 142.0, 52.0], ["M9", 142.0, 60.0], ["M9", 142.0, 68.0], ["M9", 136.0, 132.0], ["M9", 136.0, 140.0], ["M9", 136.0, 148.0],
  ["M9", 142.0, 132.0], ["M9", 142.0, 140.0], ["M9", 142.0, 148.0], ["M9", 172.0, 12.0], ["M9", 172.0, 20.0], ["M9", 172.0, 28.0],
  ["M9", 178.0, 12.0], ["M9", 178.0, 20.0], ["M9", 178.0, 28.0], ["M9", 184.0, 12.0], ["M9", 184.0, 20.0], ["M9", 184.0, 28.0],
  ["M9", 172.0, 92.0], ["M9", 172.0, 100.0], ["M9", 172.0, 108.0], ["M9", 178.0, 92.0], ["M9", 178.0, 100.0], ["M9", 178.0, 108.0],
  ["M9", 184.0, 92.0], ["M9", 184.0, 100.0], ["M9", 184.0, 108.0], ["M9", 172.0, 172.0], ["M9", 172.0, 180.0], ["M9", 172.0, 188.0],
  ["M9", 178.0, 172.0], ["M9", 178.0, 180.0], ["M9", 178.0, 188.0], ["M9", 184.0, 172.0], ["M9", 184.0, 180.0], ["M9", 184.0, 188.0],
  ["M9", 214.0, 52.0], ["M9", 214.0, 60.0], ["M9", 214.0, 68.0], ["M9", 220.0, 52.0], ["M9", 220.0, 60.0], ["M9", 220.0, 68.0],
  ["M9", 226.0, 52.0], ["M9", 226.0, 60.0], ["M9", 226.0, 68.0], ["M9", 214.0, 132.0], ["M9", 214.0, 140.0], ["M9", 214.0, 148.0],
  ["M9", 220.0, 132.0], ["M9", 220.0, 140.0], ["M9", 220.0, 148.0], ["M9", 226.0, 132.0], ["M9", 226.0, 140.0], ["M9", 226.0, 148.0],
  ["M9", 256.0, 12.0], ["M9", 256.0, 20.0], ["M9", 256.0, 28.0], ["M9", 262.0, 12.0], ["M9", 262.0, 20.0], ["M9", 262.0, 28.0],
  ["M9", 256.0, 92.0], ["M9", 256.0, 100.0], ["M9", 256.0, 108.0], ["M9", 262.0, 92.0], ["M9", 262.0, 100.0], ["M9", 262.0, 108.0],
  ["M9", 256.0, 172.0], ["M9", 256.0, 180.0], ["M9", 256.0, 188.0], ["M9", 262.0, 172.0], ["M9", 262.0, 180.0], ["M9", 262.0, 188.0],
  ["M9", 292.0, 52.0], ["M9", 292.0, 60.0], ["M9", 292.0, 68.0], ["M9", 298.0, 52.0], ["M9", 298.0, 60.0], ["M9", 298.0, 68.0],
  ["M9", 304.0, 52.0], ["M9", 304.0, 60.0], ["M9", 304.0, 68.0], ["M9", 292.0, 132.0], ["M9", 292.0, 140.0], ["M9", 292.0, 148.0],
  ["M9", 298.0, 132.0], ["M9", 298.0, 140.0], ["M9", 298.0, 148.0], ["M9", 304.0, 132.0], ["M9", 304.0, 140.0], ["M9", 304.0, 148.0],
  ["M9", 334.0, 12.0], ["M9", 334.0, 20.0], ["M9", 334.0, 28.0], ["M9", 340.0, 12.0], ["M9", 340.0, 20.0], ["M9", 340.0, 28.0],
  ["M9", 346.0, 12.0], ["M9", 346.0, 20.0], ["M9", 346.0, 28.0], ["M9", 334.0, 92.0], ["M9", 334.0, 100.0], ["M9", 334.0, 108.0],
  ["M9", 340.0, 92.0], ["M9", 340.0, 100.0], ["M9", 340.0, 108.0], ["M9", 346.0, 92.0], ["M9", 346.0, 100.0], ["M9", 346.0, 108.0],
  ["M9", 334.0, 172.0], ["M9", 334.0, 180.0], ["M9", 334.0, 188.0], ["M9", 340.0, 172.0], ["M9", 340.0, 180.0], ["M9", 340.0, 188.0],
  ["M9", 346.0, 172.0], ["M9", 346.0, 180.0], ["M9", 346.0, 188.0], ["M9", 376.0, 52.0], ["M9", 376.0, 60.0], ["M9", 376.0, 68.0],
  ["M9", 382.0, 52.0], ["M9", 382.0, 60.0], ["M9", 382.0, 68.0], ["M9", 376.0, 132.0], ["M9", 376.0, 140.0], ["M9", 376.0, 148.0],
  ["M9", 382.0, 132.0], ["M9", 382.0, 140.0], ["M9", 382.0, 148.0], ["M9", 412.0, 12.0], ["M9", 412.0, 20.0], ["M9", 412.0, 28.0],
  ["M9", 418.0, 12.0], ["M9", 418.0, 20.0], ["M9", 418.0, 28.0], ["M9", 424.0, 12.0], ["M9", 424.0, 20.0], ["M9", 424.0, 28.0],
  ["M9", 412.0, 92.0], ["M9", 412.0, 100.0], ["M9", 412.0, 108.0], ["M9", 418.0, 92.0], ["M9", 418.0, 100.0], ["M9", 418.0, 108.0],
  ["M9", 424.0, 92.0], ["M9", 424.0, 100.0], ["M9", 424.0, 108.0], ["M9", 412.0, 172.0], ["M9", 412.0, 180.0], ["M9", 412.0, 188.0],
  ["M9", 418.0, 172.0], ["M9", 418.0, 180.0], ["M9", 418.0, 188.0], ["M9", 424.0, 172.0], ["M9", 424.0, 180.0], ["M9", 424.0, 188.0],
  ["M9", 454.0, 52.0], ["M9", 454.0, 60.0], ["M9", 454.0, 68.0], ["M9", 460.0, 52.0], ["M9", 460.0, 60.0], ["M9", 460.0, 68.0],
  ["M9", 466.0, 52.0], ["M9", 466.0, 60.0], ["M9", 466.0, 68.0], ["M9", 454.0, 132.0], ["M9", 454.0, 140.0], ["M9", 454.0, 148.0],
  ["M9", 460.0, 132.0], ["M9", 460.0, 140.0], ["M9", 460.0, 148.0], ["M9", 466.0, 132.0], ["M9", 466.0, 140.0], ["M9", 466.0, 148.0],
  ["M9", 496.0, 12.0], ["M9", 496.0, 20.0], ["M9", 496.0, 28.0], ["M9", 502.0, 12.0], ["M9", 502.0, 20.0], ["M9", 502.0, 28.0],
  ["M9", 496.0, 92.0], ["M9", 496.0, 100.0], ["M9", 496.0, 108.0], ["M9", 502.0, 92.0], ["M9", 502.0, 100.0], ["M9", 502.0, 108.0],
  ["M9", 496.0, 172.0], ["M9", 496.0, 180.0], ["M9", 496.0, 188.0], ["M9", 502.0, 172.0], ["M9", 502.0, 180.0], ["M9", 502.0, 188.0],
  ["M9", 532.0, 52.0], ["M9", 532.0, 60.0], ["M9", 532.0, 68.0], ["M9", 538.0, 52.0], ["M9", 538.0, 60.0], ["M9", 538.0, 68.0],
  ["M9", 544.0, 52.0], ["M9", 544.0, 60.0], ["M9", 544.0, 68.0], ["M9", 532.0, 132.0], ["M9", 532.0, 140.0], ["M9", 532.0, 148.0],
  ["M9", 538.0, 132.0], ["M9", 538.0, 140.0], ["M9", 538.0, 148.0], ["M9", 544.0, 132.0], ["M9", 544.0, 140.0], ["M9", 544.0, 148.0],
  ["M9", 574.0, 12.0], ["M9", 574.0, 20.0], ["M9", 574.0, 28.0], ["M9", 580.0, 12.0], ["M9", 580.0, 20.0], ["M9", 580.0, 28.0],
  ["M9", 586.0, 12.0], ["M9", 586.0, 20.0], ["M9", 586.0, 28.0], ["M9", 574.0, 92.0], ["M9", 574.0, 100.0], ["M9", 574.0, 108.0],
  ["M9", 580.0, 92.0], ["M9", 580.0, 100.0], ["M9", 580.0, 108.0], ["M9", 586.0, 92.0], ["M9", 586.0, 100.0], ["M9", 586.0, 108.0],
  ["M9", 574.0, 172.0], ["M9", 574.0, 180.0], ["M9", 574.0, 188.0], ["M9", 580.0, 172.0], ["M9", 580.0, 180.0], ["M9", 580.0, 188.0],
  ["M9", 586.0, 172.0], ["M9", 586.0, 180.0], ["M9", 586.0, 188.0], ["M9", 616.0, 52.0], ["M9", 616.0, 60.0], ["M9", 616.0, 68.0],
  ["M9", 622.0, 52.0], ["M9", 622.0, 60.0], ["M9", 622.0, 68.0], ["M9", 616.0, 132.0], ["M9", 616.0, 140.0], ["M9", 616.0, 148.0],
  ["M9", 622.0, 132.0], ["M9", 622.0, 140.0], ["M9", 622.0, 148.0], ["M9", 652.0, 12.0], ["M9", 652.0, 20.0], ["M9", 652.0, 28.0],
  ["M9", 658.0, 12.0], ["M9", 658.0, 20.0], ["M9", 658.0, 28.0], ["M9", 664.0, 12.0], ["M9", 664.0, 20.0], ["M9", 664.0, 28.0],
  ["M9", 652.0, 92.0], ["M9", 652.0, 100.0], ["M9", 652.0, 108.0], ["M9", 658.0, 92.0], ["M9", 658.0, 100.0], ["M9", 658.0, 108.0],
  ["M9", 664.0, 92.0], ["M9", 664.0, 100.0], ["M9", 664.0, 108.0], ["M9", 652.0, 172.0], ["M9", 652.0, 180.0], ["M9", 652.0, 188.0],
  ["M9", 658.0, 172.0], ["M9", 658.0, 180.0], ["M9", 658.0, 188.0], ["M9", 664.0, 172.0], ["M9", 664.0, 180.0], ["M9", 664.0, 188.0],
  ["M9", 694.0, 52.0], ["M9", 694.0, 60.0], ["M9", 694.0, 68.0], ["M9", 700.0, 52.0], ["M9", 700.0, 60.0], ["M9", 700.0, 68.0],
  ["M9", 706.0, 52.0], ["M9", 706.0, 60.0], ["M9", 706.0, 68.0], ["M9", 694.0, 132.0], ["M9", 694.0, 140.0], ["M9", 694.0, 148.0],
  ["M9", 700.0, 132.0], ["M9", 700.0, 140.0], ["M9", 700.0, 148.0], ["M9", 706.0, 132.0], ["M9", 706.0, 140.0], ["M9", 706.0, 148.0],
  ["M9", 736.0, 12.0], ["M9", 736.0, 20.0], ["M9", 736.0, 28.0], ["M9", 742.0, 12.0], ["M9", 742.0, 20.0], ["M9", 742.0, 28.0],
  ["M9", 736.0, 92.0], ["M9", 736.0, 100.0], ["M9", 736.0, 108.0], ["M9", 742.0, 92.0], ["M9", 742.0, 100.0], ["M9", 742.0, 108.0],
  ["M9", 736.0, 172.0], ["M9", 736.0, 180.0], ["M9", 736.0, 188.0], ["M9", 742.0, 172.0], ["M9", 742.0, 180.0], ["M9", 742.0, 188.0],
  ["M9", 772.0, 52.0], ["M9", 772.0, 60.0], ["M9", 772.0, 68.0], ["M9", 778.0, 52.0], ["M9", 778.0, 60.0], ["M9", 778.0, 68.0],
  ["M9", 784.0, 52.0], ["M9", 784.0, 60.0], ["M9", 784.0, 68.0], ["M9", 772.0, 132.0], ["M9", 772.0, 140.0], ["M9", 772.0, 148.0],
  ["M9", 778.0, 132.0], ["M9", 778.0, 140.0], ["M9", 778.0, 148.0], ["M9", 784.0, 132.0], ["M9", 784.0, 140.0], ["M9", 784.0, 148.0],
  ["M9", 814.0, 12.0], ["M9", 814.0, 20.0], ["M9", 814.0, 28.0], ["M9", 820.0, 12.0], ["M9", 820.0, 20.0], ["M9", 820.0, 28.0],
  ["M9", 826.0, 12.0], ["M9", 826.0, 20.0], ["M9", 826.0, 28.0], ["M9", 814.0, 92.0], ["M9", 814.0, 100.0], ["M9", 814.0, 108.0],
  ["M9", 820.0, 92.0], ["M9", 820.0, 100.0], ["M9", 820.0, 108.0], ["M9", 826.0, 92.0], ["M9", 826.0, 100.0], ["M9", 826.0, 108.0],
  ["M9", 814.0, 172.0], ["M9", 814.0, 180.0], ["M9", 814.0, 188.0], ["M9", 820.0, 172.0], ["M9", 820.0, 180.0], ["M9", 820.0, 188.0],
  ["M9", 826.0, 172.0], ["M9", 826.0, 180.0], ["M9", 826.0, 188.0],
]
sources.VSS = [
  ["M9", 13.0, 52.0], ["M9", 13.0, 60.0], ["M9", 13.0, 68.0], ["M9", 19.0, 52.0], ["M9", 19.0, 60.0], ["M9", 19.0, 68.0],
  ["M9", 25.0, 52.0], ["M9", 25.0, 60.0], ["M9", 25.0, 68.0], ["M9", 13.0, 132.0], ["M9", 13.0, 140.0], ["M9", 13.0, 148.0],
  ["M9", 19.0, 132.0], ["M9", 19.0, 140.0], ["M9", 19.0, 148.0], ["M9", 25.0, 132.0], ["M9", 25.0, 140.0], ["M9", 25.0, 148.0],
  ["M9", 55.0, 12.0], ["M9", 55.0, 20.0], ["M9", 55.0, 28.0], ["M9", 61.0, 12.0], ["M9", 61.0, 20.0], ["M9", 61.0, 28.0],
  ["M9", 67.0, 12.0], ["M9", 67.0, 20.0], ["M9", 67.0, 28.0], ["M9", 55.0, 92.0], ["M9", 55.0, 100.0], ["M9", 55.0, 108.0],
  ["M9", 61.0, 92.0], ["M9", 61.0, 100.0], ["M9", 61.0, 108.0], ["M9", 67.0, 92.0], ["M9", 67.0, 100.0], ["M9", 67.0, 108.0],
  ["M9", 55.0, 172.0], ["M9", 55.0, 180.0], ["M9", 55.0, 188.0], ["M9", 61.0, 172.0], ["M9", 61.0, 180.0], ["M9", 61.0, 188.0],
  ["M9", 67.0, 172.0], ["M9", 67.0, 180.0], ["M9", 67.0, 188.0], ["M9", 97.0, 52.0], ["M9", 97.0, 60.0], ["M9", 97.0, 68.0],
  ["M9", 103.0, 52.0], ["M9", 103.0, 60.0], ["M9", 103.0, 68.0], ["M9", 97.0, 132.0], ["M9", 97.0, 140.0], ["M9", 97.0, 148.0],
  ["M9", 103.0, 132.0], ["M9", 103.0, 140.0], ["M9", 103.0, 148.0], ["M9", 133.0, 12.0], ["M9", 133.0, 20.0], ["M9", 133.0, 28.0],
  ["M9", 139.0, 12.0], ["M9", 139.0, 20.0], ["M9", 139.0, 28.0], ["M9", 145.0, 12.0], ["M9", 145.0, 20.0], ["M9", 145.0, 28.0],
  ["M9", 133.0, 92.0], ["M9", 133.0, 100.0], ["M9", 133.0, 108.0], ["M9", 139.0, 92.0], ["M9", 139.0, 100.0], ["M9", 139.0, 108.0],
  ["M9", 145.0, 92.0], ["M9", 145.0, 100.0], ["M9", 145.0, 108.0], ["M9", 133.0, 172.0], ["M9", 133.0, 180.0], ["M9", 133.0, 188.0],
  ["M9", 139.0, 172.0], ["M9", 139.0, 180.0], ["M9", 139.0, 188.0], ["M9", 145.0, 172.0], ["M9", 145.0, 180.0], ["M9", 145.0, 188.0],
  ["M9", 175.0, 52.0], ["M9", 175.0, 60.0], ["M9", 175.0, 68.0], ["M9", 181.0, 52.0], ["M9", 181.0, 60.0], ["M9", 181.0, 68.0],
  ["M9", 187.0, 52.0], ["M9", 187.0, 60.0], ["M9", 187.0, 68.0], ["M9", 175.0, 132.0], ["M9", 175.0, 140.0], ["M9", 175.0, 148.0],
  ["M9", 181.0, 132.0], ["M9", 181.0, 140.0], ["M9", 181.0, 148.0], ["M9", 187.0, 132.0], ["M9", 187.0, 140.0], ["M9", 187.0, 148.0],
  ["M9", 217.0, 12.0], ["M9", 217.0, 20.0], ["M9", 217.0, 28.0], ["M9", 223.0, 12.0], ["M9", 223.0, 20.0], ["M9", 223.0, 28.0],
  ["M9", 217.0, 92.0], ["M9", 217.0, 100.0], ["M9", 217.0, 108.0], ["M9", 223.0, 92.0], ["M9", 223.0, 100.0], ["M9", 223.0, 108.0],
  ["M9", 217.0, 172.0], ["M9", 217.0, 180.0], ["M9", 217.0, 188.0], ["M9", 223.0, 172.0], ["M9", 223.0, 180.0], ["M9", 223.0, 188.0],
  ["M9", 253.0, 52.0], ["M9", 253.0, 60.0], ["M9", 253.0, 68.0], ["M9", 259.0, 52.0], ["M9", 259.0, 60.0], ["M9", 259.0, 68.0],
  ["M9", 265.0, 52.0], ["M9", 265.0, 60.0], ["M9", 265.0, 68.0], ["M9", 253.0, 132.0], ["M9", 253.0, 140.0], ["M9", 253.0, 148.0],
  ["M9", 259.0, 132.0], ["M9", 259.0, 140.0], ["M9", 259.0, 148.0], ["M9", 265.0, 132.0], ["M9", 265.0, 140.0], ["M9", 265.0, 148.0],
  ["M9", 295.0, 12.0], ["M9", 295.0, 20.0], ["M9", 295.0, 28.0], ["M9", 301.0, 12.0], ["M9", 301.0, 20.0], ["M9", 301.0, 28.0],
  ["M9", 307.0, 12.0], ["M9", 307.0, 20.0], ["M9", 307.0, 28.0], ["M9", 295.0, 92.0], ["M9", 295.0, 100.0], ["M9", 295.0, 108.0],
  ["M9", 301.0, 92.0], ["M9", 301.0, 100.0], ["M9", 301.0, 108.0], ["M9", 307.0, 92.0], ["M9", 307.0, 100.0], ["M9", 307.0, 108.0],
  ["M9", 295.0, 172.0], ["M9", 295.0, 180.0], ["M9", 295.0, 188.0], ["M9", 301.0, 172.0], ["M9", 301.0, 180.0], ["M9", 301.0, 188.0],
  ["M9", 307.0, 172.0], ["M9", 307.0, 180.0], ["M9", 307.0, 188.0], ["M9", 337.0, 52.0], ["M9", 337.0, 60.0], ["M9", 337.0, 68.0],
  ["M9", 343.0, 52.0], ["M9", 343.0, 60.0], ["M9", 343.0, 68.0], ["M9", 337.0, 132.0], ["M9", 337.0, 140.0], ["M9", 337.0, 148.0],
  ["M9", 343.0, 132.0], ["M9", 343.0, 140.0], ["M9", 343.0, 148.0], ["M9", 373.0, 12.0], ["M9", 373.0, 20.0], ["M9", 373.0, 28.0],
  ["M9", 379.0, 12.0], ["M9", 379.0, 20.0], ["M9", 379.0, 28.0], ["M9", 385.0, 12.0], ["M9", 385.0, 20.0], ["M9", 385.0, 28.0],
  ["M9", 373.0, 92.0], ["M9", 373.0, 100.0], ["M9", 373.0, 108.0], ["M9", 379.0, 92.0], ["M9", 379.0, 100.0], ["M9", 379.0, 108.0],
  ["M9", 385.0, 92.0], ["M9", 385.0, 100.0], ["M9", 385.0, 108.0], ["M9", 373.0, 172.0], ["M9", 373.0, 180.0], ["M9", 373.0, 188.0],
  ["M9", 379.0, 172.0], ["M9", 379.0, 180.0], ["M9", 379.0, 188.0], ["M9", 385.0, 172.0], ["M9", 385.0, 180.0], ["M9", 385.0, 188.0],
  ["M9", 415.0, 52.0], ["M9", 415.0, 60.0], ["M9", 415.0, 68.0], ["M9", 421.0, 52.0], ["M9", 421.0, 60.0], ["M9", 421.0, 68.0],
  ["M9", 427.0, 52.0], ["M9", 427.0, 60.0], ["M9", 427.0, 68.0], ["M9", 415.0, 132.0], ["M9", 415.0, 140.0], ["M9", 415.0, 148.0],
  ["M9", 421.0, 132.0], ["M9", 421.0, 140.0], ["M9", 421.0, 148.0], ["M9", 427.0, 132.0], ["M9", 427.0, 140.0], ["M9", 427.0, 148.0],
  ["M9", 457.0, 12.0], ["M9", 457.0, 20.0], ["M9", 457.0, 28.0], ["M9", 463.0, 12.0], ["M9", 463.0, 20.0], ["M9", 463.0, 28.0],
  ["M9", 457.0, 92.0], ["M9", 457.0, 100.0], ["M9", 457.0, 108.0], ["M9", 463.0, 92.0], ["M9", 463.0, 100.0], ["M9", 463.0, 108.0],
  ["M9", 457.0, 172.0], ["M9", 457.0, 180.0], ["M9", 457.0, 188.0], ["M9", 463.0, 172.0], ["M9", 463.0, 180.0], ["M9", 463.0, 188.0],
  ["M9", 493.0, 52.0], ["M9", 493.0, 60.0], ["M9", 493.0, 68.0], ["M9", 499.0, 52.0], ["M9", 499.0, 60.0], ["M9", 499.0, 68.0],
  ["M9", 505.0, 52.0], ["M9", 505.0, 60.0], ["M9", 505.0, 68.0], ["M9", 493.0, 132.0], ["M9", 493.0, 140.0], ["M9", 493.0, 148.0],
  ["M9", 499.0, 132.0], ["M9", 499.0, 140.0], ["M9", 499.0, 148.0], ["M9", 505.0, 132.0], ["M9", 505.0, 140.0], ["M9", 505.0, 148.0],
  ["M9", 535.0, 12.0], ["M9", 535.0, 20.0], ["M9", 535.0, 28.0], ["M9", 541.0, 12.0], ["M9", 541.0, 20.0], ["M9", 541.0, 28.0],
  ["M9", 547.0, 12.0], ["M9", 547.0, 20.0], ["M9", 547.0, 28.0], ["M9", 535.0, 92.0], ["M9", 535.0, 100.0], ["M9", 535.0, 108.0],
  ["M9", 541.0, 92.0], ["M9", 541.0, 100.0], ["M9", 541.0, 108.0], ["M9", 547.0, 92.0], ["M9", 547.0, 100.0], ["M9", 547.0, 108.0],
  ["M9", 535.0, 172.0], ["M9", 535.0, 180.0], ["M9", 535.0, 188.0], ["M9", 541.0, 172.0], ["M9", 541.0, 180.0], ["M9", 541.0, 188.0],
  ["M9", 547.0, 172.0], ["M9", 547.0, 180.0], ["M9", 547.0, 188.0], ["M9", 577.0, 52.0], ["M9", 577.0, 60.0], ["M9", 577.0, 68.0],
  ["M9", 583.0, 52.0], ["M9", 583.0, 60.0], ["M9", 583.0, 68.0], ["M9", 577.0, 132.0], ["M9", 577.0, 140.0], ["M9", 577.0, 148.0],
  ["M9", 583.0, 132.0], ["M9", 583.0, 140.0], ["M9", 583.0, 148.0], ["M9", 613.0, 12.0], ["M9", 613.0, 20.0], ["M9", 613.0, 28.0],
  ["M9", 619.0, 12.0], ["M9", 619.0, 20.0], ["M9", 619.0, 28.0], ["M9", 625.0, 12.0], ["M9", 625.0, 20.0], ["M9", 625.0, 28.0],
  ["M9", 613.0, 92.0], ["M9", 613.0, 100.0], ["M9", 613.0, 108.0], ["M9", 619.0, 92.0], ["M9", 619.0, 100.0], ["M9", 619.0, 108.0],
  ["M9", 625.0, 92.0], ["M9", 625.0, 100.0], ["M9", 625.0, 108.0], ["M9", 613.0, 172.0], ["M9", 613.0, 180.0], ["M9", 613.0, 188.0],
  ["M9", 619.0, 172.0], ["M9", 619.0, 180.0], ["M9", 619.0, 188.0], ["M9", 625.0, 172.0], ["M9", 625.0, 180.0], ["M9", 625.0, 188.0],
  ["M9", 655.0, 52.0], ["M9", 655.0, 60.0], ["M9", 655.0, 68.0], ["M9", 661.0, 52.0], ["M9", 661.0, 60.0], ["M9", 661.0, 68.0],
  ["M9", 667.0, 52.0], ["M9", 667.0, 60.0], ["M9", 667.0, 68.0], ["M9", 655.0, 132.0], ["M9", 655.0, 140.0], ["M9", 655.0, 148.0],
  ["M9", 661.0, 132.0], ["M9", 661.0, 140.0], ["M9", 661.0, 148.0], ["M9", 667.0, 132.0], ["M9", 667.0, 140.0], ["M9", 667.0, 148.0],
  ["M9", 697.0, 12.0], ["M9", 697.0, 20.0], ["M9", 697.0, 28.0], ["M9", 703.0, 12.0], ["M9", 703.0, 20.0], ["M9", 703.0, 28.0],
  ["M9", 697.0, 92.0], ["M9", 697.0, 100.0], ["M9", 697.0, 108.0], ["M9", 703.0, 92.0], ["M9", 703.0, 100.0], ["M9", 703.0, 108.0],
  ["M9", 697.0, 172.0], ["M9", 697.0, 180.0], ["M9", 697.0, 188.0], ["M9", 703.0, 172.0], ["M9", 703.0, 180.0], ["M9", 703.0, 188.0],
  ["M9", 733.0, 52.0], ["M9", 733.0, 60.0], ["M9", 733.0, 68.0], ["M9", 739.0, 52.0], ["M9", 739.0, 60.0], ["M9", 739.0, 68.0],
  ["M9", 745.0, 52.0], ["M9", 745.0, 60.0], ["M9", 745.0, 68.0], ["M9", 733.0, 132.0], ["M9", 733.0, 140.0], ["M9", 733.0, 148.0],
  ["M9", 739.0, 132.0], ["M9", 739.0, 140.0], ["M9", 739.0, 148.0], ["M9", 745.0, 132.0], ["M9", 745.0, 140.0], ["M9", 745.0, 148.0],
  ["M9", 775.0, 12.0], ["M9", 775.0, 20.0], ["M9", 775.0, 28.0], ["M9", 781.0, 12.0], ["M9", 781.0, 20.0], ["M9", 781.0, 28.0],
  ["M9", 787.0, 12.0], ["M9", 787.0, 20.0], ["M9", 787.0, 28.0], ["M9", 775.0, 92.0], ["M9", 775.0, 100.0], ["M9", 775.0, 108.0],
  ["M9", 781.0, 92.0], ["M9", 781.0, 100.0], ["M9", 781.0, 108.0], ["M9", 787.0, 92.0], ["M9", 787.0, 100.0], ["M9", 787.0, 108.0],
  ["M9", 775.0, 172.0], ["M9", 775.0, 180.0], ["M9", 775.0, 188.0], ["M9", 781.0, 172.0], ["M9", 781.0, 180.0], ["M9", 781.0, 188.0],
  ["M9", 787.0, 172.0], ["M9", 787.0, 180.0], ["M9", 787.0, 188.0], ["M9", 817.0, 52.0], ["M9", 817.0, 60.0], ["M9", 817.0, 68.0],
  ["M9", 823.0, 52.0], ["M9", 823.0, 60.0], ["M9", 823.0, 68.0], ["M9", 817.0, 132.0], ["M9", 817.0, 140.0], ["M9", 817.0, 148.0],
  ["M9", 823.0, 132.0], ["M9", 823.0, 140.0], ["M9", 823.0, 148.0],
]
