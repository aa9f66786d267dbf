include = "signoff/brockville_scp.limits.toml"
design = "designs/brockville_scp.json"
patience = 4

[files]
synth = "build/brockville_scp/results/sky130hd/brockville_scp/base/1_2_yosys.v"
odb = "build/brockville_scp/results/sky130hd/brockville_scp/base/6_final.odb"
gds = "build/brockville_scp/results/sky130hd/brockville_scp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brockville_scp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brockville_scp/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
