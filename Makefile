SIGNOFF_CONFIG = signoff/charadrius_loe.toml
THREADS ?= 8

include flow/flow.mk
include model/model.mk

.PHONY: help vectors test-model trace trace-broken bench mutants ci-signoff ci early check-floorplan check-floorplan-broken power-sources power-sources-broken check-final clock-tree clock-tree-broken signoff

help:
	@echo "targets: vectors test-model model trace bench mutants ci synth place cts route final early check-floorplan signoff"

# reference model and vectors
vectors:
	python3 model/gen_vectors.py

test-model:
	python3 -m pytest -q tests

trace:
	python3 scripts/trace_compare.py

# the same comparison against a copy of the workload grants with one grant a cycle late must fail
trace-broken:
	mkdir -p build/trace_broken
	awk '!/^#/ && !done { $$1 = $$1 + 1; done = 1 } { print }' tests/cases/workload.grants > build/trace_broken/workload.grants
	! python3 scripts/trace_compare.py --cases workload --grants-dir build/trace_broken

# sign-off groups while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(THREADS)

# the landing's sign-off groups; coverage joined them at RTL freeze
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	openroad -python -no_splash -exit scripts/check_floorplan.py build/flow/place.odb --floorplan build/flow/floorplan.odb

# reset x-check in icarus, and the same check on copies with a reset removed
.PHONY: xcheck xcheck-broken

xcheck:
	scripts/xcheck.sh

xcheck-broken:
	scripts/xcheck.sh --broken

# scan shift through every chain of a gate-level netlist
# The flow runs first only for the default netlist, so that another netlist can be checked without it.
SCAN_NETLIST ?= build/flow/final.v
scan_shift_needs = $(if $(filter build/flow/final.v,$(SCAN_NETLIST)),final)
.PHONY: scan-shift scan-shift-broken

scan-shift: $(scan_shift_needs)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out build/scan_shift

# the same netlist with one scan enable on chain 3 tied low must fail on that chain alone
scan-shift-broken: $(scan_shift_needs)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out build/scan_shift/broken --break-chain 3; \
	  status=$$?; test $$status -eq 1 || { echo "scan-shift-broken: status $$status, where a failed chain gives 1"; exit 1; }
	grep -qx 'failed chains: 3' build/scan_shift/broken/summary.txt

# copies with every cell in SLVT and half the rows removed must fail the SLVT share and utilization items
check-floorplan-broken: place
	openroad -python -no_splash -exit scripts/break_floorplan.py build/flow/place.odb build/flow/floorplan.odb build/floorplan_broken
	! openroad -python -no_splash -exit scripts/check_floorplan.py build/floorplan_broken/place.odb \
	  --floorplan build/floorplan_broken/floorplan.odb > build/floorplan_broken/check.log 2>&1
	grep '^FAIL slvt share' build/floorplan_broken/check.log
	grep '^FAIL floorplan utilization' build/floorplan_broken/check.log

# landing checks
ci: test-model ci-signoff place early check-floorplan check-floorplan-broken

# feed points against the grid as built
power-sources: pdn
	openroad -python -no_splash -exit scripts/power_sources.py $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/power_sources.toml
	diff signoff/power_sources.toml $(FLOW_BUILD)/power_sources.toml

# the same map with the rails swapped at every bump must differ
power-sources-broken: pdn
	openroad -python -no_splash -exit scripts/power_sources.py $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/power_sources_swapped.toml --first VSS
	! diff -q signoff/power_sources.toml $(FLOW_BUILD)/power_sources_swapped.toml

check-final: final
	openroad -python -no_splash -exit scripts/check_floorplan.py build/flow/final.odb --floorplan build/flow/floorplan.odb

