export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := build/flow
export REPORT_DIR := $(BUILD_DIR)/reports
export QT_QPA_PLATFORM := offscreen
LOG_DIR := $(BUILD_DIR)/logs

OPENROAD := openroad -exit -no_init -no_splash -threads 4

# a stage's whole output goes to its log, and the log's tail is shown when the stage fails
define run_openroad
$(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }
endef
RTL := $(filter-out rtl/fakeregfile_128x64.sv,$(wildcard rtl/*.sv))
FUNC_SDC := constraints/flm_func.sdc constraints/flm_electrical.sdc

.PHONY: all signoff synth scan floorplan pdn place repair cts grt route eco gds timing-final chain-shift chain-shift-selftest chain-shift-final four-state bench-faults sram-hold sram-hold-final sram-hold-selftest clock-targets clock-targets-final clock-targets-selftest trunk-compare trunk-compare-selftest views views-check congestion ci-place check-floorplan check-floorplan-selftest early model lane-depth function picture picture-routed clean FORCE
.DELETE_ON_ERROR:

all: gds

# Each stage depends on a checksum of its inputs, rewritten only when that checksum changes.
# A stage therefore reruns when the content of a script, a source or the previous database changes, not its date.
define checksum
@mkdir -p $(dir $@) $(REPORT_DIR) $(LOG_DIR)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD_DIR)/synth.sum: $(RTL) flow/synth.tcl flow/sync_reset_enable.v FORCE
	$(checksum)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

synth: $(BUILD_DIR)/synth.v

# written by synthesis beside the netlist
$(BUILD_DIR)/synchronisers.txt: $(BUILD_DIR)/synth.v ;

# scan flop swap
$(BUILD_DIR)/scan.sum: $(BUILD_DIR)/synth.v flow/scan_swap.tcl flow/setup.tcl flow/lib.tcl FORCE
	$(checksum)

$(BUILD_DIR)/1_scan.odb: $(BUILD_DIR)/scan.sum
	$(call run_openroad,flow/scan_swap.tcl,2_scan)

scan: $(BUILD_DIR)/1_scan.odb

# floorplan, macros, pins and taps
$(BUILD_DIR)/floorplan.sum: $(BUILD_DIR)/1_scan.odb flow/floorplan.tcl flow/setup.tcl flow/lib.tcl FORCE
	$(checksum)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.sum
	$(call run_openroad,flow/floorplan.tcl,3_floorplan)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# power grid
$(BUILD_DIR)/pdn.sum: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl flow/lib.tcl FORCE
	$(checksum)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.sum
	$(call run_openroad,flow/pdn.tcl,4_pdn)

pdn: $(BUILD_DIR)/3_pdn.odb

# placement
$(BUILD_DIR)/place.sum: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/synchronisers.txt flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.sum
	$(call run_openroad,flow/place.tcl,5_place)

place: $(BUILD_DIR)/4_place.odb

# setup repair at placement
$(BUILD_DIR)/repair.sum: $(BUILD_DIR)/4_place.odb flow/repair.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

$(BUILD_DIR)/5_repair.odb: $(BUILD_DIR)/repair.sum
	$(call run_openroad,flow/repair.tcl,6_repair)

repair: $(BUILD_DIR)/5_repair.odb

# clock tree to the trunk plan, then setup and hold repair at both corners
$(BUILD_DIR)/cts.sum: $(BUILD_DIR)/5_repair.odb $(BUILD_DIR)/synchronisers.txt flow/cts.tcl flow/scan_reorder.tcl flow/scan_procs.tcl flow/shift_hold.tcl flow/clock_procs.tcl flow/clock_trunk.csv flow/setup.tcl flow/lib.tcl $(FUNC_SDC) constraints/flm_shift.sdc FORCE
	$(checksum)

# the tree and its repair in func, then hold repair in shift in a session of its own
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/cts.sum
	$(call run_openroad,flow/cts.tcl,8_cts)
	SHIFT_FROM=6_3_func_repaired SHIFT_TO=6_cts SHIFT_REPORT=cts_shift SHIFT_PARASITICS=placement $(call run_openroad,flow/shift_hold.tcl,8_cts_shift)

cts: $(BUILD_DIR)/6_cts.odb

# global route and repair on its parasitics
$(BUILD_DIR)/grt.sum: $(BUILD_DIR)/6_cts.odb flow/grt.tcl flow/layer_reserves.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/grt.sum
	$(call run_openroad,flow/grt.tcl,9_grt)

grt: $(BUILD_DIR)/7_grt.odb

# fill and detailed route
$(BUILD_DIR)/route.sum: $(BUILD_DIR)/7_grt.odb flow/shift_hold.tcl flow/clock_procs.tcl $(FUNC_SDC) flow/route.tcl flow/layer_reserves.tcl flow/setup.tcl flow/lib.tcl constraints/flm_shift.sdc FORCE
	$(checksum)

# hold repair in shift in a session of its own, then fill and detailed route up to the router's 17th pass
$(BUILD_DIR)/8_route_drt.odb: $(BUILD_DIR)/route.sum
	SHIFT_FROM=7_grt SHIFT_TO=7_grt_shift SHIFT_REPORT=route_shift SHIFT_PARASITICS=global_routing $(call run_openroad,flow/shift_hold.tcl,10_route_shift)
	$(call run_openroad,flow/route.tcl,10_route)

# the router's report is written beside the database
$(REPORT_DIR)/route_drc.rpt: $(BUILD_DIR)/8_route_drt.odb ;

# the nets at the markers left are routed again, and the stage fails on any marker then left
$(BUILD_DIR)/route_clean.sum: $(BUILD_DIR)/8_route_drt.odb $(REPORT_DIR)/route_drc.rpt flow/route_clean.tcl flow/route_clean.sh flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

# (route_clean.sh starts the stage again from 8_route_drt when the router stops on a pin without access point)
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/route_clean.sum
	sh flow/route_clean.sh "$(OPENROAD)" 10_route_clean

route: $(BUILD_DIR)/8_route.odb

# repair on extracted parasitics of the routed design by threshold swaps only, which keep every routed wire
$(BUILD_DIR)/eco.sum: $(BUILD_DIR)/8_route.odb flow/eco.tcl flow/eco_apply.tcl flow/net_names.tcl flow/layer_reserves.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/eco.sum
	$(call run_openroad,flow/eco.tcl,10_eco)
	$(call run_openroad,flow/eco_apply.tcl,10_eco_apply)

eco: $(BUILD_DIR)/9_eco.odb

# final database, DEF, netlist and parasitics
$(BUILD_DIR)/final.sum: $(BUILD_DIR)/9_eco.odb flow/final.tcl flow/net_names.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
	$(checksum)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sum
	$(call run_openroad,flow/final.tcl,11_final)

$(BUILD_DIR)/gds.sum: $(BUILD_DIR)/final.odb flow/gds.sh FORCE
	$(checksum)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sum
	BUILD_DIR=$(BUILD_DIR) sh flow/gds.sh > $(LOG_DIR)/12_gds.log 2>&1 || { tail -20 $(LOG_DIR)/12_gds.log; exit 1; }

gds: $(BUILD_DIR)/final.gds

# shift through every scan chain, and through a copy with two broken chains, which must fail
chain-shift: $(BUILD_DIR)/4_place.odb
	bash scripts/chain_shift.sh $(BUILD_DIR)/4_place.odb $(REPORT_DIR)/scan_chains.txt build/chain_shift

chain-shift-selftest: $(BUILD_DIR)/4_place.odb
	bash tests/chain_shift/run.sh $(BUILD_DIR)/4_place.odb $(REPORT_DIR)/scan_chains.txt build/chain_shift_fault

chain-shift-final: $(BUILD_DIR)/final.odb
	bash scripts/chain_shift.sh $(BUILD_DIR)/final.odb $(REPORT_DIR)/scan_chains_tree.txt build/chain_shift_final

# four-state reset simulation of the RTL, and the same bench on broken copies that it must catch
four-state:
	bash tests/four_state/run.sh

# the top-level bench on broken copies of the RTL, each of which one of its runs must fail
bench-faults:
	bash tests/bench_faults/run.sh

# hold at every SRAM input at FF, from placement estimates after the tree and from extracted parasitics at the end
sram-hold: $(BUILD_DIR)/6_cts.odb
	$(OPENROAD) scripts/sram_hold.tcl

sram-hold-final: $(BUILD_DIR)/final.odb
	HOLD_DB=$(BUILD_DIR)/final.odb HOLD_SPEF=$(BUILD_DIR)/final.spef $(OPENROAD) scripts/sram_hold.tcl

# the hold report must fail on each broken copy of the clock tree database
sram-hold-selftest: $(BUILD_DIR)/6_cts.odb
	$(OPENROAD) tests/cases/sram_hold_faults.tcl

# clock targets in one session for each corner and mode; every session runs, and any miss fails the target
define clock_targets
@status=0; for session in slow-func typical-func fast-func slow-shift typical-shift fast-shift; do \
  CORNER=$${session%-*} MODE=$${session#*-} CLOCK_DB=$(1) SPEF=$(2) CLOCK_REPORT=$(REPORT_DIR)/clock_targets_$(3)_$$session.txt \
    $(OPENROAD) scripts/clock_targets.tcl > $(LOG_DIR)/clock_targets_$(3)_$$session.log 2>&1 || status=1; \
  grep -h '^PASS\|^FAIL\|^SKIP' $(LOG_DIR)/clock_targets_$(3)_$$session.log; \
done; exit $$status
endef
CLOCK_TARGET_INPUTS := scripts/clock_targets.tcl scripts/clock_trace.tcl flow/clock_trunk.csv $(FUNC_SDC) constraints/flm_shift.sdc

clock-targets: $(BUILD_DIR)/6_cts.odb $(CLOCK_TARGET_INPUTS)
	$(call clock_targets,$(BUILD_DIR)/6_cts.odb,,cts)

clock-targets-final: $(BUILD_DIR)/final.odb $(CLOCK_TARGET_INPUTS)
	$(call clock_targets,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,final)

# setup and hold of the routed design in one session for each corner and mode, read as sign-off reads them;
# every session runs, and any negative slack fails the target
define final_timing
@status=0; for session in slow-func typical-func fast-func slow-shift typical-shift fast-shift; do \
  CORNER=$${session%-*} MODE=$${session#*-} TIMING_DB=$(1) SPEF=$(2) TIMING_REPORT=$(3)_$$session.txt \
    $(OPENROAD) scripts/final_timing.tcl > $(LOG_DIR)/$(notdir $(3))_$$session.log 2>&1 || status=1; \
  grep -h '^PASS\|^FAIL' $(LOG_DIR)/$(notdir $(3))_$$session.log || { tail -3 $(LOG_DIR)/$(notdir $(3))_$$session.log; status=1; }; \
done; exit $$status
endef

timing-final: $(BUILD_DIR)/final.odb scripts/final_timing.tcl flow/clock_procs.tcl $(FUNC_SDC) constraints/flm_shift.sdc
	$(call final_timing,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(REPORT_DIR)/final_timing)

# the clock target check must fail on each broken trunk plan
clock-targets-selftest: $(BUILD_DIR)/6_cts.odb
	bash tests/clock_targets/run.sh

# trunk plan against the routed tree in one session for each corner; every session runs, and any failure fails the target
trunk-compare: $(BUILD_DIR)/final.odb scripts/trunk_compare.tcl scripts/clock_trace.tcl flow/clock_trunk.csv flow/clock_budget.csv $(FUNC_SDC)
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner $(OPENROAD) scripts/trunk_compare.tcl > $(LOG_DIR)/trunk_compare_$$corner.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL' $(LOG_DIR)/trunk_compare_$$corner.log; \
	done; exit $$status

# the comparison must fail on a plan naming a missing gate, a budget without a stage and absent parasitics
trunk-compare-selftest: $(BUILD_DIR)/final.odb
	bash tests/trunk_compare/run.sh

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF

# hand-off views of the routed block: abstract, netlist, parasitics and GDS, then at each corner
# the standalone constraints of both modes and the timing model, each in a session of its own
views: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOG_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=abstract $(call run_openroad,scripts/views.tcl,views_abstract)
	@for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(call run_openroad,scripts/views.tcl,views_sdc_$${mode}_$$corner); \
	  done; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=model VIEWS_CORNER=$$corner $(call run_openroad,scripts/views.tcl,views_model_$$corner); \
	done

# each corner's timing model in a one-instance wrapper against flat timing of the routed block on the same ports
views-check: views
	@status=0; for corner in $(VIEW_CORNERS); do \
	  for side in model flat; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_SIDE=$$side $(OPENROAD) scripts/views_check.tcl > $(LOG_DIR)/views_check_$${side}_$$corner.log 2>&1 || status=1; \
	  done; \
	  grep -h '^PASS\|^FAIL' $(LOG_DIR)/views_check_flat_$$corner.log; \
	done; exit $$status

# the whole flow to GDS, then the sign-off command on every check (its figures into runs/signoff.csv) beside
# every project script on the routed design, the hand-off views and the layout picture; the sign-off log's
# last lines are shown at the end
signoff: $(BUILD_DIR)/final.gds
	@status=0; \
	signoff run signoff/flm.toml -j 8 --record --out build/signoff/flm > build/signoff_flm.log 2>&1 & pid=$$!; \
	for target in chain-shift-final sram-hold-final clock-targets-final timing-final trunk-compare four-state views-check picture-routed; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	wait $$pid || status=1; \
	tail -30 build/signoff_flm.log; \
	exit $$status

# global-route congestion estimate on the placed design, outside CI because the route takes minutes
$(BUILD_DIR)/congestion.sum: $(BUILD_DIR)/5_repair.odb flow/congestion.tcl flow/setup.tcl flow/lib.tcl FORCE
	$(checksum)

$(REPORT_DIR)/place_congestion_map.txt: $(BUILD_DIR)/congestion.sum
	$(call run_openroad,flow/congestion.tcl,7_congestion)

congestion: $(REPORT_DIR)/place_congestion_map.txt

# constraints and taps by the sign-off command, on the placed database
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/flm.toml --early $(BUILD_DIR)/4_place.odb

# floorplan and scan targets held against the placed design
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on each broken copy of the placed design
check-floorplan-selftest: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) tests/cases/floorplan_faults.tcl

ci-place: place early check-floorplan check-floorplan-selftest chain-shift chain-shift-selftest

# the README's picture of the routed layout
picture-routed: $(BUILD_DIR)/final.odb scripts/layout_picture_routed.tcl
	$(call run_openroad,scripts/layout_picture_routed.tcl,picture_routed)

# the README's layout picture, from the repaired placement
picture: $(BUILD_DIR)/5_repair.odb scripts/layout_picture.tcl
	$(call run_openroad,scripts/layout_picture.tcl,picture)

# replay protocol models, outside CI (rumur, about 13 minutes)
model:
	sh model/murphi/run.sh build/model

# distributor and lanes at buffer depths 1 to 3
lane-depth:
	bash tests/lane_depth/run.sh

# bench, design and mutants by the sign-off command
function:
	signoff run signoff/flm.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

clean:
	rm -rf $(BUILD_DIR)

FORCE:
