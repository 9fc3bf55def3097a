FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/pamlico_cmp/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/pamlico_cmp/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/pamlico_cmp/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, and the kit's SDF* and ICG* stay usable for the scan swap and the clock gates
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQNx1*

# the flow's rules miss some of its side outputs (2_1_floorplan.sdc), so it runs serially
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth synth-report floorplan place timing-place image check-floorplan ci-checks early ci-place cts grt route finish congestion-image clean-flow

synth:
	$(ORFS) synth

# cells and area per module, from the hierarchical netlist
synth-report: $(RESULTS)/1_2_yosys.v
	sed -n '/=== design hierarchy ===/,$$p' $(REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

timing-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_place.tcl RUN_LOG_NAME_STEM=timing_place

IMAGE_STAGE ?= 3_place
image: $(RESULTS)/$(IMAGE_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image_$(IMAGE_STAGE) IMAGE_STAGE=$(IMAGE_STAGE)

# routing congestion after global route, from the route guides and the tracks of the routed database
congestion-image: $(RESULTS)/5_1_grt.odb
	$(OPENROAD) -python flow/congestion_map.py $(RESULTS)/5_1_grt.odb $(REPORTS)/congestion_map.png

check-floorplan: $(RESULTS)/3_place.odb
	openroad -no_init -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk | tee $(LOGS)/check_floorplan.log

# a constraint that matches nothing shows as an STA warning once the constraints are being read
ci-checks: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift CHECK_MODE=shift
	@! sed -n '/^reading constraints/,/^constraints read/p' $(LOGS)/ci_checks_func.log $(LOGS)/ci_checks_shift.log | grep 'WARNING STA-'

early: $(RESULTS)/3_place.odb
	signoff run signoff/pamlico_cmp.toml --early $(RESULTS)/3_place.odb

# the checks read the placed database as it stands; ci-place builds it first
ci-place: place
	$(MAKE) -j 3 ci-checks check-floorplan early

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# Detailed routing grows to about 46 GB on this design, which the machine's 47 GB held only with swap (run 07).
# Its threads add little of that (2 GB less at four than at eight), while glibc keeps the routing workers' freed
# buffers (4.6 GB less at the same point with a fixed mmap threshold), so the router runs at six threads with
# large blocks mapped and unmapped directly (run 09).
ROUTE_CORES ?= 6
ROUTE_ENV := MALLOC_MMAP_THRESHOLD_=131072

# global route, detailed route at ROUTE_CORES, then fill, final report and GDS
finish:
	$(ORFS) grt
	$(ROUTE_ENV) $(ORFS) route NUM_CORES=$(ROUTE_CORES)
	$(ORFS) finish

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/pamlico_cmp/$(FLOW_VARIANT) $(LOGS) $(REPORTS) \
	  $(WORK_HOME)/objects/asap7/pamlico_cmp/$(FLOW_VARIANT)

# continuous integration: model, bench, coverage and mutants, then the flow through placement
.PHONY: ci model-check bench-check

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench-check:
	signoff run signoff/pamlico_cmp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

# The bench checks and the flow run side by side, within the machine's 15 threads. CI places without the timing
# and routability weighting, the detailed placement optimizer and the stages' metric reports, which take about 20
# of its minutes and change none of what its checks judge.
CI_FLOW_ARGS := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0 SKIP_REPORT_METRICS=1
ci:
	$(MAKE) -j 3 model-check bench-check ci-place NUM_CORES=8 FLOW_VARIANT=ci FLOW_ARGS='$(CI_FLOW_ARGS)'

# sign-off: the whole flow from an empty build folder, the sign-off command, then the project's own checks of what
# the command doesn't measure; -k runs every check and fails at the end if any failed
.PHONY: signoff signoff-run scan-sim four-state uhd-frame routed-check clock-report

signoff: finish
	$(MAKE) eco
	$(MAKE) -k signoff-run scan-sim four-state uhd-frame routed-check clock-report FLOW_VARIANT=$(ECO_VARIANT)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
signoff-run:
	signoff run signoff/pamlico_cmp.toml -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS)

scan-sim: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift_sim.py --odb $<

four-state:
	python3 scripts/four_state_sim.py

uhd-frame:
	python3 scripts/uhd_frame.py

# utilization of the routed design, SLVT share, pins, macros, layers and chains
routed-check: $(RESULTS)/6_final.odb
	openroad -no_init -python -exit scripts/check_floorplan.py $(RESULTS)/6_final.odb flow/config.mk routed \
	  | tee $(LOGS)/check_routed.log

# insertion delay, skew at the port registers and the macros, and hold buffers, on the routed design
REPORT_STAGE ?= 6_final
clock-report: $(RESULTS)/$(REPORT_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE)

include flow/views.mk

# ECO round on FLOW_VARIANT's routed design, written as ECO_VARIANT, which sign-off reads. flow/eco.tcl extracts
# the wires and repairs only when the extracted timing or slew misses; otherwise the database passes through as
# it is. The flow's own rules would rebuild the stages before 6_1_fill, which the ECO folder lacks, so the last
# steps are named.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/pamlico_cmp/$(ECO_VARIANT)
.PHONY: eco eco-finish
eco: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp -p $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/scan_chains.json $(ECO_RESULTS)/
	$(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_RESULTS_DIR=$(ECO_RESULTS) \
	  NUM_CORES=$(ROUTE_CORES)
	$(MAKE) eco-finish FLOW_VARIANT=$(ECO_VARIANT)

eco-finish:
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-klayout_tech
	$(ORFS) do-klayout
	$(ORFS) do-gds-merged
	cp $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
