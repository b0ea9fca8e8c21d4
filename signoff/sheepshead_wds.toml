# ============================================================================
# sheepshead_wds.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/sheepshead_wds.limits.toml"
design  = "design.json"

# The runs share the machine with layout runs, and at the default time-outs
# the partition's shift-mode timing audit was stopped under that load.
patience = 3

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# The final database is the sixth post-route repair's (variant eco6), made
# from the fifth (eco5), the fourth (eco4), the third (eco3), the second
# (eco2), the first (eco) and the routed one (base), which also holds the
# synthesized netlist.
[vars]
flow    = "build/sheepshead_wds/results/asap7/sheepshead_wds"
variant = "eco6"
views   = "build/wds_chan/views"
chan    = "build/wds_chan/results/asap7/wds_chan/base"
stage   = "6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb   = "$flow/$variant/$stage.odb"
gds   = "$flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own model of the SRAM has other ports than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Each Liberty view of the partition is written in a session of its own.
[[macro]]
name = "wds_chan"
lef  = "$views/wds_chan.lef"
gds  = "$chan/6_final.gds"
lib  = { slow = "$views/wds_chan_slow.lib", typical = "$views/wds_chan_typ.lib", fast = "$views/wds_chan_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sheepshead_wds_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sheepshead_wds_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n", "lane_rst_n"]
to     = ["u_chan*.core_rst_n", "u_chan*.ring_rst_n", "u_chan*.lane_rst_n"]
reason = "each partition takes its reset pins into its own wds_reset_sync, whose crossings are judged at the partition's level"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins are asserted asynchronously into each domain's wds_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the reset pins during shift"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en is held low in functional mode, so no register loads SI and scan_in is not read; the SDC therefore leaves its setup untimed"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test mode is set by the tester before any clock runs and held for the whole test"

