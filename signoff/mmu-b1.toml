include = "signoff/mmu.limits.toml"
name = "mmu-b1"
design = "build/b1/design.json"
related_clocks = [["clk", "axi_clk"]]

# The build folder is passed by make signoff-b1. The ECO starts from the A0
# layout in a0.
[vars]
build = "build/b1"
a0 = "build/flow"

[files]
synth = "$build/synth/mmu.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

# Macros, pins, outline, clock tree and the M8 and M9 mesh stay as A0 has
# them. The grid below M8 and the macros' places are held by
# scripts/check_frozen_grid.
[frozen]
start = "$a0/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_config.u_regs.double_hit$_DFF_P_", "u_lookup.ev_double_hit$_DFF_P_", "u_lookup.marked1$_DFFE_PP_",
          "u_lookup.several_sizes$_DFF_P_", "u_walk_unit.u_miss_queue.arrival_double_hit$_DFFE_PP_",
          "u_lookup.several_giga$_DFF_P_", "u_lookup.double_giga$_DFF_P_",
          "u_walk_unit.u_miss_queue.arrival_double_giga$_DFFE_PP_", "u_lookup.giga_flushed2$_DFF_P_",
          "u_lookup.giga_flushed3$_DFF_P_"]
reason = "the ten B1 registers are new clock sinks, each on an existing leaf of the A0 tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# The A0 feed points, since the grid is frozen.
[power]
sources.VDD = [
  ["M9", 25.08, 19.04],
  ["M9", 25.08, 20.96],
  ["M9", 25.08, 22.88],
  ["M9", 25.08, 24.8],
  ["M9", 25.08, 26.72],
  ["M9", 25.08, 28.64],
  ["M9", 25.08, 30.56],
  ["M9", 25.08, 32.48],
  ["M9", 31.48, 19.04],
  ["M9", 31.48, 20.96],
  ["M9", 31.48, 22.88],
  ["M9", 31.48, 24.8],
  ["M9", 31.48, 26.72],
  ["M9", 31.48, 28.64],
  ["M9", 31.48, 30.56],
  ["M9", 31.48, 32.48],
  ["M9", 69.88, 19.04],
  ["M9", 69.88, 20.96],
  ["M9", 69.88, 22.88],
  ["M9", 69.88, 24.8],
  ["M9", 69.88, 26.72],
  ["M9", 69.88, 28.64],
  ["M9", 69.88, 30.56],
  ["M9", 69.88, 32.48],
  ["M9", 76.28, 19.04],
  ["M9", 76.28, 20.96],
  ["M9", 76.28, 22.88],
  ["M9", 76.28, 24.8],
  ["M9", 76.28, 26.72],
  ["M9", 76.28, 28.64],
  ["M9", 76.28, 30.56],
  ["M9", 76.28, 32.48],
  ["M9", 82.68, 19.04],
  ["M9", 82.68, 20.96],
  ["M9", 82.68, 22.88],
  ["M9", 82.68, 24.8],
  ["M9", 82.68, 26.72],
  ["M9", 82.68, 28.64],
  ["M9", 82.68, 30.56],
  ["M9", 82.68, 32.48],
  ["M9", 121.08, 19.04],
  ["M9", 121.08, 20.96],
  ["M9", 121.08, 22.88],
  ["M9", 121.08, 24.8],
  ["M9", 121.08, 26.72],
  ["M9", 121.08, 28.64],
  ["M9", 121.08, 30.56],
  ["M9", 121.08, 32.48],
  ["M9", 127.48, 19.04],
  ["M9", 127.48, 20.96],
  ["M9", 127.48, 22.88],
  ["M9", 127.48, 24.8],
  ["M9", 127.48, 26.72],
  ["M9", 127.48, 28.64],
  ["M9", 127.48, 30.56],
  ["M9", 127.48, 32.48],
  ["M9", 172.28, 19.04],
  ["M9", 172.28, 20.96],
  ["M9", 172.28, 22.88],
  ["M9", 172.28, 24.8],
  ["M9", 172.28, 26.72],
  ["M9", 172.28, 28.64],
  ["M9", 172.28, 30.56],
  ["M9", 172.28, 32.48],
  ["M9", 178.68, 19.04],
  ["M9", 178.68, 20.96],
  ["M9", 178.68, 22.88],
  ["M9", 178.68, 24.8],
  ["M9", 178.68, 26.72],
  ["M9", 178.68, 28.64],
  ["M9", 178.68, 30.56],
  ["M9", 178.68, 32.48],
  ["M9", 223.48, 19.04],
  ["M9", 223.48, 20.96],
  ["M9", 223.48, 22.88],
  ["M9", 223.48, 24.8],
  ["M9", 223.48, 26.72],
  ["M9", 223.48, 28.64],
  ["M9", 223.48, 30.56],
  ["M9", 223.48, 32.48],
  ["M9", 229.88, 19.04],
  ["M9", 229.88, 20.96],
  ["M9", 229.88, 22.88],
  ["M9", 229.88, 24.8],
  ["M9", 229.88, 26.72],
  ["M9", 229.88, 28.64],
  ["M9", 229.88, 30.56],
  ["M9", 229.88, 32.48],
  ["M9", 25.08, 69.04],
  ["M9", 25.08, 70.96],
  ["M9", 25.08, 72.88],
  ["M9", 25.08, 74.8],
  ["M9", 25.08, 76.72],
  ["M9", 25.08, 78.64],
  ["M9", 25.08, 80.56],
  ["M9", 25.08, 82.48],
  ["M9", 31.48, 69.04],
  ["M9", 31.48, 70.96],
  ["M9", 31.48, 72.88],
  ["M9", 31.48, 74.8],
  ["M9", 31.48, 76.72],
  ["M9", 31.48, 78.64],
  ["M9", 31.48, 80.56],
  ["M9", 31.48, 82.48],
  ["M9", 69.88, 69.04],
  ["M9", 69.88, 70.96],
  ["M9", 69.88, 72.88],
  ["M9", 69.88, 74.8],
  ["M9", 69.88, 76.72],
  ["M9", 69.88, 78.64],
  ["M9", 69.88, 80.56],
  ["M9", 69.88, 82.48],
  ["M9", 76.28, 69.04],
  ["M9", 76.28, 70.96],
  ["M9", 76.28, 72.88],
  ["M9", 76.28, 74.8],
  ["M9", 76.28, 76.72],
  ["M9", 76.28, 78.64],
  ["M9", 76.28, 80.56],
  ["M9", 76.28, 82.48],
  ["M9", 82.68, 69.04],
  ["M9", 82.68, 70.96],
  ["M9", 82.68, 72.88],
  ["M9", 82.68, 74.8],
  ["M9", 82.68, 76.72],
  ["M9", 82.68, 78.64],
  ["M9", 82.68, 80.56],
  ["M9", 82.68, 82.48],
  ["M9", 121.08, 69.04],
  ["M9", 121.08, 70.96],
  ["M9", 121.08, 72.88],
  ["M9", 121.08, 74.8],
  ["M9", 121.08, 76.72],
  ["M9", 121.08, 78.64],
  ["M9", 121.08, 80.56],
  ["M9", 121.08, 82.48],
  ["M9", 127.48, 69.04],
  ["M9", 127.48, 70.96],
  ["M9", 127.48, 72.88],
  ["M9", 127.48, 74.8],
  ["M9", 127.48, 76.72],
  ["M9", 127.48, 78.64],
  ["M9", 127.48, 80.56],
  ["M9", 127.48, 82.48],
  ["M9", 172.28, 69.04],
  ["M9", 172.28, 70.96],
  ["M9", 172.28, 72.88],
  ["M9", 172.28, 74.8],
  ["M9", 172.28, 76.72],
  ["M9", 172.28, 78.64],
  ["M9", 172.28, 80.56],
  ["M9", 172.28, 82.48],
  ["M9", 178.68, 69.04],
  ["M9", 178.68, 70.96],
  ["M9", 178.68, 72.88],
  ["M9", 178.68, 74.8],
  ["M9", 178.68, 76.72],
  ["M9", 178.68, 78.64],
  ["M9", 178.68, 80.56],
  ["M9", 178.68, 82.48],
  ["M9", 223.48, 69.04],
  ["M9", 223.48, 70.96],
  ["M9", 223.48, 72.88],
  ["M9", 223.48, 74.8],
  ["M9", 223.48, 76.72],
  ["M9", 223.48, 78.64],
  ["M9", 223.48, 80.56],
  ["M9", 223.48, 82.48],
  ["M9", 229.88, 69.04],
  ["M9", 229.88, 70.96],
  ["M9", 229.88, 72.88],
  ["M9", 229.88, 74.8],
  ["M9", 229.88, 76.72],
  ["M9", 229.88, 78.64],
  ["M9", 229.88, 80.56],
  ["M9", 229.88, 82.48],
  ["M9", 25.08, 119.04],
  ["M9", 25.08, 120.96],
  ["M9", 25.08, 122.88],
  ["M9", 25.08, 124.8],
  ["M9", 25.08, 126.72],
  ["M9", 25.08, 128.64],
  ["M9", 25.08, 130.56],
  ["M9", 25.08, 132.48],
  ["M9", 31.48, 119.04],
  ["M9", 31.48, 120.96],
  ["M9", 31.48, 122.88],
  ["M9", 31.48, 124.8],
  ["M9", 31.48, 126.72],
  ["M9", 31.48, 128.64],
  ["M9", 31.48, 130.56],
  ["M9", 31.48, 132.48],
  ["M9", 69.88, 119.04],
  ["M9", 69.88, 120.96],
  ["M9", 69.88, 122.88],
  ["M9", 69.88, 124.8],
  ["M9", 69.88, 126.72],
  ["M9", 69.88, 128.64],
  ["M9", 69.88, 130.56],
  ["M9", 69.88, 132.48],
  ["M9", 76.28, 119.04],
  ["M9", 76.28, 120.96],
  ["M9", 76.28, 122.88],
  ["M9", 76.28, 124.8],
  ["M9", 76.28, 126.72],
  ["M9", 76.28, 128.64],
  ["M9", 76.28, 130.56],
  ["M9", 76.28, 132.48],
  ["M9", 82.68, 119.04],
  ["M9", 82.68, 120.96],
  ["M9", 82.68, 122.88],
  ["M9", 82.68, 124.8],
  ["M9", 82.68, 126.72],
  ["M9", 82.68, 128.64],
  ["M9", 82.68, 130.56],
  ["M9", 82.68, 132.48],
  ["M9", 121.08, 119.04],
  ["M9", 121.08, 120.96],
  ["M9", 121.08, 122.88],
  ["M9", 121.08, 124.8],
  ["M9", 121.08, 126.72],
  ["M9", 121.08, 128.64],
  ["M9", 121.08, 130.56],
  ["M9", 121.08, 132.48],
  ["M9", 127.48, 119.04],
  ["M9", 127.48, 120.96],
  ["M9", 127.48, 122.88],
  ["M9", 127.48, 124.8],
  ["M9", 127.48, 126.72],
  ["M9", 127.48, 128.64],
  ["M9", 127.48, 130.56],
  ["M9", 127.48, 132.48],
  ["M9", 172.28, 119.04],
  ["M9", 172.28, 120.96],
  ["M9", 172.28, 122.88],
  ["M9", 172.28, 124.8],
  ["M9", 172.28, 126.72],
  ["M9", 172.28, 128.64],
  ["M9", 172.28, 130.56],
  ["M9", 172.28, 132.48],
  ["M9", 178.68, 119.04],
  ["M9", 178.68, 120.96],
  ["M9", 178.68, 122.88],
  ["M9", 178.68, 124.8],
  ["M9", 178.68, 126.72],
  ["M9", 178.68, 128.64],
  ["M9", 178.68, 130.56],
  ["M9", 178.68, 132.48],
  ["M9", 223.48, 119.04],
  ["M9", 223.48, 120.96],
  ["M9", 223.48, 122.88],
  ["M9", 223.48, 124.8],
  ["M9", 223.48, 126.72],
  ["M9", 223.48, 128.64],
  ["M9", 223.48, 130.56],
  ["M9", 223.48, 132.48],
  ["M9", 229.88, 119.04],
  ["M9", 229.88, 120.96],
  ["M9", 229.88, 122.88],
  ["M9", 229.88, 124.8],
  ["M9", 229.88, 126.72],
  ["M9", 229.88, 128.64],
  ["M9", 229.88, 130.56],
  ["M9", 229.88, 132.48],
]
sources.VSS = [
  ["M9", 47.48, 44.04],
  ["M9", 47.48, 45.96],
  ["M9", 47.48, 47.88],
  ["M9", 47.48, 49.8],
  ["M9", 47.48, 51.72],
  ["M9", 47.48, 53.64],
  ["M9", 47.48, 55.56],
  ["M9", 47.48, 57.48],
  ["M9", 53.88, 44.04],
  ["M9", 53.88, 45.96],
  ["M9", 53.88, 47.88],
  ["M9", 53.88, 49.8],
  ["M9", 53.88, 51.72],
  ["M9", 53.88, 53.64],
  ["M9", 53.88, 55.56],
  ["M9", 53.88, 57.48],
  ["M9", 98.68, 44.04],
  ["M9", 98.68, 45.96],
  ["M9", 98.68, 47.88],
  ["M9", 98.68, 49.8],
  ["M9", 98.68, 51.72],
  ["M9", 98.68, 53.64],
  ["M9", 98.68, 55.56],
  ["M9", 98.68, 57.48],
  ["M9", 105.08, 44.04],
  ["M9", 105.08, 45.96],
  ["M9", 105.08, 47.88],
  ["M9", 105.08, 49.8],
  ["M9", 105.08, 51.72],
  ["M9", 105.08, 53.64],
  ["M9", 105.08, 55.56],
  ["M9", 105.08, 57.48],
  ["M9", 149.88, 44.04],
  ["M9", 149.88, 45.96],
  ["M9", 149.88, 47.88],
  ["M9", 149.88, 49.8],
  ["M9", 149.88, 51.72],
  ["M9", 149.88, 53.64],
  ["M9", 149.88, 55.56],
  ["M9", 149.88, 57.48],
  ["M9", 156.28, 44.04],
  ["M9", 156.28, 45.96],
  ["M9", 156.28, 47.88],
  ["M9", 156.28, 49.8],
  ["M9", 156.28, 51.72],
  ["M9", 156.28, 53.64],
  ["M9", 156.28, 55.56],
  ["M9", 156.28, 57.48],
  ["M9", 194.68, 44.04],
  ["M9", 194.68, 45.96],
  ["M9", 194.68, 47.88],
  ["M9", 194.68, 49.8],
  ["M9", 194.68, 51.72],
  ["M9", 194.68, 53.64],
  ["M9", 194.68, 55.56],
  ["M9", 194.68, 57.48],
  ["M9", 201.08, 44.04],
  ["M9", 201.08, 45.96],
  ["M9", 201.08, 47.88],
  ["M9", 201.08, 49.8],
  ["M9", 201.08, 51.72],
  ["M9", 201.08, 53.64],
  ["M9", 201.08, 55.56],
  ["M9", 201.08, 57.48],
  ["M9", 207.48, 44.04],
  ["M9", 207.48, 45.96],
  ["M9", 207.48, 47.88],
  ["M9", 207.48, 49.8],
  ["M9", 207.48, 51.72],
  ["M9", 207.48, 53.64],
  ["M9", 207.48, 55.56],
  ["M9", 207.48, 57.48],
  ["M9", 47.48, 94.04],
  ["M9", 47.48, 95.96],
  ["M9", 47.48, 97.88],
  ["M9", 47.48, 99.8],
  ["M9", 47.48, 101.72],
  ["M9", 47.48, 103.64],
  ["M9", 47.48, 105.56],
  ["M9", 47.48, 107.48],
  ["M9", 53.88, 94.04],
  ["M9", 53.88, 95.96],
  ["M9", 53.88, 97.88],
  ["M9", 53.88, 99.8],
  ["M9", 53.88, 101.72],
  ["M9", 53.88, 103.64],
  ["M9", 53.88, 105.56],
  ["M9", 53.88, 107.48],
  ["M9", 98.68, 94.04],
  ["M9", 98.68, 95.96],
  ["M9", 98.68, 97.88],
  ["M9", 98.68, 99.8],
  ["M9", 98.68, 101.72],
  ["M9", 98.68, 103.64],
  ["M9", 98.68, 105.56],
  ["M9", 98.68, 107.48],
  ["M9", 105.08, 94.04],
  ["M9", 105.08, 95.96],
  ["M9", 105.08, 97.88],
  ["M9", 105.08, 99.8],
  ["M9", 105.08, 101.72],
  ["M9", 105.08, 103.64],
  ["M9", 105.08, 105.56],
  ["M9", 105.08, 107.48],
  ["M9", 149.88, 94.04],
  ["M9", 149.88, 95.96],
  ["M9", 149.88, 97.88],
  ["M9", 149.88, 99.8],
  ["M9", 149.88, 101.72],
  ["M9", 149.88, 103.64],
  ["M9", 149.88, 105.56],
  ["M9", 149.88, 107.48],
  ["M9", 156.28, 94.04],
  ["M9", 156.28, 95.96],
  ["M9", 156.28, 97.88],
  ["M9", 156.28, 99.8],
  ["M9", 156.28, 101.72],
  ["M9", 156.28, 103.64],
  ["M9", 156.28, 105.56],
  ["M9", 156.28, 107.48],
  ["M9", 194.68, 94.04],
  ["M9", 194.68, 95.96],
  ["M9", 194.68, 97.88],
  ["M9", 194.68, 99.8],
  ["M9", 194.68, 101.72],
  ["M9", 194.68, 103.64],
  ["M9", 194.68, 105.56],
  ["M9", 194.68, 107.48],
  ["M9", 201.08, 94.04],
  ["M9", 201.08, 95.96],
  ["M9", 201.08, 97.88],
  ["M9", 201.08, 99.8],
  ["M9", 201.08, 101.72],
  ["M9", 201.08, 103.64],
  ["M9", 201.08, 105.56],
  ["M9", 201.08, 107.48],
  ["M9", 207.48, 94.04],
  ["M9", 207.48, 95.96],
  ["M9", 207.48, 97.88],
  ["M9", 207.48, 99.8],
  ["M9", 207.48, 101.72],
  ["M9", 207.48, 103.64],
  ["M9", 207.48, 105.56],
  ["M9", 207.48, 107.48],
  ["M9", 47.48, 144.04],
  ["M9", 47.48, 145.96],
  ["M9", 47.48, 147.88],
  ["M9", 47.48, 149.8],
  ["M9", 47.48, 151.72],
  ["M9", 47.48, 153.64],
  ["M9", 47.48, 155.56],
  ["M9", 47.48, 157.48],
  ["M9", 53.88, 144.04],
  ["M9", 53.88, 145.96],
  ["M9", 53.88, 147.88],
  ["M9", 53.88, 149.8],
  ["M9", 53.88, 151.72],
  ["M9", 53.88, 153.64],
  ["M9", 53.88, 155.56],
  ["M9", 53.88, 157.48],
  ["M9", 98.68, 144.04],
  ["M9", 98.68, 145.96],
  ["M9", 98.68, 147.88],
  ["M9", 98.68, 149.8],
  ["M9", 98.68, 151.72],
  ["M9", 98.68, 153.64],
  ["M9", 98.68, 155.56],
  ["M9", 98.68, 157.48],
  ["M9", 105.08, 144.04],
  ["M9", 105.08, 145.96],
  ["M9", 105.08, 147.88],
  ["M9", 105.08, 149.8],
  ["M9", 105.08, 151.72],
  ["M9", 105.08, 153.64],
  ["M9", 105.08, 155.56],
  ["M9", 105.08, 157.48],
  ["M9", 149.88, 144.04],
  ["M9", 149.88, 145.96],
  ["M9", 149.88, 147.88],
  ["M9", 149.88, 149.8],
  ["M9", 149.88, 151.72],
  ["M9", 149.88, 153.64],
  ["M9", 149.88, 155.56],
  ["M9", 149.88, 157.48],
  ["M9", 156.28, 144.04],
  ["M9", 156.28, 145.96],
  ["M9", 156.28, 147.88],
  ["M9", 156.28, 149.8],
  ["M9", 156.28, 151.72],
  ["M9", 156.28, 153.64],
  ["M9", 156.28, 155.56],
  ["M9", 156.28, 157.48],
  ["M9", 194.68, 144.04],
  ["M9", 194.68, 145.96],
  ["M9", 194.68, 147.88],
  ["M9", 194.68, 149.8],
  ["M9", 194.68, 151.72],
  ["M9", 194.68, 153.64],
  ["M9", 194.68, 155.56],
  ["M9", 194.68, 157.48],
  ["M9", 201.08, 144.04],
  ["M9", 201.08, 145.96],
  ["M9", 201.08, 147.88],
  ["M9", 201.08, 149.8],
  ["M9", 201.08, 151.72],
  ["M9", 201.08, 153.64],
  ["M9", 201.08, 155.56],
  ["M9", 201.08, 157.48],
  ["M9", 207.48, 144.04],
  ["M9", 207.48, 145.96],
  ["M9", 207.48, 147.88],
  ["M9", 207.48, 149.8],
  ["M9", 207.48, 151.72],
  ["M9", 207.48, 153.64],
  ["M9", 207.48, 155.56],
  ["M9", 207.48, 157.48],
]

