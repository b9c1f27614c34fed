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
export SDC_SHIFT = $(if $(filter txeq_top,$(LEVEL)),eco/sdc/txeq_top_shift.sdc,flow/sdc/txeq_lane_shift.sdc)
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

# ---- Pin order ----
# Writes the committed pin order of the level from its routed database.
pin-order:
	mkdir -p doc/pins
	LEVEL=$(LEVEL) PIN_SOURCE=$(HANDOFF_DB) PIN_FILE=$(PIN_ORDER) $(OPENROAD) scripts/pin_order.tcl
