# OWN CHECKS
CHECKS := build/checks
CASES := $(CHECKS)/cases

# A case target builds a damaged input under build/checks/cases and passes
# only when its check fails on it with the given text on its FAIL line.
# Arguments: name, command, text.
expect_failure = mkdir -p $(CASES); \
	if $(2) > $(CASES)/$(1).log 2>&1; then \
	  tail -20 $(CASES)/$(1).log; echo "FAIL case $(1): the check passed a bad input"; exit 1; \
	elif grep -q '^FAIL .*$(3)' $(CASES)/$(1).log; then \
	  grep '^FAIL' $(CASES)/$(1).log | tail -1; echo "PASS case $(1): the check failed as expected"; \
	else \
	  tail -20 $(CASES)/$(1).log; echo "FAIL case $(1): the check failed without '$(3)'"; exit 1; \
	fi

# FOUR-STATE RESET
check-four-state:
	scripts/four_state_reset.sh

# A copy of the design with the grant ports' valid register left out of reset.
check-four-state-case:
	rm -rf $(CASES)/four_state_rtl
	mkdir -p $(CASES)/four_state_rtl
	cp -r design.json rtl $(CASES)/four_state_rtl/
	patch -p1 -d $(CASES)/four_state_rtl < tests/cases/four_state_no_reset.patch
	@$(call expect_failure,four_state,scripts/four_state_reset.sh $(CASES)/four_state_rtl $(CASES)/four_state_rtl/work,unknown control samples)

.PHONY: check-four-state check-four-state-case

# RESET GATING
# A proof on the RTL that rst_n alone holds the ready and grant valid outputs low.
check-reset-gating:
	scripts/reset_gating.sh

check-reset-gating-case:
	rm -rf $(CASES)/reset_gating_rtl
	mkdir -p $(CASES)/reset_gating_rtl
	cp -r design.json rtl $(CASES)/reset_gating_rtl/
	patch -p1 -d $(CASES)/reset_gating_rtl < tests/cases/reset_gating_no_rst_n.patch
	@$(call expect_failure,reset_gating,scripts/reset_gating.sh $(CASES)/reset_gating_rtl $(CASES)/reset_gating_rtl/work,an output can be high)

.PHONY: check-reset-gating check-reset-gating-case

# DATABASES
# Each check reads a level's final database, or until then its newest checkpoint.
latest_db = $(or $(wildcard $(1)/final.odb),$(lastword $(sort $(wildcard $(1)/[0-9]_*.odb))))
CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_STA := sta -no_init -threads 4 -exit
CASE_BASE = $(call latest_db,build/rop_slice)

# CELL MIX
check-cell-mix-slice:
	CHECK_DB=$(call latest_db,build/rop_slice) $(CHECK_OPENROAD) scripts/cell_mix.tcl

check-cell-mix-top:
	CHECK_DB=$(call latest_db,build/rop_top) $(CHECK_OPENROAD) scripts/cell_mix.tcl

check-cell-mix: check-cell-mix-slice check-cell-mix-top

# A third of the slice's cells swapped to SLVT, and hold repair against a 150 ps margin.
check-cell-mix-case:
	mkdir -p $(CASES)
	CASE_IN=$(CASE_BASE) CASE_OUT=$(CASES)/cell_mix_slvt.odb $(CHECK_OPENROAD) tests/cases/cell_mix_slvt.tcl > $(CASES)/cell_mix_slvt_build.log
	CASE_IN=$(CASE_BASE) CASE_OUT=$(CASES)/cell_mix_hold.odb $(CHECK_OPENROAD) tests/cases/cell_mix_hold.tcl > $(CASES)/cell_mix_hold_build.log
	@$(call expect_failure,cell_mix_slvt,CHECK_DB=$(CASES)/cell_mix_slvt.odb $(CHECK_OPENROAD) scripts/cell_mix.tcl,SLVT [0-9]* of [0-9]* cells .[3-9][0-9]\.)
	@$(call expect_failure,cell_mix_hold,CHECK_DB=$(CASES)/cell_mix_hold.odb $(CHECK_OPENROAD) scripts/cell_mix.tcl,of [0-9.]* um2 .[1-9][0-9]\.)

