# keep byte code out of scripts/checks, whose modules the checks import
export PYTHONDONTWRITEBYTECODE := 1

checks := build/checks
cases := tests/cases/checks

# top under check
top_signoff := tl1_top
top_design := designs/$(top_signoff).json

# last saved layout of a level, the most advanced first
level_def = $(firstword $(wildcard build/signoff/$(1)/layout/final.def $(call results,$(1))/6_final.def \
  $(call results,$(1))/5_route.def $(call results,$(1))/4_cts.def $(call results,$(1))/3_place.def \
  build/$(1)/final.def))
partition_def = $(or $(call level_def,tl1_bank_group),build/tl1_bank_group/no_placed_def)
top_def = $(or $(call level_def,$(top_signoff)),build/$(top_signoff)/no_placed_def)

# parasitics of that layout, once it is routed
level_spef = $(firstword $(wildcard $(if $(findstring build/signoff/,$(1)),$(dir $(1))../parasitics/TT.spef,$(1:.def=.spef))))

# Testbench runs go in a folder for each top, because a run of the other top
# would otherwise pass as up to date. A patched top's sources come from its
# own rule.
checks_sim := $(checks)/sim/$(top_signoff)
bench_sources := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(top_design) scripts/checks/icg_model.v \
  $(if $(filter-out tl1_top,$(top_signoff)),build/$(top_signoff)/src.stamp)

$(checks_sim)/bench.f: $(bench_sources) scripts/checks/bench_files.py
	@mkdir -p $(checks_sim)
	python3 scripts/checks/bench_files.py $(top_design) > $@

# The simulator exits 1 on the design's assertions that fire on unknown values
# before its reset has acted, so the run's verdict is left to the checks,
# which read the bench's verdict and the times of the errors.
$(checks_sim)/%.vcd: $(checks_sim)/bench.f
	-$(call simulate,$(checks_sim)/bench.f,$(checks_sim)/$*.log,$@,+test=$(lastword $(subst __, ,$*)) +period_ns=1.111)

.PHONY: own-checks own-checks-bad check-four-state check-macro-enables check-gated-flops check-slvt \
  check-power check-utilization check-scan-shift check-flat-timing check-ir-map \
  check-four-state-bad check-macro-enables-bad check-gated-flops-bad check-slvt-bad check-utilization-bad \
  check-power-bad check-scan-shift-bad check-flat-timing-bad check-ir-map-bad

own_checks := four-state macro-enables gated-flops slvt power utilization scan-shift flat-timing ir-map saturation

own-checks:
	@passed=0; failed=0; \
	for check in $(own_checks); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory check-$$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every check must fail on its bad input
own-checks-bad:
	@caught=0; missed=0; \
	for check in $(own_checks); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory check-$$check-bad; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "$$caught bad inputs failed, $$missed passed"; \
	[ $$missed -eq 0 ]

# four-state run
check-four-state: $(checks_sim)/four_state__idle.vcd $(checks_sim)/four_state__resets.vcd
	@python3 scripts/checks/four_state.py \
	  --run $(checks_sim)/four_state__idle.log $(checks_sim)/four_state__idle.vcd \
	  --run $(checks_sim)/four_state__resets.log $(checks_sim)/four_state__resets.vcd

check-four-state-bad:
	@! python3 scripts/checks/four_state.py --run $(cases)/four_state_unknown_ret_valid.log $(cases)/four_state_unknown_ret_valid.vcd

# macro enables
power_runs := full_load quarter_load idle

check-macro-enables: $(foreach run,$(power_runs),$(checks_sim)/$(run).vcd)
	@python3 scripts/checks/macro_enables.py --table $(checks)/macro_enables.tsv \
	  $(foreach run,$(power_runs),--run $(run) $(checks_sim)/$(run).log $(checks_sim)/$(run).vcd)

check-macro-enables-bad:
	@! python3 scripts/checks/macro_enables.py --table $(checks)/bad/macro_enables.tsv \
	  --run full_load $(cases)/macro_enable_without_read.log $(cases)/macro_enable_without_read.vcd

# clock gating of the signed-off netlists, or of the synthesized ones before them
gated_netlist = $(firstword $(wildcard build/signoff/$(1)/layout/final.v) build/$(1)/synth.v)

check-gated-flops:
	@python3 scripts/checks/gated_flops.py --partition $(call gated_netlist,tl1_bank_group) --top $(call gated_netlist,$(top_signoff))

check-gated-flops-bad:
	@! python3 scripts/checks/gated_flops.py --partition $(cases)/ungated_flops.v --top $(cases)/ungated_flops.v

# Vt mix of the last layout, or of the synthesized netlist before placement,
# since repair swaps cells between flavors
check-slvt:
	@python3 scripts/checks/slvt_share.py --partition $(or $(call level_def,tl1_bank_group),build/tl1_bank_group/synth.v) \
	  --top $(or $(call level_def,$(top_signoff)),build/$(top_signoff)/synth.v)

