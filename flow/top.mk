# TIMING VIEWS
# Each corner's Liberty is written in a session of its own, from the level's
# SDC without its port drivers. The top is built against views of the routed
# slice.
ABSTRACT_SOURCE := $(SLICE)/final.odb

$(SLICE)/abstract.sdc: $(SLICE_SDC)
	grep -v set_driving_cell $< > $@

# Arguments: level folder, design, SDC, source database, corner, tag, other settings.
define abstract_view
$(1)/sig/abstract_$(5): FORCE | $(4) $(1)/abstract.sdc
	@$$(call signature,flow/abstract.tcl flow/common.tcl $(4) $(1)/abstract.sdc $(wildcard $(basename $(4)).spef),$(5))

$(1)/$(2)_$(6).lib: $(1)/sig/abstract_$(5) | kit
	@$$(call run,abstract_$(5),DESIGN=$(2) RESULTS=$(1) SDC=$(1)/abstract.sdc CORNER=$(5) \
	  ABSTRACT_SOURCE=$(4) $(7) $$(OPENROAD) flow/abstract.tcl)
endef

$(eval $(call abstract_view,$(SLICE),rop_slice,$(SLICE_SDC),$(ABSTRACT_SOURCE),ss,SS,$(SLICE_SLVT_LIBS)))
$(eval $(call abstract_view,$(SLICE),rop_slice,$(SLICE_SDC),$(ABSTRACT_SOURCE),tt,TT,$(SLICE_SLVT_LIBS)))
$(eval $(call abstract_view,$(SLICE),rop_slice,$(SLICE_SDC),$(ABSTRACT_SOURCE),ff,FF,$(SLICE_SLVT_LIBS)))

$(SLICE)/rop_slice.lef: $(SLICE)/rop_slice_SS.lib

slice-abstract: $(SLICE)/rop_slice.lef $(SLICE)/rop_slice_SS.lib $(SLICE)/rop_slice_TT.lib $(SLICE)/rop_slice_FF.lib

.PHONY: slice-abstract

# TOP
TOP := build/rop_top
TOP_FILES = $(shell jq -r '.files[]' design.json)
TOP_SDC := constraints/rop_top.func.sdc
TOP_VIEWS := $(SLICE)/rop_slice.lef $(SLICE)/rop_slice_SS.lib
TOP_FF_VIEW := $(SLICE)/rop_slice_FF.lib
TOP_RUN = DESIGN=rop_top RESULTS=$(TOP) SDC=$(TOP_SDC) THREADS=$(THREADS) \
	EXTRA_LEFS=$(SLICE)/rop_slice.lef EXTRA_LIBS="$(SLICE)/rop_slice_{CORNER}.lib $(TOP_EXTRA_LIBS)"

# From the fill stage on, cells on failing setup paths may be SLVT, so those
# sessions read every SLVT library too.
TOP_SLVT_LIBS := $(foreach group,INVBUF_SLVT_{CORNER}_nldm_220122 SIMPLE_SLVT_{CORNER}_nldm_211120 \
	AO_SLVT_{CORNER}_nldm_211120 OA_SLVT_{CORNER}_nldm_211120 SEQ_SLVT_{CORNER}_nldm_220123,build/kit/asap7sc7p5t_$(group).lib)

# The clock tree's own cells are SLVT (flow/top/clock_tree.tcl), so the
# stages from the tree to the route read the SLVT buffers and gates too.
TOP_CLOCK_LIBS := $(foreach group,INVBUF_SLVT_{CORNER}_nldm_220122 SEQ_SLVT_{CORNER}_nldm_220123,build/kit/asap7sc7p5t_$(group).lib)

# The slices are hardened apart, so synthesis keeps them as black boxes.
$(TOP)/sig/1_synth: FORCE
	@$(call signature,$(TOP_FILES) design.json flow/common.tcl flow/synth.tcl flow/enable_reset_map.v flow/clock_gate_bypass.v,$(PERIOD_PS))

$(TOP)/1_synth.v: $(TOP)/sig/1_synth | kit
	@$(call run,1_synth,$(TOP_RUN) PERIOD_PS=$(PERIOD_PS) VERILOG_FILES="$(TOP_FILES)" BLACKBOXES=rop_slice \
	  $(YOSYS) -c flow/synth.tcl)

# One OpenROAD stage: name, script, previous checkpoint, other inputs.
define top_stage
$(TOP)/sig/$(1): FORCE | $(3) $(TOP_VIEWS)
	@$$(call signature,$(2) $(3) $(4) $(TOP_VIEWS) flow/common.tcl $(TOP_SDC),)

$(TOP)/$(1).odb: $(TOP)/sig/$(1) | kit
	@$$(call run,$(1),$$(TOP_RUN) $$(OPENROAD) $(2))
endef

