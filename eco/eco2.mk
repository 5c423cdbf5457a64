# Metal-only ECO 2: the symbol setting taken into its range
# make copies the project into build/eco2 and patches its rtl/ and tb/. The
# copy's build/ppmd_chip holds the ECO's layout and its build/hyp_partition
# is the partition's own, so the project's checks run there unchanged.
# rtl/, tb/ and flow/ stay as released, so make still rebuilds release 1.3.2.

ECO2 = build/eco2
ECO2_CHIP = $(ECO2)/build/ppmd_chip
ECO2_PATCHES = eco/rtl.patch eco/tb.patch
ECO2_START = build/ppmd_chip/final.odb
ECO2_COPY = Makefile constraints designs eco flow rtl scripts signoff tb tests tools
ECO2_RTL = $(addprefix $(ECO2)/,$(RTL_ppmd_chip))
ECO2_CHANGED_RTL = $(addprefix $(ECO2)/,$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch))
eco2_copy_files = $(sort $(shell find $(ECO2_COPY) -type f))

.PHONY: eco2-sources eco2-synth eco2-ppmd_chip gate-ppmd_chip_eco2 gds-ppmd_chip_eco2 xor-ppmd_chip_eco2 equiv-ppmd_chip_eco2 \
	checks-ppmd_chip_eco2 handoff-ppmd_chip_eco2 picture-ppmd_chip_eco2 regress-eco2

# Patched copy of the project
$(ECO2)/sources.sha: FORCE
	$(call stamp,$@,$(eco2_copy_files),copy $(ECO2_COPY) patch -p1 $(ECO2_PATCHES))

$(ECO2)/sources.done: $(ECO2)/sources.sha
	@echo "eco2: patching a copy of the project"
	rm -rf $(addprefix $(ECO2)/,$(ECO2_COPY))
	mkdir -p $(ECO2_CHIP)
	cp -r $(ECO2_COPY) $(ECO2)/
	for patch in $(ECO2_PATCHES); do \
		(cd $(ECO2) && patch -p1 --no-backup-if-mismatch --forward --batch < $(CURDIR)/$$patch) || exit 1; \
	done
	ln -sfn ../../hyp_partition $(ECO2)/build/hyp_partition
	ln -sfn ../../signoff $(ECO2)/build/signoff
	python3 scripts/eco_design.py --design designs/ppmd_chip.json --copy $(ECO2) --out $(ECO2)/ppmd_chip.json
	@touch $@

eco2-sources: $(ECO2)/sources.done

# Synthesis of the patched RTL, as the release's own synthesis of the top
eco2_synth_run = $(call synth_command,ppmd_chip,$(ECO2_CHIP)/synth,$(call synth_sdc,ppmd_chip),$(ECO2_RTL),$(synth_blackboxes_ppmd_chip),$(synth_libs_ppmd_chip),$(synth_lefs_ppmd_chip))

$(ECO2_CHIP)/synth/inputs.sha: $(ECO2)/sources.done build/hyp_partition/views.done FORCE
	$(call stamp,$@,$(ECO2_RTL) $(call sdc_files,ppmd_chip) $(SYNTH_SCRIPT) tools/tools.mk $(synth_libs_ppmd_chip) $(synth_lefs_ppmd_chip),$(SYNTH_VERSION) $(eco2_synth_run))

