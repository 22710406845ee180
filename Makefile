# ----------------------------------------------------------------------------
# Makefile : raglan_einj build and checks
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
ROOT           := $(abspath .)
BUILD          := $(ROOT)/build
FLOW_BUILD     := $(BUILD)/flow
PLATFORM_DIR   := $(BUILD)/platform/asap7_m7
THREADS        ?= 8
OPENROAD       := openroad -no_init -exit -threads $(THREADS)
SIGNOFF_CONFIG := signoff/raglan_einj.toml
RTL            := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform's config.mk sets DONT_USE_CELLS unconditionally, so the list
# goes on make's command line. DFFHQx4 has no scan twin. SLVT is kept out of
# mapping, where ABC gave it 40% of the cells, and is left to timing repair.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk \
         WORK_HOME=$(FLOW_BUILD) \
         RESULTS_DIR=$(FLOW_BUILD) \
         LOG_DIR=$(FLOW_BUILD)/logs \
         REPORTS_DIR=$(FLOW_BUILD)/reports \
         OBJECTS_DIR=$(FLOW_BUILD)/objects \
         NUM_CORES=$(THREADS) \
         DONT_USE_CELLS="$(DONT_USE)" \
         $(ORFS_ARGS)

STAGE = mkdir -p $(FLOW_BUILD)/logs && \
        cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) MODE=$(2) \
        env time -f "stage $(1)$(2): %e s, %M KB" \
        $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1)$(2).log

# ============================================================================
# Checksum stamps
# ============================================================================

# A stage depends on the stamps of its scripts, constraints and sources, not
# on the files themselves. Each stamp holds the file's SHA-256 and is written
# again only when that changes, so a fresh checkout over a kept build/, whose
# files all carry new dates, rebuilds nothing. sums and platform_sums also
# collect the files that the end of this file brings up to date.
SUMS           := $(FLOW_BUILD)/sums
PLATFORM_SUMS  := $(PLATFORM_DIR).sums
sums           = $(eval SUMMED += $(1))$(patsubst %,$(SUMS)/%.sum,$(1))
platform_sums  = $(eval PLATFORM_SUMMED += $(1))$(patsubst %,$(PLATFORM_SUMS)/%.sum,$(1))

SETUP_TCL      := flow/setup.tcl

.PHONY: all signoff platform synth floorplan place feed-points check-feed-points check-floorplan \
        check-floorplan-faults ci-function function-checks prove-tracker ci-flow early ci clean-flow \
        check-late-bound check-review

# Everything from the RTL to the routed GDS, the hand-off views, the final
# timing reports and the project's own checks.
all: handoff timing-report idle-power output-spread checks

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# Sign-off's routing and extraction checks take about 16 GB each, so its
# job count is set apart from the flow's threads to avoid running out of
# memory on a 48 GB machine.
SIGNOFF_JOBS ?= 8

signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ============================================================================
# Platform
# ============================================================================

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(call platform_sums,scripts/setup_platform.tcl scripts/check_platform.tcl)
	tclsh scripts/setup_platform.tcl $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_platform.tcl

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis reads only the source list of design.json, so its stamp holds
# that list, and the bench and sign-off fields can change without a new
# netlist. Like the other stamps, it is written only when it changes.
RTL_LIST       := $(SUMS)/design.json.files
$(shell mkdir -p $(SUMS) && list='$(RTL)' && \
        { [ "$$(cat $(RTL_LIST) 2>/dev/null)" = "$$list" ] || echo "$$list" > $(RTL_LIST); })

synth: $(FLOW_BUILD)/1_2_yosys.v