$(eval $(call top_stage,2_1_scan,flow/scan.tcl,$(TOP)/1_synth.v,))
$(eval $(call top_stage,2_2_floorplan,flow/top/floorplan.tcl,$(TOP)/2_1_scan.odb,))
$(eval $(call top_stage,2_3_macros,flow/top/macros.tcl,$(TOP)/2_2_floorplan.odb,))
$(eval $(call top_stage,2_4_tapcell,flow/tapcell.tcl,$(TOP)/2_3_macros.odb,))
$(eval $(call top_stage,2_5_pdn,flow/top/pdn.tcl,$(TOP)/2_4_tapcell.odb,))
$(eval $(call top_stage,2_6_pins,flow/top/pins.tcl,$(TOP)/2_5_pdn.odb,))
$(eval $(call top_stage,3_1_place,flow/top/global_place.tcl,$(TOP)/2_6_pins.odb,))
$(eval $(call top_stage,3_2_stitch,flow/scan_stitch.tcl,$(TOP)/3_1_place.odb,))
$(eval $(call top_stage,3_3_resize,flow/resize.tcl,$(TOP)/3_2_stitch.odb,))
$(eval $(call top_stage,3_4_detail,flow/detail_place.tcl,$(TOP)/3_3_resize.odb,))
$(eval $(call top_stage,4_1_tree,flow/top/clock_tree.tcl,$(TOP)/3_4_detail.odb,flow/top/htree.tcl flow/top/clock_procs.tcl $(TOP_FF_VIEW)))
$(eval $(call top_stage,4_1_cts,flow/top/tree_repair.tcl,$(TOP)/4_1_tree.odb,flow/top/clock_procs.tcl))
$(eval $(call top_stage,5_1_grt,flow/top/global_route.tcl,$(TOP)/4_1_cts.odb,flow/top/hold_repair.tcl flow/top/clock_procs.tcl $(TOP_FF_VIEW)))
$(eval $(call top_stage,5_2_route,flow/top/detail_route.tcl,$(TOP)/5_1_grt.odb,flow/top/route_priority.tcl flow/top/htree_guides.tcl))
$(eval $(call top_stage,5_3_fill,flow/top/eco_fill.tcl,$(TOP)/5_2_route.odb,flow/top/eco_plan.tcl flow/top/clock_slew_plan.tcl flow/top/eco_route.tcl flow/top/route_priority.tcl flow/top/htree_guides.tcl flow/top/htree_mend.tcl flow/top/hold_repair.tcl flow/top/hold_branches.tcl $(SLICE)/rop_slice_TT.lib $(TOP_FF_VIEW)))

# The stages that load the fast corner need the slice's fast view, and the
# final files every corner's; the placement stages read the slow view alone.
$(TOP)/sig/4_1_tree $(TOP)/sig/5_1_grt $(TOP)/sig/5_3_fill: | $(TOP_FF_VIEW)
$(TOP)/sig/5_3_fill: | $(SLICE)/rop_slice_TT.lib
$(TOP)/sig/final: | $(SLICE)/rop_slice_TT.lib $(TOP_FF_VIEW)

# The top's detailed route and the fill stage's ECO route run alone on
# fourteen threads.
$(TOP)/5_2_route.odb $(TOP)/5_3_fill.odb: private THREADS := 14
$(TOP)/4_1_tree.odb $(TOP)/4_1_cts.odb $(TOP)/5_1_grt.odb $(TOP)/5_2_route.odb: private TOP_EXTRA_LIBS := $(TOP_CLOCK_LIBS)
$(TOP)/5_3_fill.odb $(TOP)/final.odb: private TOP_EXTRA_LIBS := $(TOP_SLVT_LIBS)

# FINAL FILES
$(TOP)/sig/final: FORCE | $(TOP)/5_3_fill.odb
	@$(call signature,flow/final.tcl $(TOP)/5_3_fill.odb flow/common.tcl $(TOP_SDC))

$(TOP)/final.odb: $(TOP)/sig/final | kit
	@$(call run,final,$(TOP_RUN) $(OPENROAD) flow/final.tcl)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.sdc: $(TOP)/final.odb

