# Sign-off of the strip's top level, with eight copies of the hardened partition
include = "signoff/dms_top.limits.toml"
design = "designs/dms_top.json"
patience = 2

[files]
synth = "build/dms_top/synth/dms_top.v"
def = "build/dms_top/final/dms_top.def"
gds = "build/dms_top/final/dms_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_top.sdc"]

# Weight banks, with the project's model (a write replaces the word)
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# The partition's SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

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

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in scan mode, so each pin resets its domain directly and is timed to its clock"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level of a core-domain access, held until the acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.payload_write", "u_register_port.payload_index", "u_register_port.payload_data", "u_register_port.staging_word"]
reason = "held from before the request rises until the acknowledge falls; the core copies them only after its synchronized request"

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

# Supply fed at the bump array: a 40 um grid of points on the M9 mesh, the nets in a checkerboard.
# In each 40 um column the VSS strap is centred 18.2 um in and the VDD strap 3.6 um east of it.
[power]
sources.VDD = [
  ["M9", 21.8, 20.0], ["M9", 21.8, 100.0], ["M9", 21.8, 180.0], ["M9", 61.8, 60.0], ["M9", 61.8, 140.0],
  ["M9", 101.8, 20.0], ["M9", 101.8, 100.0], ["M9", 101.8, 180.0], ["M9", 141.8, 60.0], ["M9", 141.8, 140.0],
  ["M9", 181.8, 20.0], ["M9", 181.8, 100.0], ["M9", 181.8, 180.0], ["M9", 221.8, 60.0], ["M9", 221.8, 140.0],
  ["M9", 261.8, 20.0], ["M9", 261.8, 100.0], ["M9", 261.8, 180.0], ["M9", 301.8, 60.0], ["M9", 301.8, 140.0],
  ["M9", 341.8, 20.0], ["M9", 341.8, 100.0], ["M9", 341.8, 180.0], ["M9", 381.8, 60.0], ["M9", 381.8, 140.0],
  ["M9", 421.8, 20.0], ["M9", 421.8, 100.0], ["M9", 421.8, 180.0], ["M9", 461.8, 60.0], ["M9", 461.8, 140.0],
  ["M9", 501.8, 20.0], ["M9", 501.8, 100.0], ["M9", 501.8, 180.0], ["M9", 541.8, 60.0], ["M9", 541.8, 140.0],
  ["M9", 581.8, 20.0], ["M9", 581.8, 100.0], ["M9", 581.8, 180.0], ["M9", 621.8, 60.0], ["M9", 621.8, 140.0],
  ["M9", 661.8, 20.0], ["M9", 661.8, 100.0], ["M9", 661.8, 180.0], ["M9", 701.8, 60.0], ["M9", 701.8, 140.0],
  ["M9", 741.8, 20.0], ["M9", 741.8, 100.0], ["M9", 741.8, 180.0], ["M9", 781.8, 60.0], ["M9", 781.8, 140.0],
]
sources.VSS = [
  ["M9", 18.2, 60.0], ["M9", 18.2, 140.0], ["M9", 58.2, 20.0], ["M9", 58.2, 100.0], ["M9", 58.2, 180.0],
  ["M9", 98.2, 60.0], ["M9", 98.2, 140.0], ["M9", 138.2, 20.0], ["M9", 138.2, 100.0], ["M9", 138.2, 180.0],
  ["M9", 178.2, 60.0], ["M9", 178.2, 140.0], ["M9", 218.2, 20.0], ["M9", 218.2, 100.0], ["M9", 218.2, 180.0],
  ["M9", 258.2, 60.0], ["M9", 258.2, 140.0], ["M9", 298.2, 20.0], ["M9", 298.2, 100.0], ["M9", 298.2, 180.0],
  ["M9", 338.2, 60.0], ["M9", 338.2, 140.0], ["M9", 378.2, 20.0], ["M9", 378.2, 100.0], ["M9", 378.2, 180.0],
  ["M9", 418.2, 60.0], ["M9", 418.2, 140.0], ["M9", 458.2, 20.0], ["M9", 458.2, 100.0], ["M9", 458.2, 180.0],
  ["M9", 498.2, 60.0], ["M9", 498.2, 140.0], ["M9", 538.2, 20.0], ["M9", 538.2, 100.0], ["M9", 538.2, 180.0],
  ["M9", 578.2, 60.0], ["M9", 578.2, 140.0], ["M9", 618.2, 20.0], ["M9", 618.2, 100.0], ["M9", 618.2, 180.0],
  ["M9", 658.2, 60.0], ["M9", 658.2, 140.0], ["M9", 698.2, 20.0], ["M9", 698.2, 100.0], ["M9", 698.2, 180.0],
  ["M9", 738.2, 60.0], ["M9", 738.2, 140.0], ["M9", 778.2, 20.0], ["M9", 778.2, 100.0], ["M9", 778.2, 180.0],
]

# Coverage: constructs that no legal input reaches
[[coverage.exclude]]
module = "dms_core_registers"
text = ["default: begin"]
reason = "the handshake state is set to IDLE by reset and then only moves between its five named codes, so the default item is never taken"

[[coverage.exclude]]
module = "dms_register_port"
text = ["default: begin"]
reason = "the handshake state is set to IDLE by reset and then only moves between its three named codes, so the default item is never taken"

[[coverage.exclude]]
module = "dms_sequencer"
text = ["default: begin"]
reason = "the control state is set to IDLE by reset and then only moves between its eleven named codes, so the default item of the control case is never taken. The bank read decode has the same text, and its empty default, which is taken while idle, is left out with it."

[[coverage.exclude]]
module = "dms_sequencer"
text = ["if (command_grant) begin"]
reason = "the command arbiter grants a batch start in the cycle it is asked for, ahead of tile starts and drains, so command_grant is 1 in every cycle of BATCH_START and the else arm is never taken. The if arm goes with it."
