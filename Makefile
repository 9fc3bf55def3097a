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
	$(MAKE) -j 4 model-check bench-check rev2-bench-check ci-place NUM_CORES=8 FLOW_VARIANT=ci FLOW_ARGS='$(CI_FLOW_ARGS)'

# revision 2's patched model and bench; its coverage and mutants run in make signoff
.PHONY: rev2-bench-check
rev2-bench-check: rev2-sources
	python3 $(REV2_SOURCE)/model/test_model.py
	signoff run signoff/pamlico_cmp_rev2.toml --only lock,design,bench -j 4 --out build/signoff/ci_rev2

# sign-off: the whole flow from an empty build folder, the sign-off command, then the project's own checks of what
# the command doesn't measure; -k runs every check and fails at the end if any failed
.PHONY: signoff signoff-run scan-sim four-state uhd-frame routed-check clock-report

signoff: finish
	$(MAKE) eco
	$(MAKE) -k -j 2 signoff-release signoff-rev2

# release 1.1's sign-off and revision 2's ECO need nothing of each other, so they run side by side
.PHONY: signoff-release signoff-rev2
signoff-release:
	$(MAKE) -k signoff-run scan-sim four-state uhd-frame routed-check clock-report FLOW_VARIANT=$(ECO_VARIANT)

signoff-rev2:
	$(MAKE) rev2
	$(MAKE) -k rev2-signoff-run rev2-checks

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

# Revision 2, a functional ECO on the closed release 1.1 database (FLOW_VARIANT base, its ECO variant base_eco).
# The patches in eco/ apply to copies of the RTL, bench, model and design file in build/rev2/src, which the
# revision's synthesis and sign-off read. The gate-level patch runs in four OpenROAD sessions (eco/revision2_*) and
# writes the variant rev2; eco/kept_wires.py then compares the untouched nets' wires with release 1.1's database.
REV2_SOURCE := build/rev2/src
REV2_RESULTS := $(WORK_HOME)/results/asap7/pamlico_cmp/rev2
REV2_START := $(WORK_HOME)/results/asap7/pamlico_cmp/base_eco
# worker size of the first step of the patch's detailed route, in global-route cells (the router's default)
REV2_WORKER_SIZE ?= 7
# attempts of sessions 2 to 4: the first routes the patch, each later one routes again the nets in the violations that
# the last one's check found
REV2_ATTEMPTS ?= 4
REV2_LOGS := $(WORK_HOME)/logs/asap7/pamlico_cmp/rev2
.PHONY: rev2-sources rev2-synth rev2 rev2-image rev2-signoff-run rev2-checks

