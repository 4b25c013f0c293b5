# continuous integration: function checks of both levels, the partition through
# placement with its floorplan checks, equivalence, the early sign-off of both
# levels, and the counters' saturation testbench
ci_out := build/ci

# threads of each sign-off run, of which two run side by side
CI_JOBS ?= 4

.PHONY: ci ci-function ci-early ci-saturation
ci:
	scripts/ci.sh

# sign-off reads the SRAMs' Liberty copies without power groups
ci_sram_libs := build/sram_libs/fakeram_256x128.lib build/sram_libs/fakeram7_64x28.lib

# signoff_pair NAME ARGS...: both levels' sign-off side by side, each to its own
# folder and log; the target fails if either run fails
signoff_pair = status=0; \
	signoff run signoff/tl1_top.toml $(2) -j $(CI_JOBS) --out $(ci_out)/tl1_top.$(1) $(3) \
	  > $(ci_out)/tl1_top.$(1).log 2>&1 & top=$$!; \
	signoff run signoff/tl1_bank_group.toml $(2) -j $(CI_JOBS) --out $(ci_out)/tl1_bank_group.$(1) $(4) \
	  > $(ci_out)/tl1_bank_group.$(1).log 2>&1 & partition=$$!; \
	wait $$top || { status=1; echo "tl1_top $(1) failed"; }; \
	wait $$partition || { status=1; echo "tl1_bank_group $(1) failed"; }; \
	cat $(ci_out)/tl1_top.$(1).log $(ci_out)/tl1_bank_group.$(1).log; \
	exit $$status

function_checks := --only lock,design,bench,coverage,mutants

ci-function: $(ci_sram_libs)
	@mkdir -p $(ci_out)
	@$(call signoff_pair,function,$(function_checks))

ci-early: place-tl1_bank_group synth-tl1_top $(ci_sram_libs)
	@mkdir -p $(ci_out)
	@$(call signoff_pair,early,,--early build/tl1_top/synth.v,--early $(call results,tl1_bank_group)/3_place.def)

# the saturation testbench on the RTL, and on a copy whose counters wrap,
# where it must fail
ci-saturation:
	status=0; \
	$(MAKE) --no-print-directory check-saturation || status=1; \
	$(MAKE) --no-print-directory check-saturation-bad || status=1; \
	exit $$status
