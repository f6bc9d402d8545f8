# hand-off views of the released layout, each timing view from an openroad session of its own
VIEW_RESULTS ?= $(RELEASE_RESULTS)
VIEWS = build/views
VIEW_WORK = $(VIEWS)/work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
KIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

VIEW_ENV = RESULTS_DIR=$(VIEW_RESULTS) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	VIEW_KIT=$(VIEW_WORK)/kit
VIEW_TIMING_INPUTS = $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef $(wildcard constraints/*.sdc) \
	scripts/views_corner.tcl $(foreach corner,$(VIEW_CORNERS),$(foreach vt,RVT LVT SLVT, \
	$(VIEW_WORK)/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

VIEW_FILES = $(VIEWS)/reghin_tcf.gds $(VIEWS)/reghin_tcf.lef $(VIEWS)/reghin_tcf.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reghin_tcf_$(corner).lib $(VIEWS)/reghin_tcf_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reghin_tcf_$(mode)_$(corner).sdc))
VIEW_CHECKS = $(VIEW_WORK)/lef.passed \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(mode)_$(corner).passed))

# run an openroad or sta script with its log kept in the work folder, shown only on failure
run_logged = @mkdir -p $(VIEW_WORK); echo "views: $(2)"; \
	$(1) > $(VIEW_WORK)/$(2).log 2>&1 || { grep -v STA-1212 $(VIEW_WORK)/$(2).log | tail -n 20; exit 1; }

.PHONY: view-files views-check views-compare

# the database is built only when it is missing: the base layout by make gds, the released one by
# make gate-eco
VIEW_STAGE = $(if $(filter $(RELEASE_RESULTS),$(VIEW_RESULTS)),gate-eco,gds)
views:
	@if [ ! -f $(VIEW_RESULTS)/6_final.gds ]; then $(MAKE) --no-print-directory $(VIEW_STAGE); fi
	$(MAKE) --no-print-directory view-files views-check

view-files: $(VIEW_FILES)

views-check: $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS)

# layout, netlist and parasitics as the flow wrote them; the kit has one set of extraction rules,
# so one extraction serves every corner, as in sign-off
$(VIEWS)/reghin_tcf.gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/reghin_tcf.v: $(VIEW_RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/reghin_tcf_%.spef: $(VIEW_RESULTS)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/reghin_tcf.lef: $(VIEW_RESULTS)/6_final.odb scripts/views_lef.tcl
	$(call run_logged,$(VIEW_ENV) VIEW_OUTPUT=$@.part $(OPENROAD) scripts/views_lef.tcl,lef)
	@mv $@.part $@

# OpenSTA passes no clock through a clock gate held open by SE under the kit's state condition on
# its clock arc, so the timing sessions read the sequential libraries without that one condition
$(VIEW_WORK)/kit/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	awk '!(/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/) {print} \
		{previous = $$0}' $< > $@

$(VIEWS)/reghin_tcf_%.lib: $(VIEW_TIMING_INPUTS) scripts/views_liberty.tcl
	$(call run_logged,$(VIEW_ENV) VIEW_CORNER=$* VIEW_OUTPUT=$@.part $(OPENROAD) scripts/views_liberty.tcl,liberty_$*)
	@mv $@.part $@

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
$(VIEWS)/reghin_tcf_%.sdc: $(VIEW_TIMING_INPUTS) scripts/views_sdc.tcl
	$(call run_logged,$(VIEW_ENV) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
		VIEW_OUTPUT=$@.part $(OPENROAD) scripts/views_sdc.tcl,sdc_$*)
	@grep '^mean arrival' $(VIEW_WORK)/sdc_$*.log
	@mv $@.part $@

# checks of the views as the chip reads them
$(VIEW_WORK)/lef.passed: $(VIEWS)/reghin_tcf.lef scripts/views_check_lef.tcl
	$(call run_logged,$(VIEW_ENV) VIEW_LEF=$< $(OPENROAD) scripts/views_check_lef.tcl,check_lef)
	@grep '^views check passed' $(VIEW_WORK)/check_lef.log > $@

$(VIEW_WORK)/%.passed: $(VIEWS)/reghin_tcf_%.sdc $(VIEWS)/reghin_tcf.v $(VIEW_TIMING_INPUTS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reghin_tcf_$(corner).spef) scripts/views_check.tcl
	$(call run_logged,$(VIEW_ENV) VIEW_CORNER=$(call view_corner,$*) VIEW_NETLIST=$(VIEWS)/reghin_tcf.v \
		VIEW_SPEF=$(VIEWS)/reghin_tcf_$(call view_corner,$*).spef VIEW_SDC=$< VIEW_LOG=$(VIEW_WORK)/check_$*.read \
		sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/views_check.tcl,check_$*)
	@grep -q '^views check passed' $(VIEW_WORK)/check_$*.log
	@grep -E '^(worst|views check)' $(VIEW_WORK)/check_$*.log | paste -sd ' ' > $@

# the Liberty models timed as the chip would time them, beside sign-off's slacks of the same ports
VIEW_SIGNOFF ?= build/signoff/reghin_tcf
VIEW_COMPARED = ing0_data[5] ing0_ready pt_in[7] pt_out[7] enc0_frame enc0_first cfg_ack
views-compare: view-files
	@for corner in $(VIEW_CORNERS); do echo "func $$corner"; \
	$(VIEW_ENV) VIEW_CORNER=$$corner VIEW_LIBERTY=$(VIEWS)/reghin_tcf_$$corner.lib VIEW_NETLIST=$(VIEWS)/reghin_tcf.v \
	VIEW_WRAPPER=$(VIEW_WORK)/chip.v VIEW_SDC=$(VIEWS)/reghin_tcf_func_$$corner.sdc \
	VIEW_SIGNOFF_FACTS=$(VIEW_SIGNOFF)/timing/func/$$corner/sta.tsv VIEW_PORTS="$(VIEW_COMPARED)" \
	sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/views_compare.tcl > $(VIEW_WORK)/compare_$$corner.log 2>&1 \
	|| { tail -n 20 $(VIEW_WORK)/compare_$$corner.log; exit 1; }; \
	sed -n '/^port /,$$p' $(VIEW_WORK)/compare_$$corner.log; done
