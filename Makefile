SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

THREADS := 4
PLATFORM := /opt/orfs/flow/platforms/asap7
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# CONTENT SIGNATURES
# A stage reruns when the checksum of its inputs changes, not their dates. Its
# signature file is rewritten only when the checksums differ.
signature = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs a stage's command with its log, and records its runtime.
run = mkdir -p $(@D)/logs; start=$$(date +%s); \
	if ! $(2) > $(@D)/logs/$(1).log 2>&1; then tail -40 $(@D)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/runtimes.txt

# KIT
# Unpacked run-time copies of the kit's Liberty, which ABC can't read packed.
KIT_LIBS := $(patsubst %.gz,%,$(notdir $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)))

build/kit/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

build/kit/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit: $(addprefix build/kit/,$(KIT_LIBS))

.PHONY: kit

# SLICE
SLICE := build/rop_slice
SLICE_FILES = $(shell jq -r '.files[]' designs/rop_slice.json)
SLICE_SDC := constraints/rop_slice.func.sdc
SLICE_RUN = DESIGN=rop_slice RESULTS=$(SLICE) SDC=$(SLICE_SDC) THREADS=$(THREADS) $(SLICE_EXTRA)

# From the fill stage on, a few of the slice's clock buffers and of the cells
# on paths that miss setup are SLVT, so those sessions read the SLVT Liberty
# too.
SLICE_SLVT_LIBS := EXTRA_LIBS="$(foreach group,INVBUF_SLVT_{CORNER}_nldm_220122 SIMPLE_SLVT_{CORNER}_nldm_211120 \
	AO_SLVT_{CORNER}_nldm_211120 OA_SLVT_{CORNER}_nldm_211120 SEQ_SLVT_{CORNER}_nldm_220123,build/kit/asap7sc7p5t_$(group).lib)"
PERIOD_PS := 1176

