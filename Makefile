include tools/*.mk
include scripts/ci.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/saturation.mk
-include scripts/probe.mk

LEVELS := tl1_bank_group tl1_top

rtl_tl1_bank_group := $(addprefix rtl/,tl1_bank_group.sv tl1_slot_mirror.sv tl1_fill_buffer.sv \
  tl1_texel_xbar.sv tl1_data_sram.sv tl1_clock_gate.sv)
rtl_tl1_top := $(sort $(wildcard rtl/*.sv))
blackbox_tl1_top := tl1_bank_group

# DFFHQx4 has no scan twin. The platform sets this list after the design's
# configuration, so it is given on the flow's command line. The platform bars
# every cell with xp in its name; here the delay cells HB1xp67 to HB4xp67 are
# left free for hold repair, where one takes the place of up to four buffers.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

results = build/$(1)/orfs/results/asap7/$(1)/base
hooks = $(sort $(shell grep -o 'flow/scripts/[a-z_]*\.tcl' flow/$(1)/config.mk))
flow_inputs = build/$(1)/synth.v flow/$(1)/config.mk $(call hooks,$(1)) constraints/$(1).sdc $(views_$(1))
views_tl1_top := build/tl1_bank_group/views
top_layer_tl1_bank_group := M6
top_layer_tl1_top := M7

lef_dir := $(FLOW_HOME)/platforms/asap7/lef
level_lefs := $(lef_dir)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(lef_dir)/fakeram_256x128.lef $(lef_dir)/fakeram7_64x28.lef
lefs_tl1_bank_group := $(level_lefs)
lefs_tl1_top := $(level_lefs) $(CURDIR)/build/tl1_bank_group/views/tl1_bank_group.lef

# check_floorplan DEF CONFIG: floorplan and scan targets of the partition, in openroad
check_floorplan = (CHECK_DEF=$(1) CHECK_CONFIG=$(2) CHECK_LIMITS=signoff/tl1_bank_group.limits.toml \
  CHECK_LEFS='$(level_lefs)' openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan.log 2>&1; \
  status=$$?; grep -E '^(utilization|chain|FAIL|floorplan check)' build/check_floorplan.log; exit $$status)

# layout_image LEVEL STAGE: a picture of a saved stage; small cells are drawn only at this width
image_width_tl1_bank_group := 1400
image_width_tl1_top := 2800
layout_image = LEVEL_DEF=$(CURDIR)/$(call results,$(1))/$(2).def LEVEL_LEFS='$(lefs_$(1))' \
  IMAGE=$(CURDIR)/build/$(1)/$(2).png IMAGE_WIDTH=$(image_width_$(1)) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/layout_image.tcl > build/$(1)/$(2).image.log 2>&1

.PHONY: all synth place cts route gds eco views signoff reports model ci-flow check-floorplan check-floorplan-bad-layer images clean
all: place

# synthesis
synth: $(addprefix synth-,$(LEVELS))

synth-%:
	@mkdir -p build/$*
	scripts/stage.sh build/$*/synth.stamp $(rtl_$*) constraints/$*.sdc tools/synth.tcl -- "$(call synthesize,$*)"
	scripts/synth_counts.sh build/$*/synth.v build/$*/synth/counts.txt

# floorplan through detailed placement, a database and a DEF for each stage
place: $(addprefix place-,$(LEVELS))

place-%: synth-%
	scripts/stage.sh build/$*/place.stamp $(call flow_inputs,$*) -- \
	  "$(call run_flow,$*,do-1_synth do-floorplan do-place)"

place-tl1_top: views

# clock tree, with the constraints read again once the tree is built
cts: $(addprefix cts-,$(LEVELS))

cts-%: place-%
	scripts/stage.sh build/$*/cts.stamp $(call results,$*)/3_place.odb $(call flow_inputs,$*) -- \
	  "$(call run_flow,$*,do-cts)"

# global route with repair, detailed route and fill cells
route: $(addprefix route-,$(LEVELS))

route-%: cts-%
	scripts/stage.sh build/$*/route.stamp $(call results,$*)/4_cts.odb $(call flow_inputs,$*) -- \
	  "$(call run_flow,$*,do-route)"