# CELL TABLE
# Cells and area by unit of both levels, from their final netlists. A saved
# netlist can stand in for either level, with its build named in the captions.
CELL_TABLE_TOP ?= $(TOP)/final.v
CELL_TABLE_SLICE ?= $(SLICE)/final.v
CELL_TABLE_BUILD ?=
CELL_TABLE_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeregfile_128x64 fakeregfile_64x64,--lef $(PLATFORM)/lef/$(lef).lef)
cell_table = $(PYTHON_EXE) scripts/cell_table.py --rtl rtl $(CELL_TABLE_LEFS)

cell-table:
	$(cell_table) --top $(CELL_TABLE_TOP) --slice $(CELL_TABLE_SLICE) --build "$(CELL_TABLE_BUILD)" \
	  --output $(CHECKS)/cell_table.rst

# The plan's tables of cells as built (the plan, Sizes and margins, Cells as
# built) are replaced between their marks from the final netlists.
plan-cell-table:
	$(cell_table) --top $(CELL_TABLE_TOP) --slice $(CELL_TABLE_SLICE) --build "$(CELL_TABLE_BUILD)" \
	  --into doc/plan.rst

# A missing top netlist, a document without the marks of the generated
# tables, and a slice netlist with one flop renamed into a unit that its RTL lacks.
cell-table-case:
	mkdir -p $(CASES)
	sed -f tests/cases/cell_table_stray_cell.sed $(CELL_TABLE_SLICE) > $(CASES)/cell_table_stray_cell.v
	@$(call expect_failure,cell_table_missing,$(cell_table) --top $(CASES)/no_such_netlist.v --slice $(CELL_TABLE_SLICE),netlist .* is missing)
	@$(call expect_failure,cell_table_no_marks,$(cell_table) --top $(CELL_TABLE_TOP) --slice $(CELL_TABLE_SLICE) --into tests/cases/cell_table_no_marks.rst,0 start and 0 end marks)
	@$(call expect_failure,cell_table_stray,$(cell_table) --top $(CELL_TABLE_TOP) --slice $(CASES)/cell_table_stray_cell.v,named after nothing in the RTL)

.PHONY: cell-table plan-cell-table cell-table-case

# SCAN FLUSH
check-scan-flush-slice:
	scripts/scan_flush.sh rop_slice

check-scan-flush-top:
	scripts/scan_flush.sh rop_top

check-scan-flush: check-scan-flush-slice check-scan-flush-top

# One flop in the middle of slice chain 1 with its scan enable tied low.
check-scan-flush-case:
	mkdir -p $(CASES)
	CASE_IN=$(CASE_BASE) CASE_OUT=$(CASES)/scan_stuck_enable.odb $(CHECK_OPENROAD) tests/cases/scan_flush_stuck_enable.tcl > $(CASES)/scan_stuck_enable_build.log
	@$(call expect_failure,scan_flush,SLICE_DB=$(CASES)/scan_stuck_enable.odb SCAN_WORK=$(CASES)/scan scripts/scan_flush.sh rop_slice,1 of 2 chains)

.PHONY: check-cell-mix check-cell-mix-slice check-cell-mix-top check-cell-mix-case
.PHONY: check-scan-flush check-scan-flush-slice check-scan-flush-top check-scan-flush-case

# FLAT VIEWS
# Both levels' netlists and parasitics at SS and FF, for the flat checks.
VIEWS := $(CHECKS)/views

check-views-slice:
	CHECK_DB=$(call latest_db,build/rop_slice) VIEW_DIR=$(VIEWS)/rop_slice $(CHECK_OPENROAD) scripts/flat_views.tcl