$(SLICE)/sig/1_synth: FORCE
	@$(call signature,$(SLICE_FILES) designs/rop_slice.json flow/common.tcl flow/synth.tcl $(wildcard flow/*.v),$(PERIOD_PS) $(SYNTH_PARAMS))

$(SLICE)/1_synth.v: $(SLICE)/sig/1_synth | kit
	@$(call run,1_synth,$(SLICE_RUN) PERIOD_PS=$(PERIOD_PS) VERILOG_FILES="$(SLICE_FILES)" SYNTH_PARAMS="$(SYNTH_PARAMS)" $(YOSYS) -c flow/synth.tcl)

# One OpenROAD stage: name, script, previous checkpoint, other inputs.
define slice_stage
$(SLICE)/sig/$(1): FORCE | $(3)
	@$$(call signature,$(2) $(3) $(4) flow/common.tcl $(SLICE_SDC))

$(SLICE)/$(1).odb: $(SLICE)/sig/$(1) | kit
	@$$(call run,$(1),$$(SLICE_RUN) $$(OPENROAD) $(2))
endef

$(eval $(call slice_stage,2_1_scan,flow/scan.tcl,$(SLICE)/1_synth.v,))
$(eval $(call slice_stage,2_2_floorplan,flow/slice/floorplan.tcl,$(SLICE)/2_1_scan.odb,))
$(eval $(call slice_stage,2_3_macros,flow/slice/macros.tcl,$(SLICE)/2_2_floorplan.odb,))
$(eval $(call slice_stage,2_4_tapcell,flow/tapcell.tcl,$(SLICE)/2_3_macros.odb,))
$(eval $(call slice_stage,2_5_pdn,flow/slice/pdn.tcl,$(SLICE)/2_4_tapcell.odb,))
$(eval $(call slice_stage,2_6_pins,flow/slice/pins.tcl,$(SLICE)/2_5_pdn.odb,))
$(eval $(call slice_stage,3_1_place,flow/global_place.tcl,$(SLICE)/2_6_pins.odb,))
$(eval $(call slice_stage,3_2_stitch,flow/scan_stitch.tcl,$(SLICE)/3_1_place.odb,))
$(eval $(call slice_stage,3_3_resize,flow/resize.tcl,$(SLICE)/3_2_stitch.odb,))
$(eval $(call slice_stage,3_4_detail,flow/detail_place.tcl,$(SLICE)/3_3_resize.odb,))
$(eval $(call slice_stage,4_1_cts,flow/clock_tree.tcl,$(SLICE)/3_4_detail.odb,))
$(eval $(call slice_stage,5_1_grt,flow/global_route.tcl,$(SLICE)/4_1_cts.odb,))
$(eval $(call slice_stage,5_2_route,flow/detail_route.tcl,$(SLICE)/5_1_grt.odb,))
# The slice's fill stage first swaps its latest clock buffers, and cells on
# paths within 10 ps of setup at SS, to SLVT.
$(eval $(call slice_stage,5_3_fill,flow/slice/eco_fill.tcl,$(SLICE)/5_2_route.odb,flow/slice/late_clock.tcl))
$(SLICE)/5_3_fill.odb $(SLICE)/final.odb: private SLICE_EXTRA := $(SLICE_SLVT_LIBS)

# Detailed routing runs on eight threads, the other stages on four.
$(SLICE)/5_2_route.odb: private THREADS := 8

# FINAL FILES
# The routed database, its DEF, netlist and SDC, and a SPEF per corner.
$(SLICE)/sig/final: FORCE | $(SLICE)/5_3_fill.odb
	@$(call signature,flow/final.tcl $(SLICE)/5_3_fill.odb flow/common.tcl $(SLICE_SDC))

$(SLICE)/final.odb: $(SLICE)/sig/final | kit
	@$(call run,final,$(SLICE_RUN) $(OPENROAD) flow/final.tcl)

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.sdc: $(SLICE)/final.odb

# GDS
# KLayout streams the DEF with the kit's layer map and merges the cells'
# layouts, which stay instances. The banks have no layout in the kit and
# stay empty cells.
KLAYOUT := klayout
SLICE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SLICE)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 /opt/orfs/flow/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(@D) --lef-files $(SLICE_LEFS)

# The GDS follows the database: the DEF has no recipe of its own, so a new
# database alone did not make the GDS again.
$(SLICE)/final.gds: $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/klayout.lyt
	@$(call run,gds,env GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=rop_slice \
	  -rd in_def=$(SLICE)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(SLICE)/final_partial.gds -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
	  -r /opt/orfs/flow/util/def2stream.py)
	@if grep -q 'ERROR' $(SLICE)/logs/gds.log; then grep ERROR $(SLICE)/logs/gds.log; exit 1; fi
	mv $(SLICE)/final_partial.gds $@

# PICTURE
runs/rop_slice.png: $(SLICE)/final.gds flow/slice/picture.py
	$(KLAYOUT) -zz -rd gds=$< -rd layer_properties=$(PLATFORM)/KLayout/asap7.lyp -rd out=$@ -r flow/slice/picture.py


slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_6_pins.odb
slice-place: $(SLICE)/3_3_resize.odb
slice-detail: $(SLICE)/3_4_detail.odb
slice-cts: $(SLICE)/4_1_cts.odb
slice-route: $(SLICE)/5_2_route.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds
slice-picture: runs/rop_slice.png

.PHONY: slice-synth slice-floorplan slice-place slice-detail slice-cts slice-route slice-final slice-picture

# CHECKS
check-floorplan: $(SLICE)/3_4_detail.odb
	CHECK_DB=$< DESIGN=rop_slice RESULTS=$(SLICE) $(OPENROAD) scripts/check_floorplan.tcl

# The top's rules need its routed database, and this target does not build it.
check-floorplan-top:
	CHECK_DB=$(TOP)/final.odb DESIGN=rop_top $(OPENROAD) scripts/check_floorplan.tcl

# A long M4 run added to one H-tree net of the routed top. CI runs every
# floorplan_* case on the slice, so this case has another name.
check-floorplan-top-case:
	mkdir -p $(CASES)
	CASE_IN=$(TOP)/final.odb CASE_OUT=$(CASES)/htree_layers.odb $(OPENROAD) tests/cases/htree_layers.tcl > $(CASES)/htree_layers_build.log
	@$(call expect_failure,htree_layers,CHECK_DB=$(CASES)/htree_layers.odb DESIGN=rop_top $(OPENROAD) scripts/check_floorplan.tcl,htree_layers)

.PHONY: check-floorplan check-floorplan-top check-floorplan-top-case

include flow/top.mk
include flow/checks.mk

# PROTOCOL MODELS
# The Murphi models, outside CI: each must finish within its time budget.
model:
	model/murphi/run.sh

.PHONY: model
