# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, final views, hand-off and checks
# ----------------------------------------------------------------------------

HANDOFF     ?= $(BUILD)/handoff
HANDOFF_LOG ?= $(FLOW_BUILD)/logs
CHECKS      ?= $(BUILD)/checks
CELL_GDS    := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BACKEND_TCL := flow/corners.tcl $(SETUP_TCL)
DESIGN      := raglan_einj

.PHONY: cts repair grt route eco final gds handoff timing-report idle-power output-spread checks check-faults layout-picture \
        check-scan check-layers check-straps check-slvt check-utilization check-reset-state \
        check-views check-view-read check-view-spef check-view-liberty check-view-ports

# ============================================================================
# Clock tree and repair
# ============================================================================

cts: $(FLOW_BUILD)/4_1_cts.odb
repair: $(FLOW_BUILD)/4_2_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: $(call sums,flow/cts.tcl $(BACKEND_TCL) constraints/func.sdc) $(FLOW_BUILD)/3_4_place.odb
	$(call STAGE,cts)

# Functional, then shift repair
$(FLOW_BUILD)/4_2_repair_func.odb: $(call sums,flow/repair.tcl $(BACKEND_TCL) constraints/func.sdc) \
                                    $(FLOW_BUILD)/4_1_cts.odb
	$(call STAGE,repair,func)

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_2_repair_func.odb $(call sums,constraints/shift.sdc)
	$(call STAGE,repair,shift)

# ============================================================================
# Routing
# ============================================================================

grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_5_eco_setup.odb

$(FLOW_BUILD)/5_1_grt.odb: $(call sums,flow/global_route.tcl $(BACKEND_TCL) constraints/func.sdc) \
                            $(FLOW_BUILD)/4_2_repair.odb
	$(call STAGE,global_route)

$(FLOW_BUILD)/5_2_route.odb: $(call sums,flow/detail_route.tcl $(BACKEND_TCL)) $(FLOW_BUILD)/5_1_grt.odb
	$(call STAGE,detail_route)

# Extraction for each ECO round
.PRECIOUS: $(FLOW_BUILD)/%_ss.spef $(FLOW_BUILD)/%_ff.spef
$(FLOW_BUILD)/%_ss.spef $(FLOW_BUILD)/%_ff.spef: $(call sums,flow/handoff.tcl $(BACKEND_TCL)) $(FLOW_BUILD)/%.odb
	cd $(ROOT) && VIEW=spef HANDOFF_DATABASE=$(FLOW_BUILD)/$*.odb HANDOFF_DIR=$(FLOW_BUILD) \
	    HANDOFF_STEM=$* PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	    $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/spef_$*.log

# ECO rounds, retried on DRT-1231
ECO_ROUTE_SCRIPTS := flow/eco_route.tcl flow/eco_route.sh $(BACKEND_TCL)
ECO_ROUTE = mkdir -p $(FLOW_BUILD)/logs && cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
            OPENROAD="$(OPENROAD)" flow/eco_route.sh $(1)

$(FLOW_BUILD)/5_3_eco_func_grt.odb: $(call sums,flow/eco.tcl $(BACKEND_TCL) constraints/func.sdc) \
                                     $(FLOW_BUILD)/5_2_route_ss.spef
	$(call STAGE,eco,func)

$(FLOW_BUILD)/5_3_eco_func.odb: $(call sums,$(ECO_ROUTE_SCRIPTS)) $(FLOW_BUILD)/5_3_eco_func_grt.odb
	$(call ECO_ROUTE,5_3_eco_func)

$(FLOW_BUILD)/5_3_eco_shift_grt.odb: $(call sums,flow/eco.tcl $(BACKEND_TCL) constraints/shift.sdc) \
                                      $(FLOW_BUILD)/5_3_eco_func_ss.spef
	$(call STAGE,eco,shift)

$(FLOW_BUILD)/5_3_eco_shift.odb: $(call sums,$(ECO_ROUTE_SCRIPTS)) $(FLOW_BUILD)/5_3_eco_shift_grt.odb
	$(call ECO_ROUTE,5_3_eco_shift)

$(FLOW_BUILD)/5_3_eco_grt.odb: $(call sums,flow/eco.tcl $(BACKEND_TCL) constraints/func.sdc) \
                                $(FLOW_BUILD)/5_3_eco_shift_ss.spef
	$(call STAGE,eco,close)

$(FLOW_BUILD)/5_3_eco.odb: $(call sums,$(ECO_ROUTE_SCRIPTS)) $(FLOW_BUILD)/5_3_eco_grt.odb
	$(call ECO_ROUTE,5_3_eco)

