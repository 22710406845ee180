# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, final views, hand-off and checks
# ----------------------------------------------------------------------------

HANDOFF     ?= $(BUILD)/handoff
CHECKS      ?= $(BUILD)/checks
CELL_GDS    := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BACKEND_TCL := flow/corners.tcl flow/setup.tcl
DESIGN      := raglan_einj

.PHONY: cts repair grt route eco final gds handoff timing-report checks check-faults layout-picture \
        check-scan check-layers check-straps check-slvt check-utilization check-port-skew \
        check-clock-slew check-reset-state

# ============================================================================
# Clock tree and repair
# ============================================================================

cts: $(FLOW_BUILD)/4_1_cts.odb
repair: $(FLOW_BUILD)/4_2_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: flow/cts.tcl $(BACKEND_TCL) $(FLOW_BUILD)/3_4_place.odb constraints/func.sdc
	$(call STAGE,cts)

# Functional repair first, then hold of the scan shift paths on its result.
$(FLOW_BUILD)/4_2_repair_func.odb: flow/repair.tcl $(BACKEND_TCL) $(FLOW_BUILD)/4_1_cts.odb
	$(call STAGE,repair,func)

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_2_repair_func.odb constraints/shift.sdc
	$(call STAGE,repair,shift)

# ============================================================================
# Routing
# ============================================================================

grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/5_1_grt.odb: flow/global_route.tcl $(BACKEND_TCL) $(FLOW_BUILD)/4_2_repair.odb
	$(call STAGE,global_route)

$(FLOW_BUILD)/5_2_route.odb: flow/detail_route.tcl $(BACKEND_TCL) $(FLOW_BUILD)/5_1_grt.odb
	$(call STAGE,detail_route)

# Each ECO round times the routed block on its own extraction.
.PRECIOUS: $(FLOW_BUILD)/%_ss.spef
$(FLOW_BUILD)/%_ss.spef: flow/handoff.tcl $(FLOW_BUILD)/%.odb
	cd $(ROOT) && VIEW=spef HANDOFF_DATABASE=$(FLOW_BUILD)/$*.odb HANDOFF_DIR=$(FLOW_BUILD) \
	    HANDOFF_STEM=$* PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	    $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/spef_$*.log

# Repair and global route first; the detailed route retries on DRT-1231.
ECO_ROUTE = mkdir -p $(FLOW_BUILD)/logs && cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
            OPENROAD="$(OPENROAD)" flow/eco_route.sh $(1)

$(FLOW_BUILD)/5_3_eco_func_grt.odb: flow/eco.tcl $(BACKEND_TCL) $(FLOW_BUILD)/5_2_route_ss.spef
	$(call STAGE,eco,func)

$(FLOW_BUILD)/5_3_eco_func.odb: flow/eco_route.tcl flow/eco_route.sh $(FLOW_BUILD)/5_3_eco_func_grt.odb
	$(call ECO_ROUTE,5_3_eco_func)

$(FLOW_BUILD)/5_3_eco_shift_grt.odb: flow/eco.tcl $(BACKEND_TCL) $(FLOW_BUILD)/5_3_eco_func_ss.spef constraints/shift.sdc
	$(call STAGE,eco,shift)

$(FLOW_BUILD)/5_3_eco_shift.odb: flow/eco_route.tcl flow/eco_route.sh $(FLOW_BUILD)/5_3_eco_shift_grt.odb
	$(call ECO_ROUTE,5_3_eco_shift)

$(FLOW_BUILD)/5_3_eco_grt.odb: flow/eco.tcl $(BACKEND_TCL) $(FLOW_BUILD)/5_3_eco_shift_ss.spef
	$(call STAGE,eco,close)

$(FLOW_BUILD)/5_3_eco.odb: flow/eco_route.tcl flow/eco_route.sh $(FLOW_BUILD)/5_3_eco_grt.odb
	$(call ECO_ROUTE,5_3_eco)

# ============================================================================
# Final database, DEF, netlist and stream
# ============================================================================

final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: flow/final.tcl $(BACKEND_TCL) \
                                                                             $(FLOW_BUILD)/5_3_eco.odb
	$(call STAGE,final)

# The register files have no layout, so their cells stay empty in the
# stream. The technology's LEF paths are absolute, so the DEF may be read
# from any folder.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def
	cd $(ROOT) && GDS_ALLOW_EMPTY='fake.*' env time -f "stage gds: %e s, %M KB" \
	    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_VIEW = cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF) $(1) \
               $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_$(2).log

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v \
         $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib \
         $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

$(HANDOFF)/$(DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN).def: $(FLOW_BUILD)/6_final.def
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FLOW_BUILD)/6_final.v
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN).lef: flow/handoff.tcl $(FLOW_BUILD)/6_final.odb
	$(call HANDOFF_VIEW,VIEW=lef,lef)

