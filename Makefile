# ============================================================================
# Makefile : TXEQ implementation flow, benches and CI
# ============================================================================

SHELL := /bin/bash
LEVEL ?= txeq_lane
include flow/$(LEVEL).mk

THREADS ?= 8
export LEVEL THREADS
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp

BUILD    := build/$(LEVEL)
YOSYS    := yosys
OPENROAD := openroad -no_init -exit -threads $(THREADS)
PYTHON   := python3

design_list = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2>/dev/null)
RTL      := $(call design_list,designs/$(LEVEL).json,d["files"])
SETTINGS := flow/settings.tcl flow/$(LEVEL).mk
SDC      := $(SDC_FUNC) $(SDC_SHIFT)

# Every stage keeps its log, and a failing tool fails the stage.
run = set -o pipefail; $(1) 2>&1 | tee $(BUILD)/$(2).log

.PHONY: synth floorplan pdn place abstract picture check bench ci ci-group-flow ci-group-signoff clean
.DELETE_ON_ERROR:

# ---- Stages ----
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb
abstract:  $(BUILD)/views/$(LEVEL).lef

$(BUILD)/synth.v: flow/synth.tcl $(SETTINGS) designs/$(LEVEL).json $(RTL)
	mkdir -p $(BUILD)
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)

$(BUILD)/floorplan.odb: flow/floorplan.tcl $(BUILD)/synth.v $(SETTINGS) $(SDC) $(BLOCK_VIEWS)
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb: flow/pdn.tcl $(BUILD)/floorplan.odb $(SETTINGS)
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/place.odb: flow/place.tcl $(BUILD)/pdn.odb $(SETTINGS) $(SDC)
	$(call run,$(OPENROAD) flow/place.tcl,place)

# Views of a hardened level, from its latest database (VIEW_STAGE).
$(BUILD)/views/$(LEVEL).lef: flow/abstract.tcl $(BUILD)/$(VIEW_STAGE).odb $(SETTINGS) $(SDC) scripts/view_limits.py
	mkdir -p $(BUILD)/views
	$(call run,$(OPENROAD) flow/abstract.tcl,views_lef)
	for corner in SS TT FF; do \
	  $(call run,CORNER=$$corner $(OPENROAD) flow/abstract.tcl,views_$$corner) || exit 1; \
	done

# ---- Pictures ----
# The placed level, coloured by unit, for the documents.
picture: $(BUILD)/place.odb
	ODB=$(BUILD)/place.odb OUT=$(BUILD)/unit_boxes.txt $(OPENROAD) scripts/unit_boxes.tcl > $(BUILD)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/unit_boxes.txt -rd png=doc/images/$(LEVEL)_place.png

# ---- Checks ----
# The check passes only on its own verdict line, so a session that never ran
# the script fails too.
check: $(BUILD)/place.odb
	set -o pipefail; $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check.log
	grep -q '^check_floorplan: $(LEVEL) passed' $(BUILD)/check.log

