# Own sign-off checks

CHECKS_OUT := build/checks
CHECK_DB ?= build/flow/6_final.odb
CHECK_ROUTE_DB ?= build/flow/7_route.odb
CHECK_TRUNK_LIST ?= build/flow/8_eco_trunk_rerouted.txt
CHECK_SPEF ?= build/signoff/viu/parasitics/CORNER.spef
CHECK_LEF ?= build/flow/viu.lef
CHECK_LIB ?= build/flow/viu_MODE_CORNER.lib
CHECK_VIEW_SDC ?= constraints/viu_views.sdc
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_CHAINS ?= build/flow/scan_chains.txt
OWN_CHECKS := fourstate check-clock-tree check-block-targets check-stack-timing check-liberty-agree check-scan-shift

.PHONY: fourstate own-checks power-breakdown hold-buffers slack-profile $(filter-out fourstate,$(OWN_CHECKS))

# Run one check with its log
define own_check
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(1) 2>&1 | tee $(CHECKS_OUT)/$(2).log
endef

# Reset the RTL in four states, for CI
fourstate:
	$(call own_check,FOURSTATE_WORK=$(CHECKS_OUT)/fourstate checks/fourstate.sh,fourstate)

# Measure the clock tree at every corner and mode
check-clock-tree:
	$(call own_check,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  openroad -no_init -exit checks/clock_tree.tcl,clock_tree)

# Hold the block to its floorplan, layer, Vt and feedthrough targets
check-block-targets:
	$(call own_check,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LEF=$(CHECK_LEF) \
	  CHECK_ROUTE_DB=$(CHECK_ROUTE_DB) CHECK_TRUNK_LIST=$(CHECK_TRUNK_LIST) \
	  openroad -no_init -exit checks/block_targets.tcl,block_targets)

# Time four copies of the block stacked, at the slow and the fast corner
check-stack-timing:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; for corner in SS FF; do \
	  set -o pipefail; STACK_CORNER=$$corner STACK_NETLIST=$(CHECK_NETLIST) STACK_SPEF=$(CHECK_SPEF) \
	    STACK_OUT=$(CHECKS_OUT)/stack_timing sta -no_init -exit checks/stack_timing.tcl 2>&1 \
	    | tee $(CHECKS_OUT)/stack_timing_$$corner.log || failed=1; \
	done; exit $$failed

# Compare the Liberty views with the routed block
check-liberty-agree:
	$(call own_check,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIB=$(CHECK_LIB) CHECK_SDC=$(CHECK_VIEW_SDC) \
	  openroad -no_init -exit checks/liberty_agree.tcl,liberty_agree)

# Shift every scan chain of the final netlist
check-scan-shift:
	$(call own_check,SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(CHECK_CHAINS) SCAN_WORK=$(CHECKS_OUT)/scan_shift \
	  checks/scan_shift.sh,scan_shift)

# Break the workload power down by port, unit, class and clock gate, from the sign-off power run
power-breakdown:
	$(call own_check,openroad -no_init -exit scripts/power_breakdown.tcl,power_breakdown_run)

# Count the hold buffers of the final block by the stage that added them and the path that they sit on
# The tree and route stages' databases give the names of their buffers, and the final block is timed at FF on its
# own extraction, with each buffer's workload power from the sign-off power run.
HOLD_WORK := build/hold
hold-buffers:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; { \
	  HOLD_DB=$(FLOW_BUILD)/6_cts.odb HOLD_NAMES_ONLY=1 HOLD_OUT=$(HOLD_WORK)/6_cts \
	    openroad -no_init -exit scripts/hold_buffers.tcl && \
	  HOLD_DB=$(FLOW_BUILD)/7_1_route.odb HOLD_NAMES_ONLY=1 HOLD_OUT=$(HOLD_WORK)/7_1_route \
	    openroad -no_init -exit scripts/hold_buffers.tcl && \
	  HOLD_DB=$(FLOW_BUILD)/6_final.odb HOLD_SPEF=$(FLOW_BUILD)/6_final_FF.spef \
	    HOLD_STAGES="tree $(HOLD_WORK)/6_cts/names.txt route $(HOLD_WORK)/7_1_route/names.txt" HOLD_STAGE=eco \
	    HOLD_POWER=build/signoff/viu/power/instances.tsv HOLD_ACTIVITY=build/signoff/viu/activity/activity.tcl \
	    HOLD_OUT=$(HOLD_WORK)/6_final openroad -no_init -exit scripts/hold_buffers.tcl; \
	} 2>&1 | tee $(CHECKS_OUT)/hold_buffers.log

# Profile the core clock endpoints below zero by unit and cause
# A database before routing is timed with estimated wires, and with ideal clocks until the tree is built.
# Give PROFILE_SPEF for a routed one, and PROFILE_MARGIN to count the endpoints below a margin in ps.
PROFILE_DB ?= $(FLOW_BUILD)/5_place.odb
PROFILE_SPEF ?=
PROFILE_MARGIN ?= 0
slack-profile:
	$(call own_check,PROFILE_DB=$(PROFILE_DB) PROFILE_SPEF=$(PROFILE_SPEF) PROFILE_MARGIN=$(PROFILE_MARGIN) \
	  openroad -no_init -exit scripts/slack_profile.tcl,slack_profile)

# Run all six after the routed build, and fail if any fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
