include = "signoff/sgw_partition.limits.toml"
design = "designs/sgw_partition.json"

[files]
synth = "build/sgw_partition/synth/synth.v"
def = "build/sgw_partition/final/final.def"
gds = "build/sgw_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgw_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgw_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgw_partition_capture.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"
