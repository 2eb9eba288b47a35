include = "signoff/bisha_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bisha_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bisha_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/bisha_dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bisha_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bisha_dpd_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"
