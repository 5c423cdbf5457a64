# Layout hand-off targets
# Included at the end of the Makefile, after its stamp and stage rules.

KLAYOUT = klayout -zz
KIT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: eco-hyp_partition views-hyp_partition gds-hyp_partition check-hyp_partition \
	picture-hyp_partition ir-hyp_partition handoff-hyp_partition

# Stamps take the layout SDC under flow/ too
flow_files = $(sort $(wildcard flow/*.tcl flow/$1/*.tcl flow/$1/*.sdc tools/layout_*.tcl)) $(call sdc_files,$1) \
	scripts/order_def_wires.py

# ECO on the routed database, ahead of fill and extraction
build/hyp_partition/eco.sha: build/hyp_partition/route.odb FORCE
	$(call stamp,$@,$< $(call flow_files,hyp_partition),$(PNR_VERSION) $(PNR) flow/hyp_partition/eco.tcl)

build/hyp_partition/eco.odb: build/hyp_partition/eco.sha
	@echo "eco: hyp_partition"
	LEVEL=hyp_partition $(PNR) -log build/hyp_partition/eco.log flow/hyp_partition/eco.tcl

# The final stage starts from the ECO
build/hyp_partition/final.sha: build/hyp_partition/eco.odb

eco-hyp_partition: build/hyp_partition/eco.odb

# Timing views, each corner in a session of its own, and the abstract
view_libs = $(foreach corner,$(VIEW_CORNERS),build/hyp_partition/hyp_partition_$(corner).lib)

build/hyp_partition/views.sha: build/hyp_partition/final.odb FORCE
	$(call stamp,$@,$< $(call flow_files,hyp_partition),$(PNR_VERSION) $(PNR) flow/views.tcl $(VIEW_CORNERS))

build/hyp_partition/views.done: build/hyp_partition/views.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "views: hyp_partition $$corner"; \
		LEVEL=hyp_partition CORNER=$$corner $(PNR) -log build/hyp_partition/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@ls $(view_libs) build/hyp_partition/hyp_partition.lef > /dev/null
	@touch $@

views-hyp_partition: build/hyp_partition/views.done

# GDS merged from the final DEF and the kit's cell and SRAM layouts
gds_lefs = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
gds_cells = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
gds_run = $(KLAYOUT) -r scripts/merge_gds.py -rd def_file=build/hyp_partition/final.def \
	-rd out=build/hyp_partition/final.gds -rd tech=$(KIT_TECH) -rd top=hyp_partition \
	-rd lefs="$(gds_lefs)" -rd gds="$(gds_cells)"

build/hyp_partition/gds.sha: build/hyp_partition/final.odb FORCE
	$(call stamp,$@,build/hyp_partition/final.def scripts/merge_gds.py,$(gds_run))

build/hyp_partition/final.gds: build/hyp_partition/gds.sha
	@echo "gds: hyp_partition"
	$(gds_run) > build/hyp_partition/gds.log 2>&1 || { tail -20 build/hyp_partition/gds.log; exit 1; }
	@tail -1 build/hyp_partition/gds.log

gds-hyp_partition: build/hyp_partition/final.gds

# Hand-off views
# Each level's views are copied into build/handoff/LEVEL with a header that
# names the commit and the run, and its manifest lists them with their sha256.
HANDOFF = build/handoff
HANDOFF_MODES = func shift capture bist
HANDOFF_SCRIPT = scripts/handoff.py

# Keep the hand-off script out of the stage stamps, which take every
# flow/*.tcl, so that a change to it does not rebuild both levels
$(eval stage_flow_files = $(value flow_files))
flow_files = $(filter-out flow/handoff_views.tcl,$(call stage_flow_files,$1))

# Files that an SDC reads, following its source lines
sdc_sources = $1 $(foreach file,$(shell sed -n 's/^source  *//p' $1),$(call sdc_sources,$(file)))

# Extraction of each corner, as corner and file pairs
handoff_spef_hyp_partition = final_$1.spef
handoff_spef_files = $(foreach corner,$(VIEW_CORNERS),build/$1/$(call handoff_spef_$1,$(corner)))
handoff_spefs = $(foreach corner,$(VIEW_CORNERS),$(corner) build/$1/$(call handoff_spef_$1,$(corner)))

# Sources of the GDS and the timing views
handoff_gds_hyp_partition = build/hyp_partition/final.gds=gds-hyp_partition=gds
handoff_view_dir_hyp_partition = build/hyp_partition
handoff_view_target_hyp_partition = views-hyp_partition

# Every view as file=source=target=stage
handoff_views = \
	$1.gds=$(handoff_gds_$1) \
	$1.lef=$(handoff_view_dir_$1)/$1.lef=$(handoff_view_target_$1)=views \
	$(foreach corner,$(VIEW_CORNERS),$1_$(corner).lib=$(handoff_view_dir_$1)/$1_$(corner).lib=$(handoff_view_target_$1)=views) \
	$1.v=build/$1/final.v=final-$1=final \
	$(foreach corner,$(VIEW_CORNERS),$1_$(corner).spef=build/$1/$(call handoff_spef_$1,$(corner))=final-$1=final) \
	$(foreach mode,$(HANDOFF_MODES),$1_$(mode).sdc=$(HANDOFF)/work/$1/$1_$(mode).sdc=handoff-sdc-$1=sdc)
handoff_field = $(word $2,$(subst =, ,$1))
handoff_files = $(foreach view,$(call handoff_views,$1),$(call handoff_field,$(view),1))

# Constraints of each mode, written by the timer on the final layout
define handoff_sdc_rules
$(HANDOFF)/work/$1/sdc.sha: build/$1/final.odb FORCE
	$$(call stamp,$$@,$$< $$(call handoff_spef_files,$1) $$(sort $$(foreach mode,$(HANDOFF_MODES),$$(call sdc_sources,constraints/$1_$$(mode).sdc))) \
		flow/handoff_views.tcl flow/load.tcl flow/$1/setup.tcl,$$(PNR_VERSION) $$(PNR) flow/handoff_views.tcl $(HANDOFF_MODES))

$(HANDOFF)/work/$1/sdc.done: $(HANDOFF)/work/$1/sdc.sha
	@for mode in $(HANDOFF_MODES); do \
		echo "handoff: $1 $$$$mode constraints"; \
		LEVEL=$1 MODE=$$$$mode SPEFS="$$(call handoff_spefs,$1)" HANDOFF_WORK=$(HANDOFF)/work/$1 \
			$$(PNR) -log $(HANDOFF)/work/$1/sdc_$$$$mode.log flow/handoff_views.tcl > /dev/null || exit 1; \
	done
	@touch $$@

.PHONY: handoff-sdc-$1
handoff-sdc-$1: $(HANDOFF)/work/$1/sdc.done
endef

# Copy one view when its source's content changes: level, file, source, target, stage
define handoff_copy_rule
$(HANDOFF)/work/$1/records/$2.sha: $4 FORCE
	$$(call stamp,$$@,$3 $(HANDOFF_SCRIPT),collect $3 $4 $5)

$(HANDOFF)/$1/$2: $(HANDOFF)/work/$1/records/$2.sha
	python3 $(HANDOFF_SCRIPT) collect --source $3 --dest $$@ --record $(HANDOFF)/work/$1/records/$2.json \
		--level $1 --target $4 --stage $5
endef

# Manifest and check of one level
define handoff_rules
$(eval $(call handoff_sdc_rules,$1))
$(foreach view,$(call handoff_views,$1),$(eval $(call handoff_copy_rule,$1,$(call handoff_field,$(view),1),$(call handoff_field,$(view),2),$(call handoff_field,$(view),3),$(call handoff_field,$(view),4))))

$(HANDOFF)/$1/manifest.json: $(addprefix $(HANDOFF)/$1/,$(call handoff_files,$1))
	python3 $(HANDOFF_SCRIPT) manifest --dir $(HANDOFF)/$1 --records $(HANDOFF)/work/$1/records --level $1 $(call handoff_files,$1)

.PHONY: handoff-collect-$1
handoff-collect-$1: $(HANDOFF)/$1/manifest.json
	python3 $(HANDOFF_SCRIPT) check $(HANDOFF)/$1 --expect $(call handoff_files,$1)
endef
$(eval $(call handoff_rules,hyp_partition))

handoff-hyp_partition: handoff-collect-hyp_partition

# Manifest check on small views, with the faults it must catch
.PHONY: handoff-tests
handoff-tests:
	sh tests/handoff_check.sh

.PRECIOUS: $(HANDOFF)/work/%/sdc.sha $(HANDOFF)/work/%/sdc.done $(HANDOFF)/work/%.sha

# Floorplan and scan check of the final layout
check-hyp_partition: build/hyp_partition/final.odb
	python3 scripts/check_floorplan.py --level hyp_partition --def build/hyp_partition/final.def

# Picture of the routed partition for the run records
OPENROAD = openroad -exit -no_splash -threads $(THREADS)
OPENROAD_VERSION = $(shell openroad -version 2>&1 | head -1)
level_setup = flow/load.tcl flow/hyp_partition/setup.tcl
picture_run = LEVEL=hyp_partition STAGE=final IMAGE=runs/hyp_partition_route.png IMAGE_WIDTH=500 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl && \
	LEVEL=hyp_partition STAGE=final IMAGE=runs/hyp_partition_spares.png IMAGE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl && \
	python3 scripts/mark_spares.py --def build/hyp_partition/final.def --png runs/hyp_partition_spares.png --clusters 25

build/hyp_partition/picture.sha: build/hyp_partition/final.odb FORCE
	$(call stamp,$@,build/hyp_partition/final.def scripts/layout_image.tcl scripts/mark_spares.py $(level_setup),$(OPENROAD_VERSION) $(picture_run))

runs/hyp_partition_route.png: build/hyp_partition/picture.sha
	$(picture_run) > build/hyp_partition/image.log 2>&1 || { tail -20 build/hyp_partition/image.log; exit 1; }
	@ls $@ > /dev/null

picture-hyp_partition: runs/hyp_partition_route.png

# Static IR drop with the top's strap crossings as sources, and its map
# The map is the one before repair, under the vectorless estimate.
ir_sources_run = python3 scripts/ir_sources.py --def build/hyp_partition/final.def --csv build/hyp_partition/ir_sources.csv
ir_run = LEVEL=hyp_partition QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/hyp_partition/ir.tcl
ir_map_run = python3 scripts/ir_map.py --def build/hyp_partition/final.def --sources build/hyp_partition/ir_sources.csv \
	--vdd build/hyp_partition/ir_VDD.csv --vss build/hyp_partition/ir_VSS.csv --png runs/hyp_partition_ir_before.png
ir_inputs = build/hyp_partition/final.def build/hyp_partition/final_typ_1p20V_25C.spef scripts/ir_sources.py \
	scripts/ir_map.py flow/hyp_partition/ir.tcl $(level_setup) $(call sdc_files,hyp_partition)

build/hyp_partition/ir.sha: build/hyp_partition/final.odb FORCE
	$(call stamp,$@,$(ir_inputs),$(OPENROAD_VERSION) $(ir_sources_run) $(ir_run) $(ir_map_run))

build/hyp_partition/reports/ir.rpt: build/hyp_partition/ir.sha
	$(ir_sources_run)
	$(ir_run) > build/hyp_partition/ir.log 2>&1 || { tail -20 build/hyp_partition/ir.log; exit 1; }
	grep -E "PSM-0015|Supply voltage|Worstcase|Average IR|Percentage" build/hyp_partition/ir.log > $@
	@cat $@
	$(ir_map_run)

runs/hyp_partition_ir_before.png: build/hyp_partition/reports/ir.rpt
	@ls $@ > /dev/null

ir-hyp_partition: runs/hyp_partition_ir_before.png

.PRECIOUS: build/hyp_partition/eco.sha build/hyp_partition/eco.odb build/hyp_partition/views.sha \
	build/hyp_partition/gds.sha build/hyp_partition/picture.sha build/hyp_partition/ir.sha
