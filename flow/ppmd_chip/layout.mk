# Chip layout hand-off targets
# Included after flow/layout.mk, whose stamp, kit and picture variables it uses.

CHIP = build/ppmd_chip

.PHONY: eco-ppmd_chip gds-ppmd_chip fill-ppmd_chip picture-ppmd_chip handoff-ppmd_chip

# ECO on the extracted routed layout, ahead of fill and the final extraction
$(CHIP)/eco.sha: $(CHIP)/route.odb FORCE
	$(call stamp,$@,$< $(call flow_files,ppmd_chip),$(PNR_VERSION) $(PNR) flow/ppmd_chip/eco.tcl)

$(CHIP)/eco.odb: $(CHIP)/eco.sha
	@echo "eco: ppmd_chip"
	LEVEL=ppmd_chip $(PNR) -log $(CHIP)/eco.log flow/ppmd_chip/eco.tcl

# The final stage fills the ECO's result and writes the netlist and a SPEF per corner
$(CHIP)/final.sha: $(CHIP)/eco.odb

eco-ppmd_chip: $(CHIP)/eco.odb

# GDS merged from the final DEF, the partitions' GDS and the kit's cells, SRAM and pads,
# with the seal ring and a bond pad on every pad cell
# The DEF reader looks for a LEF named without its full path beside the DEF.
# The seal ring and bond pads come from the kit's PCells, which KLayout loads
# only with the sg13g2 technology and the kit's path.
chip_gds_lefs = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(abspath build/hyp_partition/hyp_partition.lef)
chip_gds_cells = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds build/hyp_partition/final.gds
chip_gds_scripts = scripts/merge_gds.py scripts/seal_ring.py scripts/bond_pads.py
chip_gds_run = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	$(KLAYOUT) -n sg13g2 -r scripts/merge_gds.py -rd def_file=$(CHIP)/final.def \
	-rd out=$(CHIP)/merged.gds -rd tech=$(KIT_TECH) -rd top=ppmd_chip -rd pad_ring=1 \
	-rd lefs="$(chip_gds_lefs)" -rd gds="$(chip_gds_cells)"

$(CHIP)/gds.sha: $(CHIP)/final.odb FORCE
	$(call stamp,$@,$(CHIP)/final.def build/hyp_partition/final.gds $(chip_gds_scripts),$(chip_gds_run))

$(CHIP)/merged.gds: $(CHIP)/gds.sha
	@echo "gds: ppmd_chip"
	$(chip_gds_run) > $(CHIP)/gds.log 2>&1 || { tail -20 $(CHIP)/gds.log; exit 1; }
	@tail -1 $(CHIP)/gds.log

gds-ppmd_chip: $(CHIP)/merged.gds

# Active, poly and metal fill for the density rules, tile by tile, inside the seal ring
chip_fill_run = $(KLAYOUT) -r scripts/fill_gds.py -rd input=$(CHIP)/merged.gds \
	-rd output=$(CHIP)/final.gds -rd top=ppmd_chip -rd threads=$(THREADS)

$(CHIP)/fill.sha: $(CHIP)/merged.gds FORCE
	$(call stamp,$@,$< scripts/fill_gds.py,$(chip_fill_run))

$(CHIP)/final.gds: $(CHIP)/fill.sha
	@echo "fill: ppmd_chip"
	$(chip_fill_run) > $(CHIP)/fill.log 2>&1 || { tail -20 $(CHIP)/fill.log; exit 1; }
	@tail -9 $(CHIP)/fill.log

fill-ppmd_chip: $(CHIP)/final.gds

# Picture of the routed chip for the run records
chip_picture_run = LEVEL=ppmd_chip STAGE=final IMAGE=runs/ppmd_chip_route.png IMAGE_WIDTH=480 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl && \
	LEVEL=ppmd_chip STAGE=final IMAGE=runs/ppmd_chip_spares.png IMAGE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl && \
	python3 scripts/mark_spares.py --def $(CHIP)/final.def --png runs/ppmd_chip_spares.png --clusters 24

$(CHIP)/picture.sha: $(CHIP)/final.odb FORCE
	$(call stamp,$@,$(CHIP)/final.def scripts/layout_image.tcl scripts/mark_spares.py flow/load.tcl flow/ppmd_chip/setup.tcl,$(OPENROAD_VERSION) $(chip_picture_run))

runs/ppmd_chip_route.png: $(CHIP)/picture.sha
	$(chip_picture_run) > $(CHIP)/image.log 2>&1 || { tail -20 $(CHIP)/image.log; exit 1; }
	@ls $@ > /dev/null

picture-ppmd_chip: runs/ppmd_chip_route.png

# Hand-off views of the top
# The top's flow extracts no typical corner. Its nominal extraction is the
# typical one, at the wire scale of 1.0 that the partition's typical corner uses.
handoff_spef_ppmd_chip = $(if $(filter typ_%,$1),final.spef,final_$1.spef)
handoff_gds_ppmd_chip = $(CHIP)/final.gds=fill-ppmd_chip=fill
handoff_view_dir_ppmd_chip = $(HANDOFF)/work/ppmd_chip
handoff_view_target_ppmd_chip = handoff-views-ppmd_chip
partition_views = build/hyp_partition/hyp_partition.lef $(foreach corner,$(VIEW_CORNERS),build/hyp_partition/hyp_partition_$(corner).lib)

# Timing views and abstract of the top, each corner in a session of its own
$(HANDOFF)/work/ppmd_chip/views.sha: $(CHIP)/final.odb build/hyp_partition/views.done FORCE
	$(call stamp,$@,$< $(call handoff_spef_files,ppmd_chip) $(partition_views) $(call sdc_sources,constraints/ppmd_chip_func.sdc) \
		flow/handoff_views.tcl flow/load.tcl flow/ppmd_chip/setup.tcl,$(PNR_VERSION) $(PNR) flow/handoff_views.tcl $(VIEW_CORNERS))

$(HANDOFF)/work/ppmd_chip/views.done: $(HANDOFF)/work/ppmd_chip/views.sha
	@set -- $(call handoff_spefs,ppmd_chip); \
	while [ $$# -gt 0 ]; do \
		echo "handoff: ppmd_chip $$1 view"; \
		LEVEL=ppmd_chip SPEFS="$$1 $$2" HANDOFF_WORK=$(HANDOFF)/work/ppmd_chip \
			$(PNR) -log $(HANDOFF)/work/ppmd_chip/views_$$1.log flow/handoff_views.tcl > /dev/null || exit 1; \
		shift 2; \
	done
	@ls $(HANDOFF)/work/ppmd_chip/ppmd_chip.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/work/ppmd_chip/ppmd_chip_$(corner).lib) > /dev/null
	@touch $@

.PHONY: handoff-views-ppmd_chip
handoff-views-ppmd_chip: $(HANDOFF)/work/ppmd_chip/views.done

$(eval $(call handoff_rules,ppmd_chip))

# The top's views read the partition's, so the partition is handed off first
handoff-ppmd_chip:
	$(MAKE) handoff-hyp_partition
	$(MAKE) handoff-collect-ppmd_chip picture-ppmd_chip

.PRECIOUS: $(CHIP)/eco.sha $(CHIP)/eco.odb $(CHIP)/gds.sha $(CHIP)/merged.gds $(CHIP)/fill.sha \
	$(CHIP)/picture.sha
