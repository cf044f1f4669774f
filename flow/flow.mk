PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_HOME)/build/flow
ECO_BUILD = $(PROJECT_HOME)/build/eco/flow
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/charadrius_loe/base
export FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD
export NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
export FUNC_SDC = $(PROJECT_HOME)/constraints/func.sdc
export FLOW_SDC = $(PROJECT_HOME)/constraints/flow.sdc
export LOOP_SDC = $(PROJECT_HOME)/constraints/loop_reserve.sdc
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(MACRO_LIBS)
export FAST_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*)) $(MACRO_LIBS)
# the typical corner, at which sign-off judges clock slew; read only by the own clock-tree check
export TYP_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)) $(MACRO_LIBS)
export FLOW_HOME
export PYTHON_EXE ?= python3
export KLAYOUT_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# the platform overwrites DONT_USE_CELLS, so the flop without a scan twin is added here
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD = openroad -no_init -no_splash -threads 8 -exit

# a stage runs again only when the hash of its inputs differs from the one in its stamp
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$({ cat $(2); echo "$(3)"; } | sha256sum | cut -c1-64); \
	if [ -f $(or $(5),$(FLOW_BUILD)/$(1).odb) ] && [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $@ && $(4) && echo $$hash > $@; \
	fi
endef

stage_command = cd $(FLOW_BUILD) && $(OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }

RTL_FILES = $(or $(VERILOG_FILES),$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))

.PHONY: synth floorplan macros pins pdn scan_swap place cts groute droute eco route final eco_final stage_force
stage_force:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.stamp
macros: $(FLOW_BUILD)/macros.stamp
pins: $(FLOW_BUILD)/pins.stamp
pdn: $(FLOW_BUILD)/pdn.stamp
scan_swap: $(FLOW_BUILD)/scan_swap.stamp
place: $(FLOW_BUILD)/place.stamp
cts: $(FLOW_BUILD)/cts.stamp
groute: $(FLOW_BUILD)/groute.stamp
droute: $(FLOW_BUILD)/droute.stamp
eco: $(FLOW_BUILD)/eco.stamp
route: droute
final: $(FLOW_BUILD)/final.stamp

$(FLOW_BUILD)/synth.stamp: stage_force
	$(call run_stage,synth,$(RTL_FILES) $(PROJECT_HOME)/flow/config.mk $(FLOW_SCRIPTS)/synth_canonicalize.tcl,$(SYNTH_DONT_USE),\
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; },$(NETLIST))

# the synthesized netlist as sign-off reads it
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	cp $(NETLIST) $@

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp stage_force
	$(call run_stage,floorplan,$< $(FLOW_SCRIPTS)/floorplan.tcl,,$(call stage_command,floorplan))

$(FLOW_BUILD)/macros.stamp: $(FLOW_BUILD)/floorplan.stamp stage_force
	$(call run_stage,macros,$< $(FLOW_SCRIPTS)/macros.tcl,,$(call stage_command,macros))

$(FLOW_BUILD)/pins.stamp: $(FLOW_BUILD)/macros.stamp stage_force
	$(call run_stage,pins,$< $(FLOW_SCRIPTS)/pins.tcl,,$(call stage_command,pins))

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/pins.stamp stage_force
	$(call run_stage,pdn,$< $(FLOW_SCRIPTS)/pdn.tcl,,$(call stage_command,pdn))

$(FLOW_BUILD)/scan_swap.stamp: $(FLOW_BUILD)/pdn.stamp stage_force
	$(call run_stage,scan_swap,$< $(FLOW_SCRIPTS)/scan_swap.tcl,,$(call stage_command,scan_swap))

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/scan_swap.stamp stage_force
	$(call run_stage,place,$< $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SDC) $(LOOP_SDC) $(FUNC_SDC),,$(call stage_command,place))

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp stage_force
	$(call run_stage,cts,$< $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_leaf_bound.tcl $(FLOW_SCRIPTS)/clock_gate_tree.tcl $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SDC) $(LOOP_SDC) $(FUNC_SDC),,$(call stage_command,cts))

$(FLOW_BUILD)/groute.stamp: $(FLOW_BUILD)/cts.stamp stage_force
	$(call run_stage,groute,$< $(FLOW_SCRIPTS)/groute.tcl $(FLOW_SDC) $(LOOP_SDC) $(FUNC_SDC),,$(call stage_command,groute))

$(FLOW_BUILD)/droute.stamp: $(FLOW_BUILD)/groute.stamp stage_force
	$(call run_stage,droute,$< $(FLOW_SCRIPTS)/droute.tcl $(FLOW_SDC) $(FUNC_SDC),,$(call stage_command,droute))

# the ECO stage repairs on the parasitics of the last sign-off run of the final database
ECO_SPEF_DIR ?= $(PROJECT_HOME)/build/signoff/charadrius_loe/parasitics
export ECO_SPEF_SLOW = $(ECO_SPEF_DIR)/SS.spef
export ECO_SPEF_FAST = $(ECO_SPEF_DIR)/FF.spef
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/droute.stamp $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) stage_force
	$(call run_stage,eco,$< $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/vt_swap.tcl $(FLOW_SCRIPTS)/hold_check.tcl $(FUNC_SDC) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),,$(call stage_command,eco))

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/droute.stamp $(FLOW_BUILD)/synth.v stage_force
	$(call run_stage,final,$< $(FLOW_SCRIPTS)/final.tcl $(FLOW_SDC) $(FUNC_SDC),,export FINAL_INPUT=droute.odb && $(call stage_command,final))

