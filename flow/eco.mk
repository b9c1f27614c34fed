# ============================================================================
# eco.mk : revision B timing ECO rounds of one level
# ============================================================================

.PHONY: eco revb revb-signoff eco-targets eco-targets-bad

# ---- Rounds ----
# Revision A is frozen, so its routed database is taken as it stands. It is
# no prerequisite, because make would rebuild revision A whenever a script
# is newer.
ECO_DIR         := build/$(LEVEL)_revb
# The top takes two rounds. The first balances the clocks and removes
# series buffers, whose merged nets it times without wire until they are
# routed and extracted (run 023: a removal read 35.7 ps on its path, gave
# 4.9 ps, and left -10.4 ps at SS). The second starts from the first's
# extracted result and mends what is left with Vt swaps alone, which need
# no new route; it removes no series buffer, since a second round that did
# so on run 020d's first lost 10 ps of flat setup. With nothing failing it
# touches nothing.
ECO_ROUNDS_txeq_lane := 1
ECO_ROUNDS_txeq_top  := 2
ECO_ROUNDS      ?= $(ECO_ROUNDS_$(LEVEL))
ECO_SDC_FUNC    := eco/sdc/$(LEVEL)_func.sdc
ECO_SDC_SHIFT   := eco/sdc/$(LEVEL)_shift.sdc
ECO_PARASITICS_RUN   := build/signoff/$(LEVEL)_eco
ECO_START_PARASITICS := $(ECO_PARASITICS_RUN)/parasitics
ECO_LANE_DIR    := build/txeq_lane_revb
ECO_LANE_VIEWS  := $(if $(filter txeq_top,$(LEVEL)),$(ECO_LANE_DIR)/views/txeq_lane.lef)
ECO_LANE_SPANS  := $(if $(filter txeq_top,$(LEVEL)),$(ECO_LANE_DIR)/spans_SS.txt)
ECO_LAST        := $(ECO_DIR)/round$(ECO_ROUNDS)

eco_run     = set -o pipefail; $(1) 2>&1 | tee $(ECO_DIR)/$(2).log
eco_touched = eco/touched/$(LEVEL)_round$(1).txt
eco_earlier = $(foreach n,$(wordlist 2,$(1),x $(shell seq 1 $(ECO_ROUNDS))),$(call eco_touched,$(n)))

# ---- Start parasitics ----
# The first round reads revision A's routed database with the parasitics
# that sign-off extracts from it. They come from a sign-off run of the
# parasitics check alone, in a folder of its own, so that the rounds can
# start beside the level's whole sign-off run instead of after it. On run
# 017's databases that run gave the whole run's SPEF byte for byte but for
# the date line, at both levels (run 018). The rule has no
# prerequisite, for the reason above; round.tcl stops on parasitics older
# than the database that it starts from.
$(ECO_START_PARASITICS)/SS.spef:
	mkdir -p $(ECO_DIR)
	set -o pipefail; signoff run signoff/$(LEVEL).toml -j $(or $(THREADS),8) --only parasitics \
	  --out $(ECO_PARASITICS_RUN) 2>&1 | tee $(ECO_DIR)/parasitics.log
	grep -q '^PASS  parasitics' $(ECO_DIR)/parasitics.log
	test -s $(ECO_START_PARASITICS)/SS.spef && test -s $(ECO_START_PARASITICS)/FF.spef

# Round N starts from round N-1, or from revision A for the first round,
# and reads the parasitics that its start was signed off or extracted with.
# The top's first round balances the clocks first (eco/balance.tcl).
ECO_BALANCE_ROUND = $(if $(and $(filter txeq_top,$(LEVEL)),$(filter 1,$(1))),1)

