# Functional ECO 1: the pulse window at lock
# The patches apply to copies of the RTL and the bench in the ECO's own build
# folder, and the stage changes the released routed layout of the top. rtl/,
# tb/ and flow/ stay as released, so make still rebuilds release 1.0.

ECO1 = build/ppmd_chip_eco1
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_REGISTERS = 'u_core/u_tracking/track_window[*' 'u_core/u_spine_head/partition_window[*'
ECO1_RTL = $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL_ppmd_chip))
ECO1_CHANGED_RTL = $(addprefix $(ECO1)/,$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch))
ECO1_START = build/ppmd_chip/final.odb

.PHONY: eco1-sources eco1-synth eco1-ppmd_chip gds-ppmd_chip_eco1 equiv-ppmd_chip_eco1 regress-eco1

# Patched copies of the RTL and the bench, and their design file
$(ECO1)/sources.sha: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)) $(ECO1_PATCHES) designs/ppmd_chip.json scripts/eco_design.py,patch -p1 $(ECO1_PATCHES))

$(ECO1)/sources.done: $(ECO1)/sources.sha
	@echo "eco1: patching copies of rtl/ and tb/"
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do \
		(cd $(ECO1) && patch -p1 --no-backup-if-mismatch --forward --batch < $(CURDIR)/$$patch) || exit 1; \
	done
	python3 scripts/eco_design.py --design designs/ppmd_chip.json --copy $(ECO1) --out $(ECO1)/ppmd_chip.json
	@touch $@

eco1-sources: $(ECO1)/sources.done

# Synthesis of the patched RTL, as the release's own synthesis of the top
eco1_synth_run = $(call synth_command,ppmd_chip,$(ECO1)/synth,$(call synth_sdc,ppmd_chip),$(ECO1_RTL),$(synth_blackboxes_ppmd_chip),$(synth_libs_ppmd_chip),$(synth_lefs_ppmd_chip))

$(ECO1)/synth/inputs.sha: $(ECO1)/sources.done build/hyp_partition/views.done FORCE
	$(call stamp,$@,$(ECO1_RTL) $(call sdc_files,ppmd_chip) $(SYNTH_SCRIPT) tools/tools.mk $(synth_libs_ppmd_chip) $(synth_lefs_ppmd_chip),$(SYNTH_VERSION) $(eco1_synth_run))

$(ECO1)/synth/netlist.v: $(ECO1)/synth/inputs.sha
	@echo "synth: ppmd_chip with ECO 1"
	$(eco1_synth_run) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|SEQ-011" $(ECO1)/synth/synth.log

eco1-synth: $(ECO1)/synth/netlist.v

# Cones of the changed registers, against the release's synthesis
eco1_lefs = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/hyp_partition/hyp_partition.lef
eco1_cones_run = python3 scripts/eco_cones.py --netlist $(ECO1)/synth/netlist.v --registers $(ECO1)/synth/registers.tsv \
	--released-registers build/ppmd_chip/synth/registers.tsv --changed $(ECO1_REGISTERS) \
	--lef $(eco1_lefs) --out $(ECO1)/cones.json

$(ECO1)/cones.sha: $(ECO1)/synth/netlist.v build/ppmd_chip/synth/netlist.v FORCE
	$(call stamp,$@,$(ECO1)/synth/netlist.v $(ECO1)/synth/registers.tsv build/ppmd_chip/synth/registers.tsv scripts/eco_cones.py,$(eco1_cones_run))

$(ECO1)/cones.tcl: $(ECO1)/cones.sha
	$(eco1_cones_run)

# The ECO stage on the released routed layout, to fill and extraction
eco1_stage_run = LEVEL=ppmd_chip BUILD_DIR=$(ECO1) ECO_SETTINGS=eco/eco1.tcl ECO_START=$(ECO1_START) \
	ECO_CONES=$(ECO1)/cones.tcl $(PNR) -log $(ECO1)/final.log eco/functional_eco.tcl

$(ECO1)/final.sha: $(ECO1)/cones.tcl $(ECO1_START) FORCE
	$(call stamp,$@,$(ECO1)/cones.tcl $(ECO1_START) eco/functional_eco.tcl eco/eco1.tcl $(call flow_files,ppmd_chip),$(PNR_VERSION) $(eco1_stage_run))

$(ECO1)/final.odb: $(ECO1)/final.sha
	@echo "eco1: ppmd_chip"
	$(eco1_stage_run) > /dev/null || { grep -h "Error\|eco1:" $(ECO1)/final.log | tail -20; exit 1; }
	@grep -h "^eco1:" $(ECO1)/final.log

eco1-ppmd_chip: $(ECO1)/final.odb