# Last hold round at FF
$(FLOW_BUILD)/5_4_eco_hold_grt.odb: $(call sums,flow/eco_hold.tcl $(BACKEND_TCL) constraints/shift.sdc) \
                                     $(FLOW_BUILD)/5_3_eco_ss.spef
	$(call STAGE,eco_hold,shift)

$(FLOW_BUILD)/5_4_eco_hold.odb: $(call sums,$(ECO_ROUTE_SCRIPTS)) $(FLOW_BUILD)/5_4_eco_hold_grt.odb
	$(call ECO_ROUTE,5_4_eco_hold)

# Last setup round at SS
$(FLOW_BUILD)/5_5_eco_setup_grt.odb: $(call sums,flow/eco_setup.tcl $(BACKEND_TCL) constraints/func.sdc) \
                                      $(FLOW_BUILD)/5_4_eco_hold_ss.spef
	$(call STAGE,eco_setup,func)

$(FLOW_BUILD)/5_5_eco_setup.odb: $(call sums,$(ECO_ROUTE_SCRIPTS)) $(FLOW_BUILD)/5_5_eco_setup_grt.odb
	$(call ECO_ROUTE,5_5_eco_setup)

# ============================================================================
# Final database, DEF, netlist and stream
# ============================================================================

final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(call sums,flow/final.tcl $(BACKEND_TCL)) \
                                                                             $(FLOW_BUILD)/5_5_eco_setup.odb
	$(call STAGE,final)

# The register files have no layout, so their cells stay empty in the
# stream. The DEF can be read from any folder, since the LEF paths in the
# technology file are absolute.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def
	cd $(ROOT) && GDS_ALLOW_EMPTY='fake.*' env time -f "stage gds: %e s, %M KB" \
	    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_TCL  := flow/handoff.tcl $(BACKEND_TCL)
HANDOFF_VIEW = mkdir -p $(HANDOFF_LOG) && cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
               HANDOFF_DIR=$(HANDOFF) $(1) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOG)/handoff_$(2).log

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v \
         $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib \
         $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef \
         $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF)/$(DESIGN)_pin_order.tcl

# Copies of the final views
$(HANDOFF)/$(DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN).def: $(FLOW_BUILD)/6_final.def
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FLOW_BUILD)/6_final.v
	mkdir -p $(HANDOFF) && cp $< $@

# Resolved SDC of each mode
$(HANDOFF)/$(DESIGN)_%.sdc: $(call sums,flow/handoff_sdc.tcl $(BACKEND_TCL)) $(SUMS)/constraints/%.sdc.sum \
                            $(FLOW_BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_ss.spef
	mkdir -p $(HANDOFF_LOG) && cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	    HANDOFF_DIR=$(HANDOFF) MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOG)/handoff_sdc_$*.log

# Abstract, pin order and parasitics
$(HANDOFF)/$(DESIGN).lef: $(call sums,$(HANDOFF_TCL)) $(FLOW_BUILD)/6_final.odb
	$(call HANDOFF_VIEW,VIEW=lef,lef)

$(HANDOFF)/$(DESIGN)_pin_order.tcl: $(call sums,flow/pin_order.tcl $(BACKEND_TCL)) $(FLOW_BUILD)/6_final.odb
	mkdir -p $(HANDOFF_LOG) && cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	    HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(HANDOFF_LOG)/handoff_pin_order.log

