# Elbeuf-ISPR block
include = "signoff/ispr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ispr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ispr/base/6_final.odb"
gds = "build/flow/results/asap7/ispr/base/6_final.gds"

# The kit's views of the three macros; their simulation models are the project's own,
# because the kit ships none for fakeram7_128x64 and wrong ports for the register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The reset pins reach only the two synchronizers in functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through ispr_reset_sync"

# In test mode the pins drive the resets around the synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan shift holds test_mode high, which bypasses the synchronizers by design"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ispr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ispr_shift.sdc"]
