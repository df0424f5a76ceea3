include = "signoff/lra_tile.limits.toml"
name = "lra_tile_reset_fill"
design = "build/eco/reset_fill/src/design.json"

# cfg_clk is core_clk divided by two at the top, with rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# Functional ECO reset_fill (release 1.3) on release 1.2's routed database.
# The copy with both patches is made by make reset-fill-src, its netlist by
# make reset-fill-synth with release 1.1's synthesis script, and the layout by
# the ECO stage (eco/reset_fill/eco_stage.tcl) and the release's final stage.
[files]
synth = "build/eco/reset_fill/flow/1_synth.v"
odb = "build/eco/reset_fill/flow/6_final.odb"
gds = "build/eco/reset_fill/flow/6_final.gds"

[[rebuilt]]
committed = "views/reset_fill/lra_tile.lef"
built = "build/eco/reset_fill/views/lra_tile.lef"

[[rebuilt]]
committed = "views/reset_fill/lra_tile_*.lib"
built = "build/eco/reset_fill/views/lra_tile_*.lib"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The ECO changes no port, pin or outline of release 1.2, and moves no cell.
[frozen]
start = "build/eco/base_frame/flow/5_4_base_frame.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets (doc/plan.rst, functional ECO reset_fill)

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# Modes

[[mode]]
name = "func"
sdc = ["flow/constraints/lra_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lra_tile_shift.sdc"]

# Scan is stitched after placement; the RTL declares its ports and ties scan_out low.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# Resets: asynchronous at the pin, two-flop synchronizer in each domain

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, synchronized by two flops in their own clock domain"


# Ports that carry constants or are not read, by the interface specification

[[allow]]
what = "constant_output"
names = ["miss_out_data[30]", "miss_out_data[29]", "miss_out_data[28]", "miss_out_data[27]", "miss_out_data[26]", "miss_out_data[25]", "miss_out_data[24]", "miss_out_data[23]", "miss_out_data[22]", "miss_out_data[21]", "miss_out_data[20]", "miss_out_data[19]", "miss_out_data[18]"]
reason = "reserved bits of a miss request, always 0"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of a response is 0"

[[allow]]
what = "constant_output"
names = ["ring_tx_data[127]", "ring_tx_data[126]", "ring_tx_data[125]", "ring_tx_data[124]", "ring_tx_data[123]", "ring_tx_data[122]", "ring_tx_data[121]", "ring_tx_data[120]", "ring_tx_data[119]", "ring_tx_data[118]", "ring_tx_data[117]", "ring_tx_data[116]", "ring_tx_data[115]", "ring_tx_data[114]", "ring_tx_data[113]", "ring_tx_data[112]", "ring_tx_data[111]", "ring_tx_data[110]", "ring_tx_data[109]"]
reason = "reserved header bits of a ring beat, sent as 0"

[[allow]]
what = "constant_output"
names = ["ring_tx_data[107]"]
reason = "bit 3 of the beat number, which counts at most six beats"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[1]", "axi_awaddr[0]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "registers are word aligned, so the decode uses address bits 11:2"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# The bench again with assertions bound into the RTL units, where requests can meet on one entry,
# bank, slot or pair. The bench of design.json stays at the ports, because it also runs on the
# netlists, so these bindings run only in coverage and mutants. It also runs lowest_nan, which the
# design's bench has no room for (it holds twelve runs, the most that it can hold).
[[extra_bench]]
top = "lra_tile_tb"
files = ["build/eco/reset_fill/src/tb/lra_tile_tb.sv", "build/eco/reset_fill/src/tb/lra_tile_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=misses", "+test=late_tile", "+test=mid_fill", "+test=fill_errors",
            "+test=busy_pair", "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=axi_regs",
            "+test=arith", "+test=retries", "+test=base_frame", "+test=lowest_nan"]

