include = "signoff/sgw.limits.toml"
design = "design.json"
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/sgw/synth/synth.v"
def = "build/sgw/final/final.def"
gds = "build/sgw/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgw_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgw_capture.sdc"]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through the two-flop reset synchronizer of each domain"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sgw_partition"
lef = "build/sgw_partition/views/sgw_partition.lef"
gds = "build/sgw_partition/final/final.gds"
lib = { slow = "build/sgw_partition/views/sgw_partition_slow.lib", typical = "build/sgw_partition/views/sgw_partition_typical.lib", fast = "build/sgw_partition/views/sgw_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped and stitched after global placement"
