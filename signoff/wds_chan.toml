# ============================================================================
# wds_chan.toml  Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/wds_chan.limits.toml"
design  = "designs/wds_chan.json"

# The runs share the machine with layout runs, and at the default time-outs
# the shift-mode timing audit was stopped under that load.
patience = 3

# The stage judged as final. Until the partition is routed, -D final=3_place
# runs the logic checks on the placed database.
[vars]
final   = "6_final"
results = "build/wds_chan/results/asap7/wds_chan/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# The partition is tested where it stands, in the top's bench, which holds
# the staging SRAMs.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Activity of u_chan0 in the top's sustained permutation workload, with
# the partition fed over its M6 supply pins as the top's M7 straps feed it.
[power]
mode     = "func"
workload = "+test=workload"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wds_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wds_chan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# The partition's share of each path that crosses its edge. Host lane
# inputs keep the specification's window at the lane clock pin.
[[timing.port]]
name     = "lane_data*"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "lane_header*"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "lane_valid"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"

# 425 ps at the die pin, and 50 ps for the top's port buffer
[[timing.port]]
name      = "lane_credit"
modes     = ["func"]
output_ns = [0.0, 0.475]
load_ff   = 5

# Registers at both ends, 60% of the cycle to the top
[[timing.port]]
name      = "xbs_*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "stg_*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rel_*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name     = "cmd_*"
modes    = ["func"]
input_ns = [0.0, 0.565]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 5

# Chains 0 and 1 keep the budget of the core and lane ports, chain 2 that
# of the ring.
[[timing.port]]
name      = "scan_in[2]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out[2]"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

# ----------------------------------------------------------------------------
# Port budgets, scan shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously into wds_reset_sync of every domain it reaches and released on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray*"]
reason = "Gray write pointer of the elastic buffer, which steps by one code per beat written and is cleared only while the core side is held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.read_gray*"]
reason = "Gray read pointer of the elastic buffer, a register that steps by one code per read and clears only while the lane side is held; the lane side reads it only to hold back a training beat while an earlier one is unread"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.g_entry*"]
reason = "elastic buffer words, read on the core clock only after the synchronized write pointer shows them written, and not rewritten until the read pointer has passed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_credit.side_hold", "u_buffer.held"]
reason = "hold request of the core side and its acknowledge from the lane side once the write pointer is clear, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_ring_node.ack"]
reason = "request and acknowledge of the ring handshake, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.hold_stage2"]
reason = "core reset level, read in the ring domain only to answer a request with the status 'core domain in reset'"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core_rst_sync.q"]
reason = "the ring domain's copy of the core reset back into the core domain through u_ring_node.u_core_rst_return, so that the core side takes a request only after the ring side has seen the reset and its end"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.*"]
reason = "frame fields, write data and read data of the ring handshake, held from before the request or acknowledge changes until the handshake completes"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["xbs_beat[158]", "xbs_beat[159]"]
reason = "bits 15:14 of the routing tag are zero in every beat"

[[allow]]
what   = "unread_input"
names  = ["lane_header[13]", "lane_header[14]", "lane_header[15]", "lane_header[16]", "lane_header[17]",
          "lane_header[18]", "lane_header[19]", "lane_header[20]", "lane_header[21]", "lane_header[22]",
          "lane_header[23]", "lane_header[24]", "lane_header[25]", "lane_header[26]", "lane_header[27]"]
reason = "header bits 27:13 are reserved and ignored"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH and stitched by location after the floorplan, because scan_replace fails on ASAP7"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "wds_release_table"
text   = ["end else if (tick[entry]) begin"]
reason = "an entry's clock gate opens only for a report written into the entry or for the tick of a valid entry, the two arms above, so only scan_en, held low in functional mode, clocks the entry with neither"