# Faults special to this design, each planted in a copy of the project and made into the patched
# copy again. The runs of the second build of the bench fail only as errors of coverage and
# mutants, which the faults check does not count as a catch, so tests/extra/run.sh builds the
# bench again and runs them on its own.
[[fault]]
name = "fp_product_b_nan"
patch = "tests/faults/fp_product_b_nan.patch"
build = "make reset-fill-src"
command = "bash tests/extra/run.sh --design build/eco/reset_fill/src/design.json --cases-root build/eco/reset_fill/src --work build/eco/reset_fill/extra lowest_nan"
says = "FAIL lowest_nan"

# IR-drop feed points: where the top's M8 straps cross the block's M7 supply pins
# (doc/integration.rst). The sources lines are written by 'make ir-sources' (scripts/ir_sources.py)
# from the final database; the specification's [power] limits stay in the limits file.
[power]
# Generated by scripts/ir_sources.py from build/flow/6_final.odb: the top's M8 straps at 10.8 um pitch (VDD from 2.7 um, VSS from 8.1 um) over the M7 supply pins
sources.VDD = [
  ["M7", 7.768, 2.700], ["M7", 7.768, 13.500], ["M7", 7.768, 24.300], ["M7", 7.768, 35.100],
  ["M7", 7.768, 45.900], ["M7", 7.768, 56.700], ["M7", 7.768, 67.500], ["M7", 7.768, 78.300],
  ["M7", 7.768, 89.100], ["M7", 7.768, 99.900], ["M7", 7.768, 110.700], ["M7", 7.768, 121.500],
  ["M7", 7.768, 132.300], ["M7", 7.768, 143.100], ["M7", 18.520, 2.700], ["M7", 18.520, 13.500],
  ["M7", 18.520, 24.300], ["M7", 18.520, 35.100], ["M7", 18.520, 45.900], ["M7", 18.520, 56.700],
  ["M7", 18.520, 67.500], ["M7", 18.520, 78.300], ["M7", 18.520, 89.100], ["M7", 18.520, 99.900],
  ["M7", 18.520, 110.700], ["M7", 18.520, 121.500], ["M7", 18.520, 132.300], ["M7", 18.520, 143.100],
  ["M7", 29.272, 2.700], ["M7", 29.272, 13.500], ["M7", 29.272, 24.300], ["M7", 29.272, 35.100],
  ["M7", 29.272, 45.900], ["M7", 29.272, 56.700], ["M7", 29.272, 67.500], ["M7", 29.272, 78.300],
  ["M7", 29.272, 89.100], ["M7", 29.272, 99.900], ["M7", 29.272, 110.700], ["M7", 29.272, 121.500],
  ["M7", 29.272, 132.300], ["M7", 29.272, 143.100], ["M7", 40.024, 2.700], ["M7", 40.024, 13.500],
  ["M7", 40.024, 24.300], ["M7", 40.024, 35.100], ["M7", 40.024, 45.900], ["M7", 40.024, 56.700],
  ["M7", 40.024, 67.500], ["M7", 40.024, 78.300], ["M7", 40.024, 89.100], ["M7", 40.024, 99.900],
  ["M7", 40.024, 110.700], ["M7", 40.024, 121.500], ["M7", 40.024, 132.300], ["M7", 40.024, 143.100],
  ["M7", 50.776, 2.700], ["M7", 50.776, 13.500], ["M7", 50.776, 24.300], ["M7", 50.776, 35.100],
  ["M7", 50.776, 45.900], ["M7", 50.776, 56.700], ["M7", 50.776, 67.500], ["M7", 50.776, 78.300],
  ["M7", 50.776, 89.100], ["M7", 50.776, 99.900], ["M7", 50.776, 110.700], ["M7", 50.776, 121.500],
  ["M7", 50.776, 132.300], ["M7", 50.776, 143.100], ["M7", 61.528, 2.700], ["M7", 61.528, 13.500],
  ["M7", 61.528, 24.300], ["M7", 61.528, 35.100], ["M7", 61.528, 45.900], ["M7", 61.528, 56.700],
  ["M7", 61.528, 67.500], ["M7", 61.528, 78.300], ["M7", 61.528, 89.100], ["M7", 61.528, 99.900],
  ["M7", 61.528, 110.700], ["M7", 61.528, 121.500], ["M7", 61.528, 132.300], ["M7", 61.528, 143.100],
  ["M7", 72.280, 2.700], ["M7", 72.280, 13.500], ["M7", 72.280, 24.300], ["M7", 72.280, 35.100],
  ["M7", 72.280, 45.900], ["M7", 72.280, 56.700], ["M7", 72.280, 67.500], ["M7", 72.280, 78.300],
  ["M7", 72.280, 89.100], ["M7", 72.280, 99.900], ["M7", 72.280, 110.700], ["M7", 72.280, 121.500],
  ["M7", 72.280, 132.300], ["M7", 72.280, 143.100], ["M7", 83.032, 2.700], ["M7", 83.032, 13.500],
  ["M7", 83.032, 24.300], ["M7", 83.032, 35.100], ["M7", 83.032, 45.900], ["M7", 83.032, 56.700],
  ["M7", 83.032, 67.500], ["M7", 83.032, 78.300], ["M7", 83.032, 89.100], ["M7", 83.032, 99.900],
  ["M7", 83.032, 110.700], ["M7", 83.032, 121.500], ["M7", 83.032, 132.300], ["M7", 83.032, 143.100],
  ["M7", 93.784, 2.700], ["M7", 93.784, 13.500], ["M7", 93.784, 24.300], ["M7", 93.784, 35.100],
  ["M7", 93.784, 45.900], ["M7", 93.784, 56.700], ["M7", 93.784, 67.500], ["M7", 93.784, 78.300],
  ["M7", 93.784, 89.100], ["M7", 93.784, 99.900], ["M7", 93.784, 110.700], ["M7", 93.784, 121.500],
  ["M7", 93.784, 132.300], ["M7", 93.784, 143.100], ["M7", 104.536, 2.700], ["M7", 104.536, 13.500],
  ["M7", 104.536, 24.300], ["M7", 104.536, 35.100], ["M7", 104.536, 45.900], ["M7", 104.536, 56.700],
  ["M7", 104.536, 67.500], ["M7", 104.536, 78.300], ["M7", 104.536, 89.100], ["M7", 104.536, 99.900],
  ["M7", 104.536, 110.700], ["M7", 104.536, 121.500], ["M7", 104.536, 132.300], ["M7", 104.536, 143.100],
  ["M7", 115.288, 2.700], ["M7", 115.288, 13.500], ["M7", 115.288, 24.300], ["M7", 115.288, 35.100],
  ["M7", 115.288, 45.900], ["M7", 115.288, 56.700], ["M7", 115.288, 67.500], ["M7", 115.288, 78.300],
  ["M7", 115.288, 89.100], ["M7", 115.288, 99.900], ["M7", 115.288, 110.700], ["M7", 115.288, 121.500],
  ["M7", 115.288, 132.300], ["M7", 115.288, 143.100], ["M7", 126.040, 2.700], ["M7", 126.040, 13.500],
  ["M7", 126.040, 24.300], ["M7", 126.040, 35.100], ["M7", 126.040, 45.900], ["M7", 126.040, 56.700],
  ["M7", 126.040, 67.500], ["M7", 126.040, 78.300], ["M7", 126.040, 89.100], ["M7", 126.040, 99.900],
  ["M7", 126.040, 110.700], ["M7", 126.040, 121.500], ["M7", 126.040, 132.300], ["M7", 126.040, 143.100],
  ["M7", 136.792, 2.700], ["M7", 136.792, 13.500], ["M7", 136.792, 24.300], ["M7", 136.792, 35.100],
  ["M7", 136.792, 45.900], ["M7", 136.792, 56.700], ["M7", 136.792, 67.500], ["M7", 136.792, 78.300],
  ["M7", 136.792, 89.100], ["M7", 136.792, 99.900], ["M7", 136.792, 110.700], ["M7", 136.792, 121.500],
  ["M7", 136.792, 132.300], ["M7", 136.792, 143.100], ["M7", 147.544, 2.700], ["M7", 147.544, 13.500],
  ["M7", 147.544, 24.300], ["M7", 147.544, 35.100], ["M7", 147.544, 45.900], ["M7", 147.544, 56.700],
  ["M7", 147.544, 67.500], ["M7", 147.544, 78.300], ["M7", 147.544, 89.100], ["M7", 147.544, 99.900],
  ["M7", 147.544, 110.700], ["M7", 147.544, 121.500], ["M7", 147.544, 132.300], ["M7", 147.544, 143.100],
  ["M7", 158.296, 2.700], ["M7", 158.296, 13.500], ["M7", 158.296, 24.300], ["M7", 158.296, 35.100],
  ["M7", 158.296, 45.900], ["M7", 158.296, 56.700], ["M7", 158.296, 67.500], ["M7", 158.296, 78.300],
  ["M7", 158.296, 89.100], ["M7", 158.296, 99.900], ["M7", 158.296, 110.700], ["M7", 158.296, 121.500],
  ["M7", 158.296, 132.300], ["M7", 158.296, 143.100], ["M7", 169.048, 2.700], ["M7", 169.048, 13.500],
  ["M7", 169.048, 24.300], ["M7", 169.048, 35.100], ["M7", 169.048, 45.900], ["M7", 169.048, 56.700],
  ["M7", 169.048, 67.500], ["M7", 169.048, 78.300], ["M7", 169.048, 89.100], ["M7", 169.048, 99.900],
  ["M7", 169.048, 110.700], ["M7", 169.048, 121.500], ["M7", 169.048, 132.300], ["M7", 169.048, 143.100],
  ["M7", 179.800, 2.700], ["M7", 179.800, 13.500], ["M7", 179.800, 24.300], ["M7", 179.800, 35.100],
  ["M7", 179.800, 45.900], ["M7", 179.800, 56.700], ["M7", 179.800, 67.500], ["M7", 179.800, 78.300],
  ["M7", 179.800, 89.100], ["M7", 179.800, 99.900], ["M7", 179.800, 110.700], ["M7", 179.800, 121.500],
  ["M7", 179.800, 132.300], ["M7", 179.800, 143.100], ["M7", 190.552, 2.700], ["M7", 190.552, 13.500],
  ["M7", 190.552, 24.300], ["M7", 190.552, 35.100], ["M7", 190.552, 45.900], ["M7", 190.552, 56.700],
  ["M7", 190.552, 67.500], ["M7", 190.552, 78.300], ["M7", 190.552, 89.100], ["M7", 190.552, 99.900],
  ["M7", 190.552, 110.700], ["M7", 190.552, 121.500], ["M7", 190.552, 132.300], ["M7", 190.552, 143.100],
  ["M7", 201.304, 2.700], ["M7", 201.304, 13.500], ["M7", 201.304, 24.300], ["M7", 201.304, 35.100],
  ["M7", 201.304, 45.900], ["M7", 201.304, 56.700], ["M7", 201.304, 67.500], ["M7", 201.304, 78.300],
  ["M7", 201.304, 89.100], ["M7", 201.304, 99.900], ["M7", 201.304, 110.700], ["M7", 201.304, 121.500],
  ["M7", 201.304, 132.300], ["M7", 201.304, 143.100], ["M7", 212.056, 2.700], ["M7", 212.056, 13.500],
  ["M7", 212.056, 24.300], ["M7", 212.056, 35.100], ["M7", 212.056, 45.900], ["M7", 212.056, 56.700],
  ["M7", 212.056, 67.500], ["M7", 212.056, 78.300], ["M7", 212.056, 89.100], ["M7", 212.056, 99.900],
  ["M7", 212.056, 110.700], ["M7", 212.056, 121.500], ["M7", 212.056, 132.300], ["M7", 212.056, 143.100],
  ["M7", 222.808, 2.700], ["M7", 222.808, 13.500], ["M7", 222.808, 24.300], ["M7", 222.808, 35.100],
  ["M7", 222.808, 45.900], ["M7", 222.808, 56.700], ["M7", 222.808, 67.500], ["M7", 222.808, 78.300],
  ["M7", 222.808, 89.100], ["M7", 222.808, 99.900], ["M7", 222.808, 110.700], ["M7", 222.808, 121.500],
  ["M7", 222.808, 132.300], ["M7", 222.808, 143.100]
]
sources.VSS = [
  ["M7", 5.080, 8.100], ["M7", 5.080, 18.900], ["M7", 5.080, 29.700], ["M7", 5.080, 40.500],
  ["M7", 5.080, 51.300], ["M7", 5.080, 62.100], ["M7", 5.080, 72.900], ["M7", 5.080, 83.700],
  ["M7", 5.080, 94.500], ["M7", 5.080, 105.300], ["M7", 5.080, 116.100], ["M7", 5.080, 126.900],
  ["M7", 5.080, 137.700], ["M7", 15.832, 8.100], ["M7", 15.832, 18.900], ["M7", 15.832, 29.700],
  ["M7", 15.832, 40.500], ["M7", 15.832, 51.300], ["M7", 15.832, 62.100], ["M7", 15.832, 72.900],
  ["M7", 15.832, 83.700], ["M7", 15.832, 94.500], ["M7", 15.832, 105.300], ["M7", 15.832, 116.100],
  ["M7", 15.832, 126.900], ["M7", 15.832, 137.700], ["M7", 26.584, 8.100], ["M7", 26.584, 18.900],
  ["M7", 26.584, 29.700], ["M7", 26.584, 40.500], ["M7", 26.584, 51.300], ["M7", 26.584, 62.100],
  ["M7", 26.584, 72.900], ["M7", 26.584, 83.700], ["M7", 26.584, 94.500], ["M7", 26.584, 105.300],
  ["M7", 26.584, 116.100], ["M7", 26.584, 126.900], ["M7", 26.584, 137.700], ["M7", 37.336, 8.100],
  ["M7", 37.336, 18.900], ["M7", 37.336, 29.700], ["M7", 37.336, 40.500], ["M7", 37.336, 51.300],
  ["M7", 37.336, 62.100], ["M7", 37.336, 72.900], ["M7", 37.336, 83.700], ["M7", 37.336, 94.500],
  ["M7", 37.336, 105.300], ["M7", 37.336, 116.100], ["M7", 37.336, 126.900], ["M7", 37.336, 137.700],
  ["M7", 48.088, 8.100], ["M7", 48.088, 18.900], ["M7", 48.088, 29.700], ["M7", 48.088, 40.500],
  ["M7", 48.088, 51.300], ["M7", 48.088, 62.100], ["M7", 48.088, 72.900], ["M7", 48.088, 83.700],
  ["M7", 48.088, 94.500], ["M7", 48.088, 105.300], ["M7", 48.088, 116.100], ["M7", 48.088, 126.900],
  ["M7", 48.088, 137.700], ["M7", 58.840, 8.100], ["M7", 58.840, 18.900], ["M7", 58.840, 29.700],
  ["M7", 58.840, 40.500], ["M7", 58.840, 51.300], ["M7", 58.840, 62.100], ["M7", 58.840, 72.900],
  ["M7", 58.840, 83.700], ["M7", 58.840, 94.500], ["M7", 58.840, 105.300], ["M7", 58.840, 116.100],
  ["M7", 58.840, 126.900], ["M7", 58.840, 137.700], ["M7", 69.592, 8.100], ["M7", 69.592, 18.900],
  ["M7", 69.592, 29.700], ["M7", 69.592, 40.500], ["M7", 69.592, 51.300], ["M7", 69.592, 62.100],
  ["M7", 69.592, 72.900], ["M7", 69.592, 83.700], ["M7", 69.592, 94.500], ["M7", 69.592, 105.300],
  ["M7", 69.592, 116.100], ["M7", 69.592, 126.900], ["M7", 69.592, 137.700], ["M7", 80.344, 8.100],
  ["M7", 80.344, 18.900], ["M7", 80.344, 29.700], ["M7", 80.344, 40.500], ["M7", 80.344, 51.300],
  ["M7", 80.344, 62.100], ["M7", 80.344, 72.900], ["M7", 80.344, 83.700], ["M7", 80.344, 94.500],
  ["M7", 80.344, 105.300], ["M7", 80.344, 116.100], ["M7", 80.344, 126.900], ["M7", 80.344, 137.700],
  ["M7", 91.096, 8.100], ["M7", 91.096, 18.900], ["M7", 91.096, 29.700], ["M7", 91.096, 40.500],
  ["M7", 91.096, 51.300], ["M7", 91.096, 62.100], ["M7", 91.096, 72.900], ["M7", 91.096, 83.700],
  ["M7", 91.096, 94.500], ["M7", 91.096, 105.300], ["M7", 91.096, 116.100], ["M7", 91.096, 126.900],
  ["M7", 91.096, 137.700], ["M7", 101.848, 8.100], ["M7", 101.848, 18.900], ["M7", 101.848, 29.700],
  ["M7", 101.848, 40.500], ["M7", 101.848, 51.300], ["M7", 101.848, 62.100], ["M7", 101.848, 72.900],
  ["M7", 101.848, 83.700], ["M7", 101.848, 94.500], ["M7", 101.848, 105.300], ["M7", 101.848, 116.100],
  ["M7", 101.848, 126.900], ["M7", 101.848, 137.700], ["M7", 112.600, 8.100], ["M7", 112.600, 18.900],
  ["M7", 112.600, 29.700], ["M7", 112.600, 40.500], ["M7", 112.600, 51.300], ["M7", 112.600, 62.100],
  ["M7", 112.600, 72.900], ["M7", 112.600, 83.700], ["M7", 112.600, 94.500], ["M7", 112.600, 105.300],
  ["M7", 112.600, 116.100], ["M7", 112.600, 126.900], ["M7", 112.600, 137.700], ["M7", 123.352, 8.100],
  ["M7", 123.352, 18.900], ["M7", 123.352, 29.700], ["M7", 123.352, 40.500], ["M7", 123.352, 51.300],
  ["M7", 123.352, 62.100], ["M7", 123.352, 72.900], ["M7", 123.352, 83.700], ["M7", 123.352, 94.500],
  ["M7", 123.352, 105.300], ["M7", 123.352, 116.100], ["M7", 123.352, 126.900], ["M7", 123.352, 137.700],
  ["M7", 134.104, 8.100], ["M7", 134.104, 18.900], ["M7", 134.104, 29.700], ["M7", 134.104, 40.500],
  ["M7", 134.104, 51.300], ["M7", 134.104, 62.100], ["M7", 134.104, 72.900], ["M7", 134.104, 83.700],
  ["M7", 134.104, 94.500], ["M7", 134.104, 105.300], ["M7", 134.104, 116.100], ["M7", 134.104, 126.900],
  ["M7", 134.104, 137.700], ["M7", 144.856, 8.100], ["M7", 144.856, 18.900], ["M7", 144.856, 29.700],
  ["M7", 144.856, 40.500], ["M7", 144.856, 51.300], ["M7", 144.856, 62.100], ["M7", 144.856, 72.900],
  ["M7", 144.856, 83.700], ["M7", 144.856, 94.500], ["M7", 144.856, 105.300], ["M7", 144.856, 116.100],
  ["M7", 144.856, 126.900], ["M7", 144.856, 137.700], ["M7", 155.608, 8.100], ["M7", 155.608, 18.900],
  ["M7", 155.608, 29.700], ["M7", 155.608, 40.500], ["M7", 155.608, 51.300], ["M7", 155.608, 62.100],
  ["M7", 155.608, 72.900], ["M7", 155.608, 83.700], ["M7", 155.608, 94.500], ["M7", 155.608, 105.300],
  ["M7", 155.608, 116.100], ["M7", 155.608, 126.900], ["M7", 155.608, 137.700], ["M7", 166.360, 8.100],
  ["M7", 166.360, 18.900], ["M7", 166.360, 29.700], ["M7", 166.360, 40.500], ["M7", 166.360, 51.300],
  ["M7", 166.360, 62.100], ["M7", 166.360, 72.900], ["M7", 166.360, 83.700], ["M7", 166.360, 94.500],
  ["M7", 166.360, 105.300], ["M7", 166.360, 116.100], ["M7", 166.360, 126.900], ["M7", 166.360, 137.700],
  ["M7", 177.112, 8.100], ["M7", 177.112, 18.900], ["M7", 177.112, 29.700], ["M7", 177.112, 40.500],
  ["M7", 177.112, 51.300], ["M7", 177.112, 62.100], ["M7", 177.112, 72.900], ["M7", 177.112, 83.700],
  ["M7", 177.112, 94.500], ["M7", 177.112, 105.300], ["M7", 177.112, 116.100], ["M7", 177.112, 126.900],
  ["M7", 177.112, 137.700], ["M7", 187.864, 8.100], ["M7", 187.864, 18.900], ["M7", 187.864, 29.700],
  ["M7", 187.864, 40.500], ["M7", 187.864, 51.300], ["M7", 187.864, 62.100], ["M7", 187.864, 72.900],
  ["M7", 187.864, 83.700], ["M7", 187.864, 94.500], ["M7", 187.864, 105.300], ["M7", 187.864, 116.100],
  ["M7", 187.864, 126.900], ["M7", 187.864, 137.700], ["M7", 198.616, 8.100], ["M7", 198.616, 18.900],
  ["M7", 198.616, 29.700], ["M7", 198.616, 40.500], ["M7", 198.616, 51.300], ["M7", 198.616, 62.100],
  ["M7", 198.616, 72.900], ["M7", 198.616, 83.700], ["M7", 198.616, 94.500], ["M7", 198.616, 105.300],
  ["M7", 198.616, 116.100], ["M7", 198.616, 126.900], ["M7", 198.616, 137.700], ["M7", 209.368, 8.100],
  ["M7", 209.368, 18.900], ["M7", 209.368, 29.700], ["M7", 209.368, 40.500], ["M7", 209.368, 51.300],
  ["M7", 209.368, 62.100], ["M7", 209.368, 72.900], ["M7", 209.368, 83.700], ["M7", 209.368, 94.500],
  ["M7", 209.368, 105.300], ["M7", 209.368, 116.100], ["M7", 209.368, 126.900], ["M7", 209.368, 137.700],
  ["M7", 220.120, 8.100], ["M7", 220.120, 18.900], ["M7", 220.120, 29.700], ["M7", 220.120, 40.500],
  ["M7", 220.120, 51.300], ["M7", 220.120, 62.100], ["M7", 220.120, 72.900], ["M7", 220.120, 83.700],
  ["M7", 220.120, 94.500], ["M7", 220.120, 105.300], ["M7", 220.120, 116.100], ["M7", 220.120, 126.900],
  ["M7", 220.120, 137.700], ["M7", 230.872, 8.100], ["M7", 230.872, 18.900], ["M7", 230.872, 29.700],
  ["M7", 230.872, 40.500], ["M7", 230.872, 51.300], ["M7", 230.872, 62.100], ["M7", 230.872, 72.900],
  ["M7", 230.872, 83.700], ["M7", 230.872, 94.500], ["M7", 230.872, 105.300], ["M7", 230.872, 116.100],
  ["M7", 230.872, 126.900], ["M7", 230.872, 137.700]
]