check-views-top:
	CHECK_DB=$(call latest_db,build/rop_top) VIEW_DIR=$(VIEWS)/rop_top BLOCK_LIBS=build/rop_slice/rop_slice_SS.lib \
	  $(CHECK_OPENROAD) scripts/flat_views.tcl

check-views: check-views-slice check-views-top

# CLOCK REPORT
# The five H-tree tap pins, by instance path, as the tree script names them.
TAP_PINS ?= clkbuf_htree_slice0_tap/Y clkbuf_htree_slice1_tap/Y clkbuf_htree_slice2_tap/Y clkbuf_htree_slice3_tap/Y clkbuf_htree_spine_tap/Y

# Both corners run, and the target fails if either does.
check-clock: check-views
	status=0; \
	for corner in ss ff; do \
	  VIEWS=$(VIEWS) CORNER=$$corner TAP_PINS="$(TAP_PINS)" $(CHECK_STA) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# FLAT TIMING
check-flat-timing: check-views
	status=0; \
	for mode in func scan; do \
	  for corner in ss ff; do \
	    VIEWS=$(VIEWS) MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/flat_timing.tcl \
	      > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/flat_timing_$${mode}_$$corner.log || { echo "FAIL flat_timing $$mode $$corner: no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# IDLE POWER
check-idle-power: check-views
	VIEWS=$(VIEWS) scripts/idle_power.sh

# Six buffers in front of slice 3's clock pin in the top's database.
check-clock-case: check-views
	mkdir -p $(CASES)/clock_views
	CASE_IN=$(call latest_db,build/rop_top) CASE_OUT=$(CASES)/clock_late_arm.odb $(CHECK_OPENROAD) tests/cases/clock_late_arm.tcl \
	  > $(CASES)/clock_late_arm_build.log
	CHECK_DB=$(CASES)/clock_late_arm.odb VIEW_DIR=$(CASES)/clock_views/rop_top CORNERS=ss BLOCK_LIBS=build/rop_slice/rop_slice_SS.lib \
	  $(CHECK_OPENROAD) scripts/flat_views.tcl > $(CASES)/clock_views.log
	ln -sfn $(abspath $(VIEWS)/rop_slice) $(CASES)/clock_views/rop_slice
	@$(call expect_failure,clock,VIEWS=$(CASES)/clock_views CORNER=ss TAP_PINS="$(TAP_PINS)" $(CHECK_STA) scripts/clock_report.tcl,skew [0-9.]* ps)

# A setup uncertainty that no path meets.
check-flat-timing-case: check-views
	@$(call expect_failure,flat_timing,VIEWS=$(VIEWS) MODE=func CORNER=ss FLAT_SDC=tests/cases/flat_timing_uncertainty.sdc $(CHECK_STA) scripts/flat_timing.tcl,setup WNS -)

# The arm clock gates held open, with the spine in RTL and the slices as netlists.
check-idle-power-case: check-views-slice
	rm -rf $(CASES)/idle_rtl
	mkdir -p $(CASES)/idle_rtl
	cp -r design.json rtl tb model $(CASES)/idle_rtl/
	patch -p1 -d $(CASES)/idle_rtl < tests/cases/idle_power_gates_open.patch
	@$(call expect_failure,idle_power,POWER_LEVEL=rop_slice DESIGN_ROOT=$(CASES)/idle_rtl POWER_WORK=$(CASES)/power VIEWS=$(VIEWS) scripts/idle_power.sh,% of workload)

.PHONY: check-views check-views-slice check-views-top check-clock check-flat-timing check-idle-power
.PHONY: check-clock-case check-flat-timing-case check-idle-power-case

# ALL
checks: check-four-state check-reset-gating check-cell-mix check-scan-flush check-clock check-flat-timing check-idle-power

check-cases: check-four-state-case check-reset-gating-case check-cell-mix-case check-scan-flush-case check-clock-case check-flat-timing-case \
  check-idle-power-case

.PHONY: checks check-cases