$(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef &: $(call sums,$(HANDOFF_TCL)) $(FLOW_BUILD)/6_final.odb
	$(call HANDOFF_VIEW,VIEW=spef,spef)

# Liberty, one session per corner
$(HANDOFF)/$(DESIGN)_ss.lib: $(call sums,$(HANDOFF_TCL) constraints/func.sdc) $(HANDOFF)/$(DESIGN)_ss.spef
	$(call HANDOFF_VIEW,VIEW=lib CORNER=slow,lib_ss)

$(HANDOFF)/$(DESIGN)_ff.lib: $(call sums,$(HANDOFF_TCL) constraints/func.sdc) $(HANDOFF)/$(DESIGN)_ff.spef
	$(call HANDOFF_VIEW,VIEW=lib CORNER=fast,lib_ff)

# ============================================================================
# Hand-off view checks
# ============================================================================

# View checks in fresh sessions
STA        := sta -no_init -exit
VIEW_CHECK  = cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(CHECKS) $(1)

check-views: check-view-read check-view-spef check-view-liberty check-view-sdc check-view-ports check-layers

check-view-read: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def
	$(call VIEW_CHECK,CHECK_LEF=$(HANDOFF)/$(DESIGN).lef CHECK_DEF=$(HANDOFF)/$(DESIGN).def) \
	    $(OPENROAD) scripts/check_view_read.tcl

check-view-spef: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	failed=0; for corner in ss ff; do \
	    $(call VIEW_CHECK,CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	        CHECK_CORNER=$$corner) $(STA) scripts/check_view_spef.tcl || failed=1; \
	done; test $$failed -eq 0

check-view-liberty: $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib
	failed=0; for corner in ss ff; do \
	    $(call VIEW_CHECK,CHECK_LIBERTY=$(HANDOFF)/$(DESIGN)_$$corner.lib CHECK_CORNER=$$corner) \
	        $(STA) scripts/check_view_liberty.tcl || failed=1; \
	done; test $$failed -eq 0

.PHONY: check-view-sdc
check-view-sdc: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	failed=0; for mode in func shift; do \
	    $(call VIEW_CHECK,CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
	        CHECK_MODE=$$mode) $(STA) scripts/check_view_sdc.tcl || failed=1; \
	done; test $$failed -eq 0

check-view-ports: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v
	cd $(ROOT) && python3 scripts/check_view_ports.py --lef $(HANDOFF)/$(DESIGN).lef \
	    --netlist $(HANDOFF)/$(DESIGN).v --report $(CHECKS)/view_ports.txt

# Final timing by mode
timing-report: $(FLOW_BUILD)/reports/6_final_func.txt $(FLOW_BUILD)/reports/6_final_shift.txt

$(FLOW_BUILD)/reports/6_final_%.txt: $(call sums,$(HANDOFF_TCL)) $(HANDOFF)/$(DESIGN)_ss.spef \
                                      $(SUMS)/constraints/%.sdc.sum
	$(call HANDOFF_VIEW,VIEW=timing MODE=$*,timing_$*)

# Idle power at TT
idle-power: $(FLOW_BUILD)/reports/idle_power.txt

$(FLOW_BUILD)/reports/idle_power.txt: $(call sums,scripts/idle_power.tcl $(SETUP_TCL)) $(FLOW_BUILD)/6_final.odb \
                                      $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_func.sdc
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) POWER_DATABASE=$(FLOW_BUILD)/6_final.odb \
	    POWER_SPEF=$(HANDOFF)/$(DESIGN)_ss.spef POWER_SDC=$(HANDOFF)/$(DESIGN)_func.sdc POWER_REPORT=$@.part \
	    $(OPENROAD) scripts/idle_power.tcl
	mv $@.part $@

# Early and late lane output arrivals at FF
output-spread: $(FLOW_BUILD)/reports/output_spread.txt

$(FLOW_BUILD)/reports/output_spread.txt: $(call sums,scripts/output_spread.tcl $(BACKEND_TCL)) \
                                         $(FLOW_BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_ff.spef
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF) \
	    $(OPENROAD) scripts/output_spread.tcl > $@.part
	mv $@.part $@
	grep -A4 '^lane outputs' $@

# ============================================================================
# Project checks
# ============================================================================

CHECK_TCL = cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(CHECKS) \
            $(1) $(OPENROAD) scripts/$(2)

# All project checks (make -k)
checks: check-scan check-layers check-straps check-slvt check-utilization check-reset-state check-views

