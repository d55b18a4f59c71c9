# Flow stages

FLOW_BUILD := build/flow
FLOW_SDC ?= constraints/viu_func.sdc
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
export FLOW_SDC

RTL_FILES := $(addprefix rtl/,viu_sync.sv viu_reset_sync.sv viu_clock_gate.sv viu_sram.sv viu_input.sv \
  viu_splat.sv viu_bank.sv viu_readout.sv viu_normalize.sv viu_blend.sv viu_regs.sv viu_cdc.sv viu.sv)
FLOW_COMMON := flow/scripts/settings.tcl flow/scripts/libraries.tcl flow/scripts/constraints.tcl
FLOW_SDC_FILES := $(FLOW_SDC) constraints/core_period.tcl design.json
FLOW_VIEWS := $(foreach corner,SS TT FF,$(FLOW_BUILD)/viu_func_$(corner).lib $(FLOW_BUILD)/viu_shift_$(corner).lib \
    $(FLOW_BUILD)/6_final_$(corner).spef) \
  $(FLOW_BUILD)/viu.lef $(foreach mode,func shift,$(FLOW_BUILD)/6_final_$(mode).sdc) \
  $(foreach corner,SS TT FF,$(FLOW_BUILD)/reports/6_final_corner_$(corner).log) \
  $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final_pins.rst

# Read the core period of the speed grade from the design description
CORE_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')

# Synthesis settings on make's command line
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin, and the clock
# gates stay free because the RTL instantiates them. ABC maps for the core period.
SYNTH_WORK := $(abspath $(FLOW_BUILD)/synth)
SYNTH_ARGS_LINE := DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(SYNTH_WORK) NUM_CORES=8 \
  SDC_FILE=$(abspath $(FLOW_BUILD)/synth_clocks.sdc) ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*'
OPENROAD_RUN := env time -f 'Elapsed time: %E, peak memory %M kB' openroad -no_init -exit

# Rewrite a stamp only when the hash of its inputs changes
# Each stage depends on its stamp, so it reruns when an input's content changes and not on dates alone.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one OpenROAD stage with its log
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(1) 2>&1 | tee $(FLOW_LOGS)/$(2).log
endef

.PHONY: synth floorplan pdn scan global_place place stitch cts route eco final views signoff ci-flow \
  check-floorplan flow-clean FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
global_place: $(FLOW_BUILD)/5_1_global_place.odb
place: $(FLOW_BUILD)/5_place.odb
stitch: $(FLOW_BUILD)/5_2_stitch.odb
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/8_eco.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
views: $(FLOW_VIEWS)

# Synthesis
# The platform's synthesis copies its constraints file alone into a folder of its own, where the reader of the
# core period is out of reach, so it gets the two clocks only. ABC reads no more than the period.
$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,$(RTL_FILES) flow/config.mk,$(SYNTH_ARGS_LINE))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_LOGS)
	printf '%s\n' 'create_clock -name core_clk -period $(CORE_PERIOD_PS) [get_ports core_clk]' \
	  'create_clock -name apb_pclk -period 5000 [get_ports apb_pclk_in]' > $(FLOW_BUILD)/synth_clocks.sdc
	rm -rf $(SYNTH_WORK) $@
	set -o pipefail; env time -f 'Elapsed time: %E, peak memory %M kB' \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) $(SYNTH_ARGS_LINE) synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(SYNTH_WORK)/results/asap7/viu/base/1_2_yosys.v $@
	cp $(SYNTH_WORK)/reports/asap7/viu/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# Floorplan
$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$< flow/scripts/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_stage,flow/scripts/floorplan.tcl,2_floorplan)

# Power grid
$(FLOW_STAMPS)/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$< flow/scripts/pdn.tcl flow/scripts/settings.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call flow_stage,flow/scripts/pdn.tcl,3_pdn)

# Scan flop swap
$(FLOW_STAMPS)/scan: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call flow_stamp,$< flow/scripts/scan.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/4_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_stage,flow/scripts/scan.tcl,4_scan)

# Global placement
$(FLOW_STAMPS)/global_place: $(FLOW_BUILD)/4_scan.odb FORCE
	$(call flow_stamp,$< flow/scripts/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_STAMPS)/global_place
	$(call flow_stage,flow/scripts/global_place.tcl,5_1_global_place)