define eco_round
$(ECO_DIR)/round$(1)/final.odb: eco/round.tcl $(if $(call ECO_BALANCE_ROUND,$(1)),eco/balance.tcl $(ECO_LANE_SPANS)) \
    $(SETTINGS) $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(ECO_LANE_VIEWS) \
    $(if $(filter 1,$(1)),$(ECO_START_PARASITICS)/SS.spef,$(ECO_DIR)/round$(2)/final.odb)
	mkdir -p $(ECO_DIR)/round$(1) eco/touched
	$$(call eco_run,ROUND=$(1) ROUND_DIR=$(ECO_DIR)/round$(1) TOUCHED=$(call eco_touched,$(1)) \
	  $(if $(call ECO_BALANCE_ROUND,$(1)),ECO_CLOCK_BALANCE=1) \
	  START_ODB=$(if $(filter 1,$(1)),$(BUILD)/final.odb,$(ECO_DIR)/round$(2)/final.odb) \
	  PARASITICS=$(if $(filter 1,$(1)),$(ECO_START_PARASITICS),$(ECO_DIR)/round$(2)) \
	  EARLIER_TOUCHED="$(call eco_earlier,$(1))" LANE_VIEWS=$(ECO_LANE_DIR)/views \
	  ECO_SDC_FUNC=$(ECO_SDC_FUNC) ECO_SDC_SHIFT=$(ECO_SDC_SHIFT) \
	  $(OPENROAD) eco/round.tcl,round$(1))
endef
$(foreach n,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(n),$(shell expr $(n) - 1))))

# The last round gives revision B's database, DEF, netlist and SPEF, as one
# grouped target: with the DEF left a target without a recipe, make kept
# the DEF's old date within the run that remade the rounds, and streamed no
# new GDS.
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_LAST)/final.odb
	cp $(ECO_LAST)/final.def $(ECO_LAST)/final.v $(ECO_DIR)/
	cp $(ECO_LAST)/SS.spef $(ECO_DIR)/final.spef
	cp $(ECO_LAST)/final.odb $(ECO_DIR)/final.odb

eco: $(ECO_DIR)/final.odb

# ---- Stream out ----
# As for revision A, from the ECO folder's own technology file, since
# KLayout finds the LEFs relative to the DEF. At the top the lanes are
# those of revision B.
ECO_MACRO_LEFS := $(foreach sram,$(SRAMS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(sram).lef) $(ECO_LANE_VIEWS)
ECO_BLOCK_GDS  := $(if $(filter txeq_top,$(LEVEL)),$(ECO_LANE_DIR)/final.gds)
ECO_STREAM_GDS := $(if $(ECO_BLOCK_GDS),$(ECO_DIR)/stream.gds,$(ECO_DIR)/final.gds)

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_LANE_VIEWS)
	mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(ECO_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS)

$(ECO_STREAM_GDS): $(ECO_DIR)/final.def $(ECO_DIR)/klayout.lyt
	$(call eco_run,GDS_ALLOW_EMPTY="$(EMPTY_CELLS)" klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(if $(ECO_BLOCK_GDS),stream,gds))

ifneq ($(ECO_BLOCK_GDS),)
$(ECO_DIR)/final.gds: $(ECO_STREAM_GDS) $(ECO_BLOCK_GDS) scripts/gds_merge.py
	$(call eco_run,GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd in_gds=$(ECO_STREAM_GDS) -rd blocks="$(ECO_BLOCK_GDS)" \
	  -rd out_gds=$@ -r scripts/gds_merge.py,gds)
endif

# ---- Views ----
# The lane's views, which the top's revision B reads.
$(ECO_DIR)/views/$(LEVEL).lef: eco/views.tcl $(ECO_DIR)/final.odb $(ECO_SDC_FUNC) $(SETTINGS) scripts/view_limits.py
	mkdir -p $(ECO_DIR)/views
	$(call eco_run,ECO_DIR=$(ECO_DIR) $(OPENROAD) eco/views.tcl,views_lef)
	for corner in SS TT FF; do \
	  $(call eco_run,ECO_DIR=$(ECO_DIR) ECO_SDC_FUNC=$(ECO_SDC_FUNC) CORNER=$$corner $(OPENROAD) eco/views.tcl,views_$$corner) || exit 1; \
	done

# ---- Port-register spans ----
# The lane's port registers about its register mean, at SS and FF, which
# the top's clock balance reads.
$(ECO_DIR)/spans_SS.txt $(ECO_DIR)/spans_FF.txt &: eco/spans.tcl $(ECO_DIR)/final.odb $(ECO_SDC_FUNC) $(SETTINGS)
	for corner in SS FF; do \
	  $(call eco_run,ECO_DIR=$(ECO_DIR) ECO_SDC_FUNC=$(ECO_SDC_FUNC) CORNER=$$corner $(OPENROAD) eco/spans.tcl,spans_$$corner) || exit 1; \
	done

revb: $(ECO_DIR)/final.gds $(if $(filter txeq_lane,$(LEVEL)),$(ECO_DIR)/views/$(LEVEL).lef $(ECO_DIR)/spans_SS.txt)

