SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# results of placement, repair and routing depend on the thread count, so it is fixed here
override THREADS := 12
FLOW_SETTINGS ?= flow/settings.tcl
SIGNOFF_CONFIG := signoff/azurite_bdm.toml

# simulation
.PHONY: sim two-lane-sim reset-sim lane-idle-check scan-shift
sim:
	scripts/run_bench.sh

# the sign-off bench builds the top level with its default of one lane, so the two-lane build runs here
two-lane-sim:
	scripts/run_bench.sh --lanes 2 --jobs 3 --work build/bench_two_lanes long_short

reset-sim:
	scripts/reset_four_state.sh

lane-idle-check:
	scripts/lane_idle_check.sh

# model
.PHONY: cases check-model
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/check_model.py

# flow
FLOW := build/flow
RESULTS := $(FLOW)/results
BACKEND := build/backend
LOGS := $(FLOW)/logs
VIEWS := $(FLOW)/views
ORFS_HOME := $(FLOW)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/sky130hd/azurite_bdm/base
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL := $(wildcard rtl/*.sv)
STAGE_INPUTS := flow/scripts/load.tcl flow/scripts/slack_report.tcl flow/scripts/hold_record.tcl flow/settings.tcl flow/sdc/flow.sdc
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_HOME) NUM_CORES=$(THREADS)
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# stage keys
# A stage runs again when the content of one of its committed inputs changes. A new checkout gives every
# file a new date, so dates decide only between results in build/. Each key holds the checksums of its
# stage's committed inputs and is written again only when they change.
KEYS := build/keys
.PHONY: FORCE
FORCE:

$(KEYS)/%.sha: FORCE
	@mkdir -p $(KEYS)
	@sha256sum $(KEY_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of stage $* changed"; fi

.PHONY: picture routed-picture sram-views synth floorplan global-place place ci-flow check-floorplan clean-flow

sram-views: $(SRAM_VIEWS)

KEY_INPUTS_sram_views := flow/scripts/sram_views.tcl $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(SRAM_VIEWS) &: $(KEYS)/sram_views.sha
	tclsh flow/scripts/sram_views.tcl $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		$(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(VIEWS)

synth: $(RESULTS)/1_synth.odb

# the flow's own results go first, since it decides by dates
KEY_INPUTS_1_synth := $(RTL) flow/config.mk flow/sdc/flow.sdc flow/scripts/synth_memories.tcl
$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.v &: $(KEYS)/1_synth.sha $(SRAM_VIEWS)
	rm -rf $(ORFS_HOME)/results $(ORFS_HOME)/logs
	mkdir -p $(RESULTS) $(LOGS)
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb
	awk '/=== design hierarchy ===/ { found = 1 } found && $$3 == "azurite_bdm" { print "synthesized cells", $$1, "area", $$2; exit }' \
		$(ORFS_HOME)/reports/sky130hd/azurite_bdm/base/synth_stat.txt

# own stages, each restartable from the database before it
define stage
KEY_INPUTS_$(1) := flow/scripts/$(3).tcl $(STAGE_INPUTS)
$(RESULTS)/$(1).odb: $(RESULTS)/$(2).odb $(KEYS)/$(1).sha $(SRAM_VIEWS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef
$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_tapcell,2_1_floorplan,tapcell))
$(eval $(call stage,2_3_pdn,2_2_tapcell,pdn))
$(eval $(call stage,2_4_scan,2_3_pdn,scan))
$(eval $(call stage,3_1_global_place,2_4_scan,global_place))

# the chains are stitched once global placement gives the order of the flops
KEY_INPUTS_3_2_scan_stitch := flow/scripts/scan_stitch.tcl $(STAGE_INPUTS)
$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb $(KEYS)/3_2_scan_stitch.sha $(SRAM_VIEWS)
	SCAN_INPUT=$< SCAN_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 \
		| tee $(LOGS)/3_2_scan_stitch.log

$(eval $(call stage,3_3_detail_place,3_2_scan_stitch,detail_place))
$(eval $(call stage,3_4_repair,3_3_detail_place,repair))

floorplan: $(RESULTS)/2_4_scan.odb
global-place: $(RESULTS)/3_1_global_place.odb
place: $(RESULTS)/3_4_repair.odb

# the stages stop on a constraint that matches nothing (every stage), an illegal sram placement
# (floorplan), an unconnected supply (power grid) and an unconstrained endpoint (global placement)
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(RESULTS)/3_2_scan_stitch.odb; \
	echo "ci-flow: synthesis through global placement and stitching in $$(( $$(date +%s) - start )) s"

FLOORPLAN_DB ?= $(RESULTS)/3_2_scan_stitch.odb
check-floorplan: $(FLOORPLAN_DB)
	FLOW_SETTINGS=$(FLOW_SETTINGS) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

scan-shift: $(RESULTS)/3_2_scan_stitch.odb
	scripts/scan_shift.sh $(RESULTS)/3_2_scan_stitch.odb

# the committed layout picture, placed instances coloured by unit
PICTURE_DB ?= $(RESULTS)/3_4_repair.odb
picture: $(PICTURE_DB) scripts/instance_boxes.tcl scripts/layout_picture.py
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(FLOW)/boxes.tsv $(OPENROAD) scripts/instance_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/boxes.tsv runs/layout.png

# the committed picture of the routed block, drawn from the final gds
routed-picture: $(BACKEND)/6_final.gds scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py $< runs/layout.png

clean-flow:
	rm -rf $(FLOW)

# clock trees, routing, routed repair and the final database
BACKEND_INPUTS := $(STAGE_INPUTS) flow/backend_settings.tcl
SRAM_GDS := $(SRAM_KIT)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

.PHONY: cts global-route route eco final gds clock-report hold-buffers

KEY_INPUTS_4_cts := flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl $(BACKEND_INPUTS)
$(BACKEND)/4_cts.odb: $(RESULTS)/3_4_repair.odb $(KEYS)/4_cts.sha $(SRAM_VIEWS)
	mkdir -p $(BACKEND)
	CTS_INPUT=$< CTS_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BACKEND)/4_cts.log

# global route in three sessions, each a stage of its own: routing, repair and diodes; repair after the
# diodes and buffers at diode clusters; timing repair and the last diodes
KEY_INPUTS_5_1_global_route_diodes := flow/scripts/route.tcl flow/scripts/slew_repair.tcl $(BACKEND_INPUTS)
$(BACKEND)/5_1_global_route_diodes.odb: $(BACKEND)/4_cts.odb $(KEYS)/5_1_global_route_diodes.sha $(SRAM_VIEWS)
	ROUTE_INPUT=$< ROUTE_GLOBAL_OUTPUT=$(BACKEND)/5_1_global_route.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BACKEND)/5_1_global_route.log

KEY_INPUTS_5_1_global_route_upsized := flow/scripts/route_repair.tcl flow/scripts/antenna_split.tcl flow/scripts/slew_repair.tcl \
	$(BACKEND_INPUTS)
$(BACKEND)/5_1_global_route_upsized.odb: $(BACKEND)/5_1_global_route_diodes.odb $(KEYS)/5_1_global_route_upsized.sha \
		$(SRAM_VIEWS)
	ROUTE_GLOBAL_OUTPUT=$(BACKEND)/5_1_global_route.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/route_repair.tcl 2>&1 | tee $(BACKEND)/5_1_global_route_repair.log

KEY_INPUTS_5_1_global_route := flow/scripts/route_final.tcl flow/scripts/antenna_split.tcl flow/scripts/slew_repair.tcl \
	$(BACKEND_INPUTS)
$(BACKEND)/5_1_global_route.odb: $(BACKEND)/5_1_global_route_upsized.odb $(KEYS)/5_1_global_route.sha $(SRAM_VIEWS)
	ROUTE_GLOBAL_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/route_final.tcl 2>&1 | tee $(BACKEND)/5_1_global_route_final.log

KEY_INPUTS_5_route := flow/scripts/detail_route.tcl $(BACKEND_INPUTS)
$(BACKEND)/5_route.odb: $(BACKEND)/5_1_global_route.odb $(KEYS)/5_route.sha $(SRAM_VIEWS)
	DETAIL_ROUTE_INPUT=$< DETAIL_ROUTE_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(BACKEND)/5_route.log

# repair on the routed database with its extracted parasitics, then routing of what changed and the
# antenna rounds, each in a session of its own
KEY_INPUTS_5_2_eco := flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/antenna_split.tcl \
	flow/scripts/antenna.tcl flow/scripts/slew_repair.tcl $(BACKEND_INPUTS)
$(BACKEND)/5_2_eco.odb: $(BACKEND)/5_route.odb $(KEYS)/5_2_eco.sha $(SRAM_VIEWS)
	EXTRACT_INPUT=$< EXTRACT_OUTPUT=$(BACKEND)/5_route FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) flow/scripts/extract.tcl \
		2>&1 | tee $(BACKEND)/5_route_extract.log
	ECO_INPUT=$< ECO_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BACKEND)/5_2_eco.log
	ECO_ROUTE_INPUT=$(BACKEND)/5_2_eco_repaired ECO_OUTPUT=$(BACKEND)/5_2_eco_routed.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(BACKEND)/5_2_eco_route.log
	ANTENNA_INPUT=$(BACKEND)/5_2_eco_routed.odb ANTENNA_OUTPUT=$@ FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/antenna.tcl 2>&1 | tee $(BACKEND)/5_2_eco_antenna.log

KEY_INPUTS_6_final := flow/scripts/finish.tcl $(BACKEND_INPUTS) $(SRAM_GDS)
$(BACKEND)/6_final.odb $(BACKEND)/6_final.gds $(BACKEND)/6_final.v &: $(BACKEND)/5_2_eco.odb $(KEYS)/6_final.sha $(SRAM_VIEWS)
	FINISH_INPUT=$< FINISH_OUTPUT=$(BACKEND)/6_final.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(BACKEND)/6_final.log

cts: $(BACKEND)/4_cts.odb
global-route: $(BACKEND)/5_1_global_route.odb
route: $(BACKEND)/5_route.odb
eco: $(BACKEND)/5_2_eco.odb
final: $(BACKEND)/6_final.odb
gds: $(BACKEND)/6_final.gds

clock-report: $(BACKEND)/6_final.odb
	CLOCK_REPORT_DB=$< tclsh scripts/clock_report.tcl 2>&1 | tee $(BACKEND)/clock_report.log

# the hold repair records of the stages in the chain to the final database, and the sign-off run's hold reports
hold-buffers: $(BACKEND)/6_final.odb
	HOLD_BUFFERS_DB=$< HOLD_BUFFERS_RECORDS="$(RESULTS)/3_4_repair_hold.txt $(BACKEND)/4_cts_hold.txt $(BACKEND)/5_1_global_route_hold.txt \
		$(BACKEND)/5_1_global_route_repair_hold.txt $(BACKEND)/5_1_global_route_final_hold.txt $(BACKEND)/5_2_eco_hold.txt" \
		HOLD_BUFFERS_TIMING=$(SIGNOFF_OUT)/timing HOLD_BUFFERS_TABLE=doc/hold_buffers.rst \
		HOLD_BUFFERS_LIST=$(BACKEND)/hold_buffers_list.txt FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(BACKEND)/hold_buffers.log

# hand-off views, one openroad session for each corner and for each mode's constraints
HANDOFF := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/azurite_bdm_$(corner).lib)
HANDOFF_SPEFS := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDCS := $(HANDOFF)/azurite_bdm_func.sdc $(HANDOFF)/azurite_bdm_shift.sdc
HANDOFF_VIEWS := $(HANDOFF)/azurite_bdm.gds $(HANDOFF)/azurite_bdm.lef $(HANDOFF)/azurite_bdm.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
KEY_INPUTS_views := flow/scripts/views.tcl flow/sdc/func.sdc flow/sdc/shift.sdc
VIEWS_INPUTS := $(BACKEND)/6_final.odb $(KEYS)/views.sha $(SRAM_VIEWS)
VIEWS_RUN = VIEWS_INPUT=$(BACKEND)/6_final.odb VIEWS_OUTPUT=$(HANDOFF) $(OPENROAD) flow/scripts/views.tcl

.PHONY: views
views: $(HANDOFF_VIEWS)

# the main corner's session also writes the abstract and the netlist
define corner_views
$(HANDOFF)/azurite_bdm_$(1).lib $(HANDOFF)/azurite_bdm_$(1).spef $(2) &: $(VIEWS_INPUTS)
	mkdir -p $(HANDOFF)
	VIEWS_CORNER=$(1) $(VIEWS_RUN) 2>&1 | tee $(HANDOFF)/views_$(1).log
endef
$(eval $(call corner_views,ss_100C_1v60,$(HANDOFF)/azurite_bdm.lef $(HANDOFF)/azurite_bdm.v))
$(eval $(call corner_views,tt_025C_1v80))
$(eval $(call corner_views,ff_n40C_1v95))

# each mode's constraints are written at the main corner, on its parasitics
$(HANDOFF)/azurite_bdm_%.sdc: $(HANDOFF)/azurite_bdm_ss_100C_1v60.spef $(VIEWS_INPUTS)
	VIEWS_CORNER=ss_100C_1v60 VIEWS_MODE=$* $(VIEWS_RUN) 2>&1 | tee $(HANDOFF)/views_$*.log

$(HANDOFF)/azurite_bdm.gds: $(BACKEND)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# read-back of the views against the netlist, the floorplan's pin sides and the block's own timing
.PHONY: check-views handoff
check-views: $(HANDOFF_VIEWS) scripts/check_views.tcl
	CHECK_VIEWS_DIR=$(HANDOFF) CHECK_VIEWS_DB=$(BACKEND)/6_final.odb CHECK_VIEWS_THREADS=$(THREADS) \
		$(OPENROAD) scripts/check_views.tcl 2>&1 \
		| tee $(HANDOFF)/check_views.log

# the text views that chip integration reads are committed in handoff/, once they pass the read-back
handoff: check-views
	cp $(HANDOFF)/azurite_bdm.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) handoff/

# sign-off
# every result is rebuilt to gds, then the sign-off run and the project's own checks all run, and the
# target fails at the end if any of them failed. The own checks that read no sign-off result run beside
# the sign-off run; the hold-buffer table reads its hold reports and runs after it
SIGNOFF_OUT := build/signoff/azurite_bdm
.PHONY: signoff power-sources
signoff: $(BACKEND)/6_final.gds $(HANDOFF_VIEWS) power-sources
	@failed=""; \
	( signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BACKEND)/signoff.log 2>&1 ) & signoff_pid=$$!; \
	scripts/scan_shift.sh $(RESULTS)/3_2_scan_stitch.odb --netlist $(BACKEND)/6_final.v 2>&1 | tee $(BACKEND)/scan_shift.log || failed="$$failed scan-shift"; \
	scripts/reset_four_state.sh 2>&1 | tee $(BACKEND)/reset_four_state.log || failed="$$failed reset-sim"; \
	scripts/lane_idle_check.sh 2>&1 | tee $(BACKEND)/lane_idle_check.log || failed="$$failed lane-idle-check"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(BACKEND)/signoff.log; \
	$(MAKE) --no-print-directory hold-buffers || failed="$$failed hold-buffers"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: sign-off run and own checks finished"

# feed points of the grid for the ir check, written into signoff/power_sources.toml. The die width follows the
# synthesized area, so the east feed points move with each synthesis and are written again before sign-off.
power-sources: $(RESULTS)/2_3_pdn.odb
	POWER_SOURCES_DB=$< $(OPENROAD) scripts/power_sources.tcl

# continuous integration
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	python3 model/check_model.py
	scripts/reset_four_state.sh
	scripts/lane_idle_check.sh
	$(MAKE) --no-print-directory two-lane-sim
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_2_scan_stitch.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory scan-shift
