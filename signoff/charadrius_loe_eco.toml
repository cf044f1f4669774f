include = ["signoff/charadrius_loe.limits.toml", "signoff/power_sources.toml", "$frozen_except"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# The ECO is a script on the base's routed database after its closure ECO and before fill, which the final
# stage places again. Placement freezes every start cell, the macros with them, and M8, M9 and their vias
# hold the power mesh, which no signal uses.
[frozen]
start = "build/flow/eco.odb"
keep = ["clock_tree", "pins", "outline", "ports", "placement"]
layers = ["M8", "V7", "V8", "M9"]
# The exceptions follow the base database, so the ECO stage writes them: the three new flops, and every
# base cell that the script resized on the paths through the masks and the legalizer then moved (its
# report, eco_log_first.rpt, lists every resized cell with its reason and counts them toward the 200).
# The ECO's sign-off run sets frozen_except to that file, build/eco/flow/eco_frozen.toml; the default
# names the flops alone, so that a run without the ECO stage's file fails on any moved base cell.
reason = "the CTRL.LOG_FIRST flop joins a pclk leaf and its two synchronizer stages a clk leaf of the existing tree; the ECO resizes base cells on the paths through its masks (weak buffers of the grants to stronger SL ones, slow gates to their SL twins), and the legalizer moves some of them"

[vars]
frozen_except = "signoff/charadrius_loe_eco.frozen.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.ctrl_log_first", "u_apb_regs.ctrl_flush_delay", "u_apb_regs.snapshot_req", "u_apb_regs.snapshot_ack", "u_txn_table.init_done"]
reason = "CTRL bits into the core, the snapshot request and acknowledge, and the core's initialization flag into the APB domain, each through a two-flop synchronizer; FLUSH_DELAY bits cross separately, and a mixed value for one cycle only moves an eligibility cycle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_status", "u_apb_regs.snapshot_accepted", "u_apb_regs.snapshot_held", "u_apb_regs.snapshot_coalesced", "u_apb_regs.snapshot_media_lines", "u_apb_regs.snapshot_commits", "u_apb_regs.snapshot_overflows"]
to = ["u_apb_regs.apb_prdata"]
reason = "the snapshot is captured in the core before the acknowledge rises and holds until the request falls; the APB side loads the read data only on the synchronized acknowledge"

# the three base vector runs beyond the bench's twelve and the lost-cycle case, on the same ECO bench
[[extra_bench]]
top = "loe_tb"
files = ["sram/fakeram_256x128.sv", "sram/fakeregfile_128x64.sv", "build/eco/source/tb/loe_tb.sv"]
plusargs = ["+test=many_txns", "+test=overflow", "+test=backpressure", "+test=log_first_lost"]
timescale = "1ns/1ps"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CTRL uses write data bits 0, 1 and 13 to 8; the other bits are reserved and the counters are read only"

# The specification budgets the scan ports in shift and the functional ports in func only. Each mode's SDC
# also constrains the other group, so that no endpoint is left untimed, and these entries state those budgets.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "cache_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "media_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