# signoff exits 0 on OPEN and PARTIAL too, so the verdict line is read.
revb-signoff: revb
	set -o pipefail; signoff run signoff/$(LEVEL)_revb.toml -j $(THREADS) --record | tee $(ECO_DIR)/signoff.verdict
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(ECO_DIR)/signoff.verdict

# ---- Touched share and SLVT ----
# Every round's list against the start and revision B databases.
ECO_CHECK_LOG := $(CHECKS)/$(LEVEL)/eco_targets.log

eco-targets:
	mkdir -p $(CHECK_LEVEL)
	$(call check_log,timeout 900 $(CHECK_ORD) scripts/eco_targets.tcl,$(ECO_CHECK_LOG))
	$(call check_verdict,ECO,$(ECO_CHECK_LOG))

# Revision B with every third counted cell turned SLVT and only the first
# 1,100 of them listed. The check must fail on the touched share, on the
# unlisted cells and on the SLVT share.
eco-targets-bad:
	mkdir -p $(CHECKS)/bad
	$(call check_log,timeout 900 $(CHECK_ORD) scripts/eco_targets_bad.tcl,$(CHECKS)/bad/eco_targets_$(LEVEL)_make.log)
	$(call check_log,ECO_ODB=$(CHECKS)/bad/eco_$(LEVEL).odb TOUCHED_LISTS=$(CHECKS)/bad/eco_$(LEVEL)_round1.txt \
	  timeout 900 $(CHECK_ORD) scripts/eco_targets.tcl,$(CHECKS)/bad/eco_targets_$(LEVEL).log)
	$(call check_verdict,ECO,$(CHECKS)/bad/eco_targets_$(LEVEL).log)

# ---- Flat timing of a round ----
# Each round is judged by flat timing across the levels at 986.43 ps: the
# round's database as the round extracted it, with the lane's revision B
# netlist and SPEF (one SPEF serves every corner, as in the rounds).
# make LEVEL=txeq_top ROUND=N flat-round. The sign-off figure is still make
# flat-timing-revb, on the views of both revision B sign-off runs.
ECO_FLAT_DIR = $(ECO_DIR)/flat_round$(ROUND)

.PHONY: flat-round
flat-round:
	test -n "$(ROUND)" && test -f $(ECO_DIR)/round$(ROUND)/final.v && test -f $(ECO_LANE_DIR)/final.spef
	mkdir -p $(ECO_FLAT_DIR)/txeq_top $(ECO_FLAT_DIR)/txeq_lane $(CHECK_LEVEL)
	ln -sfn $(abspath $(ECO_DIR)/round$(ROUND)/final.v) $(ECO_FLAT_DIR)/txeq_top/flat.v
	ln -sfn $(abspath $(ECO_LANE_DIR)/final.v) $(ECO_FLAT_DIR)/txeq_lane/flat.v
	for corner in SS FF; do \
	  ln -sfn $(abspath $(ECO_DIR)/round$(ROUND)/$$corner.spef) $(ECO_FLAT_DIR)/txeq_top/flat_$$corner.spef; \
	  ln -sfn $(abspath $(ECO_LANE_DIR)/final.spef) $(ECO_FLAT_DIR)/txeq_lane/flat_$$corner.spef; \
	done
	$(call flat_run,REVISION=B FLAT_VIEWS=$(ECO_FLAT_DIR),_round$(ROUND))

# ---- Clock insertion ----
# The top's revision B clock insertion delay at SS, TT and FF, one corner a
# session, from the last round's database and its extraction of that
# corner (eco/insertion.tcl), for the integration notes. The lane's figure
# from its pin is its final report's, since revision B keeps the lane's
# database.
.PHONY: insertion
insertion:
	test "$(LEVEL)" = txeq_top
	for corner in SS TT FF; do \
	  $(call eco_run,CORNER=$$corner INSERTION_ODB=$(ECO_DIR)/final.odb INSERTION_SPEF=$(ECO_LAST)/$$corner.spef \
	    INSERTION_OUT=$(ECO_DIR)/insertion_$$corner.txt LANE_VIEWS=$(ECO_LANE_DIR)/views \
	    LANE_REPORT=build/txeq_lane/final.txt ECO_SDC_FUNC=$(ECO_SDC_FUNC) \
	    $(OPENROAD) eco/insertion.tcl,insertion_$$corner) || exit 1; \
	done