# GDS as the release's: merged, sealed, padded and filled
eco1_gds_run = $(subst $(CHIP)/,$(ECO1)/,$(chip_gds_run))
eco1_fill_run = $(subst $(CHIP)/,$(ECO1)/,$(chip_fill_run))

$(ECO1)/gds.sha: $(ECO1)/final.odb build/hyp_partition/final.gds FORCE
	$(call stamp,$@,$(ECO1)/final.def build/hyp_partition/final.gds $(chip_gds_scripts),$(eco1_gds_run))

$(ECO1)/merged.gds: $(ECO1)/gds.sha
	@echo "gds: ppmd_chip with ECO 1"
	$(eco1_gds_run) > $(ECO1)/gds.log 2>&1 || { tail -20 $(ECO1)/gds.log; exit 1; }
	@tail -1 $(ECO1)/gds.log

$(ECO1)/fill.sha: $(ECO1)/merged.gds FORCE
	$(call stamp,$@,$< scripts/fill_gds.py,$(eco1_fill_run))

$(ECO1)/final.gds: $(ECO1)/fill.sha
	@echo "fill: ppmd_chip with ECO 1"
	$(eco1_fill_run) > $(ECO1)/fill.log 2>&1 || { tail -20 $(ECO1)/fill.log; exit 1; }
	@tail -9 $(ECO1)/fill.log

gds-ppmd_chip_eco1: $(ECO1)/final.gds

# Equivalence of the ECO's netlist with the patched RTL
eco1_equiv_run = $(call equiv_command,ppmd_chip,$(ECO1)/final.v,$(ECO1)/synth/hints,build/eq_ppmd_chip_eco1,$(ECO1_RTL),$(equiv_clocks_ppmd_chip),$(synth_blackboxes_ppmd_chip))

