# continuous integration: function checks of both levels, the partition through
# placement with its floorplan checks, equivalence, and the early sign-off of both levels
ci_out := build/ci

.PHONY: ci ci-function ci-early
ci:
	scripts/ci.sh

# sign-off reads the SRAMs' Liberty copies without power groups
ci_sram_libs := build/sram_libs/fakeram_256x128.lib build/sram_libs/fakeram7_64x28.lib

ci-function: $(ci_sram_libs)
	@mkdir -p $(ci_out)
	signoff run signoff/tl1_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ci_out)/tl1_top.function
	signoff run signoff/tl1_bank_group.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ci_out)/tl1_bank_group.function

ci-early: place-tl1_bank_group synth-tl1_top $(ci_sram_libs)
	signoff run signoff/tl1_bank_group.toml -j 4 --out $(ci_out)/tl1_bank_group.early \
	  --early $(call results,tl1_bank_group)/3_place.def
	signoff run signoff/tl1_top.toml -j 4 --out $(ci_out)/tl1_top.early --early build/tl1_top/synth.v
