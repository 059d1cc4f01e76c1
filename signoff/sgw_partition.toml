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

[[timing.port]]
name = ["eu_*"]
input_ns = [-0.04, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_n", "out_*", "in_*", "busy", "rsp_drop", "mbist_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "static"
from = ["partition_id"]
reason = "tied to the partition's number at the top and never changes"

[[allow]]
what = "unread_input"
names = ["eu_desc[39]", "eu_desc[56]", "eu_desc[57]", "eu_desc[58]", "eu_desc[59]", "eu_desc[60]", "eu_desc[61]", "eu_desc[62]", "eu_desc[63]"]
reason = "reserved descriptor bits, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["in_tag[6]", "in_tag[7]", "in_tag[8]", "in_tag[9]", "in_tag[10]", "in_tag[11]", "in_tag[12]", "in_tag[13]", "in_tag[14]", "in_tag[15]"]
reason = "the top routes responses by the partition number, and the partition looks up the entry by bits 5 to 0 alone"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"

# a faulty SRAM during MBIST, each of partition 0's eight in turn and one elsewhere: the bench binds a stuck read
# data bit to one SRAM model, so it runs apart from the design's bench, which holds no hierarchical reference
[[extra_bench]]
top = "sgw_tb"
files = ["rtl/sgw_clock_mux.sv", "rtl/sgw_sync.sv", "rtl/sgw_sync_set.sv", "rtl/sgw_reset_sync.sv", "rtl/sgw_lockup_latch.sv", "rtl/sgw_lockup_latch_high.sv", "rtl/sgw_round_robin.sv", "rtl/sgw_request_queue.sv", "rtl/sgw_credit_counter.sv", "rtl/sgw_send_arbiter.sv", "rtl/sgw_spine_mux.sv", "rtl/sgw_response_port.sv", "rtl/sgw_response_router.sv", "rtl/sgw_reg_port.sv", "rtl/sgw_reg_file.sv", "rtl/sgw_drop_counter.sv", "rtl/sgw_mbist_control.sv", "rtl/sgw_reset_fanout.sv", "rtl/sgw_scan_column.sv", "rtl/sgw.sv", "tb/sgw_tb_pkg.sv", "tb/sgw_ref_pkg.sv", "tb/sgw_tb_eu_pkg.sv", "tb/sgw_tb_receiver_pkg.sv", "tb/sgw_tb.sv"]
defines = ["SGW_TB_SRAM_FAULT"]
plusargs = ["+test=mbist_fault +fault_partition=0 +fault_sram=0", "+test=mbist_fault +fault_partition=0 +fault_sram=1", "+test=mbist_fault +fault_partition=0 +fault_sram=2", "+test=mbist_fault +fault_partition=0 +fault_sram=3", "+test=mbist_fault +fault_partition=0 +fault_sram=4", "+test=mbist_fault +fault_partition=0 +fault_sram=5", "+test=mbist_fault +fault_partition=0 +fault_sram=6", "+test=mbist_fault +fault_partition=0 +fault_sram=7", "+test=mbist_fault +fault_partition=6 +fault_sram=5"]
