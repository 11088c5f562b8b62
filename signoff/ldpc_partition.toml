include = "signoff/ldpc_partition.limits.toml"
design = "designs/ldpc_partition.json"

[files]
synth = "build/ldpc_partition/1_synth.v"
odb = "build/ldpc_partition/6_final.odb"
gds = "build/ldpc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ldpc_partition.sdc"]

# Port budgets against spine registers at most 250 um away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# The partition's own bench, at its pins: reset windows, hz_busy and merged beats of any value
[[extra_bench]]
top = "ldpc_partition_tb"
files = ["tests/partition/ldpc_partition_tb.sv"]
plusargs = ["+test=decode", "+test=any_merge", "+test=reset"]
timescale = "1ns/1ps"
