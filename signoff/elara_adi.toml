# Elara-ADI, flat block on ASAP7 trimmed to M1 to M7
include = "signoff/elara_adi.limits.toml"
design = "design.json"
patience = 4

# A trial layout from another flow folder: -D flow=build/...
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/final/elara_adi.odb"
gds = "$flow/final/elara_adi.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Trimmed extraction rules at every corner
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan ports in the functional mode: the tester uses them only in shift, but
# the chain ends are still timed, at the shift mode's 40% share of the period
# for the core_clk chains and at the APB budget for the apb_clk chain.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["constraints/elara_adi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elara_adi.shift.sdc"]

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and chain stitching are odb stages after global placement"

# APB bits that no register uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "registers are word-aligned and no field sits in these write-data bits"

# Crossings between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_stopped", "u_control.flush_ack", "u_control.snap_ack",
        "u_csr.ctrl_enable", "u_csr.flush_req", "u_csr.snap_req",
        "u_corner_turn.tile_busy", "u_core_reset_sync.reset_out"]
reason = "levels and toggles, each from a flop into an elara_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.snap_batch_count", "u_control.snap_tile_count",
        "u_control.snap_stall_count", "u_control.snap_error"]
reason = "snapshot hold registers, loaded on the APB side only when the synchronized acknowledge has turned, and unchanged until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.setup_line_len", "u_csr.setup_transpose"]
reason = "SETUP is sampled only when the core leaves the halted state on its synchronized ENABLE, and cannot change while ENABLE is 1"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters only two-flop elara_reset_sync instances: rst_n one on core_clk, presetn one on each clock"

[power]
mode = "func"
workload = "test=workload"

# Own checks seen to fail on a planted fault
[[fault]]
patch = "tests/faults/egress_lost_reset.patch"
command = "sh tests/xcheck/run.sh"
says = "XCHECK FAIL"

# Committed hand-off views, equal to the ones built from the final layout
[[rebuilt]]
committed = "views/elara_adi.lef"
built = "build/views/elara_adi.lef"

[[rebuilt]]
committed = "views/elara_adi_*.lib"
built = "build/views/elara_adi_*.lib"

[[rebuilt]]
committed = "views/elara_adi.func.*.sdc"
built = "build/views/elara_adi.func.*.sdc"

[[rebuilt]]
committed = "views/elara_adi.shift.*.sdc"
built = "build/views/elara_adi.shift.*.sdc"