[[mode]]
name = "func"
sdc = ["constraints/mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree"

[[allow]]
what = "unread_input"
names = ["l1i_req_ea[0]", "l1i_req_ea[1]", "l1i_req_ea[2]", "l1i_req_ea[3]", "l1i_req_ea[4]", "l1i_req_ea[5]",
         "l1i_req_ea[6]", "l1i_req_ea[7]", "l1i_req_ea[8]", "l1i_req_ea[9]", "l1i_req_ea[10]", "l1i_req_ea[11]",
         "l1d_req_ea[0]", "l1d_req_ea[1]", "l1d_req_ea[2]", "l1d_req_ea[3]", "l1d_req_ea[4]", "l1d_req_ea[5]",
         "l1d_req_ea[6]", "l1d_req_ea[7]", "l1d_req_ea[8]", "l1d_req_ea[9]", "l1d_req_ea[10]", "l1d_req_ea[11]"]
reason = "the page offset of a request, which translation never reads"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte offset of a 32-bit register access; registers are addressed by word"

[[allow]]
what = "unread_input"
names = ["walk_rsp_data[120]", "walk_rsp_data[121]", "walk_rsp_data[122]", "walk_rsp_data[123]",
         "walk_rsp_data[124]", "walk_rsp_data[125]", "walk_rsp_data[126]", "walk_rsp_data[127]",
         "walk_rsp_data[248]", "walk_rsp_data[249]", "walk_rsp_data[250]", "walk_rsp_data[251]",
         "walk_rsp_data[252]", "walk_rsp_data[253]", "walk_rsp_data[254]", "walk_rsp_data[255]",
         "walk_rsp_data[376]", "walk_rsp_data[377]", "walk_rsp_data[378]", "walk_rsp_data[379]",
         "walk_rsp_data[380]", "walk_rsp_data[381]", "walk_rsp_data[382]", "walk_rsp_data[383]",
         "walk_rsp_data[504]", "walk_rsp_data[505]", "walk_rsp_data[506]", "walk_rsp_data[507]",
         "walk_rsp_data[508]", "walk_rsp_data[509]", "walk_rsp_data[510]", "walk_rsp_data[511]"]
reason = "the top byte of each 128-bit entry of a walk line, which no radix, context or hashed entry uses"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of a response is always 0"

# A fall of the pin close to the edge can leave the two valids low a cycle
# later, while the master is in reset.
[[crossing]]
scheme = "other"
from = ["axi_aresetn"]
to = ["u_config.u_axi_slave.axi_bvalid$_DFF_P_", "u_config.u_axi_slave.axi_rvalid$_DFF_P_"]
modes = ["func"]
reason = "the AXI4-Lite reset pin clears axi_bvalid and axi_rvalid at the edge that samples it low; only its fall matters, because the synchronized reset holds both low until after its rise"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer on its own clock"

[[coverage.exclude]]
module = "mmu_walker"
text = ["default: begin"]
reason = "the walker state holds one of its nine named codes, since reset sets IDLE and every transition names a state, so no input reaches the default arm"