# the copy is patched in a staging folder and synchronized by content, so that an unchanged file keeps its date
# and the revision's synthesis is not redone
rev2-sources:
	rm -rf build/rev2/stage
	mkdir -p build/rev2/stage $(REV2_SOURCE)
	cp -r rtl tb model scripts tests design.json build/rev2/stage/
	cd build/rev2/stage && for patch in $(CURDIR)/eco/*.patch; do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete build/rev2/stage/ $(REV2_SOURCE)/
	python3 eco/design_file.py $(REV2_SOURCE)/design.json $(REV2_SOURCE) build/rev2/design.json

rev2-synth: rev2-sources
	$(ORFS) synth FLOW_VARIANT=rev2 \
	  VERILOG_FILES='$(CURDIR)/$(REV2_SOURCE)/rtl/pamlico_pkg.sv $(filter-out %/pamlico_pkg.sv,$(sort $(wildcard $(CURDIR)/$(REV2_SOURCE)/rtl/*.sv)))'

# The ECO's sessions run again only when their inputs' content changes: the scripts, the revision's netlist and
# release 1.1's database.
REV2_INPUTS = eco/module_cells.py eco/patch_procs.tcl eco/revision2_patch.tcl eco/revision2_hold.tcl \
  eco/route_free_nets.txt eco/revision2_route.py eco/route_workers.py eco/revision2_report.tcl eco/kept_wires.py $(REV2_RESULTS)/1_2_yosys.v \
  $(REV2_START)/6_final.odb
rev2: rev2-synth
	@if [ -f $(REV2_RESULTS)/6_final.gds ] && sha256sum $(REV2_INPUTS) | cmp -s - $(REV2_RESULTS)/eco_inputs.sha256; \
	then echo "rev2: the ECO's inputs are unchanged, its database stands"; else $(MAKE) rev2-eco; fi
	python3 eco/frozen_table.py $(REV2_RESULTS) > build/rev2/frozen.toml
	@cmp -s build/rev2/frozen.toml signoff/pamlico_cmp_rev2.frozen.toml || \
	  { echo "rev2: the ECO moved other pins than signoff/pamlico_cmp_rev2.frozen.toml lists" >&2; exit 1; }

.PHONY: rev2-eco
rev2-eco: route-env-check
	rm -f $(REV2_RESULTS)/eco_inputs.sha256 $(REV2_RESULTS)/6_final.gds
	python3 eco/module_cells.py $(REV2_RESULTS)/1_2_yosys.v stall_counter ingest/stalls $(REV2_RESULTS)/eco_cells.tcl
	cp $(REV2_START)/6_final.odb $(REV2_RESULTS)/eco_start.odb
	cp $(REV2_START)/6_final.sdc $(REV2_RESULTS)/eco_start.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision2_patch.tcl RUN_LOG_NAME_STEM=rev2_1_patch FLOW_VARIANT=rev2 \
	  ECO_CELLS=$(REV2_RESULTS)/eco_cells.tcl ECO_SOURCE_DIR=$(WORK_HOME)/results/asap7/pamlico_cmp/base \
	  ECO_SOURCE_SPEF=$(REV2_START)/6_final.spef
	rm -f $(addprefix $(REV2_RESULTS)/,eco_route_more_nets.txt eco_spliced.odb eco_repair_nets.txt eco_route_all_nets.txt)
	for attempt in $$(seq 1 $(REV2_ATTEMPTS)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision2_hold.tcl RUN_LOG_NAME_STEM=rev2_2_hold_$$attempt FLOW_VARIANT=rev2 \
	    || exit 1; \
	  before=$$(cat $(REV2_RESULTS)/eco_route_more_nets.txt 2>/dev/null | wc -l); \
	  if $(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision2_route.py RUN_LOG_NAME_STEM=rev2_3_route_$$attempt \
	    FLOW_VARIANT=rev2 NUM_CORES=$(ROUTE_CORES) ECO_WORKER_SIZE=$(REV2_WORKER_SIZE) ECO_ATTEMPT=$$attempt; then \
	    python3 eco/route_workers.py $(REV2_LOGS)/rev2_3_route_$$attempt.log || exit 1; \
	    rm -f $(REV2_RESULTS)/eco_route_more_nets.txt $(REV2_RESULTS)/eco_repair_nets.txt; \
	    if $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision2_report.tcl RUN_LOG_NAME_STEM=rev2_4_report_$$attempt \
	      FLOW_VARIANT=rev2 ECO_ATTEMPT=$$attempt ECO_ATTEMPTS=$(REV2_ATTEMPTS); then break; fi; \
	    if [ ! -s $(REV2_RESULTS)/eco_repair_nets.txt ]; then echo "rev2-eco: session 4 failed" >&2; exit 1; fi; \
	    echo "rev2-eco: attempt $$attempt's check left violations with the patch; attempt $$((attempt + 1)) routes their nets again"; \
	  else \
	    after=$$(cat $(REV2_RESULTS)/eco_route_more_nets.txt 2>/dev/null | wc -l); \
	    if [ $$after -le $$before ]; then echo "rev2-eco: the route failed" >&2; exit 1; fi; \
	    echo "rev2-eco: attempt $$attempt's route left violations with old nets; attempt $$((attempt + 1)) routes them too"; \
	  fi; \
	  if [ $$attempt = $(REV2_ATTEMPTS) ]; then echo "rev2-eco: no attempt left" >&2; exit 1; fi; \
	done
	$(OPENROAD) -no_splash -python eco/kept_wires.py $(REV2_START)/6_final.odb $(REV2_RESULTS)/6_1_fill.odb \
	  $(REV2_RESULTS)/eco_route_all_nets.txt > $(REV2_LOGS)/rev2_5_kept_wires.log 2>&1; \
	  status=$$?; cat $(REV2_LOGS)/rev2_5_kept_wires.log; exit $$status
	$(MAKE) eco-finish FLOW_VARIANT=rev2
	sha256sum $(REV2_INPUTS) > $(REV2_RESULTS)/eco_inputs.sha256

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

# the routed picture with the ECO's cells marked in magenta
rev2-image: $(REV2_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/image.tcl RUN_LOG_NAME_STEM=rev2_image FLOW_VARIANT=rev2 IMAGE_STAGE=6_final

rev2-signoff-run:
	signoff run signoff/pamlico_cmp_rev2.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# the project's own checks on revision 2's database, with the patched bench and RTL
rev2-checks:
	$(MAKE) -k rev2-scan-sim rev2-four-state rev2-uhd-frame routed-check clock-report FLOW_VARIANT=rev2

.PHONY: rev2-scan-sim rev2-four-state rev2-uhd-frame
rev2-scan-sim:
	python3 scripts/scan_shift_sim.py --odb $(REV2_RESULTS)/6_final.odb --build build/scan_sim/rev2

rev2-four-state:
	python3 $(REV2_SOURCE)/scripts/four_state_sim.py

rev2-uhd-frame:
	python3 $(REV2_SOURCE)/scripts/uhd_frame.py
