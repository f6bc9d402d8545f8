# test command of every landing: function, unit checks, the flow through global placement
CI_RESULTS = $(WORK_HOME)/results/asap7/reghin_tcf/ci
ci:
	signoff run signoff/reghin_tcf.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/function
	bash tests/unit/run.sh
	bash tests/four_state/run.sh
	$(MAKE) --no-print-directory ci-flow FLOW_VARIANT=ci
	signoff run signoff/reghin_tcf.toml --early $(CI_RESULTS)/3_3_place_gp.odb --out build/ci/early
	@echo "ci: 5 passed, 0 failed"

global-place: floorplan
	$(call restart,3_3_place_gp.odb,$(PLACE_INPUTS),3_)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

ci-flow: global-place
	$(MAKE) --no-print-directory checks STAGE=3_3_place_gp

