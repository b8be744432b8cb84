include = ["signoff/lateen_bmp.limits.toml", "signoff/lateen_bmp.sources.toml"]
design = "design.json"
patience = 3

# -D final=FOLDER judges another build of the layout
[vars]
final = "build/final"

[files]
synth = "build/synth/lateen_bmp.v"
def = "$final/lateen_bmp.def"
gds = "$final/lateen_bmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/lateen_bmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lateen_bmp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the placement flow"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.write_gray", "u_rx*.lane_status", "u_rx*.flush_req", "u_rx*.flush_ack"]
reason = "Gray write pointers of the elastic buffers, the lane reset status and the flush handshake, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.slot[*].word"]
to = ["u_rx*.word_data_reg"]
reason = "an elastic buffer entry is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst*_n", "core_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rx_rst*_n"]
reason = "in scan mode the lane reset synchronizers pass their pins through, so the tester drives the lane resets directly; the shift constraints hold core_rst_n at 1"

# hand-off views, committed from the final layout by make views-commit
[[rebuilt]]
committed = "views/lateen_bmp_*.lib"
built = "$final/lateen_bmp_*.lib"

[[rebuilt]]
committed = "views/lateen_bmp.lef"
built = "$final/lateen_bmp.lef"

[[rebuilt]]
committed = "views/lateen_bmp_*.sdc"
built = "$final/lateen_bmp_*.sdc"

# logic power at the workload, the SRAMs' estimate left out: 10% under the 46.0 mW of release 1.1
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 41.4
