include = "signoff/viu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/viu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["s0_axis_tdata[42]", "s0_axis_tdata[43]", "s0_axis_tdata[44]", "s0_axis_tdata[45]", "s0_axis_tdata[46]", "s0_axis_tdata[47]", "s1_axis_tdata[42]", "s1_axis_tdata[43]", "s1_axis_tdata[44]", "s1_axis_tdata[45]", "s1_axis_tdata[46]", "s1_axis_tdata[47]"]
reason = "bits 47:42 of each input stream are padding, which the interface specification leaves unread"

[[allow]]
what = "unread_input"
names = ["s1_axis_tuser"]
reason = "the frame start is taken from view 0 alone, and the interface specification leaves tuser on view 1 unread"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_loaded", "u_cdc.config_request", "u_cdc.status_acknowledge", "u_cdc.status_request"]
reason = "the level request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_set"]
to = ["u_cdc.active_depth_tol", "u_cdc.active_factor_start", "u_cdc.active_factor_step"]
reason = "the holding register H stays stable from COMMIT until the acknowledge, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_held"]
to = ["u_cdc.status_early_tuser", "u_cdc.status_frame_count", "u_cdc.status_off_slot", "u_cdc.status_tlast_errors"]
reason = "the status copy stays stable until the acknowledge, and the APB side loads it only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["frame_rstn_in"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn_in"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own synchronizer"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# Port budgets the specification leaves to the block: shift mode and the scan ports
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# Committed hand-off views
[[rebuilt]]
committed = "doc/pins.rst"
built = "build/flow/6_final_pins.rst"