$(ECO2_CHIP)/synth/netlist.v: $(ECO2_CHIP)/synth/inputs.sha
	@echo "synth: ppmd_chip with ECO 2"
	$(eco2_synth_run) > $(ECO2_CHIP)/synth/synth.log 2>&1 || { tail -20 $(ECO2_CHIP)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|SEQ-011" $(ECO2_CHIP)/synth/synth.log

eco2-synth: $(ECO2_CHIP)/synth/netlist.v

# The ECO stage on the released routed top, to extraction
eco2_stage_run = LEVEL=ppmd_chip BUILD_DIR=$(ECO2_CHIP) ECO_SETTINGS=eco/eco2.tcl ECO_START=$(ECO2_START) \
	$(PNR) -log $(ECO2_CHIP)/final.log eco/metal_eco.tcl

$(ECO2_CHIP)/final.sha: $(ECO2)/sources.done $(ECO2_START) FORCE
	$(call stamp,$@,$(ECO2_START) eco/metal_eco.tcl eco/eco2.tcl $(call flow_files,ppmd_chip),$(PNR_VERSION) $(eco2_stage_run))

$(ECO2_CHIP)/final.odb: $(ECO2_CHIP)/final.sha
	@echo "eco2: ppmd_chip"
	$(eco2_stage_run) > /dev/null || { grep -h "Error\|eco2:" $(ECO2_CHIP)/final.log | tail -20; exit 1; }
	@grep -h "^eco2:" $(ECO2_CHIP)/final.log

eco2-ppmd_chip: $(ECO2_CHIP)/final.odb

# GDS as the release's: merged, sealed and padded by the same script
# The fill script carries the Activ and GatPoly fill over from the release's
# GDS, because it keeps new fill clear of via cells too, and fills the metal
# layers again.
eco2_gds_run = $(subst $(CHIP)/,$(ECO2_CHIP)/,$(chip_gds_run))
eco2_fill_run = $(subst $(CHIP)/,$(ECO2_CHIP)/,$(chip_fill_run)) -rd front_end=$(CHIP)/final.gds

$(ECO2_CHIP)/gds.sha: $(ECO2_CHIP)/final.odb build/hyp_partition/final.gds FORCE
	$(call stamp,$@,$(ECO2_CHIP)/final.def build/hyp_partition/final.gds $(chip_gds_scripts),$(eco2_gds_run))

$(ECO2_CHIP)/merged.gds: $(ECO2_CHIP)/gds.sha
	@echo "gds: ppmd_chip with ECO 2"
	$(eco2_gds_run) > $(ECO2_CHIP)/gds.log 2>&1 || { tail -20 $(ECO2_CHIP)/gds.log; exit 1; }
	@tail -1 $(ECO2_CHIP)/gds.log

$(ECO2_CHIP)/fill.sha: $(ECO2_CHIP)/merged.gds $(CHIP)/final.gds FORCE
	$(call stamp,$@,$< $(CHIP)/final.gds scripts/fill_gds.py,$(eco2_fill_run))

$(ECO2_CHIP)/final.gds: $(ECO2_CHIP)/fill.sha
	@echo "fill: ppmd_chip with ECO 2"
	$(eco2_fill_run) > $(ECO2_CHIP)/fill.log 2>&1 || { tail -20 $(ECO2_CHIP)/fill.log; exit 1; }
	@tail -9 $(ECO2_CHIP)/fill.log

gds-ppmd_chip_eco2: $(ECO2_CHIP)/final.gds

# Flow gate on the ECO's layout: slack, macros, supplies, routing and router DRC
gate-ppmd_chip_eco2: $(ECO2_CHIP)/final.odb
	@echo "gate: ppmd_chip with ECO 2"
	LEVEL=ppmd_chip STAGE=final BUILD_DIR=$(ECO2_CHIP) $(PNR) -log $(ECO2_CHIP)/gate.log scripts/flow_gate.tcl > /dev/null
	python3 scripts/flow_gate.py --level ppmd_chip --stage final --figures $(ECO2_CHIP)/gate.log \
		--drc $(ECO2_CHIP)/reports/eco_drc.rpt

# Geometric XOR against the released GDS: every layer below Metal1 must be equal
eco2_xor_run = $(KLAYOUT) -r scripts/gds_xor.py -rd reference=$(CHIP)/final.gds -rd changed=$(ECO2_CHIP)/final.gds \
	-rd top=ppmd_chip -rd threads=$(THREADS) -rd report=$(ECO2)/xor.txt

$(ECO2)/xor.sha: $(ECO2_CHIP)/final.gds $(CHIP)/final.gds FORCE
	$(call stamp,$@,$(CHIP)/final.gds $(ECO2_CHIP)/final.gds scripts/gds_xor.py,$(eco2_xor_run))

$(ECO2)/xor.txt: $(ECO2)/xor.sha
	@echo "xor: ppmd_chip with ECO 2 against release 1.3.2"
	$(eco2_xor_run) > $(ECO2)/xor.log 2>&1 || { tail -30 $(ECO2)/xor.log; rm -f $@; exit 1; }
	@cat $@

xor-ppmd_chip_eco2: $(ECO2)/xor.txt

# Equivalence of the ECO's netlist with the patched RTL
eco2_equiv_run = $(call equiv_command,ppmd_chip,$(ECO2_CHIP)/final.v,$(ECO2_CHIP)/synth/hints,build/eq_ppmd_chip_eco2,$(ECO2_RTL),$(equiv_clocks_ppmd_chip),$(synth_blackboxes_ppmd_chip))

build/eq_ppmd_chip_eco2/inputs.sha: $(ECO2_CHIP)/final.odb $(ECO2_CHIP)/synth/netlist.v FORCE
	$(call stamp,$@,$(ECO2_CHIP)/final.v $(sort $(wildcard $(ECO2_CHIP)/synth/hints/*)) $(ECO2_RTL) $(call equiv_tool_files,ppmd_chip),$(EQUIV_VERSION) $(eco2_equiv_run))

build/eq_ppmd_chip_eco2/proved: build/eq_ppmd_chip_eco2/inputs.sha
	@echo "equiv: ppmd_chip with ECO 2 from $(ECO2_CHIP)/final.v"
	@rm -f $@
	$(eco2_equiv_run)
	@touch $@

equiv-ppmd_chip_eco2: build/eq_ppmd_chip_eco2/proved

# Seed regression of the patched RTL and bench
regress-eco2: $(ECO2)/sources.done
	$(MAKE) regress REGRESS_RTL=$(ECO2)/rtl REGRESS_TB=$(ECO2)/tb REGRESS_OUT=build/regress_eco2

.PRECIOUS: $(ECO2)/sources.sha $(ECO2)/sources.done $(ECO2_CHIP)/synth/inputs.sha $(ECO2_CHIP)/synth/netlist.v \
	$(ECO2_CHIP)/final.sha $(ECO2_CHIP)/final.odb $(ECO2_CHIP)/gds.sha $(ECO2_CHIP)/merged.gds \
	$(ECO2_CHIP)/fill.sha $(ECO2_CHIP)/final.gds $(ECO2)/xor.sha build/eq_ppmd_chip_eco2/inputs.sha

# The project's own checks on the ECO's layout, in the patched copy
# The flat goals are those of release 1.3.2 less 20 ps (+0.169 and +0.071 ns),
# and the chosen seeds on the ECO's netlist include the new run.
ECO2_CHECKS = flat-ppmd_chip clock-ppmd_chip scan-ppmd_chip power-ppmd_chip four-state probes gatesim-seeds ir-flat
ECO2_GOALS = GOAL_FLAT_SETUP_NS=0.149 GOAL_FLAT_HOLD_NS=0.051

checks-ppmd_chip_eco2: $(ECO2_CHIP)/final.odb
	@failed=""; \
	for check in $(ECO2_CHECKS); do \
		echo "eco2: $$check"; \
		$(MAKE) -C $(ECO2) $$check IR_TOP_RUN=build/signoff/ppmd_chip-eco2 GATESIM_SEEDS=eco/gatesim_seeds.txt \
			SCAN_OPTIONS="--used-spares eco/eco2.tcl" THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	echo "eco2: goals"; \
	$(MAKE) -C $(ECO2) goals-ppmd_chip $(ECO2_GOALS) || failed="$$failed goals"; \
	echo "eco2: floorplan"; \
	python3 scripts/check_floorplan.py --level ppmd_chip --def $(ECO2_CHIP)/final.def --used-spares eco/eco2.tcl \
		|| failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "eco2: failed checks:$$failed"; exit 1; fi; \
	echo "eco2: every check passed"

# Hand-off views of the top with the ECO
# The views come from the ECO's layout, as the release's from its own, with
# the same names in a folder of their own.
ECO2_HANDOFF = $(HANDOFF)/ppmd_chip_eco2
ECO2_HANDOFF_WORK = $(HANDOFF)/work/ppmd_chip_eco2
eco2_spef = $(ECO2_CHIP)/$(call handoff_spef_ppmd_chip,$1)
eco2_spefs = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call eco2_spef,$(corner)))
eco2_handoff_views = \
	ppmd_chip.gds=$(ECO2_CHIP)/final.gds=fill \
	ppmd_chip.lef=$(ECO2_HANDOFF_WORK)/ppmd_chip.lef=views \
	$(foreach corner,$(VIEW_CORNERS),ppmd_chip_$(corner).lib=$(ECO2_HANDOFF_WORK)/ppmd_chip_$(corner).lib=views) \
	ppmd_chip.v=$(ECO2_CHIP)/final.v=final \
	$(foreach corner,$(VIEW_CORNERS),ppmd_chip_$(corner).spef=$(call eco2_spef,$(corner))=final) \
	$(foreach mode,$(HANDOFF_MODES),ppmd_chip_$(mode).sdc=$(ECO2_HANDOFF_WORK)/ppmd_chip_$(mode).sdc=sdc)
eco2_handoff_files = $(foreach view,$(eco2_handoff_views),$(call handoff_field,$(view),1))

$(ECO2_HANDOFF_WORK)/views.sha: $(ECO2_CHIP)/final.odb build/hyp_partition/views.done FORCE
	$(call stamp,$@,$(ECO2_CHIP)/final.def $(foreach corner,$(VIEW_CORNERS),$(call eco2_spef,$(corner))) $(partition_views) \
		$(sort $(foreach mode,$(HANDOFF_MODES),$(call sdc_sources,constraints/ppmd_chip_$(mode).sdc))) \
		flow/handoff_views.tcl flow/load.tcl flow/ppmd_chip/setup.tcl,$(PNR_VERSION) $(PNR) flow/handoff_views.tcl $(VIEW_CORNERS) $(HANDOFF_MODES))

$(ECO2_HANDOFF_WORK)/views.done: $(ECO2_HANDOFF_WORK)/views.sha
	@set -- $(eco2_spefs); \
	while [ $$# -gt 0 ]; do \
		echo "handoff: ppmd_chip with ECO 2, $$1 view"; \
		LEVEL=ppmd_chip BUILD_DIR=$(ECO2_CHIP) SPEFS="$$1 $$2" HANDOFF_WORK=$(ECO2_HANDOFF_WORK) \
			$(PNR) -log $(ECO2_HANDOFF_WORK)/views_$$1.log flow/handoff_views.tcl > /dev/null || exit 1; \
		shift 2; \
	done
	@for mode in $(HANDOFF_MODES); do \
		echo "handoff: ppmd_chip with ECO 2, $$mode constraints"; \
		LEVEL=ppmd_chip BUILD_DIR=$(ECO2_CHIP) MODE=$$mode SPEFS="$(eco2_spefs)" HANDOFF_WORK=$(ECO2_HANDOFF_WORK) \
			$(PNR) -log $(ECO2_HANDOFF_WORK)/sdc_$$mode.log flow/handoff_views.tcl > /dev/null || exit 1; \
	done
	@touch $@

handoff-ppmd_chip_eco2: $(ECO2_HANDOFF_WORK)/views.done $(ECO2_CHIP)/final.gds
	@rm -rf $(ECO2_HANDOFF)
	@mkdir -p $(ECO2_HANDOFF) $(ECO2_HANDOFF_WORK)/records
	@for view in $(eco2_handoff_views); do \
		set -- $$(echo $$view | tr '=' ' '); \
		python3 $(HANDOFF_SCRIPT) collect --source $$2 --dest $(ECO2_HANDOFF)/$$1 --record $(ECO2_HANDOFF_WORK)/records/$$1.json \
			--level ppmd_chip --target handoff-ppmd_chip_eco2 --stage $$3 || exit 1; \
	done
	python3 $(HANDOFF_SCRIPT) manifest --dir $(ECO2_HANDOFF) --records $(ECO2_HANDOFF_WORK)/records --level ppmd_chip $(eco2_handoff_files)
	python3 $(HANDOFF_SCRIPT) check $(ECO2_HANDOFF) --expect $(eco2_handoff_files)

# Picture of the routed top with the used spares and rerouted nets marked
eco2_picture_run = LEVEL=ppmd_chip STAGE=final BUILD_DIR=$(ECO2_CHIP) IMAGE=runs/ppmd_chip_eco2.png IMAGE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl && \
	python3 scripts/mark_eco.py --def $(ECO2_CHIP)/final.def --png runs/ppmd_chip_eco2.png --used-spares eco/eco2.tcl

$(ECO2)/picture.sha: $(ECO2_CHIP)/final.odb FORCE
	$(call stamp,$@,$(ECO2_CHIP)/final.def scripts/layout_image.tcl scripts/mark_eco.py scripts/mark_spares.py scripts/check_floorplan.py eco/eco2.tcl flow/load.tcl flow/ppmd_chip/setup.tcl,$(OPENROAD_VERSION) $(eco2_picture_run))

runs/ppmd_chip_eco2.png: $(ECO2)/picture.sha
	$(eco2_picture_run) > $(ECO2)/image.log 2>&1 || { tail -20 $(ECO2)/image.log; exit 1; }
	@ls $@ > /dev/null

picture-ppmd_chip_eco2: runs/ppmd_chip_eco2.png

.PRECIOUS: $(ECO2)/picture.sha
