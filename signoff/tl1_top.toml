include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"
related_clocks = [["clk", "ctrl_clk"]]
patience = 3

[files]
synth = "build/tl1_top/synth.v"
def = "build/tl1_top/final.def"
gds = "build/tl1_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = "build/sram_libs/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib = "build/sram_libs/fakeram7_64x28.lib"

[[macro]]
name = "tl1_bank_group"
lef = "build/tl1_bank_group/views/tl1_bank_group.lef"
gds = "build/tl1_bank_group/final.gds"
lib = { slow = "build/tl1_bank_group/views/tl1_bank_group_slow.lib", typical = "build/tl1_bank_group/views/tl1_bank_group_typical.lib", fast = "build/tl1_bank_group/views/tl1_bank_group_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized on its own clock for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift, and the synchronizers are not on a chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Supply feed points are the bumps, 50 um apart over the outline outside the
# notch, VDD and VSS alternating. Each bump of 16 um feeds its own net's M9
# strap at five points along it.
[power]
sources.VDD = [
  ["M9", 29.0, 17.0], ["M9", 29.0, 21.0], ["M9", 29.0, 25.0], ["M9", 29.0, 29.0], ["M9", 29.0, 33.0],
  ["M9", 29.0, 117.0], ["M9", 29.0, 121.0], ["M9", 29.0, 125.0], ["M9", 29.0, 129.0], ["M9", 29.0, 133.0],
  ["M9", 29.0, 217.0], ["M9", 29.0, 221.0], ["M9", 29.0, 225.0], ["M9", 29.0, 229.0], ["M9", 29.0, 233.0],
  ["M9", 29.0, 317.0], ["M9", 29.0, 321.0], ["M9", 29.0, 325.0], ["M9", 29.0, 329.0], ["M9", 79.0, 67.0],
  ["M9", 79.0, 71.0], ["M9", 79.0, 75.0], ["M9", 79.0, 79.0], ["M9", 79.0, 83.0], ["M9", 79.0, 167.0],
  ["M9", 79.0, 171.0], ["M9", 79.0, 175.0], ["M9", 79.0, 179.0], ["M9", 79.0, 183.0], ["M9", 79.0, 267.0],
  ["M9", 79.0, 271.0], ["M9", 79.0, 275.0], ["M9", 79.0, 279.0], ["M9", 79.0, 283.0], ["M9", 129.0, 17.0],
  ["M9", 129.0, 21.0], ["M9", 129.0, 25.0], ["M9", 129.0, 29.0], ["M9", 129.0, 33.0], ["M9", 129.0, 117.0],
  ["M9", 129.0, 121.0], ["M9", 129.0, 125.0], ["M9", 129.0, 129.0], ["M9", 129.0, 133.0], ["M9", 129.0, 217.0],
  ["M9", 129.0, 221.0], ["M9", 129.0, 225.0], ["M9", 129.0, 229.0], ["M9", 129.0, 233.0], ["M9", 129.0, 317.0],
  ["M9", 129.0, 321.0], ["M9", 129.0, 325.0], ["M9", 129.0, 329.0], ["M9", 179.0, 67.0], ["M9", 179.0, 71.0],
  ["M9", 179.0, 75.0], ["M9", 179.0, 79.0], ["M9", 179.0, 83.0], ["M9", 179.0, 167.0], ["M9", 179.0, 171.0],
  ["M9", 179.0, 175.0], ["M9", 179.0, 179.0], ["M9", 179.0, 183.0], ["M9", 179.0, 267.0], ["M9", 179.0, 271.0],
  ["M9", 179.0, 275.0], ["M9", 179.0, 279.0], ["M9", 179.0, 283.0], ["M9", 229.0, 17.0], ["M9", 229.0, 21.0],
  ["M9", 229.0, 25.0], ["M9", 229.0, 29.0], ["M9", 229.0, 33.0], ["M9", 229.0, 117.0], ["M9", 229.0, 121.0],
  ["M9", 229.0, 125.0], ["M9", 229.0, 129.0], ["M9", 229.0, 133.0], ["M9", 229.0, 217.0], ["M9", 229.0, 221.0],
  ["M9", 229.0, 225.0], ["M9", 229.0, 229.0], ["M9", 229.0, 233.0], ["M9", 229.0, 317.0], ["M9", 229.0, 321.0],
  ["M9", 229.0, 325.0], ["M9", 229.0, 329.0], ["M9", 279.0, 67.0], ["M9", 279.0, 71.0], ["M9", 279.0, 75.0],
  ["M9", 279.0, 79.0], ["M9", 279.0, 83.0], ["M9", 279.0, 167.0], ["M9", 279.0, 171.0], ["M9", 279.0, 175.0],
  ["M9", 279.0, 179.0], ["M9", 279.0, 183.0], ["M9", 279.0, 267.0], ["M9", 279.0, 271.0], ["M9", 279.0, 275.0],
  ["M9", 279.0, 279.0], ["M9", 279.0, 283.0], ["M9", 329.0, 17.0], ["M9", 329.0, 21.0], ["M9", 329.0, 25.0],
  ["M9", 329.0, 29.0], ["M9", 329.0, 33.0], ["M9", 329.0, 117.0], ["M9", 329.0, 121.0], ["M9", 329.0, 125.0],
  ["M9", 329.0, 129.0], ["M9", 329.0, 133.0], ["M9", 329.0, 217.0], ["M9", 329.0, 221.0], ["M9", 329.0, 225.0],
  ["M9", 329.0, 229.0], ["M9", 329.0, 233.0], ["M9", 329.0, 317.0], ["M9", 329.0, 321.0], ["M9", 329.0, 325.0],
  ["M9", 329.0, 329.0], ["M9", 379.0, 67.0], ["M9", 379.0, 71.0], ["M9", 379.0, 75.0], ["M9", 379.0, 79.0],
  ["M9", 379.0, 83.0], ["M9", 379.0, 167.0], ["M9", 379.0, 171.0], ["M9", 379.0, 175.0], ["M9", 379.0, 179.0],
  ["M9", 379.0, 183.0], ["M9", 429.0, 17.0], ["M9", 429.0, 21.0], ["M9", 429.0, 25.0], ["M9", 429.0, 29.0],
  ["M9", 429.0, 33.0], ["M9", 429.0, 117.0], ["M9", 429.0, 121.0], ["M9", 429.0, 125.0], ["M9", 429.0, 129.0],
  ["M9", 429.0, 133.0], ["M9", 429.0, 217.0], ["M9", 429.0, 221.0], ["M9", 429.0, 225.0], ["M9", 429.0, 229.0],
  ["M9", 429.0, 233.0], ["M9", 479.0, 67.0], ["M9", 479.0, 71.0], ["M9", 479.0, 75.0], ["M9", 479.0, 79.0],
  ["M9", 479.0, 83.0], ["M9", 479.0, 167.0], ["M9", 479.0, 171.0], ["M9", 479.0, 175.0], ["M9", 479.0, 179.0],
  ["M9", 479.0, 183.0], ["M9", 529.0, 17.0], ["M9", 529.0, 21.0], ["M9", 529.0, 25.0], ["M9", 529.0, 29.0],
  ["M9", 529.0, 33.0], ["M9", 529.0, 117.0], ["M9", 529.0, 121.0], ["M9", 529.0, 125.0], ["M9", 529.0, 129.0],
  ["M9", 529.0, 133.0], ["M9", 529.0, 217.0], ["M9", 529.0, 221.0], ["M9", 529.0, 225.0], ["M9", 529.0, 229.0],
  ["M9", 529.0, 233.0], ["M9", 579.0, 67.0], ["M9", 579.0, 71.0], ["M9", 579.0, 75.0], ["M9", 579.0, 79.0],
  ["M9", 579.0, 83.0], ["M9", 579.0, 167.0], ["M9", 579.0, 171.0], ["M9", 579.0, 175.0], ["M9", 579.0, 179.0],
  ["M9", 579.0, 183.0],
]
sources.VSS = [
  ["M9", 21.0, 67.0], ["M9", 21.0, 71.0], ["M9", 21.0, 75.0], ["M9", 21.0, 79.0], ["M9", 21.0, 83.0],
  ["M9", 21.0, 167.0], ["M9", 21.0, 171.0], ["M9", 21.0, 175.0], ["M9", 21.0, 179.0], ["M9", 21.0, 183.0],
  ["M9", 21.0, 267.0], ["M9", 21.0, 271.0], ["M9", 21.0, 275.0], ["M9", 21.0, 279.0], ["M9", 21.0, 283.0],
  ["M9", 71.0, 17.0], ["M9", 71.0, 21.0], ["M9", 71.0, 25.0], ["M9", 71.0, 29.0], ["M9", 71.0, 33.0],
  ["M9", 71.0, 117.0], ["M9", 71.0, 121.0], ["M9", 71.0, 125.0], ["M9", 71.0, 129.0], ["M9", 71.0, 133.0],
  ["M9", 71.0, 217.0], ["M9", 71.0, 221.0], ["M9", 71.0, 225.0], ["M9", 71.0, 229.0], ["M9", 71.0, 233.0],
  ["M9", 71.0, 317.0], ["M9", 71.0, 321.0], ["M9", 71.0, 325.0], ["M9", 71.0, 329.0], ["M9", 71.0, 333.0],
  ["M9", 121.0, 67.0], ["M9", 121.0, 71.0], ["M9", 121.0, 75.0], ["M9", 121.0, 79.0], ["M9", 121.0, 83.0],
  ["M9", 121.0, 167.0], ["M9", 121.0, 171.0], ["M9", 121.0, 175.0], ["M9", 121.0, 179.0], ["M9", 121.0, 183.0],
  ["M9", 121.0, 267.0], ["M9", 121.0, 271.0], ["M9", 121.0, 275.0], ["M9", 121.0, 279.0], ["M9", 121.0, 283.0],
  ["M9", 171.0, 17.0], ["M9", 171.0, 21.0], ["M9", 171.0, 25.0], ["M9", 171.0, 29.0], ["M9", 171.0, 33.0],
  ["M9", 171.0, 117.0], ["M9", 171.0, 121.0], ["M9", 171.0, 125.0], ["M9", 171.0, 129.0], ["M9", 171.0, 133.0],
  ["M9", 171.0, 217.0], ["M9", 171.0, 221.0], ["M9", 171.0, 225.0], ["M9", 171.0, 229.0], ["M9", 171.0, 233.0],
  ["M9", 171.0, 317.0], ["M9", 171.0, 321.0], ["M9", 171.0, 325.0], ["M9", 171.0, 329.0], ["M9", 171.0, 333.0],
  ["M9", 221.0, 67.0], ["M9", 221.0, 71.0], ["M9", 221.0, 75.0], ["M9", 221.0, 79.0], ["M9", 221.0, 83.0],
  ["M9", 221.0, 167.0], ["M9", 221.0, 171.0], ["M9", 221.0, 175.0], ["M9", 221.0, 179.0], ["M9", 221.0, 183.0],
  ["M9", 221.0, 267.0], ["M9", 221.0, 271.0], ["M9", 221.0, 275.0], ["M9", 221.0, 279.0], ["M9", 221.0, 283.0],
  ["M9", 271.0, 17.0], ["M9", 271.0, 21.0], ["M9", 271.0, 25.0], ["M9", 271.0, 29.0], ["M9", 271.0, 33.0],
  ["M9", 271.0, 117.0], ["M9", 271.0, 121.0], ["M9", 271.0, 125.0], ["M9", 271.0, 129.0], ["M9", 271.0, 133.0],
  ["M9", 271.0, 217.0], ["M9", 271.0, 221.0], ["M9", 271.0, 225.0], ["M9", 271.0, 229.0], ["M9", 271.0, 233.0],
  ["M9", 271.0, 317.0], ["M9", 271.0, 321.0], ["M9", 271.0, 325.0], ["M9", 271.0, 329.0], ["M9", 271.0, 333.0],
  ["M9", 321.0, 67.0], ["M9", 321.0, 71.0], ["M9", 321.0, 75.0], ["M9", 321.0, 79.0], ["M9", 321.0, 83.0],
  ["M9", 321.0, 167.0], ["M9", 321.0, 171.0], ["M9", 321.0, 175.0], ["M9", 321.0, 179.0], ["M9", 321.0, 183.0],
  ["M9", 321.0, 267.0], ["M9", 321.0, 271.0], ["M9", 321.0, 275.0], ["M9", 321.0, 279.0], ["M9", 321.0, 283.0],
  ["M9", 371.0, 17.0], ["M9", 371.0, 21.0], ["M9", 371.0, 25.0], ["M9", 371.0, 29.0], ["M9", 371.0, 33.0],
  ["M9", 371.0, 117.0], ["M9", 371.0, 121.0], ["M9", 371.0, 125.0], ["M9", 371.0, 129.0], ["M9", 371.0, 133.0],
  ["M9", 371.0, 217.0], ["M9", 371.0, 221.0], ["M9", 371.0, 225.0], ["M9", 371.0, 229.0], ["M9", 371.0, 233.0],
  ["M9", 421.0, 67.0], ["M9", 421.0, 71.0], ["M9", 421.0, 75.0], ["M9", 421.0, 79.0], ["M9", 421.0, 83.0],
  ["M9", 421.0, 167.0], ["M9", 421.0, 171.0], ["M9", 421.0, 175.0], ["M9", 421.0, 179.0], ["M9", 421.0, 183.0],
  ["M9", 471.0, 17.0], ["M9", 471.0, 21.0], ["M9", 471.0, 25.0], ["M9", 471.0, 29.0], ["M9", 471.0, 33.0],
  ["M9", 471.0, 117.0], ["M9", 471.0, 121.0], ["M9", 471.0, 125.0], ["M9", 471.0, 129.0], ["M9", 471.0, 133.0],
  ["M9", 471.0, 217.0], ["M9", 471.0, 221.0], ["M9", 471.0, 225.0], ["M9", 471.0, 229.0], ["M9", 471.0, 233.0],
  ["M9", 521.0, 67.0], ["M9", 521.0, 71.0], ["M9", 521.0, 75.0], ["M9", 521.0, 79.0], ["M9", 521.0, 83.0],
  ["M9", 521.0, 167.0], ["M9", 521.0, 171.0], ["M9", 521.0, 175.0], ["M9", 521.0, 179.0], ["M9", 521.0, 183.0],
  ["M9", 571.0, 17.0], ["M9", 571.0, 21.0], ["M9", 571.0, 25.0], ["M9", 571.0, 29.0], ["M9", 571.0, 33.0],
  ["M9", 571.0, 117.0], ["M9", 571.0, 121.0], ["M9", 571.0, 125.0], ["M9", 571.0, 129.0], ["M9", 571.0, 133.0],
  ["M9", 571.0, 217.0], ["M9", 571.0, 221.0], ["M9", 571.0, 225.0], ["M9", 571.0, 229.0], ["M9", 571.0, 233.0],
]
# Macro power for IR: 0.3 mW for a 64x28 macro enabled in every cycle, times
# the highest enable rate of that kind in full_load (0.469, from the macro
# enable check of the project's own checks). An estimate.
macro_mw.fakeram7_64x28 = 0.141
