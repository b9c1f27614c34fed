# ============================================================================
# checks.mk : project checks beside the signoff command
# ============================================================================

CHECKS      := build/checks
CHECK_LEVEL := $(CHECKS)/$(LEVEL)
CHECK_ORD   := openroad -no_init -exit -threads 2
CHECK_STA   := sta -no_init -no_splash -exit -threads 2
CHECK_MAKE  := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
IVERILOG    := iverilog -g2012
SIM_MODELS  := $(sort $(wildcard sim/*.sv))

# Folders of the last whole signoff run of each level, which the checks on
# routed levels read.
LANE_SIGNOFF ?= build/signoff/txeq_lane
TOP_SIGNOFF  ?= build/signoff/txeq_top
export LANE_SIGNOFF TOP_SIGNOFF

# A check passes only on its own PASS line. A crash, a time-out or a log
# without that line fails like a miss.
check_verdict = grep -q '^$(1) PASS' $(2) && ! grep -q '^$(1) FAIL' $(2)
check_log     = set -o pipefail; $(1) 2>&1 | tee $(2) | grep -v '^\[INFO\|^Warning 1212\|^Warning 198'

.PHONY: xcheck xcheck-txeq_lane xcheck-txeq_top xcheck-bad
.PHONY: targets targets-bad
.PHONY: scan-netlist scan-sim scan-sim-bad
.PHONY: flat-views flat-timing flat-timing-bad

# ---- Four-state reset simulation ----
# Both levels run from RTL. XCHECK_REPLACE names copies of RTL files that
# take the place of the originals, and XCHECK_TAG keeps their logs apart.
XCHECK_REPLACE ?=
XCHECK_TAG     ?=

define xcheck_run
	mkdir -p $(CHECKS)
	set -o pipefail; \
	files=$$(python3 scripts/rtl_files.py $(1) $(3)) && \
	$(IVERILOG) -s xcheck_$(2)_tb -o $(CHECKS)/xcheck_$(1)$(4).vvp \
	  $(SIM_MODELS) $$files tb/xcheck_$(2)_tb.sv \
	  > $(CHECKS)/xcheck_$(1)$(4).build.log 2>&1 \
	  || { grep -v ': sorry:' $(CHECKS)/xcheck_$(1)$(4).build.log; \
	       echo "XCHECK FAIL $(1): the bench does not build"; exit 1; }
	set -o pipefail; timeout 900 vvp -n $(CHECKS)/xcheck_$(1)$(4).vvp \
	  | tee $(CHECKS)/xcheck_$(1)$(4).log
	$(call check_verdict,XCHECK,$(CHECKS)/xcheck_$(1)$(4).log)
endef

xcheck: xcheck-txeq_lane xcheck-txeq_top

xcheck-txeq_lane:
	$(call xcheck_run,txeq_lane,lane,$(XCHECK_REPLACE),$(XCHECK_TAG))

xcheck-txeq_top:
	$(call xcheck_run,txeq_top,top,$(XCHECK_REPLACE),$(XCHECK_TAG))

# The lane without the reset of its refused-command error bit, alone and
# in the top. The check must fail on both.
xcheck-bad:
	mkdir -p $(CHECKS)/bad
	sed "/err_refused <= 1'b0;/d" rtl/txeq_lane.sv > $(CHECKS)/bad/txeq_lane.sv
	! cmp -s rtl/txeq_lane.sv $(CHECKS)/bad/txeq_lane.sv
	-$(call xcheck_run,txeq_lane,lane,$(CHECKS)/bad/txeq_lane.sv,_bad)
	$(call xcheck_run,txeq_top,top,$(CHECKS)/bad/txeq_lane.sv,_bad)

# ---- Targets beside signoff ----
# One session a corner, since port register clocks are judged at SS and FF.
define targets_run
	mkdir -p $(CHECKS)/$(4)
	for corner in $(2); do \
	  $(call check_log,LEVEL=$(4) CORNER=$$corner $(1) timeout 1800 $(CHECK_ORD) scripts/targets.tcl,$(CHECKS)/$(4)/targets$(3)_$$corner.log); \
	done; \
	for corner in $(2); do \
	  $(call check_verdict,TARGETS,$(CHECKS)/$(4)/targets$(3)_$$corner.log) || exit 1; \
	done
endef

targets:
	$(call targets_run,,SS FF,,$(LEVEL))

# The lane with a third of its cells turned SLVT, one SRAM turned R90 and
# clock figures asked of a placement without a tree, and the planned top
# floorplan drawn with one channel 14 um wide. Every fault must show as a
# miss, so both runs fail.
targets-bad:
	mkdir -p $(CHECKS)/bad
	for level in txeq_lane txeq_top; do \
	  $(call check_log,LEVEL=$$level timeout 900 $(CHECK_ORD) scripts/targets_bad.tcl,$(CHECKS)/bad/targets_$$level.log) || exit 1; \
	done
	-$(call targets_run,CHECK_ODB=$(CHECKS)/bad/targets_txeq_lane.odb CLOCK_TREE=1,SS,_bad,txeq_lane)
	$(call targets_run,CHECK_ODB=$(CHECKS)/bad/targets_txeq_top.odb,SS,_bad,txeq_top)

# ---- Scan shift simulation ----
# The netlist and its chain table come from the newest stitched database.
# At the top, the lane's netlist and chains are traced first, since each
# top chain runs through the four lanes.
$(CHECKS)/cells.v: scripts/cell_models.tcl flow/settings.tcl
	mkdir -p $(CHECKS)
	TMPDIR=/tmp yosys -q -c scripts/cell_models.tcl > $(CHECKS)/cells.log 2>&1

scan-netlist:
ifeq ($(LEVEL),txeq_top)
	$(CHECK_MAKE) LEVEL=txeq_lane scan-netlist
endif
	mkdir -p $(CHECK_LEVEL)
	$(call check_log,timeout 900 $(CHECK_ORD) scripts/scan_netlist.tcl,$(CHECK_LEVEL)/scan_netlist.log)

SCAN_DEFINE  := $(if $(filter txeq_top,$(LEVEL)),-DSCAN_TOP)
SCAN_NETLIST := $(if $(filter txeq_top,$(LEVEL)),$(CHECKS)/txeq_lane/scan.v) $(CHECK_LEVEL)/physical.v

define scan_run
	set -o pipefail; \
	$(IVERILOG) $(SCAN_DEFINE) -s scan_shift_tb -o $(CHECK_LEVEL)/scan$(2).vvp \
	  $(CHECKS)/cells.v $(SCAN_NETLIST) $(1) $(SIM_MODELS) tb/scan_shift_tb.sv \
	  > $(CHECK_LEVEL)/scan$(2).build.log 2>&1 \
	  || { tail -n 20 $(CHECK_LEVEL)/scan$(2).build.log; \
	       echo "SCAN FAIL $(LEVEL): the netlist does not build"; exit 1; }
	set -o pipefail; timeout 3600 vvp -n $(CHECK_LEVEL)/scan$(2).vvp +chains=$(CHECK_LEVEL)/chains.txt \
	  | tee $(CHECK_LEVEL)/scan$(2).log
	$(call check_verdict,SCAN,$(CHECK_LEVEL)/scan$(2).log)
endef

scan-sim: scan-netlist $(CHECKS)/cells.v
	$(call scan_run,$(CHECK_LEVEL)/scan.v,_sim)

# The lane's netlist with the SI pin of its thousandth scan flop tied low,
# which cuts one chain. The chain table stays that of the intact netlist.
scan-sim-bad: scan-netlist $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/bad
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } 1' \
	  $(CHECK_LEVEL)/scan.v > $(CHECKS)/bad/$(LEVEL)_scan.v
	! cmp -s $(CHECK_LEVEL)/scan.v $(CHECKS)/bad/$(LEVEL)_scan.v
	$(call scan_run,$(CHECKS)/bad/$(LEVEL)_scan.v,_bad)

# ---- Flat timing ----
# Until a level is routed its views are the placed netlist with estimated
# wires. Two sessions run at a time.
flat-views:
ifeq ($(LEVEL),txeq_top)
	$(CHECK_MAKE) LEVEL=txeq_lane flat-views
endif
	mkdir -p $(CHECK_LEVEL)
	$(call check_log,timeout 900 $(CHECK_ORD) scripts/flat_views.tcl,$(CHECK_LEVEL)/flat_views.log)

define flat_run
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner $(1) timeout 1800 $(CHECK_STA) scripts/flat_timing.tcl \
	      > $(CHECK_LEVEL)/flat$(2)_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	for log in $(CHECK_LEVEL)/flat$(2)_{func,shift}_{SS,FF}.log; do \
	  grep -v '^Warning 1212\|^Warning 198' $$log; \
	done
	for log in $(CHECK_LEVEL)/flat$(2)_{func,shift}_{SS,FF}.log; do \
	  $(call check_verdict,FLAT,$$log) || exit 1; \
	done
endef

flat-timing: flat-views
	$(call flat_run,,)

# Revision B across the levels at 986.43 ps, from the sign-off runs of
# both revision B configurations.
.PHONY: flat-timing-revb
flat-timing-revb:
	mkdir -p $(CHECK_LEVEL)
	$(call flat_run,REVISION=B,_revb)

# The top's share of every lane pin in both modes, late at SS and early at
# FF, from the same sessions as flat timing (make LEVEL=txeq_top shares,
# REVISION=B for revision B), for the lane's port budgets. The sessions'
# verdicts are those of flat timing.
.PHONY: shares
shares:
	test "$(LEVEL)" = txeq_top
	mkdir -p $(CHECK_LEVEL)
	-$(call flat_run,REVISION=$(or $(REVISION),A) SHARES=$(CHECK_LEVEL)/shares$(if $(filter B,$(REVISION)),_revb)_$${mode}_$${corner}.txt,_shares)
	$(PYTHON_EXE) scripts/lane_shares.py $(CHECK_LEVEL)/shares$(if $(filter B,$(REVISION)),_revb)

# The lane's extracted SPEF without every other net, which must show as
# loaded nets without parasitics, and its netlist with one scan flop's SE
# pin left floating, which must show in functional mode. The flow's views
# are taken, else those of the lane's signoff run.
flat-timing-bad:
	mkdir -p $(CHECKS)/bad/txeq_lane
	for corner in SS FF; do \
	  if [ -f build/txeq_lane/final.spef ]; then \
	    netlist=build/txeq_lane/final.v; spef=build/txeq_lane/final.spef; \
	  else \
	    netlist=$(LANE_SIGNOFF)/layout/final.v; spef=$(LANE_SIGNOFF)/parasitics/$$corner.spef; \
	  fi; \
	  test -f $$netlist && test -f $$spef || { echo "FLAT FAIL: no extracted lane views"; exit 1; }; \
	  sed '0,/\.SE([^)]*)/s//.SE(bad_free_scan_enable)/' $$netlist > $(CHECKS)/bad/txeq_lane/flat.v; \
	  awk '/^\*D_NET/ { net++; skip = (net % 2 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	    $$spef > $(CHECKS)/bad/txeq_lane/flat_$$corner.spef; \
	done
	$(CHECK_MAKE) LEVEL=txeq_lane flat-timing-bad-run

.PHONY: flat-timing-bad-run
flat-timing-bad-run:
	$(call flat_run,FLAT_VIEWS=$(CHECKS)/bad,_bad)

# ---- Revision A byte for byte ----
# Revision A is delivered as built, so every rebuild must give its
# databases and the lane's views byte for byte. runs/revision_a.md5 holds
# their md5 sums as md5sum wrote them from run 027, the first make signoff
# with the top's balance round; the lane's five sums are those of runs 017
# to 027. The bad input changes one sum.
.PHONY: revision-a revision-a-bad
define revision_a_run
	mkdir -p $(CHECKS)
	set -o pipefail; { md5sum --strict -c $(1) && echo "REVISION A PASS: $$(grep -c . $(1)) files as released" \
	  || echo "REVISION A FAIL: a file differs from the release or is missing"; } 2>&1 | tee $(2)
	$(call check_verdict,REVISION A,$(2))
endef

revision-a:
	$(call revision_a_run,runs/revision_a.md5,$(CHECKS)/revision_a.log)

revision-a-bad:
	mkdir -p $(CHECKS)/bad
	sed '1s/^./0/; 1s/^00/10/' runs/revision_a.md5 > $(CHECKS)/bad/revision_a.md5
	! cmp -s runs/revision_a.md5 $(CHECKS)/bad/revision_a.md5
	$(call revision_a_run,$(CHECKS)/bad/revision_a.md5,$(CHECKS)/bad/revision_a.log)

# ---- IR feed points ----
# The lane's IR run is fed where the top's M7 straps cross its M6 pins, and
# the top's where the chip's grid is taken to cross its M7 straps. The
# committed sources of both levels, which both revisions share, must be
# those that the newest top database gives. LANE_FEED_COPY is the copy with
# the worst drop of each rail (run 007).
LANE_FEED_COPY := VDD:u_lane2 VSS:u_lane3
TOP_ODB        ?= $(firstword $(wildcard $(foreach stage,final route cts place pdn,build/txeq_top/$(stage).odb)))
FEED_CONFIGS   := signoff/txeq_lane_common.toml signoff/txeq_top_common.toml

define feed_run
	mkdir -p $(CHECKS)/feed_points
	test -n "$(TOP_ODB)" || { echo "FEED FAIL: no top database"; exit 1; }
	$(call check_log,TOP_ODB=$(TOP_ODB) FEED_COPY="$(LANE_FEED_COPY)" timeout 600 $(CHECK_ORD) scripts/feed_points.tcl,$(CHECKS)/feed_points/feed.log)
	set -o pipefail; python3 scripts/feed_points_check.py \
	  $(word 1,$(1)) $(CHECKS)/feed_points/lane_sources.toml \
	  $(word 2,$(1)) $(CHECKS)/feed_points/top_sources.toml | tee $(CHECKS)/feed_points/check$(2).log
	$(call check_verdict,FEED,$(CHECKS)/feed_points/check$(2).log)
endef

.PHONY: feed-points feed-points-bad
feed-points:
	$(call feed_run,$(FEED_CONFIGS),)

# Both configurations with every source moved 5.4 um east, half the M7
# pitch, which puts every lane point between two straps and every top
# point off its strap.
feed-points-bad:
	mkdir -p $(CHECKS)/bad
	for config in $(FEED_CONFIGS); do \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"\[\"(M[67])\", ([0-9.]+),", lambda m: "[\"%s\", %.3f," % (m.group(1), float(m.group(2)) + 5.4), text), end="")' \
	    $$config > $(CHECKS)/bad/$$(basename $$config); \
	  ! cmp -s $$config $(CHECKS)/bad/$$(basename $$config) || exit 1; \
	done
	$(call feed_run,$(addprefix $(CHECKS)/bad/,$(notdir $(FEED_CONFIGS))),_bad)

# ---- IR drop of both levels ----
# The lane's and the top's worst static drops add, per rail, against the
# specification's 3%.
LANE_REPORT ?= $(LANE_SIGNOFF)/report.json
TOP_REPORT  ?= $(TOP_SIGNOFF)/report.json

.PHONY: ir-sum ir-sum-bad
ir-sum:
	mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/ir_sum.py $(LANE_REPORT) $(TOP_REPORT) | tee $(CHECKS)/ir_sum.log
	$(call check_verdict,IRSUM,$(CHECKS)/ir_sum.log)

# The lane's report with its VDD drop raised to 3.1%, over the limit on
# its own, and the top's report without its ir check. Both must fail.
damage_report = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); $(1); \
                json.dump(report, open(sys.argv[2], "w"))' $(2) $(3)

ir-sum-bad:
	mkdir -p $(CHECKS)/bad
	$(call damage_report,[item.update(text="3.1 % (raised)") for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"],$(LANE_REPORT),$(CHECKS)/bad/lane_report.json)
	! cmp -s $(LANE_REPORT) $(CHECKS)/bad/lane_report.json
	-set -o pipefail; python3 scripts/ir_sum.py $(CHECKS)/bad/lane_report.json $(TOP_REPORT) | tee $(CHECKS)/ir_sum_bad_raise.log
	-$(call damage_report,report["checks"].pop("ir"),$(TOP_REPORT),$(CHECKS)/bad/top_report.json)
	set -o pipefail; python3 scripts/ir_sum.py $(LANE_REPORT) $(CHECKS)/bad/top_report.json | tee $(CHECKS)/ir_sum_bad_drop.log

# ---- Pin order ----
# The pins of the routed level are listed again and must match the
# committed pin order line for line. PIN_SOURCE may name a DEF.
PIN_ORDER  := doc/pins/$(LEVEL).pins
PIN_SOURCE ?= $(HANDOFF_DB)
PIN_DEF    ?= $(HANDOFF_DB:.odb=.def)

define pin_run
	mkdir -p $(CHECK_LEVEL)
	$(call check_log,PIN_SOURCE=$(1) PIN_FILE=$(CHECK_LEVEL)/pins$(2).pins timeout 600 $(CHECK_ORD) scripts/pin_order.tcl,$(CHECK_LEVEL)/pins$(2).log)
	set -o pipefail; \
	if [ ! -s $(PIN_ORDER) ]; then echo "PINS FAIL $(LEVEL): no committed $(PIN_ORDER)"; \
	elif diff $(PIN_ORDER) $(CHECK_LEVEL)/pins$(2).pins; then \
	  echo "PINS PASS $(LEVEL): $$(grep -vc '^#' $(PIN_ORDER)) pins of $(1) as in $(PIN_ORDER)"; \
	else echo "PINS FAIL $(LEVEL): the pins of $(1) differ from $(PIN_ORDER)"; fi \
	  | tee -a $(CHECK_LEVEL)/pins$(2).log
	$(call check_verdict,PINS,$(CHECK_LEVEL)/pins$(2).log)
endef

.PHONY: pin-check pin-check-bad
pin-check:
	$(call pin_run,$(PIN_SOURCE),)

# The level's DEF with din_data[5] moved by four M4 tracks (0.192 um)
# along the west edge. The check must fail.
pin-check-bad:
	mkdir -p $(CHECKS)/bad
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && /^ *- / { name = $$2 } \
	  pins && name == "din_data[5]" && /PLACED/ { $$5 = $$5 + 192 } 1' \
	  $(PIN_DEF) > $(CHECKS)/bad/$(LEVEL)_pins.def
	! cmp -s $(PIN_DEF) $(CHECKS)/bad/$(LEVEL)_pins.def
	$(call pin_run,$(CHECKS)/bad/$(LEVEL)_pins.def,_bad)

# ---- Lane crossings ----
# The top's nets that pass a lane, with their layers, lengths and wire
# delays at SS, and the tracks left beside the lanes, in each revision's
# final database and extraction. It reads the databases and changes none.
# CROSSINGS_TRACE names ports whose chains are listed net by net.
CROSSINGS_TRACE ?= din_data[86]

define crossings_run
	mkdir -p $(CHECKS)/txeq_top
	$(call check_log,CROSSINGS_ODB=$(1) CROSSINGS_SPEF=$(2) CROSSINGS_SDC=$(3) LANE_VIEWS=$(4) \
	  CROSSINGS_REPORT=$(CHECKS)/txeq_top/crossings$(5).rpt CROSSINGS_TRACE='$(CROSSINGS_TRACE)' \
	  timeout 1800 $(CHECK_ORD) scripts/crossings.tcl,$(CHECKS)/txeq_top/crossings$(5).log)
	grep -q '^CROSSINGS DONE' $(CHECKS)/txeq_top/crossings$(5).log
endef

.PHONY: crossings crossings-bad
crossings:
	test "$(LEVEL)" = txeq_top || { echo "CROSSINGS FAIL $(LEVEL): run with LEVEL=txeq_top"; exit 1; }
	$(call crossings_run,build/txeq_top/final.odb,build/txeq_top/final.spef,$(SDC_FUNC),build/txeq_lane/views,)
	$(call crossings_run,build/txeq_top_revb/final.odb,build/txeq_top_revb/final.spef,eco/sdc/txeq_top_func.sdc,build/txeq_lane_revb/views,_revb)

# Revision B's database without the wire of net6898 (the crossing of
# u_lane2 on din_data[86]), and with u_lane2 renamed. Both must fail.
crossings-bad:
	test "$(LEVEL)" = txeq_top || { echo "CROSSINGS FAIL $(LEVEL): run with LEVEL=txeq_top"; exit 1; }
	mkdir -p $(CHECKS)/bad
	$(call check_log,timeout 900 $(CHECK_ORD) scripts/crossings_bad.tcl,$(CHECKS)/bad/crossings_make.log)
	-$(call crossings_run,$(CHECKS)/bad/crossings_lane.odb,,,build/txeq_lane_revb/views,_bad_lane)
	$(call crossings_run,$(CHECKS)/bad/crossings_wire.odb,,,build/txeq_lane_revb/views,_bad_wire)
