# Demodulator build

LEVELS = hyp_partition ppmd_chip
STAGES = floorplan place cts groute route final

include tools/tools.mk

.PHONY: all lint clean FORCE $(addprefix synth-,$(LEVELS))
.DELETE_ON_ERROR:

all: $(addprefix synth-,$(LEVELS))

# Sources
# Each level reads the file list of its design description, in its order.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json)
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call design_files,$(level))))
$(foreach level,$(LEVELS),$(if $(RTL_$(level)),,$(error designs/$(level).json gives no files)))
$(foreach level,$(LEVELS),$(foreach file,$(RTL_$(level)),$(if $(wildcard $(file)),,$(error designs/$(level).json names $(file), which is missing))))
sdc_files = $(sort $(wildcard constraints/$1*.sdc))

# Content stamps
# stamp(file, inputs, command) rewrites the stamp only when the command or
# the inputs' content changed, so targets behind it redo on content, not dates.
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$(subst ','"'"',$3)'; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "stamp: $1 changed"; fi
endef

# Synthesis
# The top takes each partition as a black box with the timing view of the
# partition's layout. Without the view, synthesis finds no timing at the
# partition pins and takes no enable of the top for a clock gate.
synth_blackboxes_ppmd_chip = hyp_partition
synth_libs_ppmd_chip = build/hyp_partition/hyp_partition_slow_1p08V_125C.lib
synth_lefs_ppmd_chip = build/hyp_partition/hyp_partition.lef
synth_sdc = constraints/$1_func.sdc
synth_run = $(call synth_command,$1,build/$1/synth,$(call synth_sdc,$1),$(RTL_$1),$(synth_blackboxes_$1),$(synth_libs_$1),$(synth_lefs_$1))
synth_inputs = designs/$1.json $(RTL_$1) $(call sdc_files,$1) $(SYNTH_SCRIPT) tools/tools.mk $(synth_libs_$1) $(synth_lefs_$1)

synth_views_ppmd_chip = build/hyp_partition/views.done

.SECONDEXPANSION:
build/%/synth/inputs.sha: FORCE $$(synth_views_$$*)
	$(call stamp,$@,$(call synth_inputs,$*),$(SYNTH_VERSION) $(call synth_run,$*))

build/%/synth/netlist.v: build/%/synth/inputs.sha
	@echo "synth: $*"
	$(call synth_run,$*) > build/$*/synth/synth.log 2>&1 || { tail -20 build/$*/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|SEQ-011" build/$*/synth/synth.log

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth/netlist.v

# Layout stages
# Each stage runs flow/<stage>.tcl with LEVEL set, after the stage before it.
# Its stamp holds the flow scripts, the constraints and the previous result.
flow_files = $(sort $(wildcard flow/*.tcl flow/$1/*.tcl tools/layout_*.tcl)) $(call sdc_files,$1)
previous_floorplan = synth/netlist.v
previous_place = floorplan.odb
previous_cts = place.odb
previous_groute = cts.odb
previous_route = groute.odb
previous_final = route.odb

define stage_rules
build/%/$1.sha: build/%/$(previous_$1) FORCE
	$$(call stamp,$$@,build/$$*/$(previous_$1) $$(call flow_files,$$*),$$(PNR_VERSION) $$(PNR) flow/$1.tcl)

build/%/$1.odb: build/%/$1.sha
	@echo "$1: $$*"
	LEVEL=$$* $$(PNR) -log build/$$*/$1.log flow/$1.tcl

.PHONY: $(addprefix $1-,$(LEVELS))
$(addprefix $1-,$(LEVELS)): $1-%: build/%/$1.odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PRECIOUS: build/%/synth/inputs.sha build/%/synth/netlist.v $(foreach stage,$(STAGES),build/%/$(stage).sha build/%/$(stage).odb)

# Equivalence
# The last netlist of the flow is proved against the RTL. Give EQUIV_NETLIST
# to prove another one, such as the synthesized netlist. The stamp holds the
# netlist, the hints of its synthesis, the RTL and the tool files, so a proof
# that passed is not run again on the same content.
equiv_netlist = $(or $(EQUIV_NETLIST),$(lastword $(wildcard build/$1/synth/netlist.v build/$1/final.v)))
equiv_clocks_hyp_partition = clk
equiv_clocks_ppmd_chip = clk ev_clk tck
equiv_run = $(call equiv_command,$1,$(call equiv_netlist,$1),build/$1/synth/hints,build/eq_$1,$(RTL_$1),$(equiv_clocks_$1),$(synth_blackboxes_$1))
equiv_inputs = $(call equiv_netlist,$1) $(sort $(wildcard build/$1/synth/hints/*)) designs/$1.json $(RTL_$1) $(call equiv_tool_files,$1)

build/eq_%/inputs.sha: FORCE
	$(call stamp,$@,$(call equiv_inputs,$*),$(EQUIV_VERSION) $(call equiv_run,$*))

build/eq_%/proved: build/eq_%/inputs.sha
	@echo "equiv: $* from $(call equiv_netlist,$*)"
	@rm -f $@
	$(call equiv_run,$*)
	@touch $@

.PRECIOUS: build/eq_%/inputs.sha

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: build/eq_%/proved

# Equivalence with a base commit
# EQUIV_BASE names the commit whose RTL a change must keep, such as the
# commit before a change that is meant to leave the logic as it was.
EQUIV_BASE ?=

.PHONY: $(addprefix equiv-base-,$(LEVELS))
$(addprefix equiv-base-,$(LEVELS)): equiv-base-%:
	$(if $(EQUIV_BASE),,$(error give EQUIV_BASE, the commit to compare with))
	$(call base_equiv_command,$*,$(EQUIV_BASE),build/eq_base_$*,$(equiv_clocks_$*),$(synth_blackboxes_$*))

# Checks
# Each level's lint reads its whole file list, so the chip's lint reads the
# partition's RTL too. Both levels run, and the target fails at the end if
# either lint failed. The logs stay in build/lint.
lint:
	@mkdir -p build/lint
	@failed=""; \
	$(foreach level,$(LEVELS), \
		echo "lint: $(level)"; \
		$(LINT) --top $(level) $(RTL_$(level)) > build/lint/$(level).log 2>&1; \
		status=$$?; \
		cat build/lint/$(level).log; \
		echo "lint: $(level) exit $$status"; \
		[ $$status -eq 0 ] || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "lint: failed at$$failed"; exit 1; fi

clean:
	rm -rf $(addprefix build/,$(LEVELS)) $(addprefix build/eq_,$(LEVELS)) build/synth_trial

FORCE:

# Layout hand-off targets
include flow/layout.mk
include flow/ppmd_chip/layout.mk

# Flow gate: slack, macros, supplies, routing and router DRC of a stage
gate_stage_hyp_partition = final
gate_stage_ppmd_chip = final
gate_drc = $(if $(filter route final,$(gate_stage_$1)),--drc build/$1/reports/route_drc.rpt)

.PHONY: $(addprefix gate-,$(LEVELS))
$(addprefix gate-,$(LEVELS)): gate-%:
	@echo "gate: $* at $(gate_stage_$*)"
	LEVEL=$* STAGE=$(gate_stage_$*) $(PNR) -log build/$*/gate.log scripts/flow_gate.tcl > /dev/null
	python3 scripts/flow_gate.py --level $* --stage $(gate_stage_$*) --figures build/$*/gate.log $(call gate_drc,$*)

# Sign-off groups that CI runs, each into its own folder
CI_OUT = build/ci
ci_function = lock,design,bench,mutants

# The function groups, the probe runs and the bench at two and five lanes
# need only the sources, so they run beside the flow, at most three jobs of
# $(THREADS) threads at a time; the output of each job is kept together.
# The early sign-off and the checks follow the flow.
.PHONY: ci ci-function ci-flow ci-early ci-checks $(addprefix ci-function-,$(LEVELS))
ci:
	$(MAKE) -j 3 --output-sync=target $(addprefix ci-function-,$(LEVELS)) ci-flow probes bench-lanes
	$(MAKE) ci-early ci-checks
	@echo "ci: done"

ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@echo "ci: function of $*"
	signoff run signoff/$*.toml --only $(ci_function) -j $(THREADS) --out $(CI_OUT)/$*_function

# The flow's stages run one at a time, each on $(THREADS) threads
ci-flow:
	$(MAKE) -j 1 handoff-hyp_partition
	$(MAKE) -j 1 final-ppmd_chip

ci-early: ci-flow
	@for level in $(LEVELS); do \
		echo "ci: early sign-off of $$level"; \
		signoff run signoff/$$level.toml --early build/$$level/place.def --out $(CI_OUT)/$${level}_early || exit 1; \
	done

ci-checks: ci-flow
	python3 scripts/check_floorplan.py --level hyp_partition --def build/hyp_partition/final.def
	python3 scripts/check_floorplan.py --level ppmd_chip --def build/ppmd_chip/place.def
	$(MAKE) gate-hyp_partition gate-ppmd_chip
	$(MAKE) equiv-hyp_partition
	$(MAKE) equiv-ppmd_chip
	bash tests/gds_xor_moved_cell.sh build/hyp_partition/final.gds hyp_partition

# Flat timing and the clock tree across the hierarchy, at the slow and fast corners
HIER_CORNERS = slow_1p08V_125C fast_1p32V_m40C

.PHONY: flat-ppmd_chip clock-ppmd_chip
flat-ppmd_chip clock-ppmd_chip:
	@failed=0; \
	for corner in $(HIER_CORNERS); do \
		echo "$@: $$corner"; \
		CORNER=$$corner $(PNR) -log build/ppmd_chip/$@_$$corner.log \
			scripts/$(if $(findstring flat,$@),flat_timing,clock_tree_report).tcl || failed=1; \
	done; \
	exit $$failed

# Slack drift of the top from the repairing stage to extraction, by path class
# Each stage and corner is timed in a session of its own. The first table
# compares the global route's estimate with the routed extraction, before the
# ECO, and the second with the final layout, with the repair cells by class.
DRIFT_BUILD = build/ppmd_chip
DRIFT_DIR = $(DRIFT_BUILD)/drift
DRIFT_STAGES = groute route final

.PHONY: drift-ppmd_chip
drift-ppmd_chip:
	@mkdir -p $(DRIFT_DIR)
	@for stage in $(DRIFT_STAGES); do \
		for corner in $(HIER_CORNERS); do \
			echo "drift: $$stage $$corner"; \
			LEVEL=ppmd_chip STAGE=$$stage CORNER=$$corner DRIFT_DIR=$(DRIFT_DIR) \
				$(PNR) -log $(DRIFT_DIR)/$${stage}_$$corner.log scripts/slack_drift.tcl > /dev/null || exit 1; \
		done; \
	done
	python3 scripts/slack_drift.py --dumps $(DRIFT_DIR) --before groute --after route \
		--report $(DRIFT_DIR)/groute_route.txt
	python3 scripts/slack_drift.py --dumps $(DRIFT_DIR) --before groute --after final \
		--def $(DRIFT_BUILD)/final.def --earlier-def $(DRIFT_BUILD)/groute.def --report $(DRIFT_DIR)/groute_final.txt

# Release goals that the project's own checks measure, from their reports
# A missed goal fails unless signoff/pending lists it as goal_NAME.
GOAL_SKEW_NS = 0.30
GOAL_FLAT_SETUP_NS = 0.065
GOAL_FLAT_HOLD_NS = 0.050
GOAL_IDLE_PCT = 13.0
GOAL_FLAT_IR_PCT = 0.85

.PHONY: goals-ppmd_chip
goals-ppmd_chip:
	python3 scripts/release_goals.py --skew-max $(GOAL_SKEW_NS) --flat-setup-min $(GOAL_FLAT_SETUP_NS) \
		--flat-hold-min $(GOAL_FLAT_HOLD_NS) --idle-max-pct $(GOAL_IDLE_PCT) --flat-ir-max-pct $(GOAL_FLAT_IR_PCT)

# Idle and full-load cell power from the testbench's activity
.PHONY: power-ppmd_chip
power-ppmd_chip:
	THREADS=$(THREADS) scripts/power_ppmd_chip.sh $(POWER_OPTIONS)

# Scan shift through every chain of the latest routed netlists
# SCAN_OPTIONS takes the settings of a change whose spares it wires in.
SCAN_OPTIONS ?=
.PHONY: $(addprefix scan-,$(LEVELS)) scan-tests
$(addprefix scan-,$(LEVELS)): scan-%:
	@echo "scan: $*"
	python3 scripts/scan_shift.py --level $* $(SCAN_OPTIONS)

scan-tests:
	sh tests/scan/run.sh

# scan_en bound to every test-enable pin in the shift mode, at the slow and
# fast corners, on the final layout of a level
.PHONY: $(addprefix scan-enable-,$(LEVELS))
$(addprefix scan-enable-,$(LEVELS)): scan-enable-%:
	@failed=0; \
	for corner in $(HIER_CORNERS); do \
		echo "scan-enable: $* shift $$corner"; \
		LEVEL=$* MODE=shift CORNER=$$corner $(PNR) -log build/$*/scan_enable_$$corner.log \
			scripts/scan_enable_timing.tcl > /dev/null || failed=1; \
		grep -h "^scan_en \|^Other paths\|^PASS\|^FAIL" build/$*/scan_enable_$$corner.log; \
	done; \
	exit $$failed

# Digests of the final DEF and GDS of every level; give
# LAYOUT_REFERENCE=FILE to compare them with a release's
LAYOUT_REFERENCE ?=
.PHONY: layout-digests
layout-digests:
	python3 scripts/layout_digest.py $(if $(LAYOUT_REFERENCE),--check $(LAYOUT_REFERENCE)) $(LEVELS)

# Bench runs with probes inside the chip: partition clock enables and SRAM
# faults on the kit's own model, which the sign-off bench cannot reach
.PHONY: probes
probes:
	bash scripts/bench_probes.sh

# Formal trace of the top's mutant 28 on the link FIFO, outside CI
.PHONY: mutant-trace
mutant-trace:
	python3 scripts/mutant_trace.py --out build/mutant_trace

# Four-state check: no control output unknown after reset
.PHONY: four-state
four-state:
	bash scripts/four_state.sh

# Seed regression of every testbench run, outside CI
# REGRESS_TESTS and REGRESS_SEEDS (such as 1-8,20) narrow it. REGRESS_RTL and
# REGRESS_TB take a folder or a file list in place of rtl/ and tb/, such as
# the patched copy of an ECO.
REGRESS_JOBS ?= 4
REGRESS_RTL ?= rtl
REGRESS_TB ?= tb
REGRESS_OUT ?= build/regress
REGRESS_TESTS ?=
REGRESS_SEEDS ?=

.PHONY: regress
regress:
	python3 scripts/regress.py --rtl $(REGRESS_RTL) --tb $(REGRESS_TB) --out $(REGRESS_OUT) \
		--jobs $(REGRESS_JOBS) --tests "$(REGRESS_TESTS)" --seeds "$(REGRESS_SEEDS)"

# Testbench at two and five lanes
# Each count runs on a copy of LANES_RTL with LANES changed in ppmd_pkg.sv.
# LANES_TESTS and LANES_SEEDS choose the runs, LANES_LIST the counts.
LANES_RTL ?= rtl
LANES_LIST ?= 2 5
LANES_TESTS ?=
LANES_SEEDS ?= 1
LANES_JOBS ?= $(THREADS)

.PHONY: bench-lanes
bench-lanes:
	LANES_LIST="$(LANES_LIST)" LANES_TESTS="$(LANES_TESTS)" LANES_SEEDS="$(LANES_SEEDS)" LANES_JOBS=$(LANES_JOBS) \
		bash scripts/bench_lanes.sh $(LANES_RTL)

# Chosen seeds on the routed netlists, outside CI
# Every seed of the list runs on the top's final netlist with the partition's
# bound in, from a zero start and from a random start. GATESIM_TOP and
# GATESIM_PARTITION take other netlists, such as those of a release build.
GATESIM_JOBS ?= 4
GATESIM_TOP ?= build/ppmd_chip/final.v
GATESIM_PARTITION ?= build/hyp_partition/final.v
GATESIM_SEEDS ?= tests/cases/gatesim_seeds.txt
GATESIM_OUT ?= build/gatesim
# A parameters run simulates 1.49 ms and took about 400 s on the routed
# netlists of the top's trial before release 1.5.1, two runs at a time.
GATESIM_TIMEOUT ?= 900

.PHONY: gatesim-seeds
gatesim-seeds:
	python3 scripts/gatesim_seeds.py --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
		--seeds $(GATESIM_SEEDS) --simulator $(GATESIM) --out $(GATESIM_OUT) \
		--jobs $(GATESIM_JOBS) --timeout $(GATESIM_TIMEOUT)

# Full sign-off: every level from the netlist to GDS, the command at each
# level and the project's own checks. Every step runs, and the target fails
# at the end if any of them failed. The top's run of the command reads the
# partition's, so the partition's runs beside the build of the top, and the
# project's checks read the top's, $(THREADS) threads each.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv from this run, and
# --release to apply the release bars. SIGNOFF_JOBS sets the command's own
# jobs, apart from the tools' THREADS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff_runs = hyp_partition ppmd_chip
signoff_steps = \
	"$(MAKE) handoff-hyp_partition check-hyp_partition" \
	"$(MAKE) -k -j 2 --output-sync=target signoff-run-hyp_partition signoff-builds" \
	"$(MAKE) signoff-run-ppmd_chip" \
	"$(MAKE) signoff-checks"

# Layout of the top with its hand-off
.PHONY: signoff-builds
signoff-builds:
	$(MAKE) handoff-ppmd_chip

# One run of the command, into its own folder
.PHONY: $(addprefix signoff-run-,$(signoff_runs))
$(addprefix signoff-run-,$(signoff_runs)): signoff-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
		status=$$?; tail -3 build/signoff/$*.log; exit $$status

# The project's own checks on the released layouts
signoff_checks = \
	"$(MAKE) ir-flat" \
	"$(MAKE) flat-ppmd_chip" \
	"$(MAKE) clock-ppmd_chip" \
	"$(MAKE) scan-hyp_partition scan-ppmd_chip" \
	"$(MAKE) scan-enable-hyp_partition scan-enable-ppmd_chip" \
	"$(MAKE) power-ppmd_chip" \
	"$(MAKE) four-state" \
	"$(MAKE) probes" \
	"$(MAKE) gatesim-seeds" \
	"$(MAKE) goals-ppmd_chip" \
	"python3 scripts/check_floorplan.py --level ppmd_chip --def build/ppmd_chip/final.def"

.PHONY: signoff-checks
signoff-checks:
	@failed=""; \
	for step in $(signoff_checks); do \
		echo "signoff check: $$step"; \
		sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed checks:$$failed\n"; exit 1; fi; \
	echo "signoff: every check passed"

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(signoff_steps); do \
		echo "signoff step: $$step"; \
		sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"

# Flat static IR drop of both levels against the specification's limit
IR_TOP_RUN ?= build/signoff/ppmd_chip
IR_BLOCK_RUN ?= build/signoff/hyp_partition

.PHONY: ir-flat
ir-flat:
	@mkdir -p build/ir
	python3 scripts/ir_flat.py --top-def build/ppmd_chip/final.def \
		--block-lef build/hyp_partition/hyp_partition.lef \
		--top-run $(IR_TOP_RUN) --block-run $(IR_BLOCK_RUN) \
		--block-config signoff/hyp_partition.toml --flat-dir build/ir > build/ir/flat.txt; \
		status=$$?; cat build/ir/flat.txt; exit $$status