# Simulation checks
check-scan: $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_scan_shift.py \
	    --netlist $< --chains $(FLOW_BUILD)/scan_chains.txt --models rtl/models/*.v \
	    --report $(CHECKS)/scan_shift.txt --work $(CHECKS)/scan_shift

check-reset-state: $(FLOW_BUILD)/6_final.v
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_reset_state.py \
	    --netlist $< --models rtl/models/*.v \
	    --report $(CHECKS)/reset_state.txt --work $(CHECKS)/reset_state

# Layer, strap, SLVT and utilization checks
check-layers: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_layers.py --gds $(HANDOFF)/$(DESIGN).gds \
	    --lef $(HANDOFF)/$(DESIGN).lef --def $(HANDOFF)/$(DESIGN).def --report $(CHECKS)/layers.txt

check-straps: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_straps.tcl)

check-slvt: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_slvt.tcl)

check-utilization: $(FLOW_BUILD)/3_1_scan.odb $(FLOW_BUILD)/3_4_place.odb $(FLOW_BUILD)/6_final.odb
	$(call CHECK_TCL,,check_utilization.tcl)

# Broken cases from tests/cases
CASES := $(CHECKS)/cases

check-faults: $(FLOW_BUILD)/3_1_scan.odb $(FLOW_BUILD)/3_4_place.odb $(FLOW_BUILD)/6_final.odb \
              $(FLOW_BUILD)/6_final.v $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN).v \
              $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN)_ss.lib \
              $(HANDOFF)/$(DESIGN)_func.sdc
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
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/layer_above_m7.py $(CASES)/layer_above_m7
	! (cd $(ROOT) && $(PYTHON_EXE) scripts/check_layers.py --gds $(CASES)/layer_above_m7.gds \
	    --lef $(CASES)/layer_above_m7.lef --def $(CASES)/layer_above_m7.def --report $(CASES)/layers.txt)
	grep -q '^FAIL: stream: 1 shapes on M8' $(CASES)/layers.txt
	grep -q '^FAIL: abstract: 1 references to M8' $(CASES)/layers.txt
	grep -q '^FAIL: DEF: 1 references to M8' $(CASES)/layers.txt
	sed -f tests/cases/def_pin_missing.sed $(HANDOFF)/$(DESIGN).def > $(CASES)/def_pin_missing.def
	! ($(call VIEW_CHECK,CHECK_DIR=$(CASES) CHECK_LEF=$(HANDOFF)/$(DESIGN).lef \
	    CHECK_DEF=$(CASES)/def_pin_missing.def) $(OPENROAD) scripts/check_view_read.tcl)
	grep -q '^FAIL: \[WARNING ODB-0100\] .*, Z) is not defined' $(CASES)/view_read.txt
	grep -q '^FAIL: port in_data_40 of the DEF has no pin in the abstract' $(CASES)/view_read.txt
	awk -f tests/cases/spef_net_dropped.awk $(HANDOFF)/$(DESIGN)_ss.spef > $(CASES)/spef_net_dropped.spef
	! ($(call VIEW_CHECK,CHECK_DIR=$(CASES) CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v \
	    CHECK_SPEF=$(CASES)/spef_net_dropped.spef CHECK_CORNER=ss) $(STA) scripts/check_view_spef.tcl)
	grep -q '^FAIL: loaded nets without parasitics in .*: 1$$' $(CASES)/view_spef_ss.txt
	sed -f tests/cases/liberty_related_pin.sed $(HANDOFF)/$(DESIGN)_ss.lib > $(CASES)/liberty_related_pin.lib
	! ($(call VIEW_CHECK,CHECK_DIR=$(CASES) CHECK_LIBERTY=$(CASES)/liberty_related_pin.lib CHECK_CORNER=ss) \
	    $(STA) scripts/check_view_liberty.tcl)
	grep -q '^FAIL: Warning .* port core_clock not found' $(CASES)/view_liberty_ss.txt
	grep -q '^FAIL: in_data\[40\] has no setup arc from core_clk' $(CASES)/view_liberty_ss.txt
	sed -f tests/cases/sdc_outside_file.sed $(HANDOFF)/$(DESIGN)_func.sdc > $(CASES)/sdc_outside_file.sdc
	! ($(call VIEW_CHECK,CHECK_DIR=$(CASES) CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v \
	    CHECK_SDC=$(CASES)/sdc_outside_file.sdc CHECK_MODE=func) $(STA) scripts/check_view_sdc.tcl)
	grep -q '^FAIL: .*sdc_outside_file.sdc:[0-9]* names a file: source /opt/signoff/sdc.tcl$$' $(CASES)/view_sdc_func.txt
	grep -q "^FAIL: Warning .* port 'in_data_40' not found" $(CASES)/view_sdc_func.txt
	sed -f tests/cases/lef_pin_renamed.sed $(HANDOFF)/$(DESIGN).lef > $(CASES)/lef_pin_renamed.lef
	! (cd $(ROOT) && python3 scripts/check_view_ports.py --lef $(CASES)/lef_pin_renamed.lef \
	    --netlist $(HANDOFF)/$(DESIGN).v --report $(CASES)/view_ports.txt)
	grep -q '^FAIL: port in_data\[40\] has no pin in the abstract' $(CASES)/view_ports.txt
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/strap_share.tcl,check_straps.tcl))
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/slvt_share.tcl,check_slvt.tcl))
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_EDIT=tests/cases/utilization_outline.tcl,check_utilization.tcl))
	grep -q '^FAIL: routed die or core differs' $(CASES)/utilization.txt
	cd $(ROOT) && CASE_INPUT=$(FLOW_BUILD)/3_1_scan.odb CASE_OUTPUT=$(CASES)/floorplan_wider.odb \
	    $(OPENROAD) tests/cases/floorplan_wider.tcl
	! ($(call CHECK_TCL,CHECK_DIR=$(CASES) CHECK_FLOORPLAN=$(CASES)/floorplan_wider.odb,check_utilization.tcl))
	grep -q '^FAIL: floorplan die .* differ from the frozen' $(CASES)/utilization.txt
	grep -l FAIL $(CASES)/*.txt
	@echo "every check fails on its broken case"

# ============================================================================
# Layout picture
# ============================================================================

layout-picture: runs/layout.png

runs/layout.png: $(call sums,scripts/layout_picture.py) $(FLOW_BUILD)/6_final.gds
	cd $(ROOT) && $(PYTHON_EXE) scripts/layout_picture.py --gds $(FLOW_BUILD)/6_final.gds \
	    --output $@
