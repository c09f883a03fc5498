# ==============================================================================
# are_port.toml
# Sign-off configuration of the port partition
# ==============================================================================

include  = "signoff/are_port.limits.toml"
design   = "designs/are_port.json"
patience = 2

[files]
synth = "build/are_port/1_synth.v"
odb   = "build/are_port/8_final.odb"
gds   = "build/are_port/8_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/are_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_port.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Kit views; the model is read-first and replaces the kit's, which ORs writes
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers and chains are inserted in the flow after synthesis; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_index[1]"]
reason = "the copy's index is strapped in full at the top; bit 0 sets the dimension, and bit 1 (the side within it) is not needed by the partition"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Derived from the top's floorplan in the integration notes (port budgets).
[[timing.port]]
name      = ["rx_*", "tx_*", "up_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.53]

# The forward stream inputs: the window moved toward the top (integration
# notes, section 3.4), in both modes, since the path is the same in shift.
[[timing.port]]
name      = ["fwd_in_*"]
modes     = ["func"]
input_ns  = [0.03, 0.70]

[[timing.port]]
name      = ["fwd_in_*"]
modes     = ["shift"]
input_ns  = [0.03, 4.3]

# The turned sums and the stream credits: the minimum moves 30 ps toward the
# top as the forward stream's did, since the top keeps at least 57.7 ps of
# hold slack on them at FF (integration notes, section 3.4), in both modes.
[[timing.port]]
name      = ["turn_in_*", "turn_credit_in*", "result_credit_in*"]
modes     = ["func"]
input_ns  = [0.03, 0.735]

[[timing.port]]
name      = ["turn_in_*", "turn_credit_in*", "result_credit_in*"]
modes     = ["shift"]
input_ns  = [0.03, 4.3]

[[timing.port]]
name      = ["opd_req_*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["fwd_*", "turn_*", "result_*"]
modes     = ["func"]
input_ns  = [0.0, 0.735]
output_ns = [0.0, 0.67]

[[timing.port]]
name      = ["opd_data*", "pb_*", "trk_*", "cfg_*", "reset", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
