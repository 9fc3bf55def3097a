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

# Detailed routing holds each batch of up to 1,024 routing workers until the batch ends, about 30 GB on this design;
# glibc kept what the batches freed, so the stage grew to 45.7 GiB of the machine's 47 (run 09, six threads).
# jemalloc, from the distribution's libjemalloc2 and preloaded for the routing sessions only, returns it between
# batches: on run 09's global-route database the first iteration then peaked at 39.6 GiB with the same violations
# at every step (run 10 probe). Threads add little (2 GB less at four than at eight, run 08).
ROUTE_CORES ?= 6
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV := LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0

.PHONY: route-env-check
route-env-check:
	@test -f $(JEMALLOC) || { echo "route-env-check: $(JEMALLOC) missing; install Debian's libjemalloc2" >&2; exit 1; }

# global route, detailed route at ROUTE_CORES, then fill, final report and GDS
finish: route-env-check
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

# ECO round on FLOW_VARIANT's routed design, written as ECO_VARIANT, which sign-off reads, in three OpenROAD
# sessions: flow/eco_repair.tcl extracts the wires and repairs only when the extracted timing or slew misses
# (otherwise the database passes through as it is and the other two sessions pass); flow/eco_route.tcl routes the
# repaired database in a session of its own, with the router's allocator; flow/eco_report.tcl fills, extracts,
# reports and checks that the nets that kept their wires were left as they were. The flow's own rules would rebuild the stages before 6_1_fill, which the ECO folder lacks, so the last
# steps are named.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/pamlico_cmp/$(ECO_VARIANT)
.PHONY: eco eco-finish
eco: $(RESULTS)/6_final.odb route-env-check
	mkdir -p $(ECO_RESULTS)
	cp -p $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/scan_chains.json $(ECO_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_1_repair ECO_RESULTS_DIR=$(ECO_RESULTS)
	$(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_SOURCE_DIR=$(RESULTS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_3_report ECO_RESULTS_DIR=$(ECO_RESULTS) \
	  FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) eco-finish FLOW_VARIANT=$(ECO_VARIANT)

eco-finish:
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-klayout_tech
	$(ORFS) do-klayout
	$(ORFS) do-gds-merged
	cp $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds

# Probe of the router's worker size on the flow's own detailed route, from FLOW_VARIANT's global route, in a build
# folder of its own; the flow itself keeps the router's default
PROBE_HOME ?= build/route_probe
PROBE_WORKER_SIZE ?= 5
.PHONY: route-probe
route-probe: $(RESULTS)/5_1_grt.odb route-env-check
	mkdir -p $(PROBE_HOME)/flow/results/asap7/pamlico_cmp/$(FLOW_VARIANT)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(PROBE_HOME)/flow/results/asap7/pamlico_cmp/$(FLOW_VARIANT)/
	$(ROUTE_ENV) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(PROBE_HOME))/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(ROUTE_CORES) \
	  DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/eco/route_probe.tcl RUN_LOG_NAME_STEM=route_probe \
	  PROBE_WORKER_SIZE=$(PROBE_WORKER_SIZE)
