# ============================================================================
# handoff.mk : views of a routed level for chip integration
# ============================================================================

.PHONY: handoff handoff-check handoff-bad pin-order

# ---- Routed database ----
# Revision A is the flow's finished level. Revision B is the database that
# the last ECO round gave (flow/eco.mk), with revision B's SDC of each
# mode. The database is taken as it stands and never rebuilt from here,
# and every view is written afresh from it.
REVISION     ?= A
HANDOFF_DB_A ?= build/$(LEVEL)/final.odb
HANDOFF_DB_B ?= build/$(LEVEL)_revb/final.odb
HANDOFF_DB   ?= $(HANDOFF_DB_$(REVISION))

ifeq ($(REVISION),B)
export SDC_FUNC  = eco/sdc/$(LEVEL)_func.sdc
export SDC_SHIFT = eco/sdc/$(LEVEL)_shift.sdc
endif
HANDOFF      := build/handoff/$(LEVEL)/$(REVISION)
LANE_HANDOFF := build/handoff/txeq_lane/$(REVISION)

HANDOFF_KINDS := .gds .lef .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(LEVEL),$(HANDOFF_KINDS))

# The top is timed and streamed with the lane views of the same revision.
HANDOFF_ENV := LEVEL=$(LEVEL) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
               $(if $(filter txeq_top,$(LEVEL)),LANE_VIEWS=$(LANE_HANDOFF))
handoff_run  = set -o pipefail; $(1) 2>&1 | tee $(HANDOFF)/work/$(2).log

handoff:
	test -n "$(HANDOFF_DB)" || { echo "HANDOFF FAIL $(LEVEL): no database for revision $(REVISION)"; exit 1; }
	test -s $(HANDOFF_DB) || { echo "HANDOFF FAIL $(LEVEL): $(HANDOFF_DB) is missing"; exit 1; }
ifeq ($(LEVEL),txeq_top)
	grep -qs '^HANDOFF PASS' $(LANE_HANDOFF)/work/check.log \
	  || { echo "HANDOFF FAIL $(LEVEL): make the lane's hand-off of revision $(REVISION) first"; exit 1; }
endif
	rm -rf $(HANDOFF)
	$(CHECK_MAKE) LEVEL=$(LEVEL) REVISION=$(REVISION) HANDOFF_DB=$(HANDOFF_DB) handoff-views
	$(CHECK_MAKE) LEVEL=$(LEVEL) REVISION=$(REVISION) HANDOFF_DB=$(HANDOFF_DB) pin-check
	$(CHECK_MAKE) LEVEL=$(LEVEL) REVISION=$(REVISION) handoff-check

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS)

# ---- Netlist and DEF ----
$(HANDOFF)/$(LEVEL).v $(HANDOFF)/work/final.def &: flow/handoff.tcl
	mkdir -p $(HANDOFF)/work
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_STEP=netlist $(OPENROAD) flow/handoff.tcl,netlist)

# ---- Parasitics ----
$(HANDOFF)/$(LEVEL)_%.spef: flow/handoff.tcl
	mkdir -p $(HANDOFF)/work
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_STEP=spef CORNER=$* $(OPENROAD) flow/handoff.tcl,spef_$*)

# ---- Constraints ----
$(HANDOFF)/$(LEVEL)_func.sdc $(HANDOFF)/$(LEVEL)_shift.sdc: $(HANDOFF)/$(LEVEL)_%.sdc: \
    flow/handoff.tcl flow/settings.tcl $(SDC) $(addprefix $(HANDOFF)/$(LEVEL)_,SS.spef TT.spef FF.spef)
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_STEP=sdc MODE=$* $(OPENROAD) flow/handoff.tcl,sdc_$*)

# ---- LEF and Liberty ----
# flow/abstract.tcl writes them as for the top's own build: one corner a
# session, from the functional SDC without its driving cell, with setup at
# the views' input slew limit and hold at no slew.
$(HANDOFF)/$(LEVEL).lef: flow/abstract.tcl
	mkdir -p $(HANDOFF)/work
	$(call handoff_run,$(HANDOFF_ENV) VIEW_STAGE=final VIEW_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF) \
	  $(OPENROAD) flow/abstract.tcl,lef)

