# ==============================================================================
# Makefile    Apapane-TXP physical flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN        ?= design.json
BUILD         ?= build/flow
FLOW_HOME     ?= /opt/orfs/flow
SDC           ?= constraints/func.sdc
THREADS       ?= 8
# Timing-driven global placement rebuffers every failing pin, which takes hours
# while the design is far from closure, so it is off unless asked for.
TIMING_DRIVEN ?= 0

export DESIGN BUILD FLOW_HOME SDC TIMING_DRIVEN

OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS    := yosys
STAMP    := python3 flow/stamp.py
LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.PHONY: synth floorplan scan place detail_place report ir ci-flow check-cases clean FORCE \
        ci model-test bench bench-misses signoff-bench signoff-early throughput picture

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
scan:         $(BUILD)/scan.odb
place:        $(BUILD)/place.odb
detail_place: $(BUILD)/detail_place.odb $(BUILD)/timing.rpt
report:       $(BUILD)/timing.rpt
ir:           $(BUILD)/ir_early.rpt

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Run-time copies of the kit's Liberty, unpacked for Yosys.
$(BUILD)/lib/done:
	mkdir -p $(BUILD)/lib
	for file in $(LIB_DIR)/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_{SS,TT,FF}_nldm_211120.lib.gz \
	            $(LIB_DIR)/asap7sc7p5t_INVBUF_{L,R,SL}VT_{SS,TT,FF}_nldm_220122.lib.gz; do \
	    gunzip -c $$file > $(BUILD)/lib/$$(basename $$file .gz); done
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_{SS,TT,FF}_nldm_220123.lib $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib $(BUILD)/lib/
	touch $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' content, so a stage reruns
# only when something it reads has changed, and the flow restarts there.
# Synthesis reads only the sources and the top from design.json, so a
# change to the bench's entries there leaves the netlist standing.
$(BUILD)/synth.stamp: FORCE $(BUILD)/lib/done
	@python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}))' > $(BUILD)/synth.settings
	@$(STAMP) $@ flow/synth.tcl flow/clock_gate_map.v $(BUILD)/synth.settings $(RTL_FILES)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -c flow/synth.tcl |& tee $(BUILD)/synth.log > /dev/null
	@grep -A3 "Chip area for module" $(BUILD)/synth_stat.txt | head -4

# Keep-out in um at the M4 pin edge of each data macro, beyond its 2 um halo
# (0 for none)
PIN_KEEPOUT ?= 6
export PIN_KEEPOUT

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	@echo "PIN_KEEPOUT=$(PIN_KEEPOUT)" > $(BUILD)/floorplan.settings
	@$(STAMP) $@ $(BUILD)/floorplan.settings flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl flow/platform.tcl $(BUILD)/synth.v

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl |& tee $(BUILD)/floorplan.log | grep "^floorplan:"

$(BUILD)/scan.stamp: FORCE $(BUILD)/floorplan.odb
	@$(STAMP) $@ flow/scan.tcl flow/platform.tcl $(BUILD)/floorplan.odb

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) flow/scan.tcl |& tee $(BUILD)/scan.log | grep "^scan:"

$(BUILD)/place.stamp: FORCE $(BUILD)/scan.odb
	@echo "TIMING_DRIVEN=$(TIMING_DRIVEN)" > $(BUILD)/place.settings
	@$(STAMP) $@ $(BUILD)/place.settings flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/pins.tcl flow/platform.tcl $(SDC) $(BUILD)/scan.odb

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/place.tcl |& tee $(BUILD)/place.log | grep "^scan:\|^tns\|^worst"

# Buffer trees by location for nets over 128 loads (flow/fanout_trees.tcl)
# took the lane owner chains out of the worst paths, but their wire left
# 3,268 overflow at global route against 1,114 and 166,884 violations after
# the first iteration of detailed routing against 117,336 (runs 033 and 034),
# so they are off unless asked for.
FANOUT_TREES ?= 0
export FANOUT_TREES

$(BUILD)/detail_place.stamp: FORCE $(BUILD)/place.odb
	@echo "FANOUT_TREES=$(FANOUT_TREES)" > $(BUILD)/detail_place.settings
	@$(STAMP) $@ $(BUILD)/detail_place.settings flow/detail_place.tcl flow/fanout_trees.tcl flow/platform.tcl $(SDC) $(BUILD)/place.odb

