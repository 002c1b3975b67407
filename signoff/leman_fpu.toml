include = "signoff/leman_fpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1/1_synth.v"
odb = "build/flow/1/6_final.odb"
gds = "build/flow/1/6_final.gds"

# Power and static drop at the corner of the implementation targets
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["constraints/leman_fpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leman_fpu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["disp_op[30]", "disp_op[37]", "disp_op[44]"]
reason = "bit 0 of src_b, src_c and dst, which the specification ignores because FP64 operands are even register pairs"

[[allow]]
what = "unread_input"
names = ["disp_op[59]", "disp_op[60]", "disp_op[61]", "disp_op[62]", "disp_op[63]"]
reason = "reserved bits of the operation word, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB registers take a transfer in its setup phase and raise apb_pready in the access phase, so the enable carries no information for this slave"

# Budgets of the project's own, where the specification gives none.
[[timing.port]]
name = ["disp_*", "cmpl_*", "fill_*", "rdout_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl", "u_apb.core_status", "u_apb.u_handshake.request", "u_apb.u_handshake.acknowledge"]
reason = "CTRL bits written by software, the core's reset and busy levels, and the four-phase request and acknowledge, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_apb_n"]
to = ["u_apb_reset_sync.first_stage"]
reason = "asynchronous APB reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_mask"]
to = ["u_apb.flags"]
reason = "FLAGS clear mask held by the APB side while the request is up, used in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response"]
to = ["u_apb.apb_prdata"]
reason = "counter and flags held by the core side from the request until the acknowledge, read by the APB side only after the synchronized acknowledge"

# HAND-OFF VIEWS
# make views writes these from the final database and make views-update commits them.
[[rebuilt]]
committed = "views/leman_fpu.lef"
built = "build/views/leman_fpu.lef"

[[rebuilt]]
committed = "views/leman_fpu_*.sdc"
built = "build/views/leman_fpu_*.sdc"

[[rebuilt]]
committed = "views/leman_fpu_*.lib"
built = "build/views/leman_fpu_*.lib"