$(HANDOFF)/$(LEVEL)_SS.lib $(HANDOFF)/$(LEVEL)_TT.lib $(HANDOFF)/$(LEVEL)_FF.lib: $(HANDOFF)/$(LEVEL)_%.lib: \
    $(HANDOFF)/$(LEVEL)_%.spef flow/abstract.tcl flow/settings.tcl $(SDC_FUNC) scripts/view_limits.py
	$(call handoff_run,$(HANDOFF_ENV) VIEW_STAGE=final VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$< VIEWS_DIR=$(HANDOFF) \
	  CORNER=$* $(OPENROAD) flow/abstract.tcl,lib_$*)

# ---- Clock tree arcs of revision B ----
# write_timing_model picks a view's latest and earliest clock sink with a
# lane's own clock tree arc added to the lane's pin, and then writes only
# the pin's arrival, so the top's arcs read a lane pin wherever a lane holds
# that sink. Revision B's arcs are written again from every sink of each
# corner's view session (flow/handoff_arcs.tcl). flow/abstract.tcl is left
# as it is, since the top's tree stage reads the lane's views.
ifeq ($(REVISION),B)
HANDOFF_ARCS := $(addprefix $(HANDOFF)/work/arcs_,SS.txt TT.txt FF.txt)
handoff-views: $(HANDOFF_ARCS)

$(HANDOFF)/work/arcs_%.txt: $(HANDOFF)/$(LEVEL)_%.lib $(HANDOFF)/$(LEVEL)_%.spef flow/handoff_arcs.tcl
	$(call handoff_run,$(HANDOFF_ENV) CORNER=$* ARCS_REPORT=$@ $(OPENROAD) flow/handoff_arcs.tcl,arcs_$*)
endif

# ---- Stream out ----
# The stream-out rules of backend.mk run on the DEF above in the hand-off's
# own folder. At the top the lane's layout of the same revision is merged in.
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF)/work/final.def $(if $(filter txeq_top,$(LEVEL)),$(LANE_HANDOFF)/txeq_lane.gds)
	$(CHECK_MAKE) LEVEL=$(LEVEL) BUILD=$(HANDOFF)/work \
	  BLOCK_GDS_txeq_top=$(LANE_HANDOFF)/txeq_lane.gds \
	  MACRO_LEFS="$(foreach sram,$(SRAMS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(sram).lef) \
	    $(if $(filter txeq_top,$(LEVEL)),$(LANE_HANDOFF)/txeq_lane.lef)" \
	  -o $(HANDOFF)/work/final.def $(HANDOFF)/work/final.gds
	cp $(HANDOFF)/work/final.gds $@

# ---- Completeness ----
# Every view must be there and hold something, since a tool can end well
# and leave a file empty.
define handoff_check_run
	set -o pipefail; \
	missing=0; \
	for view in $(addprefix $(1)/$(LEVEL),$(HANDOFF_KINDS)); do \
	  if [ ! -e $$view ]; then echo "missing  $$view"; missing=$$((missing + 1)); \
	  elif [ ! -s $$view ]; then echo "empty    $$view"; missing=$$((missing + 1)); \
	  else printf '%-8s %s %s\n' written $$view "$$(stat -L -c %s $$view)"; fi; \
	done > $(2); \
	cat $(2); \
	if [ $$missing -eq 0 ]; then echo "HANDOFF PASS $(LEVEL) $(REVISION): $(words $(HANDOFF_KINDS)) views"; \
	else echo "HANDOFF FAIL $(LEVEL) $(REVISION): $$missing views missing or empty"; fi | tee -a $(2)
	$(call check_verdict,HANDOFF,$(2))
endef

handoff-check:
	$(call handoff_check_run,$(HANDOFF),$(HANDOFF)/work/check.log)

# The level's views with the SS SPEF emptied and the LEF left out. The
# check must fail.
handoff-bad:
	rm -rf $(CHECKS)/bad/handoff && mkdir -p $(CHECKS)/bad/handoff
	for view in $(filter-out %.lef %_SS.spef,$(HANDOFF_VIEWS)); do \
	  ln -s $(CURDIR)/$$view $(CHECKS)/bad/handoff/; \
	done
	touch $(CHECKS)/bad/handoff/$(LEVEL)_SS.spef
	$(call handoff_check_run,$(CHECKS)/bad/handoff,$(CHECKS)/bad/handoff_check.log)

