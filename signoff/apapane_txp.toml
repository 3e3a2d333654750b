# ==============================================================================
# apapane_txp.toml    Sign-off configuration of the flat block
# ==============================================================================

include = ["signoff/apapane_txp.limits.toml", "signoff/apapane_txp_power.toml"]
design  = "design.json"

# The flat block holds about 260,000 cells after repair, so every tool's
# time-out is stretched.
patience = 4

# A trial build is judged with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships only empty stubs for these two sizes, so the project's own
# behavioural models stand for them.
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Each domain's reset is asserted asynchronously and released through a
# reset_sync. The crossing reset, which clears both halves of each handshake,
# combines rst_core_n and rst_reg_n ahead of its two synchronizers, and the
# clk_core one is also held by the clk_reg one until that releases.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n", "rst_reg_n"]
reason = "outside reset pins, each into reset_sync chains only"

[[crossing]]
scheme = "reset"
from   = ["u_clocks.u_xrst_reg.stage2_q"]
reason = "clk_reg crossing reset, into the clk_core crossing reset_sync only, so that clk_core leaves the crossing reset after clk_reg"

# Each half resets its handshake flops, synchronizers included, from a sync_bit
# copy of its crossing reset, whose assertion is registered. The clk_core
# request passes four stages, two more than that copy, so that a request still
# on its way when the crossing reset falls is dropped.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg.u_file.down_request"]
stages   = 4
gated_by = ["u_reg.u_core.u_sync_xrst.stage2_q"]
reason   = "request toggle of the configuration handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg.u_core.down_ack", "u_reg.u_core.up_request", "u_reg.u_file.up_ack"]
gated_by = ["u_reg.u_core.u_sync_xrst.stage2_q", "u_reg.u_file.u_sync_xrst.stage2_q"]
reason   = "acknowledge toggle of the configuration handshake, request and acknowledge toggles of the status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.u_file.down_cfg", "u_reg.u_file.down_kind", "u_reg.u_file.down_error",
          "u_reg.u_file.down_enable", "u_reg.u_file.down_gap_floor"]
reason = "configuration transfer, held by clk_reg until the acknowledge returns and taken when the request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.u_core.down_result", "u_reg.u_core.up_cfg", "u_reg.u_core.up_gap_floor",
          "u_reg.u_core.up_enable", "u_reg.u_core.up_drained", "u_reg.u_core.up_delete_overflow",
          "u_reg.u_core.up_underrun_seen", "u_reg.u_core.up_delete_count", "u_reg.u_core.up_underrun_count"]
reason = "commit result and status snapshot, held by clk_core until acknowledged and taken when the toggle arrives"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines these bits, so they read as zero (Apapane-TXP Interface Specification, section 8.2)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[11]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has these bits, so writes ignore them (Apapane-TXP Interface Specification, section 8.2)"