check-slvt-bad:
	@! python3 scripts/checks/slvt_share.py --partition $(cases)/slvt_heavy.v --top $(cases)/slvt_heavy.v

# standard-cell power of the three workloads at TT
power_environment = PNR_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) PARTITION_LEFS='$(lefs_tl1_bank_group)' \
  TOP_LEFS='$(lefs_tl1_top)' TYPICAL_LIBS='$(typical_libs)' \
  PARTITION_VIEW=build/tl1_bank_group/views/tl1_bank_group_typical.lib \
  PARTITION_SPEF=$(call level_spef,$(partition_def)) TOP_SPEF=$(call level_spef,$(top_def))

check-power: $(foreach run,$(power_runs),$(checks_sim)/$(run).vcd)
	@$(power_environment) scripts/checks/power.sh $(checks)/power $(checks_sim) $(partition_def) $(top_def)

check-power-bad:
	@! python3 scripts/checks/power_ratios.py --dir $(cases)/power_idle_high --partitions 1 \
	  --ratio idle 15 --ratio quarter_load 40 --source $(cases)/power_idle_high

# floorplan figures
check-utilization:
	@python3 scripts/checks/floorplan_figures.py --partition-def $(partition_def) --partition-lefs $(lefs_tl1_bank_group) \
	  --top-def $(top_def) --top-lefs $(lefs_tl1_top)

check-utilization-bad:
	@! python3 scripts/checks/floorplan_figures.py --partition-def $(cases)/partition_small.def \
	  --partition-lefs $(lefs_tl1_bank_group) --top-def $(cases)/top_wide_channels.def \
	  --top-lefs $(cases)/partition_outline.lef

# scan shift through every chain of each level, the top through the partitions' chains
scan_layout = $(or $(firstword $(wildcard build/signoff/$(1)/layout/final.v $(call results,$(1))/6_final.v)),$(call level_def,$(1)))
scan_environment = CELL_LIBS='$(call vt_libs,TT)' PARTITION_LEFS='$(lefs_tl1_bank_group)' TOP_LEFS='$(lefs_tl1_top)'

check-scan-shift:
	@$(scan_environment) scripts/checks/scan_shift.sh $(checks)/scan tl1_bank_group \
	  $(or $(call scan_layout,tl1_bank_group),build/tl1_bank_group/no_layout.def) > $(checks)/scan_partition.log; \
	partition=$$?; grep -v '^chain ' $(checks)/scan_partition.log; \
	$(scan_environment) scripts/checks/scan_shift.sh $(checks)/scan tl1_top \
	  $(or $(call scan_layout,tl1_bank_group),build/tl1_bank_group/no_layout.def) \
	  $(or $(call scan_layout,$(top_signoff)),build/$(top_signoff)/no_layout.def) > $(checks)/scan_top.log; \
	top=$$?; grep -v '^chain ' $(checks)/scan_top.log; \
	[ $$partition -eq 0 ] && [ $$top -eq 0 ]

check-scan-shift-bad:
	@! python3 scripts/checks/scan_chains.py --log $(cases)/scan_chain_broken.log --chains 2 --flops 8 --name broken

# flat timing of the routed levels
flat_dir = $(or $(wildcard build/signoff/$(1)/layout/final.v),$(wildcard $(call results,$(1))/6_final.v))

check-flat-timing:
	@SLOW_LIBS='$(slow_libs)' FAST_LIBS='$(fast_libs)' scripts/checks/flat_timing.sh $(checks)/flat_timing \
	  $(or $(patsubst %/layout/,%,$(dir $(call flat_dir,tl1_bank_group))),build/tl1_bank_group/not_routed) \
	  $(or $(patsubst %/layout/,%,$(dir $(call flat_dir,$(top_signoff)))),build/$(top_signoff)/not_routed)

check-flat-timing-bad:
	@! SLOW_LIBS='$(slow_libs)' FAST_LIBS='$(fast_libs)' scripts/checks/flat_timing.sh $(checks)/bad/flat_timing \
	  $(cases)/flat_timing_unrouted $(cases)/flat_timing_unrouted

# static IR maps of both rails at 1.25 times full-load power
check-ir-map:
	@python3 scripts/checks/ir_map.py --top-dir build/signoff/$(top_signoff) --partition-dir build/signoff/tl1_bank_group \
	  --top-def build/signoff/$(top_signoff)/layout/final.def --out $(checks)/ir

check-ir-map-bad:
	@! python3 scripts/checks/ir_map.py --top-dir $(cases)/ir_drop_high/top --partition-dir $(cases)/ir_drop_high/partition \
	  --out $(checks)/bad/ir --scale-um 5
