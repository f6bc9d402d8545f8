FLOW_HOME ?= /opt/orfs/flow

# a recipe that pipes a check into tee must fail with the check, so every recipe runs in bash
# with pipefail
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# the release flow runs alone on 12 of the 15 cores; CI sets its own (mk/ci.mk)
NUM_CORES = 12
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/reghin_tcf/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/reghin_tcf/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/reghin_tcf/$(FLOW_VARIANT)

# the platform overwrites DONT_USE_CELLS, so it is given here
# DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# the checks read the flow's own settings
FLOW_DIR = $(CURDIR)/flow
RESULTS_DIR = $(RESULTS)
include flow/floorplan.mk flow/place.mk

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
SCRIPT_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(FLOW_DIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

SYNTH_INPUTS = design.json flow/config.mk flow/synth.mk $(wildcard rtl/*.sv)
FLOORPLAN_INPUTS = flow/floorplan.mk flow/func.sdc $(wildcard constraints/*.sdc) flow/geometry.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl $(RESULTS)/1_synth.odb
PLACE_INPUTS = flow/place.mk flow/units.tcl flow/hold_ports.tcl flow/scan_stitch.tcl flow/supplies.tcl $(RESULTS)/2_floorplan.odb
CTS_INPUTS = flow/cts.mk flow/trunk.tcl flow/sram_clocks.tcl flow/post_cts.tcl flow/local_gates.tcl $(RESULTS)/3_place.odb
ROUTE_INPUTS = flow/route.mk flow/global_route.tcl flow/queue_crossings.tcl $(RESULTS)/4_cts.odb
FINAL_INPUTS = $(RESULTS)/5_route.odb

# a stage restarts when the content of one of its inputs changes, the database before it
# included; with the content unchanged its results are touched, so a new date alone redoes nothing.
# a database without a record of its inputs is taken as built from the present ones
restart = @mkdir -p $(RESULTS); \
	sum=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); stamp=$(RESULTS)/$(1).inputs; \
	if [ -f $(RESULTS)/$(1) ] && [ ! -f $$stamp ]; then :; \
	elif [ -f $(RESULTS)/$(1) ] && [ "$$sum" = "$$(cat $$stamp)" ]; then \
	now=$$(date +%s); for r in $(RESULTS)/$(3)*; do touch -d @$$now $$r; done; \
	elif [ -f $(RESULTS)/$(1) ]; then echo "inputs of $(1) changed: restarting there"; rm -f $(RESULTS)/$(1); fi; \
	echo "$$sum" > $$stamp

.PHONY: all ci views signoff synth floorplan place cts grt route final gds eco gate-eco trunk-report power-report ci-flow checks cell-counts placed-timing placed-image routed-image clean-flow

all: place
	$(MAKE) --no-print-directory placed-timing

synth:
	$(call restart,1_2_yosys.v,$(SYNTH_INPUTS),1_)
	$(ORFS) synth

floorplan: synth
	$(call restart,2_1_floorplan.odb,$(FLOORPLAN_INPUTS),2_)
	$(ORFS) floorplan

place: floorplan
	$(call restart,3_3_place_gp.odb,$(PLACE_INPUTS),3_)
	$(ORFS) place

# stages after placement start from the placed database as it stands, and build it only when
# it is missing; a newer RTL file is taken up by make place
cts:
	@if [ ! -f $(RESULTS)/3_place.odb ]; then $(MAKE) --no-print-directory place; fi
	$(call restart,4_1_cts.odb,$(CTS_INPUTS),4_)
	@if [ ! -f $(RESULTS)/4_1_cts.odb ]; then $(ORFS) do-cts; fi

# global route and its repair, where a run is judged before detailed routing starts
grt: cts
	$(call restart,5_1_grt.odb,$(ROUTE_INPUTS),5_)
	@if [ ! -f $(RESULTS)/5_1_grt.odb ]; then rm -f $(RESULTS)/5_route.odb; $(ORFS) do-grt; fi

route: grt
	@if [ ! -f $(RESULTS)/5_route.odb ]; then $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; fi

# the stage is redone when its first or its last database is missing, as after a stopped run
final: route
	$(call restart,6_1_fill.odb,$(FINAL_INPUTS),6_)
	@if [ ! -f $(RESULTS)/6_1_fill.odb ] || [ ! -f $(RESULTS)/6_final.odb ]; then $(ORFS) do-finish; fi

gds: final
	$(ORFS) do-gds

# timing repair on the routed database, written as a variant of its own
ECO_RESULTS = $(WORK_HOME)/results/asap7/reghin_tcf/eco
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))
ECO_INPUTS = flow/eco.tcl flow/route_markers.tcl flow/final.mk $(RESULTS)/6_final.odb
eco: final
	@mkdir -p $(ECO_RESULTS)
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-64); stamp=$(ECO_RESULTS)/6_1_fill.odb.inputs; \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$sum" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	echo "eco: inputs unchanged"; \
	else rm -f $(ECO_RESULTS)/6_* $$stamp && \
	$(ORFS_ECO) ECO_BASE_DIR=$(RESULTS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl run && \
	$(ORFS_ECO) do-6_report do-gds && \
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl run && echo "$$sum" > $$stamp; fi

# local clock gates whose registers' clock pins pass the slew target at TT are sized up or split,
# on the ECO stage's routed database, written as a variant of its own (flow/gate_eco_plan.tcl
# plans at TT, flow/gate_eco.tcl changes and routes)
GATE_ECO_RESULTS = $(WORK_HOME)/results/asap7/reghin_tcf/gate_eco
ORFS_GATE_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=gate_eco,$(ORFS))
GATE_ECO_INPUTS = flow/gate_eco_plan.tcl flow/gate_eco.tcl flow/route_markers.tcl flow/local_gates.tcl flow/eco_names.tcl $(ECO_RESULTS)/6_final.odb
gate-eco: eco
	@mkdir -p $(GATE_ECO_RESULTS)
	@sum=$$(cat $(GATE_ECO_INPUTS) | sha256sum | cut -c1-64); stamp=$(GATE_ECO_RESULTS)/6_1_fill.odb.inputs; \
	if [ -f $(GATE_ECO_RESULTS)/6_final.gds ] && [ "$$sum" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	echo "gate-eco: inputs unchanged"; \
	else rm -f $(GATE_ECO_RESULTS)/6_* $(GATE_ECO_RESULTS)/gate_eco_plan.tcl $$stamp && \
	$(SCRIPT_ENV) RESULTS_DIR=$(GATE_ECO_RESULTS) ECO_BASE_DIR=$(ECO_RESULTS) $(OPENROAD) flow/gate_eco_plan.tcl && \
	$(ORFS_GATE_ECO) ECO_BASE_DIR=$(ECO_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/gate_eco.tcl run && \
	$(ORFS_GATE_ECO) do-6_report do-gds && \
	$(ORFS_GATE_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl run && echo "$$sum" > $$stamp; fi

# the released layout is the gate ECO's
RELEASE_RESULTS = $(GATE_ECO_RESULTS)

# the trunk report of the released layout
TRUNK_RESULTS ?= $(RELEASE_RESULTS)
trunk-report:
	$(SCRIPT_ENV) RESULTS_DIR=$(TRUNK_RESULTS) $(OPENROAD) scripts/trunk_report.tcl | tee $(REPORTS)/trunk_report.txt

# power by group from a sign-off folder and the database that it read
POWER_DB ?= $(RELEASE_RESULTS)/6_final.odb
power-report:
	@test -n "$(SIGNOFF_DIR)" || { echo "power-report: give SIGNOFF_DIR=<sign-off folder of reghin_tcf>"; exit 1; }
	@mkdir -p $(REPORTS)
	python3 scripts/power_groups.py $(SIGNOFF_DIR) $(POWER_DB) --output $(REPORTS)/power_groups.txt

# project checks on a stage database
STAGE ?= 3_place
checks:
	$(SCRIPT_ENV) STAGE=$(STAGE) $(OPENROAD) scripts/check_flow.tcl
	$(SCRIPT_ENV) STAGE=$(STAGE) $(OPENROAD) scripts/check_targets.tcl

cell-counts:
	$(SCRIPT_ENV) $(OPENROAD) scripts/cell_counts.tcl

placed-timing:
	$(SCRIPT_ENV) $(OPENROAD) scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing.txt

placed-image:
	$(SCRIPT_ENV) STAGE=3_place DEF_FILE=$(RESULTS)/3_place.def $(OPENROAD) scripts/export_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd out=runs/placed.png -r scripts/layout_image.py

IMAGE_RESULTS ?= $(RESULTS)
routed-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd def_file=$(IMAGE_RESULTS)/6_final.def -rd out=runs/routed.png -r scripts/routed_image.py

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/reghin_tcf/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/reghin_tcf/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/reghin_tcf/$(FLOW_VARIANT) $(WORK_HOME)/reports/asap7/reghin_tcf/$(FLOW_VARIANT)

# whole sign-off from a clean checkout: every stage to the released layout, the views,
# the project's own checks and signoff
signoff: gate-eco views
	$(MAKE) --no-print-directory trunk-report
	bash tests/scan/run.sh $(RELEASE_RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt
	bash tests/unit/run.sh
	bash tests/route_markers/run.sh
	bash tests/make_status/run.sh
	bash tests/four_state/run.sh
	signoff run signoff/reghin_tcf.toml

include mk/ci.mk mk/views.mk
