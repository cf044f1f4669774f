# The ECO revision's placement exceptions without the ECO stage's list: its three new flops, which join
# existing clock leaves. The ECO stage writes build/eco/flow/eco_frozen.toml with these and the base cells
# that it moved, and the ECO's sign-off run reads that file instead (make eco-signoff, make release).
[frozen]
except = ["u_apb_regs.ctrl_log_first*", "u_apb_regs.u_log_first_sync.stage1*", "u_apb_regs.u_log_first_sync.q*"]