# ---- Bench ----
# A quick Verilator run of the top's bench, outside sign-off. Each run gets
# the first clock's period, as sign-off gives it.
BENCH_TOP    := $(call design_list,designs/txeq_top.json,[d["bench"]["top"]])
BENCH_FILES  := $(call design_list,designs/txeq_top.json,d["files"] + d["bench"]["files"])
BENCH_RUNS   := $(call design_list,designs/txeq_top.json,[p.replace(" ", ",") for p in d["bench"]["plusargs"]])
BENCH_PERIOD := $(call design_list,designs/txeq_top.json,[str(d["clocks"][0]["period_ns"])])
SIM_MODELS   := $(wildcard sim/*.sv)

bench:
	mkdir -p build/bench
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --top-module $(BENCH_TOP) --prefix Vbench -o bench --Mdir build/bench/obj \
	  $(SIM_MODELS) $(BENCH_FILES) > build/bench/build.log 2>&1
	$(MAKE) -s -C build/bench/obj -f Vbench.mk -j 8 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> build/bench/build.log 2>&1
	for run in $(BENCH_RUNS); do \
	  build/bench/obj/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_PERIOD) > build/bench/$$run.log 2>&1; \
	  printf '%-24s %s\n' "$$run" "$$(grep -m 1 -E 'BENCH (PASS|FAIL)' build/bench/$$run.log)"; \
	done

# ---- CI ----
# Two groups run side by side: the lane flow with the checks on its result,
# and the sign-off runs on the sources. Each step leaves a log and a result
# in build/ci.
CI_FLOW    := flow-lane early-lane check-lane early-top
CI_SIGNOFF := signoff-lane signoff-top
ci_step     = if $(MAKE) --no-print-directory ci-$(1) > build/ci/$(1).log 2>&1; \
              then echo passed > build/ci/$(1).result; else echo failed > build/ci/$(1).result; fi

ci:
	@rm -rf build/ci; mkdir -p build/ci
	@$(MAKE) --no-print-directory -j2 ci-group-flow ci-group-signoff
	@for step in $(CI_FLOW) $(CI_SIGNOFF); do \
	  result=$$(cat build/ci/$$step.result); \
	  printf '%-18s %s\n' $$step $$result; \
	  if [ $$result = failed ]; then tail -n 15 build/ci/$$step.log; fi; \
	done
	@passed=$$(grep -lx passed build/ci/*.result | wc -l); \
	failed=$$(grep -lx failed build/ci/*.result | wc -l); \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0

ci-group-flow:
	@for step in $(CI_FLOW); do $(call ci_step,$$step); done

ci-group-signoff:
	@for step in $(CI_SIGNOFF); do $(call ci_step,$$step); done

ci-signoff-lane:
	signoff run signoff/txeq_lane.toml -j $(THREADS) --only lock,design,bench,mutants,coverage

ci-signoff-top:
	signoff run signoff/txeq_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage

ci-flow-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane place

# The steps below use the lane's placement as it stands and never rebuild it.
ci-early-lane:
	signoff run signoff/txeq_lane.toml --early build/txeq_lane/place.odb

ci-check-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane -o build/txeq_lane/place.odb check

# CI has no routed lane, so the top's early check reads views of the placed
# lane.
ci-early-top:
	$(MAKE) --no-print-directory LEVEL=txeq_lane VIEW_STAGE=place -o build/txeq_lane/place.odb abstract
	$(MAKE) --no-print-directory LEVEL=txeq_top synth
	signoff run signoff/txeq_top.toml --early build/txeq_top/synth.v

# ---- Sign-off ----
# Both levels are rebuilt to GDS, the lane's views from its routed
# database, then each level is judged by signoff and the project's own
# checks. The top's run starts only once the lane's has ended PASS or OPEN,
# because the top's levels check reads it. Every step leaves a log and a
# result in build/signoff-make.
SIGNOFF_LOG    := build/signoff-make
SIGNOFF_BUILD  := build-lane build-top
SIGNOFF_LANE   := xcheck scan-lane targets-lane pins-lane
SIGNOFF_TOP    := revision-a scan-top flat-timing targets-top feed-points ir-sum pins-top
SIGNOFF_CHECKS := $(SIGNOFF_LANE) $(SIGNOFF_TOP)
SIGNOFF_REVB   := revb-lane eco-top revb-top eco-targets-lane eco-targets-top flat-timing-revb
signoff_step    = if $(MAKE) --no-print-directory signoff-$(1) > $(SIGNOFF_LOG)/$(1).log 2>&1; \
                  then echo passed > $(SIGNOFF_LOG)/$(1).result; else echo failed > $(SIGNOFF_LOG)/$(1).result; fi
signoff_verdict = grep -qs '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_LOG)/$(1).verdict
signoff_skip    = echo "not run: $(2)" > $(SIGNOFF_LOG)/$(1).log; echo failed > $(SIGNOFF_LOG)/$(1).result

.PHONY: signoff signoff-build-lane signoff-build-top signoff-lane signoff-top
.PHONY: $(addprefix signoff-,$(SIGNOFF_CHECKS) $(SIGNOFF_REVB))

# Two branches run side by side after the lane is built: the top's build,
# and the lane's sign-off, own checks and revision B. Once the top is
# built, its sign-off and own checks run beside its revision B, whose ECO
# rounds read parasitics of their own (flow/eco.mk). A top or revision B
# run starts only once the lane's run of the same revision has ended PASS
# or OPEN, because its levels check reads that run. The top's revision B
# sign-off waits for the top's, since both write runs/signoff.csv.
signoff:
	@test -n "$(THREADS)" || { echo "make signoff needs THREADS=N"; exit 1; }
	@rm -rf $(SIGNOFF_LOG) build/txeq_lane build/txeq_top build/signoff/txeq_lane build/signoff/txeq_top build/checks \
	  build/txeq_lane_revb build/txeq_top_revb build/signoff/txeq_lane_revb build/signoff/txeq_top_revb \
	  build/signoff/txeq_lane_eco build/signoff/txeq_top_eco
	@mkdir -p $(SIGNOFF_LOG)
	@git log -1 --format='commit %H' | tee $(SIGNOFF_LOG)/commit.txt
	@git status --porcelain | sed 's/^/changed /' | tee -a $(SIGNOFF_LOG)/commit.txt
	@$(call signoff_step,build-lane)
	@( $(call signoff_step,build-top) ) & \
	$(call signoff_step,lane); \
	for step in $(SIGNOFF_LANE); do $(call signoff_step,$$step); done; \
	if $(call signoff_verdict,lane); then $(call signoff_step,revb-lane); \
	else $(call signoff_skip,revb-lane,the lane's sign-off did not end PASS or OPEN); fi; \
	$(call signoff_step,eco-targets-lane); \
	wait
	@( if $(call signoff_verdict,lane); then $(call signoff_step,top); \
	  else $(call signoff_skip,top,the lane's sign-off did not end PASS or OPEN); fi; \
	  for step in $(SIGNOFF_TOP); do $(call signoff_step,$$step); done ) & \
	if $(call signoff_verdict,revb-lane); then \
	  $(call signoff_step,eco-top); \
	  while [ ! -f $(SIGNOFF_LOG)/top.result ]; do sleep 20; done; \
	  $(call signoff_step,revb-top); \
	else \
	  $(call signoff_skip,eco-top,the lane's revision B sign-off did not end PASS or OPEN); \
	  $(call signoff_skip,revb-top,the lane's revision B sign-off did not end PASS or OPEN); \
	fi; \
	for step in eco-targets-top flat-timing-revb; do $(call signoff_step,$$step); done; \
	wait
	@for step in $(SIGNOFF_BUILD) lane top $(SIGNOFF_CHECKS) $(SIGNOFF_REVB); do \
	  result=$$(cat $(SIGNOFF_LOG)/$$step.result); \
	  printf '%-18s %s\n' $$step $$result; \
	  if [ $$result = failed ]; then tail -n 15 $(SIGNOFF_LOG)/$$step.log; fi; \
	done | tee $(SIGNOFF_LOG)/summary.txt
	@! grep -q ' failed$$' $(SIGNOFF_LOG)/summary.txt

signoff-build-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane gds
	$(MAKE) --no-print-directory LEVEL=txeq_lane VIEW_STAGE=final abstract

signoff-build-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top gds

# signoff exits 0 on OPEN and PARTIAL too, so the verdict line is read.
signoff-lane:
	set -o pipefail; signoff run signoff/txeq_lane.toml -j $(THREADS) --record | tee $(SIGNOFF_LOG)/lane.verdict
	$(call signoff_verdict,lane)

signoff-top:
	set -o pipefail; signoff run signoff/txeq_top.toml -j $(THREADS) --record | tee $(SIGNOFF_LOG)/top.verdict
	$(call signoff_verdict,top)

# Revision B: the ECO rounds, views and GDS of each level by make, then its
# own sign-off configuration.
signoff-revb-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane revb
	set -o pipefail; signoff run signoff/txeq_lane_revb.toml -j $(THREADS) --record | tee $(SIGNOFF_LOG)/revb-lane.verdict
	$(call signoff_verdict,revb-lane)

signoff-eco-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top revb

signoff-revb-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top revb
	set -o pipefail; signoff run signoff/txeq_top_revb.toml -j $(THREADS) --record | tee $(SIGNOFF_LOG)/revb-top.verdict
	$(call signoff_verdict,revb-top)

signoff-eco-targets-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane eco-targets

signoff-eco-targets-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top eco-targets

signoff-flat-timing-revb:
	$(MAKE) --no-print-directory LEVEL=txeq_top flat-timing-revb

signoff-xcheck:
	$(MAKE) --no-print-directory xcheck

signoff-revision-a:
	$(MAKE) --no-print-directory revision-a

signoff-scan-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane scan-sim

signoff-scan-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top scan-sim

signoff-flat-timing:
	$(MAKE) --no-print-directory LEVEL=txeq_top flat-timing

signoff-targets-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane targets

signoff-targets-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top targets

signoff-feed-points:
	$(MAKE) --no-print-directory feed-points

signoff-ir-sum:
	$(MAKE) --no-print-directory ir-sum

signoff-pins-lane:
	$(MAKE) --no-print-directory LEVEL=txeq_lane pin-check

signoff-pins-top:
	$(MAKE) --no-print-directory LEVEL=txeq_top pin-check

clean:
	rm -rf $(BUILD)

# ---- Own checks ----
include flow/checks.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco.mk