# Detailed placement and timing repair
$(FLOW_STAMPS)/place: $(FLOW_BUILD)/5_1_global_place.odb FORCE
	$(call flow_stamp,$< flow/scripts/place.tcl flow/scripts/place_reports.tcl flow/scripts/macro_gates.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/5_place.odb: $(FLOW_STAMPS)/place
	$(call flow_stage,flow/scripts/place.tcl,5_place)

# Scan chain stitching
$(FLOW_STAMPS)/stitch: $(FLOW_BUILD)/5_place.odb FORCE
	$(call flow_stamp,$< flow/scripts/stitch.tcl flow/scripts/netlist_procs.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/5_2_stitch.odb: $(FLOW_STAMPS)/stitch
	$(call flow_stage,flow/scripts/stitch.tcl,5_2_stitch)

# Clock tree, then timing repair at both corners
FLOW_CORNERS := flow/scripts/corners.tcl flow/scripts/timing_reports.tcl
$(FLOW_STAMPS)/cts_tree: $(FLOW_BUILD)/5_2_stitch.odb FORCE
	$(call flow_stamp,$< flow/scripts/cts.tcl flow/scripts/macro_gates.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/6_1_cts_tree.odb: $(FLOW_STAMPS)/cts_tree
	$(call flow_stage,flow/scripts/cts.tcl,6_1_cts_tree)

# Splat generator clock aimed at the held splat, then the scan chains ordered on the tree's arrivals
$(FLOW_STAMPS)/cts_aim: $(FLOW_BUILD)/6_1_cts_tree.odb FORCE
	$(call flow_stamp,$< flow/scripts/cts_aim.tcl flow/scripts/tree_constraints.tcl flow/scripts/netlist_procs.tcl $(FLOW_COMMON) $(FLOW_CORNERS) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/6_2_cts_aim.odb: $(FLOW_STAMPS)/cts_aim
	$(call flow_stage,flow/scripts/cts_aim.tcl,6_2_cts_aim)

$(FLOW_BUILD)/6_2_flop_setup.txt: $(FLOW_BUILD)/6_2_cts_aim.odb

$(FLOW_STAMPS)/scan_order: $(FLOW_BUILD)/6_2_cts_aim.odb $(FLOW_BUILD)/6_2_flop_setup.txt FORCE
	$(call flow_stamp,$< $(FLOW_BUILD)/6_2_flop_setup.txt flow/scripts/scan_order.tcl flow/scripts/tree_constraints.tcl flow/scripts/corner_libraries.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/6_3_scan_order.odb: $(FLOW_STAMPS)/scan_order
	$(call flow_stage,flow/scripts/scan_order.tcl,6_3_scan_order)

$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/6_3_scan_order.odb FORCE
	$(call flow_stamp,$< flow/scripts/cts_repair.tcl flow/scripts/tree_constraints.tcl $(FLOW_COMMON) $(FLOW_CORNERS) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/6_cts.odb: $(FLOW_STAMPS)/cts
	$(call flow_stage,flow/scripts/cts_repair.tcl,6_cts)

# Routing
$(FLOW_STAMPS)/route: $(FLOW_BUILD)/6_cts.odb FORCE
	$(call flow_stamp,$< flow/scripts/route.tcl flow/scripts/feedthrough.tcl flow/scripts/feedthrough_wires.tcl \
	  flow/scripts/netlist_procs.tcl $(FLOW_COMMON) $(FLOW_CORNERS) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/7_1_route.odb: $(FLOW_STAMPS)/route
	$(call flow_stage,flow/scripts/route.tcl,7_1_route)

# Clock trunk routed again alone, then fill
$(FLOW_STAMPS)/route_trunk: $(FLOW_BUILD)/7_1_route.odb FORCE
	$(call flow_stamp,$< flow/scripts/route_trunk.tcl flow/scripts/feedthrough_wires.tcl flow/scripts/netlist_procs.tcl \
	  $(FLOW_COMMON) $(FLOW_CORNERS) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/7_route.odb: $(FLOW_STAMPS)/route_trunk
	$(call flow_stage,flow/scripts/route_trunk.tcl,7_route)

# Engineering change on the routed block
$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/7_route.odb FORCE
	$(call flow_stamp,$< flow/scripts/eco.tcl flow/scripts/trunk_spacing.tcl flow/scripts/feedthrough_wires.tcl \
	  flow/scripts/macro_gates.tcl flow/scripts/netlist_procs.tcl $(FLOW_COMMON) $(FLOW_CORNERS) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/8_eco.odb: $(FLOW_STAMPS)/eco
	$(call flow_stage,flow/scripts/eco.tcl,8_eco)

$(FLOW_BUILD)/8_eco_swaps.txt $(FLOW_BUILD)/8_eco_trunk_rerouted.txt: $(FLOW_BUILD)/8_eco.odb

# Feedthrough flavours, timed one corner to a session
# The ECO stage writes its database before it chooses the swaps, so the database can come out unchanged when only
# the swaps change (run AD). The swap list is therefore an input of its own.
$(FLOW_STAMPS)/window: $(FLOW_BUILD)/8_eco.odb $(FLOW_BUILD)/8_eco_swaps.txt FORCE
	$(call flow_stamp,$< $(FLOW_BUILD)/8_eco_swaps.txt flow/scripts/window_measure.tcl flow/scripts/window_stack.tcl flow/scripts/stack_procs.tcl \
	  flow/scripts/window_tune.tcl flow/scripts/netlist_procs.tcl flow/scripts/corner_libraries.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/8_tune.odb: $(FLOW_STAMPS)/window
	@mkdir -p $(FLOW_BUILD)/reports
	@mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_BUILD)/reports/8_window_*.tsv $(FLOW_BUILD)/reports/8_window.v $(FLOW_BUILD)/reports/8_window_cells.tsv
	failed=0; jobs=""; \
	for corner in SS TT FF; do for clock in L R SL; do \
	  env WINDOW_CORNER=$$corner WINDOW_CLOCK=$$clock $$( [ $$corner$$clock = SSL ] && echo WINDOW_NETLIST=1 ) \
	    $(OPENROAD_RUN) flow/scripts/window_measure.tcl \
	    > $(FLOW_LOGS)/8_window_$${corner}_$$clock.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; for job in $$jobs; do wait $$job || failed=1; done; \
	tail -n 2 $(FLOW_LOGS)/8_window_??_*.log; [ $$failed = 0 ] || exit 1; \
	jobs=""; for corner in SS TT FF; do \
	  WINDOW_CORNER=$$corner sta -no_init -exit flow/scripts/window_stack.tcl > $(FLOW_LOGS)/8_window_stack_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || failed=1; done; \
	tail -n 2 $(FLOW_LOGS)/8_window_stack_*.log; exit $$failed
	$(call flow_stage,flow/scripts/window_tune.tcl,8_tune)

# Final database, netlist and pin order
$(FLOW_STAMPS)/final: $(FLOW_BUILD)/8_tune.odb FORCE
	$(call flow_stamp,$< flow/scripts/final.tcl flow/scripts/settings.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/final
	$(call flow_stage,flow/scripts/final.tcl,6_final)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final_pins.rst: $(FLOW_BUILD)/6_final.odb

# Stream the layout with the platform's layer map
# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it. The register
# file has no layout of its own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KLAYOUT_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	rm -f $@
	set -o pipefail; GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=viu \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_final_gds.log
	test -s $@

# Hand-off views, one corner or mode to a session
# With several corners loaded, a timing model would take the slow corner's clock-to-output at the others.

# The functional session extracts the wires, and the shift session of the same corner reads them.
$(FLOW_BUILD)/viu_func_%.lib $(FLOW_BUILD)/6_final_%.spef: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl \
    flow/scripts/corner_libraries.tcl constraints/viu_views.sdc constraints/viu_func.sdc constraints/core_period.tcl design.json
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD_RUN) flow/scripts/views.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/views_func_$*.log

$(FLOW_BUILD)/viu_shift_%.lib: $(FLOW_BUILD)/6_final_%.spef flow/scripts/views.tcl flow/scripts/corner_libraries.tcl \
    constraints/viu_views.sdc constraints/viu_shift.sdc constraints/core_period.tcl design.json
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD_RUN) flow/scripts/views.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/views_shift_$*.log

$(FLOW_BUILD)/viu.lef: $(FLOW_BUILD)/viu_func_TT.lib

# Clock and feedthrough report of the final block, one corner to a session
$(FLOW_BUILD)/reports/6_final_corner_%.log: $(FLOW_BUILD)/6_final_%.spef flow/scripts/corner_report.tcl \
    flow/scripts/corner_libraries.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@mkdir -p $(dir $@)
	set -o pipefail; REPORT_DB=$(FLOW_BUILD)/6_final.odb REPORT_CORNER=$* REPORT_SPEF=$< \
	  $(OPENROAD_RUN) flow/scripts/corner_report.tcl 2>&1 | tee $@.new
	mv $@.new $@

$(FLOW_BUILD)/6_final_%.sdc: $(FLOW_BUILD)/6_final_SS.spef flow/scripts/mode_sdc.tcl constraints/viu_%.sdc \
    constraints/core_period.tcl design.json
	set -o pipefail; SDC_MODE=$* $(OPENROAD_RUN) flow/scripts/mode_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/sdc_$*.log

# Rebuild every view from a clean checkout and sign off
# The sign-off run takes hours, so it runs in the background with its own log. The RTL stack simulation and the
# status window sweep follow it, so that one run gives every result of a release.
signoff: $(FLOW_BUILD)/6_final.gds views
	@mkdir -p build/signoff
	@set -o pipefail; status=0; \
	signoff run signoff/viu.toml --out build/signoff/viu 2>&1 | tee build/signoff_viu.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory stack-commit || status=1; \
	$(MAKE) --no-print-directory status-window || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
PLACED_DB ?= $(FLOW_BUILD)/5_place.odb
check-floorplan: $(PLACED_DB) $(FLOW_BUILD)/2_floorplan.odb
	set -o pipefail; PLACED_DB=$(PLACED_DB) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan.log

# Flow through global placement, for CI
ci-flow: $(FLOW_BUILD)/5_1_global_place.odb
	set -o pipefail; openroad -no_init -exit flow/scripts/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/ci_checks.log
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(FLOW_BUILD)/5_1_global_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