$(BUILD)/detail_place.odb: $(BUILD)/detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl |& tee $(BUILD)/detail_place.log > /dev/null

$(BUILD)/report.stamp: FORCE $(BUILD)/detail_place.odb
	@$(STAMP) $@ flow/report.tcl flow/regions.tcl flow/derate_table.py flow/platform.tcl $(SDC) $(BUILD)/detail_place.odb

$(BUILD)/timing.rpt: $(BUILD)/report.stamp
	$(OPENROAD) flow/report.tcl |& tee $(BUILD)/report.log | grep "^report:"

$(BUILD)/ir.stamp: FORCE $(BUILD)/floorplan.odb
	@$(STAMP) $@ flow/ir_early.tcl flow/platform.tcl $(BUILD)/floorplan.odb

$(BUILD)/ir_early.rpt: $(BUILD)/ir.stamp
	$(OPENROAD) flow/ir_early.tcl |& tee $(BUILD)/ir_early.log | tail -2

# Setup repair after the tree stops starting new rounds past this many minutes.
# Ten minutes gave -987.4 to -834.8 ps on the current design (run 014), and
# longer rounds gain little while the paths are twice the period.
SETUP_MINUTES ?= 10
export SETUP_MINUTES

.PHONY: cts cts-tree global_route detail_route final views signoff route-estimate power-sources eco

cts:          $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
final:        $(BUILD)/final.gds
views:        $(BUILD)/views.done

$(BUILD)/cts.stamp: FORCE $(BUILD)/detail_place.odb
	@echo "SETUP_MINUTES=$(SETUP_MINUTES)" > $(BUILD)/cts.settings
	@$(STAMP) $@ $(BUILD)/cts.settings flow/cts.tcl flow/clock_gates.tcl flow/corners.tcl flow/platform.tcl $(SDC) $(BUILD)/detail_place.odb

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) flow/cts.tcl |& tee $(BUILD)/cts.log | grep "^cts:"

# The tree alone, stopped before repair, as cts_tree.odb with its offset
# schedule. Judge it with make check-clocks CHECK_DB=$(BUILD)/cts_tree.odb.
cts-tree: $(BUILD)/detail_place.odb
	CTS_TREE_ONLY=1 $(OPENROAD) flow/cts.tcl |& tee $(BUILD)/cts_tree.log | grep "^cts:\|^clock_gates: [0-9]"

# Rip-up rounds of global routing, whether overflow may stand, and the
# detailed router's last iteration, counted from 0. The design still
# overflows, so the route keeps its overflow after five rounds. Each further
# round takes about four minutes at this size (run 026). On the route of
# run 030 iterations 5 to 7 took about two minutes each and still removed a
# sixth to a quarter of what was left, so the router goes on to iteration 10.
GR_ITERATIONS       ?= 5
GR_ALLOW_CONGESTION ?= 1
DR_END_ITERATION    ?= 10
export GR_ITERATIONS GR_ALLOW_CONGESTION DR_END_ITERATION

$(BUILD)/global_route.stamp: FORCE $(BUILD)/cts.odb
	@echo "GR_ITERATIONS=$(GR_ITERATIONS) GR_ALLOW_CONGESTION=$(GR_ALLOW_CONGESTION)" > $(BUILD)/global_route.settings
	@$(STAMP) $@ $(BUILD)/global_route.settings flow/global_route.tcl flow/corners.tcl flow/platform.tcl $(SDC) $(BUILD)/cts.odb

# The layer table of the first route goes beside the congestion markers.
$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(OPENROAD) flow/global_route.tcl |& tee $(BUILD)/global_route.log | grep "^global_route:"
	@sed -n '/Final congestion report/,/^Total/{p;/^Total/q}' $(BUILD)/global_route.log > $(BUILD)/congestion_layers.rpt

$(BUILD)/detail_route.stamp: FORCE $(BUILD)/global_route.odb
	@echo "DR_END_ITERATION=$(DR_END_ITERATION)" > $(BUILD)/detail_route.settings
	@$(STAMP) $@ $(BUILD)/detail_route.settings flow/detail_route.tcl flow/platform.tcl $(BUILD)/global_route.odb

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	$(OPENROAD) flow/detail_route.tcl |& tee $(BUILD)/detail_route.log | grep "^detail_route:"

