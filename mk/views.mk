# hand-off views from the final database, each timing view from an openroad run of its own
VIEWS = build/views
views: gds
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	mkdir -p $(VIEWS)/constraints
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(VIEWS)/
	cp $(RESULTS)/reghin_tcf.lef $(RESULTS)/reghin_tcf_slow.lib $(RESULTS)/reghin_tcf_fast.lib $(VIEWS)/
	cp constraints/*.sdc $(VIEWS)/constraints/
