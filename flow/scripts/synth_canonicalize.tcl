# The register arrays are mapped to flip-flops before synth runs its own memory pass. That pass widens an
# array into words of several entries and moves address registers into the read ports, so the flip-flops
# would lose the names and the contents of the registers in the RTL.
memory -nordff -nowiden

# The nets that the functional ECO taps keep their names through synthesis, so that the ECO script can
# find them in the routed database: the window's candidate bits, the control register's select and
# access start, and both synchronized resets.
set eco_nets {loe_window*/w:candidate loe_apb_regs*/w:ctrl_select loe_apb_regs*/w:start charadrius_loe/w:rst_core_n charadrius_loe/w:rst_apb_n}
setattr -set keep 1 {*}$eco_nets
select -assert-min 5 {*}$eco_nets

# Each entry's candidate stays a cell of its own, which is the cut of the functional ECO. Flattened, the
# ready reduction was folded into the age select, with up to five nets an entry to mask.
setattr -mod -set keep_hierarchy 1 loe_candidate*
select -assert-min 1 loe_candidate*