# the final stage again, from the ECO's database; its files replace those of the first final stage
eco_final: $(FLOW_BUILD)/eco_final.stamp
$(FLOW_BUILD)/eco_final.stamp: $(FLOW_BUILD)/eco.stamp stage_force
	$(call run_stage,eco_final,$< $(FLOW_SCRIPTS)/final.tcl $(FLOW_SDC) $(FUNC_SDC),,export FINAL_INPUT=eco.odb && $(call stage_command,final),$(FLOW_BUILD)/final.odb)

# one stage alone from the database that the stage before it saved, without checking the stages upstream
# (a restart; the stamp is left as it was)
stage-only-%:
	$(call stage_command,$*)


# hand-off views, a corner a session, since a session with both corners loaded gives the fast model the slow
# clock-to-output
export SHIFT_SDC = $(PROJECT_HOME)/constraints/shift.sdc
# The views read the parasitics that the revision's sign-off run extracted (its folder is the second argument).
view_commands = mkdir -p $(1)/views && sed '/set_driving_cell/d' $(FUNC_SDC) > $(1)/views/timing_model.sdc && \
	cd $(1) && VIEW_SDC=$(1)/views/timing_model.sdc VIEW_CORNER=slow VIEW_SPEF=$(2)/parasitics/SS.spef \
	  $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl > views_slow.log 2>&1 && \
	VIEW_SDC=$(1)/views/timing_model.sdc VIEW_CORNER=fast VIEW_SPEF=$(2)/parasitics/FF.spef \
	  $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl > views_fast.log 2>&1 \
	|| { tail -20 $(1)/views_*.log; exit 1; }
.PHONY: views eco-views
views: $(FLOW_BUILD)/eco_final.stamp
	$(call view_commands,$(FLOW_BUILD),$(PROJECT_HOME)/build/signoff/final)
	ls -l $(FLOW_BUILD)/views
eco-views: $(ECO_BUILD)/eco_revision_final.stamp
	$(call view_commands,$(ECO_BUILD),$(PROJECT_HOME)/build/signoff/eco)
	ls -l $(ECO_BUILD)/views

# functional ECO revision
# The ECO script runs on the base's routed database after its closure ECO, in a build folder of its own,
# and the final stage then fills, streams and extracts it there.
eco_stage_command = cd $(ECO_BUILD) && $(OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(ECO_BUILD)/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/$(1).log; exit 1; }

.PHONY: eco_log_first eco_revision
eco_log_first: $(ECO_BUILD)/eco_log_first.stamp
eco_revision: $(ECO_BUILD)/eco_revision_final.stamp

$(ECO_BUILD)/eco_log_first.stamp: $(FLOW_BUILD)/eco.stamp stage_force
	@mkdir -p $(ECO_BUILD)
	$(call run_stage,eco_log_first,$< $(FLOW_SCRIPTS)/eco_log_first.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SDC),,\
	  export ECO_BASE_DB=$(FLOW_BUILD)/eco.odb && $(call eco_stage_command,eco_log_first),$(ECO_BUILD)/eco_log_first.odb)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco_log_first.stamp stage_force
	$(call run_stage,eco_revision_final,$< $(FLOW_SCRIPTS)/final.tcl $(FUNC_SDC),,\
	  export FINAL_INPUT=eco_log_first.odb && $(call eco_stage_command,final),$(ECO_BUILD)/final.odb)

# the revision's closure on its routed database, by threshold swaps inside the ECO's 200 cells, on the
# first final stage's extraction; then the final stage again, whose files replace those of the first
# (the closure's stamp follows the first final stage's, since the SPEF that it reads is rewritten)
export ECO_CLOSURE_MARGIN_PS = 3.0
export ECO_CLOSURE_GIVE_BACK_PS = 30.0
$(ECO_BUILD)/eco_revision_closure.stamp: $(ECO_BUILD)/final.stamp stage_force
	$(call run_stage,eco_revision_closure,$< $(FLOW_SCRIPTS)/eco_revision_closure.tcl $(FLOW_SCRIPTS)/vt_swap.tcl $(FLOW_SCRIPTS)/hold_check.tcl $(FUNC_SDC),$(ECO_CLOSURE_MARGIN_PS) $(ECO_CLOSURE_GIVE_BACK_PS),\
	  export ECO_REVISION_SPEF=$(ECO_BUILD)/final.spef && $(call eco_stage_command,eco_revision_closure),$(ECO_BUILD)/eco_revision_closure.odb)

$(ECO_BUILD)/eco_revision_final.stamp: $(ECO_BUILD)/eco_revision_closure.stamp stage_force
	$(call run_stage,eco_revision_closure_final,$< $(FLOW_SCRIPTS)/final.tcl $(FUNC_SDC),,\
	  export FINAL_INPUT=eco_revision_closure.odb && $(call eco_stage_command,final),$(ECO_BUILD)/final.odb)
