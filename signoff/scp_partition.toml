include = "signoff/scp_partition.limits.toml"
design = "designs/scp_partition.json"
patience = 3

[files]
synth = "build/scp_partition/results/sky130hd/scp_partition/base/1_2_yosys.v"
odb = "build/scp_partition/results/sky130hd/scp_partition/base/6_final.odb"
gds = "build/scp_partition/results/sky130hd/scp_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_partition/shift.sdc"]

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
