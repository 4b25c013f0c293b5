# Commands of the design tools. Synthesis is gatesyn, place and route is
# laypnr running the OpenROAD flow scripts, equivalence is eqcheck.
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE := /usr/local/bin/laypnr

# synthesize LEVEL: RTL to build/LEVEL/synth.v, with reports and stages in build/LEVEL/synth
synthesize = FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) build/$(1)/synth.v build/$(1)/synth \
  constraints/$(1).sdc '$(blackbox_$(1))' $(rtl_$(1)) > build/$(1)/synth.log 2>&1

# synthesize_design TOP FOLDER SDC BLACKBOXES FILES: RTL to FOLDER/synth.v, for a variant of a level
synthesize_design = FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) $(2)/synth.v $(2)/synth \
  $(3) '$(4)' $(5) > $(2)/synth.log 2>&1

# run_flow LEVEL STEPS: stages of the OpenROAD flow scripts on the synthesized netlist
run_flow = FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) DONT_USE='$(DONT_USE)' tools/run_flow.sh $(1) $(2)

# equivalence LEVEL NETLIST: the netlist against the RTL
equivalence = FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) tools/equivalence.sh $(1) $(2) '$(rtl_$(1))'

# report_timing LEVEL STAGE PROPAGATED: timing of a saved stage at each corner, one session each
lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
vt_libs = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(lib_dir)/asap7sc7p5t_$(group)))
macro_libs := $(lib_dir)/fakeram_256x128.lib $(lib_dir)/fakeram7_64x28.lib
slow_libs := $(call vt_libs,SS) $(macro_libs)
fast_libs := $(call vt_libs,FF) $(macro_libs)
report_timing = mkdir -p build/$(1)/reports/$(2) && \
  for corner in slow fast; do \
    if [ $$corner = slow ]; then libs='$(slow_libs)'; else libs='$(fast_libs)'; fi; \
    FLOW_HOME=$(FLOW_HOME) REPORT_DB=$(call results,$(1))/$(2).odb REPORT_SDC=constraints/$(1).sdc \
    REPORT_LIBS="$$libs $(if $(filter tl1_top,$(1)),build/tl1_bank_group/views/tl1_bank_group_$$corner.lib)" REPORT_CORNER=$$corner REPORT_OUT=build/$(1)/reports/$(2) REPORT_PROPAGATED=$(3) \
    $(PNR_EXE) -exit -no_init -threads 4 scripts/report_timing.tcl > build/$(1)/reports/$(2)/$$corner.log 2>&1 || exit 1; \
  done

# check_placed LEVEL DB: the placed database against its constraints, macros and supplies
check_placed = CHECK_DB=$(call results,$(1))/$(2) CHECK_SDC=constraints/$(1).sdc CHECK_LIBS='$(slow_libs)' \
  $(PNR_EXE) -exit -no_init scripts/check_placed.tcl > build/$(1)/check_placed.log 2>&1; \
  status=$$?; grep -E '^(FAIL|placed design check)' build/$(1)/check_placed.log; exit $$status

# write_views LEVEL DB: Liberty at SS, TT and FF and the abstract LEF, one session a corner
typical_libs := $(call vt_libs,TT) $(macro_libs)
write_views = FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) SLOW_LIBS='$(slow_libs)' TYPICAL_LIBS='$(typical_libs)' \
  FAST_LIBS='$(fast_libs)' tools/write_views.sh $(1) $(call results,$(1))/$(2)

# report_congestion LEVEL STAGE TOP_LAYER: global routing overflow of a saved stage
report_congestion = mkdir -p build/$(1)/reports/$(2) && rm -f build/$(1)/reports/$(2)/congestion.rpt && \
  FLOW_HOME=$(FLOW_HOME) CONGESTION_DB=$(call results,$(1))/$(2).odb CONGESTION_OUT=build/$(1)/reports/$(2) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(3) MIN_CLK_ROUTING_LAYER=M4 \
  $(PNR_EXE) -exit -no_init -threads 4 scripts/report_congestion.tcl > build/$(1)/reports/$(2)/congestion.log 2>&1

# eco LEVEL: repair on the final database, then its DEF and GDS (7_eco)
eco = FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) DONT_USE='$(DONT_USE)' tools/run_eco.sh $(1)

# function_eco CONE OUT: the top's repaired routed database takes on new register cones (8_function_eco), copied to OUT
function_eco = FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) DONT_USE='$(DONT_USE)' tools/run_function_eco.sh $(1) $(2)

# report_counter_paths DB SPEF_DIR LOG: the event counters' worst setup at SS and hold at FF on sign-off's parasitics
report_counter_paths = SLOW_LIBS='$(slow_libs) $(views_slow)' FAST_LIBS='$(fast_libs) $(views_fast)' \
  COUNTER_DB=$(1) COUNTER_SPEF_DIR=$(2) COUNTER_SDC=constraints/tl1_top.sdc \
  $(PNR_EXE) -exit -no_init -threads 4 scripts/reports/counter_paths.tcl > $(3) 2>&1