# final database, DEF and GDS of the routed design
gds: $(addprefix gds-,$(LEVELS))

gds-%: route-%
	scripts/stage.sh build/$*/gds.stamp $(call results,$*)/5_route.odb $(call flow_inputs,$*) -- \
	  "$(call run_flow,$*,do-finish do-gds)"

# publish SOURCE TARGET: a copy that a reader of the old file never sees half written
publish = cp $(1) $(2).new && mv $(2).new $(2)

# repair on the routed database, then the DEF and GDS that sign-off reads
eco: $(addprefix eco-,$(LEVELS))

eco-%: gds-%
	scripts/stage.sh build/$*/eco.stamp $(call results,$*)/6_final.odb $(call flow_inputs,$*) flow/scripts/eco.tcl \
	  $(wildcard flow/scripts/clock_eco_$*.tcl flow/scripts/clock_trim_$*.tcl flow/scripts/vt_recover_$*.tcl) -- \
	  "$(call eco,$*) && $(call publish,$(call results,$*)/7_eco.def,build/$*/final.def) && \
	  $(call publish,$(call results,$*)/7_eco.gds,build/$*/final.gds)"

# partition views from its final database, each corner in a session of its own,
# and the partition's vias near its edge added to the abstract
views: eco-tl1_bank_group
	scripts/stage.sh build/tl1_bank_group/views.stamp $(call results,tl1_bank_group)/7_eco.odb \
	  build/tl1_bank_group/final.gds constraints/tl1_bank_group.sdc scripts/write_views.tcl \
	  scripts/abstract_cuts.py tools/write_views.sh -- \
	  "$(call write_views,tl1_bank_group,7_eco.odb) && \
	  $(PYTHON_EXE) scripts/abstract_cuts.py build/tl1_bank_group/final.gds build/tl1_bank_group/views/tl1_bank_group.lef"

# SRAM views for sign-off's power and IR, whose macro power is the stated figure
sram_libs := $(addprefix build/sram_libs/,fakeram_256x128.lib fakeram7_64x28.lib)

build/sram_libs/%.lib: $(lib_dir)/%.lib scripts/strip_power_groups.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/strip_power_groups.tcl $< $@

# every level from its netlist to GDS, then sign-off, the partition first,
# and the project's own checks on the signed-off layouts
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff: views eco-tl1_top $(sram_libs)
	status=0; \
	signoff run signoff/tl1_bank_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tl1_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# timing at both corners and congestion of the saved stages
reports: $(addprefix reports-,$(LEVELS))

reports-%:
	@$(call report_timing,$*,3_place,0)
	@$(call report_congestion,$*,3_place,$(top_layer_$*))
	@if [ -f $(call results,$*)/4_cts.odb ]; then $(call report_timing,$*,4_cts,1); fi

# continuous integration: the partition through global placement, then equivalence
ci-flow: synth-tl1_bank_group
	scripts/stage.sh build/tl1_bank_group/ci_place.stamp $(call flow_inputs,tl1_bank_group) -- \
	  "$(call run_flow,tl1_bank_group,do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)"
	$(call check_placed,tl1_bank_group,3_3_place_gp.odb)
	$(call equivalence,tl1_bank_group,3_3_place_gp.odb)

# floorplan and scan targets of the placed partition, and a settings file that must fail them
check-floorplan: place-tl1_bank_group
	$(call check_floorplan,$(call results,tl1_bank_group)/3_place.def,flow/tl1_bank_group/config.mk)

check-floorplan-bad-layer: place-tl1_bank_group
	! $(call check_floorplan,$(call results,tl1_bank_group)/3_place.def,tests/cases/bank_group_top_layer_m7.mk)

# protocol models
model:
	$(MAKE) -C formal

# a picture of each level's latest stage
latest_stage = $(firstword $(foreach stage,7_eco 3_place,$(if $(wildcard $(call results,$(1))/$(stage).def),$(stage))))

images:
	$(foreach level,$(LEVELS),$(if $(call latest_stage,$(level)),$(call layout_image,$(level),$(call latest_stage,$(level)));))

clean:
	rm -rf $(addprefix build/,$(LEVELS))
