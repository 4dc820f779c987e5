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

.PHONY: all synth scan floorplan pdn place repair congestion ci-place check-floorplan check-floorplan-selftest early model lane-depth function picture clean FORCE
.DELETE_ON_ERROR:

all: repair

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
$(BUILD_DIR)/place.sum: $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/scan_ties.tcl flow/setup.tcl flow/lib.tcl $(FUNC_SDC) FORCE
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

ci-place: place early check-floorplan check-floorplan-selftest

# the README's layout picture, from the repaired placement
picture: $(BUILD_DIR)/5_repair.odb scripts/layout_picture.tcl
	$(call run_openroad,scripts/layout_picture.tcl,picture)

# replay protocol models, outside CI (rumur, about seven minutes)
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
