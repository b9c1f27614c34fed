# ============================================================================
# backend.mk : clock tree, routing and GDS stages of one level
# ============================================================================

.PHONY: cts route postroute finish gds

# ---- Stages ----
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
postroute: $(BUILD)/postroute.odb
finish:    $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

$(BUILD)/cts.odb: flow/cts.tcl $(BUILD)/place.odb $(SETTINGS) $(SDC)
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

$(BUILD)/route.odb: flow/route.tcl $(BUILD)/cts.odb $(SETTINGS) $(SDC)
	$(call run,$(OPENROAD) flow/route.tcl,route)

# A level with ROUTE_REPAIR = postroute repairs its timing on the extracted
# routes before the finish.
ifeq ($(ROUTE_REPAIR),postroute)
$(BUILD)/postroute.odb: flow/postroute.tcl $(BUILD)/route.odb $(SETTINGS) $(SDC)
	$(call run,$(OPENROAD) flow/postroute.tcl,postroute)

# A second round repairs what the first could only estimate: its new nets,
# now extracted, and the nets that its router left with a marker. A third
# round shifts the clocks of single lanes (LANE_CLOCK_DELAY) and repairs.
ifneq ($(filter 2 3,$(POSTROUTE_ROUNDS)),)
$(BUILD)/postroute2.odb: flow/postroute.tcl $(BUILD)/postroute.odb $(SETTINGS) $(SDC)
	$(call run,POSTROUTE_IN=postroute POSTROUTE_OUT=postroute2 $(OPENROAD) flow/postroute.tcl,postroute2)

ifeq ($(POSTROUTE_ROUNDS),3)
$(BUILD)/postroute3.odb: flow/postroute.tcl $(BUILD)/postroute2.odb $(SETTINGS) $(SDC)
	$(call run,POSTROUTE_IN=postroute2 POSTROUTE_OUT=postroute3 LANE_CLOCK_DELAY="$(LANE_CLOCK_DELAY)" \
	  $(OPENROAD) flow/postroute.tcl,postroute3)

ifneq ($(BALANCE_SHIFTS),)
# ---- Clock balance ----
# A level with BALANCE_SHIFTS takes one round of eco/round.tcl after the
# third repair round: the lane clocks move by those shifts at SS
# (eco/balance.tcl), series buffers leave the paths within the setup
# margin, and the round repairs what is left. It starts from the third
# round's extracted routes and the lane's port-register spans.
BALANCE_DIR   := $(BUILD)/balance
BALANCE_SPANS := build/txeq_lane/spans_SS.txt

build/txeq_lane/spans_SS.txt build/txeq_lane/spans_FF.txt &: eco/spans.tcl build/txeq_lane/final.odb flow/sdc/txeq_lane_func.sdc
	for corner in SS FF; do \
	  $(call run,LEVEL=txeq_lane ECO_DIR=build/txeq_lane ECO_SDC_FUNC=flow/sdc/txeq_lane_func.sdc CORNER=$$corner \
	    $(OPENROAD) eco/spans.tcl,lane_spans_$$corner) || exit 1; \
	done

$(BALANCE_DIR)/start/SS.spef: flow/postroute.tcl $(BUILD)/postroute3.odb $(SETTINGS)
	mkdir -p $(BALANCE_DIR)/start
	$(call run,EXTRACT_ONLY=1 POSTROUTE_IN=postroute3 POSTROUTE_OUT=balance $(OPENROAD) flow/postroute.tcl,balance_extract)
	cp $(BUILD)/balance_in.spef $(BALANCE_DIR)/start/FF.spef
	mv $(BUILD)/balance_in.spef $(BALANCE_DIR)/start/SS.spef

$(BALANCE_DIR)/final.odb: eco/round.tcl eco/balance.tcl $(BALANCE_DIR)/start/SS.spef $(BALANCE_SPANS) $(SETTINGS) $(SDC)
	mkdir -p $(BALANCE_DIR) eco/touched
	$(call run,ROUND=1 ROUND_DIR=$(BALANCE_DIR) START_ODB=$(BUILD)/postroute3.odb PARASITICS=$(BALANCE_DIR)/start \
	  TOUCHED=eco/touched/$(LEVEL)_balance.txt EARLIER_TOUCHED= ECO_CLOCK_BALANCE=1 ECO_REVISION=A \
	  ECO_LANE_SHIFTS="$(BALANCE_SHIFTS)" ECO_WINDOW_REACH=$(BALANCE_REACH) LANE_VIEWS=build/txeq_lane/views \
	  ECO_SDC_FUNC=$(SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) $(OPENROAD) eco/round.tcl,balance)

$(BUILD)/final.odb: flow/finish.tcl $(BALANCE_DIR)/final.odb $(SETTINGS)
	$(call run,FINISH_IN=balance/final $(OPENROAD) flow/finish.tcl,finish)
else
$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/postroute3.odb $(SETTINGS)
	$(call run,FINISH_IN=postroute3 $(OPENROAD) flow/finish.tcl,finish)
endif
else
$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/postroute2.odb $(SETTINGS)
	$(call run,FINISH_IN=postroute2 $(OPENROAD) flow/finish.tcl,finish)
endif
else
$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/postroute.odb $(SETTINGS)
	$(call run,FINISH_IN=postroute $(OPENROAD) flow/finish.tcl,finish)
endif
else
$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/route.odb $(SETTINGS)
	$(call run,$(OPENROAD) flow/finish.tcl,finish)
endif

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# ---- Stream out ----
# KLayout finds the LEFs through the technology file, so a copy of the
# platform's is written with absolute paths. The SRAMs have no layout and
# stay empty cells. At the top, the lanes are streamed empty from their
# abstract, and the lane's own GDS is merged in after.
PYTHON_EXE      ?= python3
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS        := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
SRAMS_txeq_lane := fakeram_256x64
SRAMS_txeq_top  := fakeram_32x46 fakeram7_128x64
MACRO_LEFS      := $(foreach sram,$(SRAMS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(sram).lef) \
                   $(if $(filter txeq_top,$(LEVEL)),build/txeq_lane/views/txeq_lane.lef)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(BUILD) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

BLOCK_GDS_txeq_lane :=
BLOCK_GDS_txeq_top  := build/txeq_lane/final.gds
BLOCK_GDS           := $(BLOCK_GDS_$(LEVEL))
STREAM_GDS          := $(if $(BLOCK_GDS),$(BUILD)/stream.gds,$(BUILD)/final.gds)
EMPTY_CELLS         := fakeram.*$(if $(BLOCK_GDS),|txeq_lane$$)

$(STREAM_GDS): $(BUILD)/final.def $(BUILD)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY="$(EMPTY_CELLS)" klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(if $(BLOCK_GDS),stream,gds))

ifneq ($(BLOCK_GDS),)
$(BUILD)/final.gds: $(STREAM_GDS) $(BLOCK_GDS) scripts/gds_merge.py
	$(call run,GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd in_gds=$(STREAM_GDS) -rd blocks="$(BLOCK_GDS)" \
	  -rd out_gds=$@ -r scripts/gds_merge.py,gds)
endif

# ---- Pictures ----
# The routed level's wiring on M2 to M7, for the documents.
.PHONY: route-picture
route-picture: $(BUILD)/final.gds
	klayout -zz -r scripts/route_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd png=doc/images/$(LEVEL)_route.png -rd width=1200 -rd height=640
