include = "signoff/bisha_dpd_taps3.limits.toml"
design = "design_taps3.json"

[files]
synth = "build/flow/results/asap7/bisha_dpd/taps3/1_2_yosys.v"
odb = "build/flow/results/asap7/bisha_dpd/taps3/6_final.odb"
gds = "build/flow/results/asap7/bisha_dpd/taps3/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clocks.dpd_sync.stage_first", "clocks.dpd_sync.stage_second", "clocks.obs_sync.stage_first",
      "clocks.obs_sync.stage_second", "clocks.cfg_sync.stage_first", "clocks.cfg_sync.stage_second"]
modes = ["func"]
reason = "rst_n is asynchronous (Bisha-DPD interface, Reset and clock start-up); it clears the two-stage synchronizer of each clock, whose second stage resets its domain's logic through one register of that clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"