$(BUILD)/final.stamp: FORCE $(BUILD)/detail_route.odb
	@$(STAMP) $@ flow/final.tcl flow/corners.tcl flow/platform.tcl $(SDC) $(BUILD)/detail_route.odb

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) flow/final.tcl |& tee $(BUILD)/final.log | grep "^final:"

# Hold and slew repair on the routed database, outside the stage chain. Its
# incremental global route ran over 90 minutes on one thread in run 027,
# when it still took the default 50 rip-up rounds.
eco: $(BUILD)/detail_route.odb
	$(OPENROAD) flow/eco.tcl |& tee $(BUILD)/eco.log | grep "^eco:"

# The GDS is streamed by KLayout from the DEF, with the kit's cell layouts.
# The fakeram macros have a LEF only, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/def2gds.py
	$(PYTHON_EXE) flow/def2gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/final.def $@ apapane_txp \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram7_.*' |& tee $(BUILD)/gds.log | grep "^def2gds:"

# Views for a top level, each Liberty model in a session of its own
$(BUILD)/views.stamp: FORCE $(BUILD)/final.odb
	@$(STAMP) $@ flow/views.tcl flow/platform.tcl $(SDC) constraints/shift.sdc $(BUILD)/final.odb $(BUILD)/final.spef

$(BUILD)/views.done: $(BUILD)/views.stamp
	mkdir -p $(BUILD)/views
	grep -v '^set_driving_cell' $(SDC) > $(BUILD)/views/func_model.sdc
	for corner in SS FF; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl |& tee $(BUILD)/views_$$corner.log | grep "^views:" || exit 1; done
	cp $(BUILD)/final.v $(BUILD)/views/apapane_txp.v
	cp $(BUILD)/final.spef $(BUILD)/views/apapane_txp.spef
	cp $(SDC) constraints/shift.sdc $(BUILD)/views/
	touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI runs the flow through global placement and holds it to the constraints
# and to the floorplan and scan targets.
ci-flow: $(BUILD)/place.odb
	$(OPENROAD) flow/check_flow.tcl |& tee $(BUILD)/check_flow.log | grep "^check"
	$(OPENROAD) flow/check_targets.tcl |& tee $(BUILD)/check_targets.log | grep "^check"

# Every check must fail on its bad input in tests/cases.
CASES_FLOW    := unmatched_constraint.sdc unconstrained_endpoint.sdc illegal_macro.tcl unconnected_supply.tcl
CASES_TARGETS := descriptor_orientation.tcl mixed_chain.tcl

check-cases: $(BUILD)/place.odb
	@for case in $(CASES_FLOW:%=flow/check_flow.tcl:%) $(CASES_TARGETS:%=flow/check_targets.tcl:%); do \
	    script=$${case%%:*}; name=$${case#*:}; log=$(BUILD)/case_$${name%.*}.log; \
	    if CASE=tests/cases/$$name $(OPENROAD) $$script > $$log 2>&1; then \
	        echo "case $$name: $$script passed a bad input"; exit 1; fi; \
	    if ! grep -q 'FAIL' $$log; then echo "case $$name: $$script stopped without a verdict"; exit 1; fi; \
	    echo "case $$name:"; grep -A1 'FAIL' $$log | grep -v '^--'; done

clean:
	rm -rf $(BUILD)

# Checks that sign-off does not make, on the routed design unless a netlist or
# database is named. The reset simulation runs on the synthesized netlist.
CHECKS         ?= build/checks
CHECK_NETLIST  ?= $(BUILD)/final.v
CHECK_CHAINS   ?= $(BUILD)/scan_chains.txt
CHECK_SYNTH    ?= $(BUILD)/synth.v
CHECK_DB       ?= $(BUILD)/final.odb
CHECK_OFFSETS  ?= $(dir $(CHECK_DB))clock_offsets.csv
CHECK_SPEF     ?= $(wildcard $(CHECK_DB:.odb=.spef))
CHECK_THREADS  ?= 3
CHECK_OPENROAD := openroad -threads $(CHECK_THREADS) -no_init -exit

.PHONY: checks check-scan check-reset check-cells check-clocks checks-cases

# About ten minutes at three threads, nearly all of it the Verilator build.
# CHECK_NETLIST may also name a database before routing.
check-scan:
	@mkdir -p $(CHECKS)
	NETLIST=$(CHECK_NETLIST) CHAIN_FILE=$(CHECK_CHAINS) WORK=$(CHECKS)/scan THREADS=$(CHECK_THREADS) python3 flow/check_scan.py |& tee $(CHECKS)/check_scan.log

check-reset:
	@mkdir -p $(CHECKS)
	NETLIST=$(CHECK_SYNTH) WORK=$(CHECKS)/reset python3 flow/check_reset.py |& tee $(CHECKS)/check_reset.log

check-cells:
	@mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) flow/check_cells.tcl |& tee $(CHECKS)/check_cells.log | grep "^check\|^  "