# GDS
# The slices' layout is merged from their own GDS.
TOP_LEFS := $(SLICE_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef $(SLICE)/rop_slice.lef

$(TOP)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(SLICE)/rop_slice.lef
	python3 /opt/orfs/flow/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(@D) --lef-files $(TOP_LEFS)

# The GDS follows the database: the DEF has no recipe of its own, so a new
# database alone did not make the GDS again.
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/final.def $(TOP)/klayout.lyt $(SLICE)/final.gds
	@$(call run,gds,env GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=rop_top \
	  -rd in_def=$(TOP)/final.def -rd in_files="$(CELL_GDS) $(abspath $(SLICE)/final.gds)" -rd seal_file="" \
	  -rd out_file=$(TOP)/final_partial.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r /opt/orfs/flow/util/def2stream.py)
	@if grep -q 'ERROR' $(TOP)/logs/gds.log; then grep ERROR $(TOP)/logs/gds.log; exit 1; fi
	mv $(TOP)/final_partial.gds $@

# TOP VIEWS
$(TOP)/abstract.sdc: $(TOP_SDC)
	grep -v set_driving_cell $< > $@

$(eval $(call abstract_view,$(TOP),rop_top,$(TOP_SDC),$(TOP)/final.odb,ss,SS,EXTRA_LIBS="$(SLICE)/rop_slice_{CORNER}.lib $(TOP_SLVT_LIBS)"))
$(eval $(call abstract_view,$(TOP),rop_top,$(TOP_SDC),$(TOP)/final.odb,tt,TT,EXTRA_LIBS="$(SLICE)/rop_slice_{CORNER}.lib $(TOP_SLVT_LIBS)"))
$(eval $(call abstract_view,$(TOP),rop_top,$(TOP_SDC),$(TOP)/final.odb,ff,FF,EXTRA_LIBS="$(SLICE)/rop_slice_{CORNER}.lib $(TOP_SLVT_LIBS)"))

$(TOP)/rop_top.lef: $(TOP)/rop_top_SS.lib

# LAYOUT PICTURE
PYTHON_EXE ?= python3

# Placed cells coloured by the unit that their names keep.
runs/rop_top_placed.png: $(TOP)/3_4_detail.odb flow/top/picture.tcl flow/top/picture.py
	@mkdir -p $(@D) $(TOP)/logs
	DESIGN=rop_top RESULTS=$(TOP) BOXES=$(TOP)/picture_boxes.txt $(OPENROAD) flow/top/picture.tcl > $(TOP)/logs/picture.log
	$(PYTHON_EXE) flow/top/picture.py $(TOP)/picture_boxes.txt $@

# The routed top as boxes: slices, SRAMs, cells by unit and the H-tree's wires.
runs/rop_top.png: $(TOP)/final.odb flow/top/picture_boxes.tcl flow/top/routed_picture.py
	@mkdir -p $(@D) $(TOP)/logs
	DATABASE=$< BOXES=$(TOP)/routed_boxes.txt $(OPENROAD) flow/top/picture_boxes.tcl > $(TOP)/logs/routed_picture.log
	$(KLAYOUT) -zz -rd boxes=$(TOP)/routed_boxes.txt -rd out=$@ -r flow/top/routed_picture.py

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_6_pins.odb
top-place: $(TOP)/3_3_resize.odb
top-detail: $(TOP)/3_4_detail.odb
top-picture: runs/rop_top_placed.png
top-routed-picture: runs/rop_top.png
top-cts: $(TOP)/4_1_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds

.PHONY: top-synth top-floorplan top-place top-detail top-picture top-routed-picture top-cts top-route top-final

# HAND-OFF VIEWS
# For each level: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC.
views: $(foreach level,$(SLICE)/rop_slice $(TOP)/rop_top,$(level).lef $(level)_SS.lib $(level)_TT.lib $(level)_FF.lib) \
  $(foreach level,$(SLICE) $(TOP),$(level)/final.gds $(level)/final.v $(level)/final.spef $(level)/final.sdc)

.PHONY: views

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off runs of both levels
# (the slice's first: the top's levels check reads its verdict), and the
# project's own checks with the floorplan rules and the cell table. Outside
# CI: it takes hours. With make -j 2 the own checks run one after another
# beside the sign-off runs. SIGNOFF_FLAGS takes --record to write the runs'
# figures to runs/signoff.csv. The tool takes --release only in a run of its
# own, which compares the figures with that record: make release.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 10

signoff: signoff-runs signoff-checks

SLICE_VIEWS := $(SLICE)/rop_slice.lef $(SLICE)/rop_slice_SS.lib $(SLICE)/rop_slice_TT.lib $(SLICE)/rop_slice_FF.lib \
  $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.sdc

# The slice's run starts once its own views are built, beside the top's flow.
signoff-runs: signoff-slice signoff-top

signoff-slice: $(SLICE_VIEWS)
	signoff run signoff/rop_slice.toml --out build/signoff/rop_slice -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: views signoff-slice
	signoff run signoff/rop_top.toml --out build/signoff/rop_top -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks: views
	$(MAKE) -j 1 -k checks check-floorplan check-floorplan-top cell-table

# The release bars, on the build and record that make signoff SIGNOFF_FLAGS=--record left.
release:
	signoff run signoff/rop_slice.toml --out build/signoff/rop_slice_release -j $(SIGNOFF_CORES) --release
	signoff run signoff/rop_top.toml --out build/signoff/rop_top_release -j $(SIGNOFF_CORES) --release

.PHONY: signoff signoff-runs signoff-slice signoff-top signoff-checks release