build/eq_ppmd_chip_eco1/inputs.sha: $(ECO1)/final.odb FORCE
	$(call stamp,$@,$(ECO1)/final.v $(sort $(wildcard $(ECO1)/synth/hints/*)) $(ECO1_RTL) $(call equiv_tool_files,ppmd_chip),$(EQUIV_VERSION) $(eco1_equiv_run))

build/eq_ppmd_chip_eco1/proved: build/eq_ppmd_chip_eco1/inputs.sha
	@echo "equiv: ppmd_chip with ECO 1 from $(ECO1)/final.v"
	@rm -f $@
	$(eco1_equiv_run)
	@touch $@

equiv-ppmd_chip_eco1: build/eq_ppmd_chip_eco1/proved

# Seed regression of the patched RTL and bench
regress-eco1: $(ECO1)/sources.done
	$(MAKE) regress REGRESS_RTL=$(ECO1)/rtl REGRESS_TB=$(ECO1)/tb REGRESS_OUT=build/regress_eco1

.PRECIOUS: $(ECO1)/sources.sha $(ECO1)/sources.done $(ECO1)/synth/inputs.sha $(ECO1)/synth/netlist.v \
	$(ECO1)/cones.sha $(ECO1)/cones.tcl $(ECO1)/final.sha $(ECO1)/final.odb $(ECO1)/gds.sha $(ECO1)/merged.gds \
	$(ECO1)/fill.sha build/eq_ppmd_chip_eco1/inputs.sha

# Hand-off views of the top with the ECO
# The views come from the ECO's layout, as the release's from its own, with
# the same names in a folder of their own.
ECO1_HANDOFF = $(HANDOFF)/ppmd_chip_eco1
ECO1_HANDOFF_WORK = $(HANDOFF)/work/ppmd_chip_eco1
eco1_spef = $(ECO1)/$(call handoff_spef_ppmd_chip,$1)
eco1_spefs = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call eco1_spef,$(corner)))
eco1_handoff_views = \
	ppmd_chip.gds=$(ECO1)/final.gds=fill \
	ppmd_chip.lef=$(ECO1_HANDOFF_WORK)/ppmd_chip.lef=views \
	$(foreach corner,$(VIEW_CORNERS),ppmd_chip_$(corner).lib=$(ECO1_HANDOFF_WORK)/ppmd_chip_$(corner).lib=views) \
	ppmd_chip.v=$(ECO1)/final.v=final \
	$(foreach corner,$(VIEW_CORNERS),ppmd_chip_$(corner).spef=$(call eco1_spef,$(corner))=final) \
	$(foreach mode,$(HANDOFF_MODES),ppmd_chip_$(mode).sdc=$(ECO1_HANDOFF_WORK)/ppmd_chip_$(mode).sdc=sdc)
eco1_handoff_files = $(foreach view,$(eco1_handoff_views),$(call handoff_field,$(view),1))

$(ECO1_HANDOFF_WORK)/views.sha: $(ECO1)/final.odb build/hyp_partition/views.done FORCE
	$(call stamp,$@,$(ECO1)/final.def $(foreach corner,$(VIEW_CORNERS),$(call eco1_spef,$(corner))) $(partition_views) \
		$(sort $(foreach mode,$(HANDOFF_MODES),$(call sdc_sources,constraints/ppmd_chip_$(mode).sdc))) \
		flow/handoff_views.tcl flow/load.tcl flow/ppmd_chip/setup.tcl,$(PNR_VERSION) $(PNR) flow/handoff_views.tcl $(VIEW_CORNERS) $(HANDOFF_MODES))

$(ECO1_HANDOFF_WORK)/views.done: $(ECO1_HANDOFF_WORK)/views.sha
	@set -- $(eco1_spefs); \
	while [ $$# -gt 0 ]; do \
		echo "handoff: ppmd_chip with ECO 1, $$1 view"; \
		LEVEL=ppmd_chip BUILD_DIR=$(ECO1) SPEFS="$$1 $$2" HANDOFF_WORK=$(ECO1_HANDOFF_WORK) \
			$(PNR) -log $(ECO1_HANDOFF_WORK)/views_$$1.log flow/handoff_views.tcl > /dev/null || exit 1; \
		shift 2; \
	done
	@for mode in $(HANDOFF_MODES); do \
		echo "handoff: ppmd_chip with ECO 1, $$mode constraints"; \
		LEVEL=ppmd_chip BUILD_DIR=$(ECO1) MODE=$$mode SPEFS="$(eco1_spefs)" HANDOFF_WORK=$(ECO1_HANDOFF_WORK) \
			$(PNR) -log $(ECO1_HANDOFF_WORK)/sdc_$$mode.log flow/handoff_views.tcl > /dev/null || exit 1; \
	done
	@touch $@

.PHONY: handoff-ppmd_chip_eco1
handoff-ppmd_chip_eco1: $(ECO1_HANDOFF_WORK)/views.done $(ECO1)/final.gds
	@rm -rf $(ECO1_HANDOFF)
	@mkdir -p $(ECO1_HANDOFF) $(ECO1_HANDOFF_WORK)/records
	@for view in $(eco1_handoff_views); do \
		set -- $$(echo $$view | tr '=' ' '); \
		python3 $(HANDOFF_SCRIPT) collect --source $$2 --dest $(ECO1_HANDOFF)/$$1 --record $(ECO1_HANDOFF_WORK)/records/$$1.json \
			--level ppmd_chip --target handoff-ppmd_chip_eco1 --stage $$3 || exit 1; \
	done
	python3 $(HANDOFF_SCRIPT) manifest --dir $(ECO1_HANDOFF) --records $(ECO1_HANDOFF_WORK)/records --level ppmd_chip $(eco1_handoff_files)
	python3 $(HANDOFF_SCRIPT) check $(ECO1_HANDOFF) --expect $(eco1_handoff_files)

# The project's own checks on the top with the ECO
.PHONY: checks-ppmd_chip_eco1
checks-ppmd_chip_eco1:
	@failed=0; \
	for corner in $(HIER_CORNERS); do \
		for check in flat_timing clock_tree_report; do \
			echo "eco1: $$check at $$corner"; \
			LEVEL=ppmd_chip BUILD_DIR=$(ECO1) CORNER=$$corner $(PNR) -log $(ECO1)/$${check}_$$corner.log \
				scripts/$$check.tcl || failed=1; \
		done; \
	done; \
	echo "eco1: scan shift"; \
	python3 scripts/scan_shift.py --netlist $(ECO1)/final.v --top ppmd_chip --chains 10 \
		--partition build/hyp_partition/final.v --out build/scan/ppmd_chip_eco1 || failed=1; \
	echo "eco1: four-state check"; \
	bash scripts/four_state.sh $(ECO1_CHANGED_RTL) || failed=1; \
	echo "eco1: idle and full-load power"; \
	TOP_BUILD=$(ECO1) POWER_OUT=build/power_eco1 THREADS=$(THREADS) scripts/power_ppmd_chip.sh $(POWER_OPTIONS) || failed=1; \
	echo "eco1: flat IR drop"; \
	python3 scripts/ir_flat.py --top-def $(ECO1)/final.def --block-lef build/hyp_partition/hyp_partition.lef \
		--top-run build/signoff/ppmd_chip-eco1 --block-run $(IR_BLOCK_RUN) \
		--block-config signoff/hyp_partition.toml --flat-dir build/ir_eco1 || failed=1; \
	echo "eco1: floorplan"; \
	python3 scripts/check_floorplan.py --level ppmd_chip --def $(ECO1)/final.def || failed=1; \
	exit $$failed
