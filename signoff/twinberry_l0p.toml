# Twinberry-L0P sign-off configuration
include = "signoff/twinberry_l0p.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/twinberry_l0p/base/1_2_yosys.v"
odb = "build/flow/results/asap7/twinberry_l0p/base/6_final.odb"
gds = "build/flow/results/asap7/twinberry_l0p/base/6_final.gds"

# Modes, main mode first
[[mode]]
name = "func_g6"
sdc = ["sdc/func_g6.sdc"]

[[mode]]
name = "func_g5"
sdc = ["sdc/func_g5.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "apb_rst_n"]
modes = ["func_g6", "func_g5"]
reason = "asynchronous resets from outside, synchronized in every domain"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave captures each transfer in its setup phase and ends it with apb_pready, so the enable adds nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and memories are word aligned and the byte offset of apb_paddr is ignored"

# Outputs that are constant by design
[[allow]]
what = "constant_output"
names = ["pipe_power_down[0]", "pipe_power_down[2]", "pipe_power_down[4]", "pipe_power_down[6]", "pipe_power_down[8]", "pipe_power_down[10]", "pipe_power_down[12]", "pipe_power_down[14]"]
reason = "lanes use only P0 (2'b00) and P1 (2'b10), so the low bit of each lane's power state is always 0"

[[allow]]
what = "constant_output"
names = ["pipe_power_down[1]"]
reason = "lane 0 carries every width down to x1, is never shed and so stays in P0"
