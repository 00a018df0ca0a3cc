include = "signoff/retime_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/retime_engine.v"
odb = "build/final/retime_engine.odb"
gds = "build/final/retime_engine.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "fast_retry"
sdc = ["constraints/fast_retry.sdc"]

[[mode]]
name = "background_retry"
sdc = ["constraints/background_retry.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
