# hand-off views of FLOW_VARIANT's routed database, written to VIEWS
VIEWS ?= build/views
VIEW_FILES := pamlico_cmp.gds pamlico_cmp.lef pamlico_cmp.v pamlico_cmp_func.sdc pamlico_cmp_shift.sdc \
  pamlico_cmp_ss_max.lib pamlico_cmp_ss_min.lib pamlico_cmp_ss.spef \
  pamlico_cmp_ff_max.lib pamlico_cmp_ff_min.lib pamlico_cmp_ff.spef

# a variable as the flow sets it for the platform
flow_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# SS takes the platform's WC libraries and FF its BC libraries, each with the bank macro's typical view
view_libraries_ss = $(call flow_value,SLOW_LIB_FILES)
view_libraries_ff = $(call flow_value,FAST_LIB_FILES)

# extraction, the max and min Liberty (scripts/write_timing_views.tcl) and at SS the LEF, in one OpenROAD session
# for each corner
define corner_views
	VIEWS_CORNER=$(1) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_LIB_FILES='$(view_libraries_$(1))' \
	  RCX_RULES='$(call flow_value,RCX_RULES)' RESULTS_DIR=$(RESULTS) PROJECT_DIR=$(CURDIR) \
	  $(OPENROAD) -log $(VIEWS)/logs/views_$(1).log flow/views.tcl
endef

.PHONY: views views-files views-ss views-ff views-replay check-views check-views-swapped

views: views-ss views-ff

views-files: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v
	mkdir -p $(VIEWS)/logs
	rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEWS)/*.lib
	cp $(RESULTS)/6_final.gds $(VIEWS)/pamlico_cmp.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pamlico_cmp.v
	cp constraints/func.sdc $(VIEWS)/pamlico_cmp_func.sdc
	cp constraints/shift.sdc $(VIEWS)/pamlico_cmp_shift.sdc

# the corners are separate sessions, so make -j 2 views runs them side by side
views-ss views-ff: views-%: views-files scripts/write_timing_views.tcl
	$(call corner_views,$*)

# the libraries written again from the figures that the last make views saved, after a change to the generator's
# tables alone
views-replay: scripts/write_timing_views.tcl
	for corner in ss ff; do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) PROJECT_DIR=$(CURDIR) \
	    $(OPENROAD) -log $(VIEWS)/logs/views_replay_$$corner.log flow/views_replay.tcl || exit 1; \
	done

# the views against the routed database, and each corner's max and min Liberty against flat timing of the netlist
# with that corner's SPEF
check-views: $(RESULTS)/6_final.odb
	openroad -no_init -python -exit scripts/check_views.py --views $(VIEWS) --results $(RESULTS) \
	  --libraries-ss '$(view_libraries_ss)' --libraries-ff '$(view_libraries_ff)'

# the check on a copy of the views whose FF min library holds the late figures (the max library under the min
# library's name), which it must fail on the early clock to output
check-views-swapped: $(RESULTS)/6_final.odb
	rm -rf $(VIEWS)_swapped
	mkdir -p $(VIEWS)_swapped/logs
	cp $(addprefix $(VIEWS)/,$(filter-out %.spef,$(VIEW_FILES))) $(VIEWS)_swapped/
	ln -s $(abspath $(VIEWS))/pamlico_cmp_ss.spef $(abspath $(VIEWS))/pamlico_cmp_ff.spef $(VIEWS)_swapped/
	sed 's/pamlico_cmp_ff_max/pamlico_cmp_ff_min/g' $(VIEWS)/pamlico_cmp_ff_max.lib > $(VIEWS)_swapped/pamlico_cmp_ff_min.lib
	! $(MAKE) --no-print-directory check-views VIEWS=$(VIEWS)_swapped > $(VIEWS)_swapped/check.log 2>&1
	grep -E '^(PASS|FAIL) ff:clock_to_output_early:' $(VIEWS)_swapped/check.log
	grep -q -E '^FAIL ff:clock_to_output_early:' $(VIEWS)_swapped/check.log