$(FLOW_BUILD)/1_2_yosys.v: $(PLATFORM_DIR)/config.mk \
                           $(RTL_LIST) $(call sums,flow/config.mk constraints/func.sdc scripts/unit_cells.tcl $(RTL))
	rm -f $(FLOW_BUILD)/1_1_yosys_canonicalize.rtlil $(FLOW_BUILD)/1_2_yosys.v
	$(ORFS) $(FLOW_BUILD)/1_2_yosys.v
	tclsh scripts/unit_cells.tcl $(FLOW_BUILD)/reports/synth_stat.txt | tee $(FLOW_BUILD)/reports/unit_cells.txt

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan: $(FLOW_BUILD)/2_5_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(call sums,flow/floorplan.tcl $(SETUP_TCL)) $(FLOW_BUILD)/1_2_yosys.v
	$(call STAGE,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(call sums,flow/macro_place.tcl $(SETUP_TCL)) $(FLOW_BUILD)/2_1_floorplan.odb
	$(call STAGE,macro_place)

$(FLOW_BUILD)/2_3_pins.odb: $(call sums,flow/pin_place.tcl $(SETUP_TCL)) $(FLOW_BUILD)/2_2_macros.odb
	$(call STAGE,pin_place)

$(FLOW_BUILD)/2_4_tapcell.odb: $(call sums,flow/tapcell.tcl $(SETUP_TCL)) $(FLOW_BUILD)/2_3_pins.odb
	$(call STAGE,tapcell)

$(FLOW_BUILD)/2_5_pdn.odb: $(call sums,flow/pdn.tcl $(SETUP_TCL)) $(FLOW_BUILD)/2_4_tapcell.odb
	$(call STAGE,pdn)

place: $(FLOW_BUILD)/reports/place_timing_shift.txt

$(FLOW_BUILD)/3_1_scan.odb: $(call sums,flow/scan_swap.tcl $(SETUP_TCL)) $(FLOW_BUILD)/2_5_pdn.odb
	$(call STAGE,scan_swap)

$(FLOW_BUILD)/3_2_global.odb: $(call sums,flow/global_place.tcl $(SETUP_TCL) constraints/func.sdc) \
                            $(FLOW_BUILD)/3_1_scan.odb
	$(call STAGE,global_place)

$(FLOW_BUILD)/3_3_stitched.odb $(FLOW_BUILD)/scan_chains.txt &: $(call sums,flow/scan_stitch.tcl $(SETUP_TCL)) $(FLOW_BUILD)/3_2_global.odb
	$(call STAGE,scan_stitch)

$(FLOW_BUILD)/3_4_place.odb: $(call sums,flow/detail_place.tcl $(SETUP_TCL) constraints/func.sdc) \
                            $(FLOW_BUILD)/3_3_stitched.odb
	$(call STAGE,detail_place)

# The shift report also fails on endpoints that neither mode constrains.
$(FLOW_BUILD)/reports/place_timing_func.txt: $(call sums,flow/place_report.tcl $(SETUP_TCL) constraints/func.sdc) \
                                             $(FLOW_BUILD)/3_4_place.odb
	$(call STAGE,place_report,func)

$(FLOW_BUILD)/reports/place_timing_shift.txt: $(FLOW_BUILD)/reports/place_timing_func.txt \
                                              $(call sums,constraints/shift.sdc)
	$(call STAGE,place_report,shift)

# ============================================================================
# Feed points
# ============================================================================

# The committed list is generated from the grid. Rerun after the grid or the
# outline changes; check-feed-points compares it with a fresh one.
FEED_POINTS := signoff/raglan_einj.feed.toml

feed-points: $(FLOW_BUILD)/2_5_pdn.odb
	FEED_DATABASE=$(FLOW_BUILD)/2_5_pdn.odb FEED_OUTPUT=$(FEED_POINTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) scripts/feed_points.tcl

check-feed-points: $(FLOW_BUILD)/2_5_pdn.odb
	mkdir -p $(FLOW_BUILD)/feed
	FEED_DATABASE=$(FLOW_BUILD)/2_5_pdn.odb FEED_OUTPUT=$(FLOW_BUILD)/feed/$(notdir $(FEED_POINTS)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/feed_points.tcl
	diff $(FEED_POINTS) $(FLOW_BUILD)/feed/$(notdir $(FEED_POINTS))

# ============================================================================
# Own checks
# ============================================================================

CHECK_FLOORPLAN = cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) $(1) \
                  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/reports/place_timing_shift.txt
	$(call CHECK_FLOORPLAN) 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The broken case must fail, and for each of the faults that it holds.
FAULT_LOG := $(FLOW_BUILD)/logs/check_floorplan_faults.log

check-floorplan-faults: $(FLOW_BUILD)/3_4_place.odb
	! ($(call CHECK_FLOORPLAN,CHECK_EDIT=tests/cases/floorplan_faults.tcl)) > $(FAULT_LOG) 2>&1
	grep -q "does not face its channel" $(FAULT_LOG)
	grep -q 'in_data\[40\] is on the east edge' $(FAULT_LOG)
	grep -q "scan flops are stitched" $(FAULT_LOG)
	@echo "floorplan check fails on tests/cases/floorplan_faults.tcl as it must"

# ============================================================================
# Continuous integration
# ============================================================================

# CI runs the function part and the flow part side by side on ten cores:
# four for sign-off's function checks and six for the flow.
CI_FUNCTION_JOBS := 4
CI_FLOW_THREADS  := 6
CI_LOGS          := $(BUILD)/ci

ci-function: prove-tracker function-checks

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	    --out $(BUILD)/signoff/function

# The tracker's start offsets stay even, so a mutant of bit 0 of an offset
# constant is unobservable. The odd property is the bad input and must fail.
prove-tracker:
	scripts/prove_tracker_parity.sh $(BUILD)/proof/tracker_parity 0
	! scripts/prove_tracker_parity.sh $(BUILD)/proof/tracker_parity_bad 1

# Synthesis through detailed placement, then two jobs: the early sign-off
# on four of the flow's threads, and the placed timing reports and the
# floorplan check with its bad input, one after another, on the other two.
ci-flow:
	$(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) $(FLOW_BUILD)/3_4_place.odb
	$(MAKE) --no-print-directory -k -j 2 -O THREADS=2 EARLY_JOBS=4 \
	    early place check-floorplan check-floorplan-faults

EARLY_JOBS ?= $(THREADS)

early: $(FLOW_BUILD)/3_4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_4_place.odb -j $(EARLY_JOBS) --out $(BUILD)/signoff/early

# Both parts run to the end whatever the other does. Each log ends with the
# part's time, and its last lines are printed here.
ci:
	@mkdir -p $(CI_LOGS); \
	env time -f "ci-function: %e s" $(MAKE) --no-print-directory -k ci-function > $(CI_LOGS)/function.log 2>&1 & \
	function=$$!; \
	env time -f "ci-flow: %e s" $(MAKE) --no-print-directory ci-flow > $(CI_LOGS)/flow.log 2>&1 & \
	flow=$$!; \
	wait $$function; function_status=$$?; \
	wait $$flow; flow_status=$$?; \
	for part in function flow; do \
	    echo "==== ci-$$part: last lines of $(CI_LOGS)/$$part.log"; \
	    tail -n 25 $(CI_LOGS)/$$part.log; \
	done; \
	echo "ci: function part exit $$function_status, flow part exit $$flow_status"; \
	test $$function_status -eq 0 && test $$flow_status -eq 0

# The runs of the event path's load bound, group cut, start rule, group
# length and row order (interface specification 3.3, 3.4 and 5) run in design.json's
# late_bound and table_rows, where sign-off runs them at the build's 4
# slots. Here they are built at each slot count that the design
# specification allows. The bench does not set the block's parameters, so
# every build takes a copy of the top level with its NUM_SLOTS default
# changed.
BENCH            := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATE_BOUND       := $(BUILD)/late_bound
LATE_BOUND_SLOTS := 4 8 12
LATE_BOUND_RUNS  := late_bound cut_group first_group group_length row_order
LATE_BOUND_JOBS  ?= 4

# LATE_BOUND_ARGS adds plusargs to each run, for example +max_errors=100000
# to go on to every case's counters after the first mismatch.

check-late-bound:
	@rm -f $(foreach slots,$(LATE_BOUND_SLOTS),$(foreach run,$(LATE_BOUND_RUNS),$(LATE_BOUND)/slots_$(slots)/$(run).log)); \
	$(MAKE) --no-print-directory -k -j $(LATE_BOUND_JOBS) \
	    $(foreach slots,$(LATE_BOUND_SLOTS),$(foreach run,$(LATE_BOUND_RUNS),$(LATE_BOUND)/slots_$(slots)/$(run).log)); \
	status=$$?; \
	for slots in $(LATE_BOUND_SLOTS); do \
	    for run in $(LATE_BOUND_RUNS); do \
	        verdict=$$(grep -v '^- ' $(LATE_BOUND)/slots_$$slots/$$run.log 2>/dev/null | tail -n 1); \
	        echo "NUM_SLOTS $$slots, $$run: $${verdict:-no run}"; \
	        test "$$verdict" = "BENCH PASS" || status=1; \
	    done; \
	done; \
	exit $$status

# A slot count's build is kept while its sources are unchanged. Verilator
# inlines every task of the bench into its initial process, which it writes
# to Vbench___024root__0. Optimizing that file takes about half an hour, so
# it is moved to the slow-path files, which are compiled unoptimized. The
# files are not grouped, since a group would take the process with it.
.PRECIOUS: $(LATE_BOUND)/slots_%/obj/bench

$(LATE_BOUND)/slots_%/obj/bench: $(call sums,scripts/icg_model.v $(wildcard rtl/models/*.v) $(RTL) $(BENCH))
	mkdir -p $(LATE_BOUND)/slots_$*
	sed -E 's/^(\s*parameter int NUM_SLOTS\s*=\s*)[0-9]+/\1$*/' rtl/raglan_einj.sv > $(LATE_BOUND)/slots_$*/raglan_einj.sv
	grep -Eq '^\s*parameter int NUM_SLOTS\s*=\s*$*\b' $(LATE_BOUND)/slots_$*/raglan_einj.sv
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --output-split-cfuncs 1000 --prefix Vbench -o bench \
	    --Mdir $(LATE_BOUND)/slots_$*/obj --top-module raglan_einj_tb -GNUM_SLOTS=$* -Irtl -Itb \
	    scripts/icg_model.v rtl/models/*.v $(filter-out rtl/raglan_einj.sv,$(RTL)) \
	    $(LATE_BOUND)/slots_$*/raglan_einj.sv $(BENCH) > $(LATE_BOUND)/slots_$*/build.log 2>&1
	grep -q '^ *Vbench___024root__0 \\$$' $(LATE_BOUND)/slots_$*/obj/Vbench_classes.mk
	sed -i '/^ *Vbench___024root__0 \\$$/d' $(LATE_BOUND)/slots_$*/obj/Vbench_classes.mk
	echo 'VM_CLASSES_SLOW += Vbench___024root__0' >> $(LATE_BOUND)/slots_$*/obj/Vbench_classes.mk
	$(MAKE) -s -C $(LATE_BOUND)/slots_$*/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(LATE_BOUND)/slots_$*/build.log 2>&1

# One rule for each run, whose log is named after it in the directory of
# its slot count's build, for example $(LATE_BOUND)/slots_8/cut_group.log.
define late_bound_run
$$(LATE_BOUND)/slots_%/$(1).log: $$(LATE_BOUND)/slots_%/obj/bench
	rm -f $$@
	$$< +test=$(1) +period_ns=1 $$(LATE_BOUND_ARGS) > $$@
endef

$(foreach run,$(LATE_BOUND_RUNS),$(eval $(call late_bound_run,$(run))))

# The slot table review's runs (design review, section 3) at 4 slots. They
# are kept out of all and CI, because review_long_period alone simulates
# over four million cycles.
REVIEW_RUNS      := review_cut review_busy_restart review_repeat_gap review_repeat_count \
                    review_long_period am_period_window

check-review:
	@rm -f $(foreach run,$(REVIEW_RUNS),$(LATE_BOUND)/slots_4/$(run).log); \
	$(MAKE) --no-print-directory -k -j $(LATE_BOUND_JOBS) \
	    $(foreach run,$(REVIEW_RUNS),$(LATE_BOUND)/slots_4/$(run).log); \
	status=$$?; \
	for run in $(REVIEW_RUNS); do \
	    verdict=$$(grep -v '^- ' $(LATE_BOUND)/slots_4/$$run.log 2>/dev/null | tail -n 1); \
	    echo "NUM_SLOTS 4, $$run: $${verdict:-no run}"; \
	    test "$$verdict" = "BENCH PASS" || status=1; \
	done; \
	exit $$status

$(foreach run,$(REVIEW_RUNS),$(eval $(call late_bound_run,$(run))))

clean-flow:
	rm -rf $(FLOW_BUILD) $(BUILD)/platform

include flow/backend.mk

# ============================================================================
# Stamps brought up to date
# ============================================================================

# This runs while the makefiles are read, before any date is compared, so
# make -n gives the same answer as make. The stamp of a missing file is
# removed, and make then stops on it.
update_sums = $(shell cd $(ROOT) && for file in $(sort $(2)); do \
                  stamp=$(1)/$$file.sum; \
                  if [ ! -f $$file ]; then rm -f $$stamp; continue; fi; \
                  sum=$$(sha256sum $$file); \
                  kept=$$(cat $$stamp 2>/dev/null); \
                  if [ "$$sum" != "$$kept" ]; then \
                      mkdir -p $$(dirname $$stamp) && echo "$$sum" > $$stamp.$$$$ && mv $$stamp.$$$$ $$stamp; \
                  fi; \
              done)

$(call update_sums,$(SUMS),$(SUMMED))
$(call update_sums,$(PLATFORM_SUMS),$(PLATFORM_SUMMED))