# skew and insertion delay at the registers at SS and FF, and the slew at every register clock pin at TT
# against the 60 ps that sign-off allows on ASAP7; one corner a session
CLOCK_TREE_LIMITS_slow = CLOCK_TREE_SKEW_PS=150 CLOCK_TREE_INSERTION_PS=600 CLOCK_TREE_MACRO_OFFSET_PS="-110 30"
CLOCK_TREE_LIMITS_fast = CLOCK_TREE_SKEW_PS=100 CLOCK_TREE_INSERTION_PS=400 CLOCK_TREE_MACRO_OFFSET_PS="-80 20"
CLOCK_TREE_LIMITS_typ = CLOCK_TREE_SLEW_PS=60
clock_tree_run = env CLOCK_TREE_DB=$(2)/final.odb CLOCK_TREE_SPEF=$(2)/final.spef CLOCK_TREE_CORNER=$(1) \
	  CLOCK_TREE_REPORT=$(2)/clock_tree_$(1).rpt $(CLOCK_TREE_LIMITS_$(1)) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl > $(2)/clock_tree_$(1).log 2>&1 \
	  || { tail -4 $(2)/clock_tree_$(1).log; false; }
clock_tree_both = rm -f $(1)/clock_tree_slow.rpt $(1)/clock_tree_fast.rpt $(1)/clock_tree_typ.rpt; \
	status=0; \
	$(call clock_tree_run,slow,$(1)) || status=1; \
	$(call clock_tree_run,fast,$(1)) || status=1; \
	$(call clock_tree_run,typ,$(1)) || status=1; \
	cat $(1)/clock_tree_slow.rpt $(1)/clock_tree_fast.rpt $(1)/clock_tree_typ.rpt; exit $$status
clock-tree: final
	$(call clock_tree_both,build/flow)

# the same measure on the ECO revision's database, whose tree is the base's
.PHONY: eco-clock-tree
eco-clock-tree: eco_revision
	$(call clock_tree_both,build/eco/flow)

# the same measure on the final.odb and final.spef in CLOCK_TREE_DIR, as they lie, without building them
.PHONY: clock-tree-dir
clock-tree-dir:
	test -f $(CLOCK_TREE_DIR)/final.odb && test -f $(CLOCK_TREE_DIR)/final.spef
	$(call clock_tree_both,$(CLOCK_TREE_DIR))

# the same measure on the placed database, which has no tree, must fail
clock-tree-broken: place
	! env CLOCK_TREE_DB=build/flow/place.odb CLOCK_TREE_SPEF= CLOCK_TREE_CORNER=slow CLOCK_TREE_REPORT=build/flow/clock_tree_broken.rpt \
	  $(CLOCK_TREE_LIMITS_slow) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl > build/flow/clock_tree_broken.log 2>&1
	grep FAIL build/flow/clock_tree_broken.rpt

# The ECO stage repairs on the parasitics that sign-off extracts from the routed block.
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(FLOW_BUILD)/final.stamp
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/charadrius_loe -j $(THREADS)

# every level to GDS through the ECO, the own checks, then the whole sign-off
# the select loop's slack at SS on sign-off's extracted parasitics, against the 150 ps that the
# specification keeps for the functional ECO
select_loop_run = env SELECT_LOOP_LIBS="$(SLOW_LIBS)" SELECT_LOOP_DB=build/flow/final.odb SELECT_LOOP_SPEF=$(ECO_SPEF_SLOW) \
	  SELECT_LOOP_SDC=$(1) SELECT_LOOP_REPORT=$(2) SELECT_LOOP_RESERVE_PS=150 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/select_loop.tcl > $(2).log 2>&1
.PHONY: select-loop select-loop-broken
select-loop: $(ECO_SPEF_SLOW)
	$(call select_loop_run,constraints/func.sdc,build/flow/select_loop.rpt) || { cat build/flow/select_loop.rpt; exit 1; }
	cat build/flow/select_loop.rpt

# the same with the clock period cut to 1000 ps must fail
select-loop-broken: $(ECO_SPEF_SLOW)
	sed 's/-period 1250/-period 1000/' constraints/func.sdc > build/flow/select_loop_broken.sdc
	! $(call select_loop_run,build/flow/select_loop_broken.sdc,build/flow/select_loop_broken.rpt)
	grep FAIL build/flow/select_loop_broken.rpt

