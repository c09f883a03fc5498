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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tm_out_data[128]", "tm_out_data[129]", "tm_out_data[130]", "tm_out_data[131]", "tm_out_data[132]", "tm_out_data[133]", "tm_out_data[134]", "tm_out_data[135]", "tm_out_data[136]", "tm_out_data[137]", "tm_out_data[138]", "tm_out_data[139]", "tm_out_data[140]", "tm_out_data[141]", "tm_out_data[142]", "tm_out_data[143]", "tm_out_data[144]", "tm_out_data[145]", "tm_out_data[146]", "tm_out_data[147]", "tm_out_data[148]", "tm_out_data[149]", "tm_out_data[150]", "tm_out_data[151]", "tm_out_data[152]", "tm_out_data[153]", "tm_out_data[154]", "tm_out_data[155]", "tm_out_data[156]", "tm_out_data[157]", "tm_out_data[158]", "tm_out_data[159]", "tm_out_data[160]", "tm_out_data[161]", "tm_out_data[162]", "tm_out_data[163]", "tm_out_data[164]", "tm_out_data[165]", "tm_out_data[166]", "tm_out_data[167]", "tm_out_data[168]", "tm_out_data[169]", "tm_out_data[170]", "tm_out_data[171]", "tm_out_data[172]", "tm_out_data[173]", "tm_out_data[174]", "tm_out_data[175]", "tm_out_data[176]", "tm_out_data[177]", "tm_out_data[178]", "tm_out_data[179]", "tm_out_data[180]", "tm_out_data[181]", "tm_out_data[182]", "tm_out_data[183]", "tm_out_data[184]", "tm_out_data[185]", "tm_out_data[186]", "tm_out_data[187]", "tm_out_data[188]", "tm_out_data[189]", "tm_out_data[190]", "tm_out_data[191]", "tm_out_data[192]", "tm_out_data[193]", "tm_out_data[194]", "tm_out_data[195]", "tm_out_data[196]", "tm_out_data[197]", "tm_out_data[198]", "tm_out_data[199]", "tm_out_data[200]", "tm_out_data[201]", "tm_out_data[202]", "tm_out_data[203]", "tm_out_data[204]", "tm_out_data[205]", "tm_out_data[206]", "tm_out_data[207]", "tm_out_data[208]", "tm_out_data[209]", "tm_out_data[210]", "tm_out_data[211]", "tm_out_data[212]", "tm_out_data[213]", "tm_out_data[214]", "tm_out_data[215]", "tm_out_data[216]", "tm_out_data[217]", "tm_out_data[218]", "tm_out_data[219]", "tm_out_data[220]", "tm_out_data[221]", "tm_out_data[222]", "tm_out_data[223]", "tm_out_data[224]", "tm_out_data[225]", "tm_out_data[226]", "tm_out_data[227]", "tm_out_data[228]", "tm_out_data[229]", "tm_out_data[230]", "tm_out_data[231]", "tm_out_data[232]", "tm_out_data[233]", "tm_out_data[234]", "tm_out_data[235]", "tm_out_data[236]", "tm_out_data[237]", "tm_out_data[238]", "tm_out_data[239]", "tm_out_data[240]", "tm_out_data[241]", "tm_out_data[242]"]
reason = "bits 242 to 128 of a tile-memory response are not listed in the response format and read as zero (ARE Tile Interface, section 6.2)"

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
from   = ["load_request_reg", "load_acknowledge_reg", "ring_reset_n_reg"]
reason = "four-phase load handshake, each direction through are_sync; the synchronized ring reset enters the core through are_sync to clear the copy at power-on"

[[crossing]]
scheme = "qualified"
from   = ["lane_control[*]_reg", "lane_pass[*]_reg"]
reason = "ring registers 0 to 7 are written only while no load is pending, and a ring reset clears them one clk_ring cycle after it drops the load request, later than the three clk_core cycles in which the synchronized request can still load the copy; the copy's clock gate opens only on the synchronized request or the synchronized ring reset"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The power sources are the bump feed points on the M9 straps. They are
# included from signoff/are_tile.power.toml, which `make power-sources` writes
# from the bump array that the power grid is built on.
