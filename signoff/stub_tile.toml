include = "signoff/stub_tile.limits.toml"
design = "designs/stub_tile.json"

[files]
synth = "build/stub_tile/synth.v"
odb = "build/stub_tile/10_final.odb"
gds = "build/stub_tile/stub_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/stub_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stub_tile_shift.sdc"]

# Feed and configuration from the feeder flops north of the tile
[[timing.port]]
name = ["hit_valid", "hit_outer", "hit_last", "hit_column*", "hit_time*", "hit_tot*", "hit_index*", "hit_forward_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Stub stream to the merger, and hit_ready to the feeder
[[timing.port]]
name = ["stub_*", "hit_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Links and readout between neighbouring tiles
[[timing.port]]
name = ["west_*", "east_*", "readout_*"]
modes = ["func"]
input_ns = [-0.65, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["west_*", "east_*", "readout_*"]
modes = ["shift"]
input_ns = [-0.65, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or other test logic of its own, and keeps test_mode for the uniform test interface of its instances"