# Every own check runs whether or not one before it failed, then the sign-off run; the target fails at
# the end, naming each check that failed, so that one miss does not hide the others.
BASE_CHECKS = trace trace-broken power-sources power-sources-broken check-final clock-tree clock-tree-broken scan-shift scan-shift-broken \
	xcheck xcheck-broken select-loop select-loop-broken
run_all = failed=""; for target in $(1); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done
report_failed = if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; echo "$(1): every part passed"

base-signoff: eco_final
	@$(call run_all,$(BASE_CHECKS)); \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/final -j $(THREADS) || failed="$$failed signoff"; \
	$(call report_failed,base-signoff)

# both revisions to GDS, their own checks and their sign-off, then the hand-off views of each
signoff:
	@$(call run_all,base-signoff eco-signoff views eco-views); $(call report_failed,signoff)

# the release bars on both revisions, once both are signed off: nothing may be open
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j $(THREADS)
	signoff run $(ECO_CONFIG) $(ECO_FROZEN) --release --out build/signoff/eco_release -j $(THREADS)

# ECO revision (CTRL.LOG_FIRST): the patch applied to copies of rtl/ and tb/, which stay frozen
ECO_SOURCE = build/eco/source
ECO_CONFIG = signoff/charadrius_loe_eco.toml
# the placement exceptions that the ECO stage writes for the base database it ran on
ECO_FROZEN = -D frozen_except=build/eco/flow/eco_frozen.toml
ECO_RUNS = +test=log_first +test=log_first_toggle +test=log_first_apb +test=log_first_lost
.PHONY: base-signoff eco-synth eco-signoff eco-source eco-bench eco-bench-all eco-bench-broken eco-function eco-trace eco-trace-broken

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/eco/log_first.patch > build/eco/patch.log
	! grep -Ei 'offset|fuzz|fail|reject' build/eco/patch.log

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

# the ECO bench on the base RTL: every base run passes and the four ECO runs fail
eco-bench-broken: eco-source
	python3 scripts/bench_runs.py eco/design.json --rtl rtl --build build/eco/bench_broken --also design.json $(ECO_CONFIG) \
	  --expect-fail $(ECO_RUNS)

# every base and ECO run on the patched RTL, outside sign-off
eco-bench-all: eco-source
	python3 scripts/bench_runs.py eco/design.json --build build/eco/bench_all --also design.json $(ECO_CONFIG)

# grants of the patched RTL against the model, base and ECO cases
eco-trace: eco-source
	python3 scripts/trace_compare.py --revision eco

# the same with one grant of the log-first case a cycle late must fail
eco-trace-broken: eco-source
	mkdir -p build/eco/trace_broken
	awk '!/^#/ && !done { $$1 = $$1 + 1; done = 1 } { print }' tests/cases/eco_log_first.grants > build/eco/trace_broken/eco_log_first.grants
	! python3 scripts/trace_compare.py --revision eco --cases eco_log_first --grants-dir build/eco/trace_broken

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(THREADS)

# the patched RTL synthesized for the ECO netlist's equivalence proof
eco-synth: eco-source
	$(MAKE) synth FLOW_BUILD=$(CURDIR)/build/eco/flow VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')"

# the ECO revision: its script on the base routed database, the scan shift through every chain of its
# netlist, and its own sign-off
ECO_CHECKS = eco-synth eco-trace eco-trace-broken eco-bench-broken eco-clock-tree
eco-signoff: eco_revision
	@$(call run_all,$(ECO_CHECKS)); \
	python3 scripts/scan_shift.py build/eco/flow/final.v --out build/eco/scan_shift || failed="$$failed scan-shift"; \
	signoff run $(ECO_CONFIG) $(ECO_FROZEN) --out build/signoff/eco -j $(THREADS) || failed="$$failed signoff"; \
	$(call report_failed,eco-signoff)

# hold buffers by cause on the final database
.PHONY: hold-buffers
hold-buffers: final
	env HOLD_BUFFERS_DB=build/flow/final.odb HOLD_BUFFERS_REPORT=build/flow/hold_buffers.rpt \
	  openroad -no_init -no_splash -exit scripts/hold_buffers.tcl > build/flow/hold_buffers.log 2>&1
	cat build/flow/hold_buffers.rpt