$(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef &: flow/handoff.tcl $(FLOW_BUILD)/6_final.odb
	$(call HANDOFF_VIEW,VIEW=spef,spef)

# One session a corner.
$(HANDOFF)/$(DESIGN)_ss.lib: flow/handoff.tcl $(HANDOFF)/$(DESIGN)_ss.spef
	$(call HANDOFF_VIEW,VIEW=lib CORNER=slow,lib_ss)

$(HANDOFF)/$(DESIGN)_ff.lib: flow/handoff.tcl $(HANDOFF)/$(DESIGN)_ff.spef
	$(call HANDOFF_VIEW,VIEW=lib CORNER=fast,lib_ff)

# Final timing of each mode at both corners, on the hand-off parasitics.
timing-report: $(FLOW_BUILD)/reports/6_final_func.txt $(FLOW_BUILD)/reports/6_final_shift.txt

$(FLOW_BUILD)/reports/6_final_%.txt: flow/handoff.tcl $(HANDOFF)/$(DESIGN)_ss.spef constraints/%.sdc
	$(call HANDOFF_VIEW,VIEW=timing MODE=$*,timing_$*)

# ============================================================================
# Own checks
# ============================================================================

CHECK_TCL = cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(CHECKS) \
            CHECK_PARASITICS=spef:$(HANDOFF)/$(DESIGN)_CORNER.spef $(1) $(OPENROAD) scripts/$(2)

# Each check writes build/checks/NAME.txt and fails on a miss. make -k runs
# them all.
checks: check-scan check-layers check-straps check-slvt check-utilization check-port-skew \
        check-clock-slew check-reset-state

check-scan: $(FLOW_BUILD)/6_final.v
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan_shift.py \
	    --netlist $< --chains $(FLOW_BUILD)/scan_chains.txt --models rtl/models/*.v \
	    --report $(CHECKS)/scan_shift.txt --work $(CHECKS)/scan_shift

check-reset-state: $(FLOW_BUILD)/6_final.v
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_reset_state.py \
	    --netlist $< --models rtl/models/*.v \
	    --report $(CHECKS)/reset_state.txt --work $(CHECKS)/reset_state

check-layers: $(FLOW_BUILD)/6_final.gds
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_layers.py --gds $< --report $(CHECKS)/layers.txt

check-straps: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_straps.tcl)

check-slvt: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_slvt.tcl)

check-utilization: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_utilization.tcl)

# One session for each mode and corner, as sign-off times them.
check-port-skew: $(FLOW_BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_ss.spef
	failed=0; for mode in func shift; do for corner in slow fast; do \
	    $(call CHECK_TCL,CHECK_MODE=$$mode CHECK_CORNER=$$corner,check_port_skew.tcl) || failed=1; \
	done; done; test $$failed -eq 0

check-clock-slew: $(FLOW_BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_ss.spef
	failed=0; for mode in func shift; do for corner in slow fast; do \
	    $(call CHECK_TCL,CHECK_MODE=$$mode CHECK_CORNER=$$corner,check_clock_slew.tcl) || failed=1; \
	done; done; test $$failed -eq 0

# Every check must fail on its broken case in tests/cases.
CASES := $(CHECKS)/cases

check-faults: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(HANDOFF)/$(DESIGN)_ss.spef
	mkdir -p $(CASES)
	sed -f tests/cases/scan_chain_cut.sed $(FLOW_BUILD)/6_final.v > $(CASES)/scan_chain_cut.v
	! (cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan_shift.py \
	    --netlist $(CASES)/scan_chain_cut.v --chains $(FLOW_BUILD)/scan_chains.txt \
	    --models rtl/models/*.v --report $(CASES)/scan_shift.txt --work $(CASES)/scan_shift)
	cd $(ROOT) && python3 tests/cases/ring_valid_unreset.py $(FLOW_BUILD)/6_final.v $(CASES)/ring_valid_unreset.v
	! (cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_reset_state.py \
	    --netlist $(CASES)/ring_valid_unreset.v --models rtl/models/*.v \
	    --report $(CASES)/reset_state.txt --work $(CASES)/reset_state)
	grep -q '^ring_out_valid .*FAIL' $(CASES)/reset_state.txt
	! (cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_reset_state.py \
	    --netlist $(FLOW_BUILD)/6_final.v --models rtl/models/*.v --force '\response_status[0] ' \
	    --report $(CASES)/response_unknown.txt --work $(CASES)/response_unknown)
	grep -q '^ring_out_data .*FAIL' $(CASES)/response_unknown.txt
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/layer_above_m7.py $(CASES)/layer_above_m7.gds
	! (cd $(ROOT) && $(PYTHON_EXE) scripts/check_layers.py --gds $(CASES)/layer_above_m7.gds \
	    --report $(CASES)/layers.txt)
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/strap_share.tcl,check_straps.tcl))
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/slvt_share.tcl,check_slvt.tcl))
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/utilization_outline.tcl,check_utilization.tcl))
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_EDIT=tests/cases/port_skew_late_clock.tcl,check_port_skew.tcl))
	grep -q '^FAIL: core_clk port register gen_lane' $(CASES)/port_skew_func_slow.txt
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_SDC=tests/cases/clock_slew_limit.sdc,check_clock_slew.tcl))
	grep -q '^FAIL: .* slew .* ps over' $(CASES)/clock_slew_func_slow.txt
	grep -l FAIL $(CASES)/*.txt
	@echo "every check fails on its broken case"

# ============================================================================
# Layout picture
# ============================================================================

layout-picture: runs/layout.png

runs/layout.png: scripts/layout_picture.py $(FLOW_BUILD)/6_final.gds
	cd $(ROOT) && $(PYTHON_EXE) scripts/layout_picture.py --gds $(FLOW_BUILD)/6_final.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --output $@
