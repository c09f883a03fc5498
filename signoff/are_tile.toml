# ==============================================================================
# are_tile.toml
# Sign-off configuration of the tile top level
# ==============================================================================

include  = "signoff/are_tile.limits.toml"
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

# Bump feed points on the M9 straps. Each rail's bumps form a 6 x 6 array at a
# 37 um pitch, VDD from 15.25 um and VSS from 33.75 um in x and y, so the two
# arrays interleave and the whole pattern is centred on the 234 um die. The
# grid places a VDD M9 strap at every VDD x and a VSS strap at every VSS x.
[power]
sources.VDD = [
  ["M9",  15.25,  15.25], ["M9",  52.25,  15.25], ["M9",  89.25,  15.25], ["M9", 126.25,  15.25], ["M9", 163.25,  15.25], ["M9", 200.25,  15.25],
  ["M9",  15.25,  52.25], ["M9",  52.25,  52.25], ["M9",  89.25,  52.25], ["M9", 126.25,  52.25], ["M9", 163.25,  52.25], ["M9", 200.25,  52.25],
  ["M9",  15.25,  89.25], ["M9",  52.25,  89.25], ["M9",  89.25,  89.25], ["M9", 126.25,  89.25], ["M9", 163.25,  89.25], ["M9", 200.25,  89.25],
  ["M9",  15.25, 126.25], ["M9",  52.25, 126.25], ["M9",  89.25, 126.25], ["M9", 126.25, 126.25], ["M9", 163.25, 126.25], ["M9", 200.25, 126.25],
  ["M9",  15.25, 163.25], ["M9",  52.25, 163.25], ["M9",  89.25, 163.25], ["M9", 126.25, 163.25], ["M9", 163.25, 163.25], ["M9", 200.25, 163.25],
  ["M9",  15.25, 200.25], ["M9",  52.25, 200.25], ["M9",  89.25, 200.25], ["M9", 126.25, 200.25], ["M9", 163.25, 200.25], ["M9", 200.25, 200.25],
]
sources.VSS = [
  ["M9",  33.75,  33.75], ["M9",  70.75,  33.75], ["M9", 107.75,  33.75], ["M9", 144.75,  33.75], ["M9", 181.75,  33.75], ["M9", 218.75,  33.75],
  ["M9",  33.75,  70.75], ["M9",  70.75,  70.75], ["M9", 107.75,  70.75], ["M9", 144.75,  70.75], ["M9", 181.75,  70.75], ["M9", 218.75,  70.75],
  ["M9",  33.75, 107.75], ["M9",  70.75, 107.75], ["M9", 107.75, 107.75], ["M9", 144.75, 107.75], ["M9", 181.75, 107.75], ["M9", 218.75, 107.75],
  ["M9",  33.75, 144.75], ["M9",  70.75, 144.75], ["M9", 107.75, 144.75], ["M9", 144.75, 144.75], ["M9", 181.75, 144.75], ["M9", 218.75, 144.75],
  ["M9",  33.75, 181.75], ["M9",  70.75, 181.75], ["M9", 107.75, 181.75], ["M9", 144.75, 181.75], ["M9", 181.75, 181.75], ["M9", 218.75, 181.75],
  ["M9",  33.75, 218.75], ["M9",  70.75, 218.75], ["M9", 107.75, 218.75], ["M9", 144.75, 218.75], ["M9", 181.75, 218.75], ["M9", 218.75, 218.75],
]
