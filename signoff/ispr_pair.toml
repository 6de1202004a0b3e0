# Two Elbeuf-ISPR instances abutted
include = "signoff/ispr_pair.limits.toml"
design = "designs/ispr_pair.json"

[files]
synth = "build/pair/ispr_pair_synth.v"
odb = "build/pair/results/asap7/ispr_pair/base/6_final.odb"
gds = "build/pair/results/asap7/ispr_pair/base/6_final.gds"

# the ispr block, hardened on its own; LEF, GDS and Liberty come with its layout
[[macro]]
name = "ispr"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in each block's layout; the RTL ties scan_out low and leaves scan_in unread"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ispr_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ispr_pair_shift.sdc"]
