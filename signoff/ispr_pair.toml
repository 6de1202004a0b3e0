# Two Elbeuf-ISPR instances abutted
include = "signoff/ispr_pair.limits.toml"
design = "designs/ispr_pair.json"

# The pair's copies of the block's hand-off views, which the pair's flow
# writes. A run on development views of an earlier block database sets views
# on the command line (-D views=build/pair/dev_views).
[vars]
views = "build/pair/views"
block_gds = "build/flow/results/asap7/ispr/base/6_final.gds"

[files]
synth = "build/pair/ispr_pair_synth.v"
odb = "build/pair/results/asap7/ispr_pair/base/6_final.odb"
gds = "build/pair/results/asap7/ispr_pair/base/6_final.gds"

# the ispr block, hardened on its own
[[macro]]
name = "ispr"
lef = "$views/ispr.lef"
gds = "$block_gds"
lib = { slow = "$views/ispr_ss.lib", typical = "$views/ispr_tt.lib", fast = "$views/ispr_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Both resets reach the reset pins of both blocks, each of which releases
# them through its own ispr_reset_sync; the block's own run checks that.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins of both blocks, released inside each block by ispr_reset_sync and checked at the block level"

# The low bit of each AXI response is tied low inside the block.
[[crossing]]
scheme = "static"
from = ["u_ispr0.s_axi_bresp[0]", "u_ispr0.s_axi_rresp[0]", "u_ispr1.s_axi_bresp[0]", "u_ispr1.s_axi_rresp[0]"]
reason = "a tie cell inside each block drives the low bit of both AXI responses, which never changes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in each block's layout; the RTL ties scan_out low and leaves scan_in unread"

# Bump feed points, three on the M9 strap under each bump; the pair's power
# grid stage checks them against its own bump sites
[power]
sources.VDD = [
  ["M9", 26.380, 27.270], ["M9", 31.780, 27.270], ["M9", 37.180, 27.270], ["M9", 58.780, 27.270],
  ["M9", 64.180, 27.270], ["M9", 69.580, 27.270], ["M9", 91.180, 27.270], ["M9", 96.580, 27.270],
  ["M9", 101.980, 27.270], ["M9", 123.580, 27.270], ["M9", 128.980, 27.270], ["M9", 134.380, 27.270],
  ["M9", 155.980, 27.270], ["M9", 161.380, 27.270], ["M9", 166.780, 27.270], ["M9", 188.380, 27.270],
  ["M9", 193.780, 27.270], ["M9", 199.180, 27.270], ["M9", 220.780, 27.270], ["M9", 226.180, 27.270],
  ["M9", 231.580, 27.270], ["M9", 253.180, 27.270], ["M9", 258.580, 27.270], ["M9", 263.980, 27.270],
  ["M9", 285.580, 27.270], ["M9", 290.980, 27.270], ["M9", 296.380, 27.270], ["M9", 26.380, 59.670],
  ["M9", 31.780, 59.670], ["M9", 37.180, 59.670], ["M9", 58.780, 59.670], ["M9", 64.180, 59.670],
  ["M9", 69.580, 59.670], ["M9", 91.180, 59.670], ["M9", 96.580, 59.670], ["M9", 101.980, 59.670],
  ["M9", 123.580, 59.670], ["M9", 128.980, 59.670], ["M9", 134.380, 59.670], ["M9", 155.980, 59.670],
  ["M9", 161.380, 59.670], ["M9", 166.780, 59.670], ["M9", 188.380, 59.670], ["M9", 193.780, 59.670],
  ["M9", 199.180, 59.670], ["M9", 220.780, 59.670], ["M9", 226.180, 59.670], ["M9", 231.580, 59.670],
  ["M9", 253.180, 59.670], ["M9", 258.580, 59.670], ["M9", 263.980, 59.670], ["M9", 285.580, 59.670],
  ["M9", 290.980, 59.670], ["M9", 296.380, 59.670], ["M9", 26.380, 92.070], ["M9", 31.780, 92.070],
  ["M9", 37.180, 92.070], ["M9", 58.780, 92.070], ["M9", 64.180, 92.070], ["M9", 69.580, 92.070],
  ["M9", 91.180, 92.070], ["M9", 96.580, 92.070], ["M9", 101.980, 92.070], ["M9", 123.580, 92.070],
  ["M9", 128.980, 92.070], ["M9", 134.380, 92.070], ["M9", 155.980, 92.070], ["M9", 161.380, 92.070],
  ["M9", 166.780, 92.070], ["M9", 188.380, 92.070], ["M9", 193.780, 92.070], ["M9", 199.180, 92.070],
  ["M9", 220.780, 92.070], ["M9", 226.180, 92.070], ["M9", 231.580, 92.070], ["M9", 253.180, 92.070],
  ["M9", 258.580, 92.070], ["M9", 263.980, 92.070], ["M9", 285.580, 92.070], ["M9", 290.980, 92.070],
  ["M9", 296.380, 92.070], ["M9", 26.380, 124.470], ["M9", 31.780, 124.470], ["M9", 37.180, 124.470],
  ["M9", 58.780, 124.470], ["M9", 64.180, 124.470], ["M9", 69.580, 124.470], ["M9", 91.180, 124.470],
  ["M9", 96.580, 124.470], ["M9", 101.980, 124.470], ["M9", 123.580, 124.470], ["M9", 128.980, 124.470],
  ["M9", 134.380, 124.470], ["M9", 155.980, 124.470], ["M9", 161.380, 124.470], ["M9", 166.780, 124.470],
  ["M9", 188.380, 124.470], ["M9", 193.780, 124.470], ["M9", 199.180, 124.470], ["M9", 220.780, 124.470],
  ["M9", 226.180, 124.470], ["M9", 231.580, 124.470], ["M9", 253.180, 124.470], ["M9", 258.580, 124.470],
  ["M9", 263.980, 124.470], ["M9", 285.580, 124.470], ["M9", 290.980, 124.470], ["M9", 296.380, 124.470],
  ["M9", 26.380, 156.870], ["M9", 31.780, 156.870], ["M9", 37.180, 156.870], ["M9", 58.780, 156.870],
  ["M9", 64.180, 156.870], ["M9", 69.580, 156.870], ["M9", 91.180, 156.870], ["M9", 96.580, 156.870],
  ["M9", 101.980, 156.870], ["M9", 123.580, 156.870], ["M9", 128.980, 156.870], ["M9", 134.380, 156.870],
  ["M9", 155.980, 156.870], ["M9", 161.380, 156.870], ["M9", 166.780, 156.870], ["M9", 188.380, 156.870],
  ["M9", 193.780, 156.870], ["M9", 199.180, 156.870], ["M9", 220.780, 156.870], ["M9", 226.180, 156.870],
  ["M9", 231.580, 156.870], ["M9", 253.180, 156.870], ["M9", 258.580, 156.870], ["M9", 263.980, 156.870],
  ["M9", 285.580, 156.870], ["M9", 290.980, 156.870], ["M9", 296.380, 156.870], ["M9", 26.380, 189.270],
  ["M9", 31.780, 189.270], ["M9", 37.180, 189.270], ["M9", 58.780, 189.270], ["M9", 64.180, 189.270],
  ["M9", 69.580, 189.270], ["M9", 91.180, 189.270], ["M9", 96.580, 189.270], ["M9", 101.980, 189.270],
  ["M9", 123.580, 189.270], ["M9", 128.980, 189.270], ["M9", 134.380, 189.270], ["M9", 155.980, 189.270],
  ["M9", 161.380, 189.270], ["M9", 166.780, 189.270], ["M9", 188.380, 189.270], ["M9", 193.780, 189.270],
  ["M9", 199.180, 189.270], ["M9", 220.780, 189.270], ["M9", 226.180, 189.270], ["M9", 231.580, 189.270],
  ["M9", 253.180, 189.270], ["M9", 258.580, 189.270], ["M9", 263.980, 189.270], ["M9", 285.580, 189.270],
  ["M9", 290.980, 189.270], ["M9", 296.380, 189.270], ["M9", 26.380, 221.670], ["M9", 31.780, 221.670],
  ["M9", 37.180, 221.670], ["M9", 58.780, 221.670], ["M9", 64.180, 221.670], ["M9", 69.580, 221.670],
  ["M9", 91.180, 221.670], ["M9", 96.580, 221.670], ["M9", 101.980, 221.670], ["M9", 123.580, 221.670],
  ["M9", 128.980, 221.670], ["M9", 134.380, 221.670], ["M9", 155.980, 221.670], ["M9", 161.380, 221.670],
  ["M9", 166.780, 221.670], ["M9", 188.380, 221.670], ["M9", 193.780, 221.670], ["M9", 199.180, 221.670],
  ["M9", 220.780, 221.670], ["M9", 226.180, 221.670], ["M9", 231.580, 221.670], ["M9", 253.180, 221.670],
  ["M9", 258.580, 221.670], ["M9", 263.980, 221.670], ["M9", 285.580, 221.670], ["M9", 290.980, 221.670],
  ["M9", 296.380, 221.670],
]
sources.VSS = [
  ["M9", 7.480, 11.070], ["M9", 12.880, 11.070], ["M9", 18.280, 11.070], ["M9", 39.880, 11.070],
  ["M9", 45.280, 11.070], ["M9", 50.680, 11.070], ["M9", 72.280, 11.070], ["M9", 77.680, 11.070],
  ["M9", 83.080, 11.070], ["M9", 104.680, 11.070], ["M9", 110.080, 11.070], ["M9", 115.480, 11.070],
  ["M9", 137.080, 11.070], ["M9", 142.480, 11.070], ["M9", 147.880, 11.070], ["M9", 169.480, 11.070],
  ["M9", 174.880, 11.070], ["M9", 180.280, 11.070], ["M9", 201.880, 11.070], ["M9", 207.280, 11.070],
  ["M9", 212.680, 11.070], ["M9", 234.280, 11.070], ["M9", 239.680, 11.070], ["M9", 245.080, 11.070],
  ["M9", 266.680, 11.070], ["M9", 272.080, 11.070], ["M9", 277.480, 11.070], ["M9", 7.480, 43.470],
  ["M9", 12.880, 43.470], ["M9", 18.280, 43.470], ["M9", 39.880, 43.470], ["M9", 45.280, 43.470],
  ["M9", 50.680, 43.470], ["M9", 72.280, 43.470], ["M9", 77.680, 43.470], ["M9", 83.080, 43.470],
  ["M9", 104.680, 43.470], ["M9", 110.080, 43.470], ["M9", 115.480, 43.470], ["M9", 137.080, 43.470],
  ["M9", 142.480, 43.470], ["M9", 147.880, 43.470], ["M9", 169.480, 43.470], ["M9", 174.880, 43.470],
  ["M9", 180.280, 43.470], ["M9", 201.880, 43.470], ["M9", 207.280, 43.470], ["M9", 212.680, 43.470],
  ["M9", 234.280, 43.470], ["M9", 239.680, 43.470], ["M9", 245.080, 43.470], ["M9", 266.680, 43.470],
  ["M9", 272.080, 43.470], ["M9", 277.480, 43.470], ["M9", 7.480, 75.870], ["M9", 12.880, 75.870],
  ["M9", 18.280, 75.870], ["M9", 39.880, 75.870], ["M9", 45.280, 75.870], ["M9", 50.680, 75.870],
  ["M9", 72.280, 75.870], ["M9", 77.680, 75.870], ["M9", 83.080, 75.870], ["M9", 104.680, 75.870],
  ["M9", 110.080, 75.870], ["M9", 115.480, 75.870], ["M9", 137.080, 75.870], ["M9", 142.480, 75.870],
  ["M9", 147.880, 75.870], ["M9", 169.480, 75.870], ["M9", 174.880, 75.870], ["M9", 180.280, 75.870],
  ["M9", 201.880, 75.870], ["M9", 207.280, 75.870], ["M9", 212.680, 75.870], ["M9", 234.280, 75.870],
  ["M9", 239.680, 75.870], ["M9", 245.080, 75.870], ["M9", 266.680, 75.870], ["M9", 272.080, 75.870],
  ["M9", 277.480, 75.870], ["M9", 7.480, 108.270], ["M9", 12.880, 108.270], ["M9", 18.280, 108.270],
  ["M9", 39.880, 108.270], ["M9", 45.280, 108.270], ["M9", 50.680, 108.270], ["M9", 72.280, 108.270],
  ["M9", 77.680, 108.270], ["M9", 83.080, 108.270], ["M9", 104.680, 108.270], ["M9", 110.080, 108.270],
  ["M9", 115.480, 108.270], ["M9", 137.080, 108.270], ["M9", 142.480, 108.270], ["M9", 147.880, 108.270],
  ["M9", 169.480, 108.270], ["M9", 174.880, 108.270], ["M9", 180.280, 108.270], ["M9", 201.880, 108.270],
  ["M9", 207.280, 108.270], ["M9", 212.680, 108.270], ["M9", 234.280, 108.270], ["M9", 239.680, 108.270],
  ["M9", 245.080, 108.270], ["M9", 266.680, 108.270], ["M9", 272.080, 108.270], ["M9", 277.480, 108.270],
  ["M9", 7.480, 140.670], ["M9", 12.880, 140.670], ["M9", 18.280, 140.670], ["M9", 39.880, 140.670],
  ["M9", 45.280, 140.670], ["M9", 50.680, 140.670], ["M9", 72.280, 140.670], ["M9", 77.680, 140.670],
  ["M9", 83.080, 140.670], ["M9", 104.680, 140.670], ["M9", 110.080, 140.670], ["M9", 115.480, 140.670],
  ["M9", 137.080, 140.670], ["M9", 142.480, 140.670], ["M9", 147.880, 140.670], ["M9", 169.480, 140.670],
  ["M9", 174.880, 140.670], ["M9", 180.280, 140.670], ["M9", 201.880, 140.670], ["M9", 207.280, 140.670],
  ["M9", 212.680, 140.670], ["M9", 234.280, 140.670], ["M9", 239.680, 140.670], ["M9", 245.080, 140.670],
  ["M9", 266.680, 140.670], ["M9", 272.080, 140.670], ["M9", 277.480, 140.670], ["M9", 7.480, 173.070],
  ["M9", 12.880, 173.070], ["M9", 18.280, 173.070], ["M9", 39.880, 173.070], ["M9", 45.280, 173.070],
  ["M9", 50.680, 173.070], ["M9", 72.280, 173.070], ["M9", 77.680, 173.070], ["M9", 83.080, 173.070],
  ["M9", 104.680, 173.070], ["M9", 110.080, 173.070], ["M9", 115.480, 173.070], ["M9", 137.080, 173.070],
  ["M9", 142.480, 173.070], ["M9", 147.880, 173.070], ["M9", 169.480, 173.070], ["M9", 174.880, 173.070],
  ["M9", 180.280, 173.070], ["M9", 201.880, 173.070], ["M9", 207.280, 173.070], ["M9", 212.680, 173.070],
  ["M9", 234.280, 173.070], ["M9", 239.680, 173.070], ["M9", 245.080, 173.070], ["M9", 266.680, 173.070],
  ["M9", 272.080, 173.070], ["M9", 277.480, 173.070], ["M9", 7.480, 205.470], ["M9", 12.880, 205.470],
  ["M9", 18.280, 205.470], ["M9", 39.880, 205.470], ["M9", 45.280, 205.470], ["M9", 50.680, 205.470],
  ["M9", 72.280, 205.470], ["M9", 77.680, 205.470], ["M9", 83.080, 205.470], ["M9", 104.680, 205.470],
  ["M9", 110.080, 205.470], ["M9", 115.480, 205.470], ["M9", 137.080, 205.470], ["M9", 142.480, 205.470],
  ["M9", 147.880, 205.470], ["M9", 169.480, 205.470], ["M9", 174.880, 205.470], ["M9", 180.280, 205.470],
  ["M9", 201.880, 205.470], ["M9", 207.280, 205.470], ["M9", 212.680, 205.470], ["M9", 234.280, 205.470],
  ["M9", 239.680, 205.470], ["M9", 245.080, 205.470], ["M9", 266.680, 205.470], ["M9", 272.080, 205.470],
  ["M9", 277.480, 205.470],
]

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ispr_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ispr_pair_shift.sdc"]
