# test command of every landing: function, unit checks, the flow through global placement
CI_RESULTS = $(WORK_HOME)/results/asap7/reghin_tcf/ci
CI_LOGS = build/ci
CI_PARTS = function unit four_state placement checks early

# CI's flow part takes 8 of the machine's 15 cores and the signoff runs take the rest; the
# release flow's NUM_CORES (12) runs alone
CI_FLOW_CORES = 8
SIGNOFF_CORES = 7

ci_function = signoff run signoff/reghin_tcf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_LOGS)/function
ci_unit = bash tests/unit/run.sh && bash tests/route_markers/run.sh && bash tests/make_status/run.sh
ci_four_state = bash tests/four_state/run.sh

# ORFS builds both synthesis outputs by one plain rule, which a parallel make would run twice,
# so the flow runs serially. Its metrics reports are left out, since no check reads them
# the routability passes of global placement only spread cells against a congestion estimate,
# which no CI check judges, and took 645 of its 986 iterations in ci-4. Timing-driven placement
# stays on because its repair changes the netlist that the checks count
ci_placement = $(MAKE) -j 1 --no-print-directory global-place FLOW_VARIANT=ci NUM_CORES=$(CI_FLOW_CORES) SKIP_REPORT_METRICS=1 \
	GPL_ROUTABILITY_DRIVEN=0
ci_checks = $(MAKE) --no-print-directory checks FLOW_VARIANT=ci NUM_CORES=$(CI_FLOW_CORES) STAGE=3_3_place_gp
ci_early = signoff run signoff/reghin_tcf.toml --early $(CI_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(CI_LOGS)/early

# parts side by side, each counted by the exit code that it leaves
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) --output-sync=line $(addprefix ci-,$(CI_PARTS)) || true; \
	echo "ci: parts ended after $$(($$(date +%s) - start)) s"
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  status=$$(cat $(CI_LOGS)/$$part.status 2>/dev/null); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); \
	  elif [ -z "$$status" ]; then failed=$$((failed + 1)); echo "ci: $$part did not run or did not finish"; \
	  else failed=$$((failed + 1)); echo "ci: $$part failed with exit code $$status, log in $(CI_LOGS)/$$part.log"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-checks ci-early: ci-placement

.PHONY: $(addprefix ci-,$(CI_PARTS))
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@mkdir -p $(CI_LOGS) && echo "ci: $* started"
	@start=$$(date +%s); \
	$(ci_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	echo $$status > $(CI_LOGS)/$*.status; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ]; then echo "ci: $* passed in $$seconds s"; \
	else tail -n 40 $(CI_LOGS)/$*.log; echo "ci: $* failed in $$seconds s"; fi; \
	exit $$status

global-place: floorplan
	$(call restart,3_3_place_gp.odb,$(PLACE_INPUTS),3_)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

ci-flow: global-place
	$(MAKE) --no-print-directory checks STAGE=3_3_place_gp