# One session a corner, so that no arrival mixes the two.
check-clocks:
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do \
	    CORNER=$$corner DATABASE=$(CHECK_DB) OFFSETS=$(CHECK_OFFSETS) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	        $(CHECK_OPENROAD) flow/check_clocks.tcl |& tee $(CHECKS)/check_clocks_$$corner.log | grep "^check\|^  " || status=1; \
	done; exit $$status

checks:
	@status=0; for check in check-scan check-reset check-cells check-clocks; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Every own check must fail on its bad input in tests/cases.
CASES_SCAN   := scan_cut_chain.sed scan_swapped_flops.sed
CASES_RESET  := reset_sync_unreset.sed
CASES_CELLS  := cells_over_limits.tcl
CASES_CLOCKS := offsets_out_of_range.csv offsets_missing_row.csv

checks-cases:
	@mkdir -p $(CHECKS)
	@for case in $(CASES_SCAN:%=scan:%) $(CASES_RESET:%=reset:%) $(CASES_CELLS:%=cells:%) $(CASES_CLOCKS:%=clocks:%); do \
	    check=$${case%%:*}; name=$${case#*:}; log=$(CHECKS)/case_$${name%.*}.log; \
	    if CASE=tests/cases/$$name $(MAKE) --no-print-directory check-$$check CHECKS=$(CHECKS)/case_$${name%.*} > $$log 2>&1; then \
	        echo "case $$name: check-$$check passed a bad input"; exit 1; fi; \
	    if ! grep -q 'FAIL' $$log; then echo "case $$name: check-$$check stopped without a verdict"; exit 1; fi; \
	    echo "case $$name:"; grep -A1 'FAIL' $$log | grep -v '^--'; done

# ------------------------------------------------------------------------------
# Tests and CI
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/apapane_txp.toml
SIGNOFF_CORES  ?= 8

model-test:
	python3 -m unittest discover -s model

bench:
	tb/run.sh -n rtl

throughput:
	$(MAKE) -f tb/bench.mk throughput

bench-misses:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-misses

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_bench

signoff-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff_early

# Every stage to the GDS, then sign-off and the project's own checks.
SIGNOFF_CHECKS ?= $(MAKE) --no-print-directory checks

signoff: $(BUILD)/final.gds $(BUILD)/views.done
	@test "$(BUILD)" = build/flow || { echo "signoff: $(SIGNOFF_CONFIG) reads build/flow, not $(BUILD)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff |& tee $(BUILD)/signoff.log
	$(SIGNOFF_CHECKS)

# The test command of the README
ci: model-test signoff-bench bench-misses ci-flow check-cases signoff-early

# The four-state reset simulation of the synthesized netlist takes about three
# minutes, so CI runs it too. The other own checks need the routed design.
ci: check-reset

FORCE:

# Pad feed points of the sign-off drop check, written into signoff/ from
# the floorplanned grid. Run again when the die or the M9 straps change.
power-sources: $(BUILD)/floorplan.odb
	BUILD=$(BUILD) $(OPENROAD) flow/power_sources.tcl | grep "^power_sources:"

# Trial global route of the placed database, to judge a placement before
# the tree. Nothing is written back.
ESTIMATE_ITERATIONS ?= 5
route-estimate: $(BUILD)/detail_place.odb
	mkdir -p $(BUILD)/estimate
	ESTIMATE_DB=$(BUILD)/detail_place.odb ESTIMATE_OUT=$(BUILD)/estimate ESTIMATE_ITERATIONS=$(ESTIMATE_ITERATIONS) \
	    $(OPENROAD) flow/route_estimate.tcl |& tee $(BUILD)/estimate/route_estimate.log | grep "^route_estimate:\|^Total "

# Layout picture of a stage database, by default the placed one, halved and
# reduced to 16 colours
PICTURE_DB ?= $(BUILD)/detail_place.odb

picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(abspath $(BUILD))/layout_full.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/layout_full.png -resize 50% -colors 16 PNG8:$(BUILD)/layout.png