# ---- Clock tree arcs against insertion ----
# Each view's rising dfe_clk arcs against the clock arrivals that the level's
# own reports give: the lane's final report, and the top's insertion report
# of revision B (make LEVEL=txeq_top insertion) with the lane's views of the
# same hand-off.
.PHONY: handoff-arcs handoff-arcs-bad
ARCS_LANE_REPORT ?= build/txeq_lane/final.txt
ARCS_INSERTION   ?= build/txeq_top_revb/insertion_{corner}.txt
ARCS_ARGS_txeq_lane = --final-report $(ARCS_LANE_REPORT)
ARCS_ARGS_txeq_top  = --insertion $(ARCS_INSERTION) --lane-views $(LANE_HANDOFF)

define arcs_run
	mkdir -p $(dir $(3))
	test "$(REVISION)" = B || { echo "ARCS FAIL $(LEVEL) $(REVISION): the insertion reports are revision B's" | tee $(3); exit 1; }
	set -o pipefail; python3 scripts/view_arcs.py --level $(LEVEL) --revision $(REVISION) --views $(1) $(2) | tee $(3)
	$(call check_verdict,ARCS,$(3))
endef

handoff-arcs:
	$(call arcs_run,$(HANDOFF),$(ARCS_ARGS_$(LEVEL)),$(CHECK_LEVEL)/arcs.log)

# The level's views with the TT view's rising max_clock_tree_path set to its
# min_clock_tree_path, and the FF reference with the figure of one line
# unreadable. The check must fail on both.
ARCS_BAD := $(CHECKS)/bad/arcs
ARCS_BAD_REFERENCE = $(if $(filter txeq_top,$(LEVEL)),$(subst {corner},FF,$(ARCS_INSERTION)),$(ARCS_LANE_REPORT))
ARCS_BAD_ARGS_txeq_lane = --final-report $(ARCS_BAD)/$(notdir $(ARCS_LANE_REPORT))
ARCS_BAD_ARGS_txeq_top  = --insertion $(ARCS_BAD)/$(notdir $(ARCS_INSERTION)) --lane-views $(LANE_HANDOFF)

handoff-arcs-bad:
	rm -rf $(ARCS_BAD) && mkdir -p $(ARCS_BAD)
	for corner in SS FF; do ln -s $(CURDIR)/$(HANDOFF)/$(LEVEL)_$$corner.lib $(ARCS_BAD)/; done
	awk '/^    pin\("dfe_clk"\)/ { clock = 1 } \
	  clock && /min_clock_tree_path/ { kind = "min" } clock && /max_clock_tree_path/ { kind = "max" } \
	  clock && kind && /cell_rise/ { rise = 1 } \
	  rise && /values/ { if (kind == "min") { match($$0, /"[^"]*"/); earliest = substr($$0, RSTART, RLENGTH) } \
	                     else { sub(/"[^"]*"/, earliest); clock = 0 } rise = 0 } 1' \
	  $(HANDOFF)/$(LEVEL)_TT.lib > $(ARCS_BAD)/$(LEVEL)_TT.lib
	! cmp -s $(HANDOFF)/$(LEVEL)_TT.lib $(ARCS_BAD)/$(LEVEL)_TT.lib
ifeq ($(LEVEL),txeq_top)
	for corner in SS TT; do ln -s $(CURDIR)/$(subst {corner},$$corner,$(ARCS_INSERTION)) $(ARCS_BAD)/; done
endif
	sed '0,/^\(clock_max_func_FF_ps\|u_lane3_pin\)\( \+\)[0-9.]\+/s//\1\2n\/a/' $(ARCS_BAD_REFERENCE) \
	  > $(ARCS_BAD)/$(notdir $(ARCS_BAD_REFERENCE))
	! cmp -s $(ARCS_BAD_REFERENCE) $(ARCS_BAD)/$(notdir $(ARCS_BAD_REFERENCE))
	$(call arcs_run,$(ARCS_BAD),$(ARCS_BAD_ARGS_$(LEVEL)),$(CHECKS)/bad/arcs_$(LEVEL).log)

# ---- Pin order ----
# Writes the committed pin order of the level from its routed database.
pin-order:
	mkdir -p doc/pins
	LEVEL=$(LEVEL) PIN_SOURCE=$(HANDOFF_DB) PIN_FILE=$(PIN_ORDER) $(OPENROAD) scripts/pin_order.tcl
