# release 1.2: saturating event counters, taken as an ECO on release 1.1's routed top
eco_name := tl1_top_eco1
eco_src := build/$(eco_name)/src
eco_patches := $(sort $(wildcard eco/*.patch))

# the sources of release 1.1 with the ECO's patches applied, in a copy; the
# saturation testbench is a new file, tests/tl1_saturation_tb.sv, in one of them
eco_inputs := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv) $(eco_patches)

.PHONY: eco-sources eco-synth
eco-sources: build/$(eco_name)/src.stamp

build/$(eco_name)/src.stamp: $(eco_inputs)
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp -r rtl model tb $(eco_src)/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_src) < $$patch || exit 1; done
	touch $@

rtl_$(eco_name) = $(addprefix $(eco_src)/,$(rtl_tl1_top))
blackbox_$(eco_name) := tl1_bank_group

# the patched top, synthesized as release 1.1's was
eco-synth: build/$(eco_name)/synth.v

build/$(eco_name)/synth.v: build/$(eco_name)/src.stamp constraints/tl1_top.sdc tools/synth.tcl
	scripts/stage.sh build/$(eco_name)/synth.stamp $(eco_src)/rtl constraints/tl1_top.sdc tools/synth.tcl -- \
	  "$(call synthesize_design,tl1_top,build/$(eco_name),constraints/tl1_top.sdc,$(blackbox_$(eco_name)),$(rtl_$(eco_name)))"
	scripts/synth_counts.sh $@ build/$(eco_name)/synth/counts.txt

# the changed registers' cones in the patched netlist, as data for the layout stage
eco_registers := u_core_ctrl.g_counter[[]*[]].value[[]*[]]$$_DFF_P_
eco_liberty = $(wildcard $(lib_dir)/asap7sc7p5t_*_SS_*.lib*) $(macro_libs) build/tl1_bank_group/views/tl1_bank_group_slow.lib

build/$(eco_name)/cone.tcl: build/$(eco_name)/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --module tl1_top --liberty $(eco_liberty) \
	  --registers '$(eco_registers)' --sequential 'DFF*' 'SDF*' 'ICG*' 'fakeram*' tl1_bank_group \
	  --prefix eco1_ --out $@ > build/$(eco_name)/cone.log
	cat build/$(eco_name)/cone.log

# The start must be release 1.1's routed top: its DEF is compared with the
# checksum recorded when release 1.1 was rebuilt from its own commit.
.PHONY: eco-start eco-layout
eco-start: eco-tl1_top
	@cd build/tl1_top && sha256sum -c $(CURDIR)/eco/start.sha256

# the ECO on the routed top, then its DEF, GDS and netlist in build/tl1_top_eco1
eco-layout: eco-start build/$(eco_name)/cone.tcl
	scripts/stage.sh build/$(eco_name)/layout.stamp $(call results,tl1_top)/7_eco.odb build/$(eco_name)/cone.tcl \
	  flow/scripts/function_eco_tl1_top.tcl tools/run_function_eco.sh flow/tl1_top/config.mk constraints/tl1_top.sdc -- \
	  "$(call function_eco,build/$(eco_name)/cone.tcl,build/$(eco_name))"
	python3 scripts/eco_frozen_except.py build/$(eco_name)/removed_cells.txt signoff/$(eco_name).toml

# the counters' paths before and after the ECO, each on its own sign-off's parasitics
views_slow := build/tl1_bank_group/views/tl1_bank_group_slow.lib
views_fast := build/tl1_bank_group/views/tl1_bank_group_fast.lib

.PHONY: eco-counter-paths
eco-counter-paths:
	@mkdir -p build/$(eco_name)/reports
	$(call report_counter_paths,$(call results,tl1_top)/7_eco.odb,build/signoff/tl1_top/parasitics,build/$(eco_name)/reports/counters_release_1_1.log)
	$(call report_counter_paths,$(call results,tl1_top)/8_function_eco.odb,build/signoff/$(eco_name)/parasitics,build/$(eco_name)/reports/counters_eco.log)
	@grep -h '^counter paths' build/$(eco_name)/reports/counters_release_1_1.log build/$(eco_name)/reports/counters_eco.log