[[crossing]]
scheme = "static"
from   = ["u_chan*.xbs_beat[158]", "u_chan*.xbs_beat[159]"]
reason = "routing tag bits 15 and 14 of a beat are tied low in the partition"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req"]
reason = "ring request level into the core domain through u_ring_node.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack"]
reason = "core acknowledge level back into the ring domain through u_ring_node.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.hold_stage2"]
reason = "core reset state into the ring domain through u_ring_node.u_core_rst_sync, so that a request during a core reset is answered as in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core_rst_sync.q"]
reason = "the ring domain's copy of the core reset back into the core domain through u_ring_node.u_core_rst_return, so that the core side takes a request only after the ring side has seen the reset and its end"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "frame fields stay still in the ring domain while the request is high, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_rdata", "u_ring_node.core_missing"]
reason = "read data and status stay still in the core domain until the request falls, and the ring takes them only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 24 to 31 are swapped and stitched in the flow, after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each rail is fed at bumps 50 um apart, VSS offset from VDD by 25 um in
# both directions. A bump stands for a 16 um pad, fed at the M9 straps of its
# rail that lie under it.
[power]
sources.VDD = [
  ["M9", 18.54, 25.0], ["M9", 23.54, 25.0], ["M9", 28.54, 25.0],
  ["M9", 18.54, 75.0], ["M9", 23.54, 75.0], ["M9", 28.54, 75.0],
  ["M9", 18.54, 125.0], ["M9", 23.54, 125.0], ["M9", 28.54, 125.0],
  ["M9", 18.54, 175.0], ["M9", 23.54, 175.0], ["M9", 28.54, 175.0],
  ["M9", 18.54, 225.0], ["M9", 23.54, 225.0], ["M9", 28.54, 225.0],
  ["M9", 68.54, 25.0], ["M9", 73.54, 25.0], ["M9", 78.54, 25.0],
  ["M9", 68.54, 75.0], ["M9", 73.54, 75.0], ["M9", 78.54, 75.0],
  ["M9", 68.54, 125.0], ["M9", 73.54, 125.0], ["M9", 78.54, 125.0],
  ["M9", 68.54, 175.0], ["M9", 73.54, 175.0], ["M9", 78.54, 175.0],
  ["M9", 68.54, 225.0], ["M9", 73.54, 225.0], ["M9", 78.54, 225.0],
  ["M9", 118.54, 25.0], ["M9", 123.54, 25.0], ["M9", 128.54, 25.0],
  ["M9", 118.54, 75.0], ["M9", 123.54, 75.0], ["M9", 128.54, 75.0],
  ["M9", 118.54, 125.0], ["M9", 123.54, 125.0], ["M9", 128.54, 125.0],
  ["M9", 118.54, 175.0], ["M9", 123.54, 175.0], ["M9", 128.54, 175.0],
  ["M9", 118.54, 225.0], ["M9", 123.54, 225.0], ["M9", 128.54, 225.0],
  ["M9", 168.54, 25.0], ["M9", 173.54, 25.0], ["M9", 178.54, 25.0],
  ["M9", 168.54, 75.0], ["M9", 173.54, 75.0], ["M9", 178.54, 75.0],
  ["M9", 168.54, 125.0], ["M9", 173.54, 125.0], ["M9", 178.54, 125.0],
  ["M9", 168.54, 175.0], ["M9", 173.54, 175.0], ["M9", 178.54, 175.0],
  ["M9", 168.54, 225.0], ["M9", 173.54, 225.0], ["M9", 178.54, 225.0],
  ["M9", 218.54, 25.0], ["M9", 223.54, 25.0], ["M9", 228.54, 25.0],
  ["M9", 218.54, 75.0], ["M9", 223.54, 75.0], ["M9", 228.54, 75.0],
  ["M9", 218.54, 125.0], ["M9", 223.54, 125.0], ["M9", 228.54, 125.0],
  ["M9", 218.54, 175.0], ["M9", 223.54, 175.0], ["M9", 228.54, 175.0],
  ["M9", 218.54, 225.0], ["M9", 223.54, 225.0], ["M9", 228.54, 225.0],
  ["M9", 268.54, 25.0], ["M9", 273.54, 25.0], ["M9", 278.54, 25.0],
  ["M9", 268.54, 75.0], ["M9", 273.54, 75.0], ["M9", 278.54, 75.0],
  ["M9", 268.54, 125.0], ["M9", 273.54, 125.0], ["M9", 278.54, 125.0],
  ["M9", 268.54, 175.0], ["M9", 273.54, 175.0], ["M9", 278.54, 175.0],
  ["M9", 268.54, 225.0], ["M9", 273.54, 225.0], ["M9", 278.54, 225.0],
  ["M9", 318.54, 25.0], ["M9", 323.54, 25.0], ["M9", 328.54, 25.0],
  ["M9", 318.54, 75.0], ["M9", 323.54, 75.0], ["M9", 328.54, 75.0],
  ["M9", 318.54, 125.0], ["M9", 323.54, 125.0], ["M9", 328.54, 125.0],
  ["M9", 318.54, 175.0], ["M9", 323.54, 175.0], ["M9", 328.54, 175.0],
  ["M9", 318.54, 225.0], ["M9", 323.54, 225.0], ["M9", 328.54, 225.0],
  ["M9", 368.54, 25.0], ["M9", 373.54, 25.0], ["M9", 378.54, 25.0],
  ["M9", 368.54, 75.0], ["M9", 373.54, 75.0], ["M9", 378.54, 75.0],
  ["M9", 368.54, 125.0], ["M9", 373.54, 125.0], ["M9", 378.54, 125.0],
  ["M9", 368.54, 175.0], ["M9", 373.54, 175.0], ["M9", 378.54, 175.0],
  ["M9", 368.54, 225.0], ["M9", 373.54, 225.0], ["M9", 378.54, 225.0]
]
sources.VSS = [
  ["M9", 46.04, 50.0], ["M9", 51.04, 50.0], ["M9", 56.04, 50.0],
  ["M9", 46.04, 100.0], ["M9", 51.04, 100.0], ["M9", 56.04, 100.0],
  ["M9", 46.04, 150.0], ["M9", 51.04, 150.0], ["M9", 56.04, 150.0],
  ["M9", 46.04, 200.0], ["M9", 51.04, 200.0], ["M9", 56.04, 200.0],
  ["M9", 46.04, 250.0], ["M9", 51.04, 250.0], ["M9", 56.04, 250.0],
  ["M9", 96.04, 50.0], ["M9", 101.04, 50.0], ["M9", 106.04, 50.0],
  ["M9", 96.04, 100.0], ["M9", 101.04, 100.0], ["M9", 106.04, 100.0],
  ["M9", 96.04, 150.0], ["M9", 101.04, 150.0], ["M9", 106.04, 150.0],
  ["M9", 96.04, 200.0], ["M9", 101.04, 200.0], ["M9", 106.04, 200.0],
  ["M9", 96.04, 250.0], ["M9", 101.04, 250.0], ["M9", 106.04, 250.0],
  ["M9", 146.04, 50.0], ["M9", 151.04, 50.0], ["M9", 156.04, 50.0],
  ["M9", 146.04, 100.0], ["M9", 151.04, 100.0], ["M9", 156.04, 100.0],
  ["M9", 146.04, 150.0], ["M9", 151.04, 150.0], ["M9", 156.04, 150.0],
  ["M9", 146.04, 200.0], ["M9", 151.04, 200.0], ["M9", 156.04, 200.0],
  ["M9", 146.04, 250.0], ["M9", 151.04, 250.0], ["M9", 156.04, 250.0],
  ["M9", 196.04, 50.0], ["M9", 201.04, 50.0], ["M9", 206.04, 50.0],
  ["M9", 196.04, 100.0], ["M9", 201.04, 100.0], ["M9", 206.04, 100.0],
  ["M9", 196.04, 150.0], ["M9", 201.04, 150.0], ["M9", 206.04, 150.0],
  ["M9", 196.04, 200.0], ["M9", 201.04, 200.0], ["M9", 206.04, 200.0],
  ["M9", 196.04, 250.0], ["M9", 201.04, 250.0], ["M9", 206.04, 250.0],
  ["M9", 246.04, 50.0], ["M9", 251.04, 50.0], ["M9", 256.04, 50.0],
  ["M9", 246.04, 100.0], ["M9", 251.04, 100.0], ["M9", 256.04, 100.0],
  ["M9", 246.04, 150.0], ["M9", 251.04, 150.0], ["M9", 256.04, 150.0],
  ["M9", 246.04, 200.0], ["M9", 251.04, 200.0], ["M9", 256.04, 200.0],
  ["M9", 246.04, 250.0], ["M9", 251.04, 250.0], ["M9", 256.04, 250.0],
  ["M9", 296.04, 50.0], ["M9", 301.04, 50.0], ["M9", 306.04, 50.0],
  ["M9", 296.04, 100.0], ["M9", 301.04, 100.0], ["M9", 306.04, 100.0],
  ["M9", 296.04, 150.0], ["M9", 301.04, 150.0], ["M9", 306.04, 150.0],
  ["M9", 296.04, 200.0], ["M9", 301.04, 200.0], ["M9", 306.04, 200.0],
  ["M9", 296.04, 250.0], ["M9", 301.04, 250.0], ["M9", 306.04, 250.0],
  ["M9", 346.04, 50.0], ["M9", 351.04, 50.0], ["M9", 356.04, 50.0],
  ["M9", 346.04, 100.0], ["M9", 351.04, 100.0], ["M9", 356.04, 100.0],
  ["M9", 346.04, 150.0], ["M9", 351.04, 150.0], ["M9", 356.04, 150.0],
  ["M9", 346.04, 200.0], ["M9", 351.04, 200.0], ["M9", 356.04, 200.0],
  ["M9", 346.04, 250.0], ["M9", 351.04, 250.0], ["M9", 356.04, 250.0],
  ["M9", 396.04, 50.0], ["M9", 401.04, 50.0], ["M9", 406.04, 50.0],
  ["M9", 396.04, 100.0], ["M9", 401.04, 100.0], ["M9", 406.04, 100.0],
  ["M9", 396.04, 150.0], ["M9", 401.04, 150.0], ["M9", 406.04, 150.0],
  ["M9", 396.04, 200.0], ["M9", 401.04, 200.0], ["M9", 406.04, 200.0],
  ["M9", 396.04, 250.0], ["M9", 401.04, 250.0], ["M9", 406.04, 250.0]
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "wds_release_table"
text   = ["end else if (tick[entry]) begin"]
reason = "an entry's clock gate opens only for a report written into the entry or for the tick of a valid entry, the two arms above, so only scan_en, held low in functional mode, clocks the entry with neither"
