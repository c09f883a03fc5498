# ==============================================================================
# are_tile.toml
# Sign-off configuration of the tile top level
# ==============================================================================

include  = ["signoff/are_tile.limits.toml", "signoff/are_tile.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/are_tile/1_synth.v"
odb   = "build/are_tile/8_final.odb"
gds   = "build/are_tile/8_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/are_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Kit views; the model is read-first and replaces the kit's, which ORs writes
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# Hardened partition, views written one corner a session
[[macro]]
name = "are_port"
lef  = "build/are_port/views/are_port.lef"
gds  = "build/are_port/8_final.gds"
lib  = { slow = "build/are_port/views/are_port_SS.lib", typical = "build/are_port/views/are_port_TT.lib", fast = "build/are_port/views/are_port_FF.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers and chains are inserted in the flow after synthesis; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The scan ports carry no data in func; they take the tile-memory ports' budget
# (integration notes, section 3.5).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "outside pins; each asserts asynchronously at its own are_reset_sync and is released through its two stages"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "the tester holds both resets released through shift; the reset synchronizers have no scan twin and stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["load_request", "load_acknowledge", "ring_reset"]
reason = "four-phase load handshake, each direction through are_sync; the synchronized ring reset enters the core through are_sync to clear the copy at power-on"

[[crossing]]
scheme = "qualified"
from   = ["lane_control", "lane_pass"]
reason = "ring registers 0 to 7 hold still while the load request is up; the copy's clock gate opens only on the synchronized request or the synchronized ring reset"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The power sources are the bump feed points on the M9 straps. They are
# included from signoff/are_tile.power.toml, which `make power-sources` writes
# from the bump array that the power grid is built on.
