include = "signoff/scp_partition.limits.toml"
design = "designs/scp_partition.json"
patience = 3

# The routed partition after its ECO round (make eco-partition). The round
# reads the parasitics that sign-off extracts from the flow's own routed
# database, which make takes with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/scp_partition/results/sky130hd/scp_partition/base/1_2_yosys.v"
odb = "build/scp_partition/results/sky130hd/scp_partition/$variant/6_final.odb"
gds = "build/scp_partition/results/sky130hd/scp_partition/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_partition/shift.sdc"]

# Port budgets, derived in the specification from the floorplan: every port
# is registered at the pin, and clocked inputs carry -0.33 ns for hold between
# taps under OCV
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hit_*"
input_ns = [-0.33, 7.1]

[[timing.port]]
name = "lnk_*"
input_ns = [-0.33, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sp_*"
input_ns = [-0.33, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.33, 4.0]

[[timing.port]]
name = "module_id*"
input_ns = [-0.33, 4.0]

[[timing.port]]
name = "rst_n"
input_ns = [-0.33, 4.0]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [-0.33, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "test_mode"
input_ns = [-0.33, 7.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# The bench runs the partition inside the top, whose SRAMs need their models
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The partition has no reset synchronizer of its own: rst_n comes from the
# top's synchronizer, which test_mode bypasses there. The port stays so that
# the partition's test interface is the same in all four placements and
# matches the top's wiring.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "rst_n is synchronized and bypassed in test mode at the top, so test_mode has no load inside the partition"
