include = ["signoff/wigeon_demod_compact.limits.toml", "signoff/crossings.toml"]
design = "design_compact.json"

# The power run and its window. Sign-off uses the workload over its whole run; the memory
# test's activity is taken with -D power_run=test=registers, whose window is the full test.
[vars]
power_run = "test=workload"

[files]
synth = "build/compact/synth/wigeon_demod.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wigeon_demod.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wigeon_demod.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SUPPLY FEED POINTS
# The chip's TopMetal2 straps are taken to run east to west every 150 um over the block, as
# over the landscape block, VDD at y = 100, 400, 700 and 1000 um and VSS at y = 250, 550, 850
# and 1150 um. Each net is fed where its own straps cross its TopMetal1 straps.
# The lists below are written by
#   python3 scripts/feed_points.py build/compact/flow/6_final.def --pitch 300 --offset VDD 100 --offset VSS 250
[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 81.16, 100.00], ["TopMetal1", 81.16, 400.00], ["TopMetal1", 81.16, 700.00], ["TopMetal1", 81.16, 1000.00], ["TopMetal1", 156.76, 100.00], ["TopMetal1", 156.76, 400.00], ["TopMetal1", 156.76, 700.00], ["TopMetal1", 156.76, 1000.00], ["TopMetal1", 232.36, 100.00], ["TopMetal1", 232.36, 400.00], ["TopMetal1", 232.36, 700.00], ["TopMetal1", 232.36, 1000.00], ["TopMetal1", 307.96, 100.00], ["TopMetal1", 307.96, 400.00], ["TopMetal1", 307.96, 700.00], ["TopMetal1", 307.96, 1000.00], ["TopMetal1", 383.56, 100.00], ["TopMetal1", 383.56, 400.00], ["TopMetal1", 383.56, 700.00], ["TopMetal1", 383.56, 1000.00], ["TopMetal1", 459.16, 100.00], ["TopMetal1", 459.16, 400.00], ["TopMetal1", 459.16, 700.00], ["TopMetal1", 459.16, 1000.00], ["TopMetal1", 534.76, 100.00], ["TopMetal1", 534.76, 400.00], ["TopMetal1", 534.76, 700.00], ["TopMetal1", 534.76, 1000.00], ["TopMetal1", 610.36, 100.00], ["TopMetal1", 610.36, 400.00], ["TopMetal1", 610.36, 700.00], ["TopMetal1", 610.36, 1000.00], ["TopMetal1", 685.96, 100.00], ["TopMetal1", 685.96, 400.00], ["TopMetal1", 685.96, 700.00], ["TopMetal1", 685.96, 1000.00], ["TopMetal1", 761.56, 100.00], ["TopMetal1", 761.56, 400.00], ["TopMetal1", 761.56, 700.00], ["TopMetal1", 761.56, 1000.00], ["TopMetal1", 837.16, 100.00], ["TopMetal1", 837.16, 400.00], ["TopMetal1", 837.16, 700.00], ["TopMetal1", 837.16, 1000.00], ["TopMetal1", 912.76, 100.00], ["TopMetal1", 912.76, 400.00], ["TopMetal1", 912.76, 700.00], ["TopMetal1", 912.76, 1000.00], ["TopMetal1", 988.36, 100.00], ["TopMetal1", 988.36, 400.00], ["TopMetal1", 988.36, 700.00], ["TopMetal1", 988.36, 1000.00], ["TopMetal1", 1063.96, 100.00], ["TopMetal1", 1063.96, 400.00], ["TopMetal1", 1063.96, 700.00], ["TopMetal1", 1063.96, 1000.00], ["TopMetal1", 1139.56, 100.00], ["TopMetal1", 1139.56, 400.00], ["TopMetal1", 1139.56, 700.00], ["TopMetal1", 1139.56, 1000.00], ["TopMetal1", 1215.16, 100.00], ["TopMetal1", 1215.16, 400.00], ["TopMetal1", 1215.16, 700.00], ["TopMetal1", 1215.16, 1000.00], ["TopMetal1", 1290.76, 100.00], ["TopMetal1", 1290.76, 400.00], ["TopMetal1", 1290.76, 700.00], ["TopMetal1", 1290.76, 1000.00], ["TopMetal1", 1366.36, 100.00], ["TopMetal1", 1366.36, 400.00], ["TopMetal1", 1366.36, 700.00], ["TopMetal1", 1366.36, 1000.00], ["TopMetal1", 1441.96, 100.00], ["TopMetal1", 1441.96, 400.00], ["TopMetal1", 1441.96, 700.00], ["TopMetal1", 1441.96, 1000.00], ["TopMetal1", 1517.56, 100.00], ["TopMetal1", 1517.56, 400.00], ["TopMetal1", 1517.56, 700.00], ["TopMetal1", 1517.56, 1000.00], ["TopMetal1", 1593.16, 100.00], ["TopMetal1", 1593.16, 400.00], ["TopMetal1", 1593.16, 700.00], ["TopMetal1", 1593.16, 1000.00], ["TopMetal1", 1668.76, 100.00], ["TopMetal1", 1668.76, 400.00], ["TopMetal1", 1668.76, 700.00], ["TopMetal1", 1668.76, 1000.00], ["TopMetal1", 1744.36, 100.00], ["TopMetal1", 1744.36, 400.00], ["TopMetal1", 1744.36, 700.00], ["TopMetal1", 1744.36, 1000.00]]
sources.VSS = [["TopMetal1", 43.36, 250.00], ["TopMetal1", 43.36, 550.00], ["TopMetal1", 43.36, 850.00], ["TopMetal1", 43.36, 1150.00], ["TopMetal1", 118.96, 250.00], ["TopMetal1", 118.96, 550.00], ["TopMetal1", 118.96, 850.00], ["TopMetal1", 118.96, 1150.00], ["TopMetal1", 194.56, 250.00], ["TopMetal1", 194.56, 550.00], ["TopMetal1", 194.56, 850.00], ["TopMetal1", 194.56, 1150.00], ["TopMetal1", 270.16, 250.00], ["TopMetal1", 270.16, 550.00], ["TopMetal1", 270.16, 850.00], ["TopMetal1", 270.16, 1150.00], ["TopMetal1", 345.76, 250.00], ["TopMetal1", 345.76, 550.00], ["TopMetal1", 345.76, 850.00], ["TopMetal1", 345.76, 1150.00], ["TopMetal1", 421.36, 250.00], ["TopMetal1", 421.36, 550.00], ["TopMetal1", 421.36, 850.00], ["TopMetal1", 421.36, 1150.00], ["TopMetal1", 496.96, 250.00], ["TopMetal1", 496.96, 550.00], ["TopMetal1", 496.96, 850.00], ["TopMetal1", 496.96, 1150.00], ["TopMetal1", 572.56, 250.00], ["TopMetal1", 572.56, 550.00], ["TopMetal1", 572.56, 850.00], ["TopMetal1", 572.56, 1150.00], ["TopMetal1", 648.16, 250.00], ["TopMetal1", 648.16, 550.00], ["TopMetal1", 648.16, 850.00], ["TopMetal1", 648.16, 1150.00], ["TopMetal1", 723.76, 250.00], ["TopMetal1", 723.76, 550.00], ["TopMetal1", 723.76, 850.00], ["TopMetal1", 723.76, 1150.00], ["TopMetal1", 799.36, 250.00], ["TopMetal1", 799.36, 550.00], ["TopMetal1", 799.36, 850.00], ["TopMetal1", 799.36, 1150.00], ["TopMetal1", 874.96, 250.00], ["TopMetal1", 874.96, 550.00], ["TopMetal1", 874.96, 850.00], ["TopMetal1", 874.96, 1150.00], ["TopMetal1", 950.56, 250.00], ["TopMetal1", 950.56, 550.00], ["TopMetal1", 950.56, 850.00], ["TopMetal1", 950.56, 1150.00], ["TopMetal1", 1026.16, 250.00], ["TopMetal1", 1026.16, 550.00], ["TopMetal1", 1026.16, 850.00], ["TopMetal1", 1026.16, 1150.00], ["TopMetal1", 1101.76, 250.00], ["TopMetal1", 1101.76, 550.00], ["TopMetal1", 1101.76, 850.00], ["TopMetal1", 1101.76, 1150.00], ["TopMetal1", 1177.36, 250.00], ["TopMetal1", 1177.36, 550.00], ["TopMetal1", 1177.36, 850.00], ["TopMetal1", 1177.36, 1150.00], ["TopMetal1", 1252.96, 250.00], ["TopMetal1", 1252.96, 550.00], ["TopMetal1", 1252.96, 850.00], ["TopMetal1", 1252.96, 1150.00], ["TopMetal1", 1328.56, 250.00], ["TopMetal1", 1328.56, 550.00], ["TopMetal1", 1328.56, 850.00], ["TopMetal1", 1328.56, 1150.00], ["TopMetal1", 1404.16, 250.00], ["TopMetal1", 1404.16, 550.00], ["TopMetal1", 1404.16, 850.00], ["TopMetal1", 1404.16, 1150.00], ["TopMetal1", 1479.76, 250.00], ["TopMetal1", 1479.76, 550.00], ["TopMetal1", 1479.76, 850.00], ["TopMetal1", 1479.76, 1150.00], ["TopMetal1", 1555.36, 250.00], ["TopMetal1", 1555.36, 550.00], ["TopMetal1", 1555.36, 850.00], ["TopMetal1", 1555.36, 1150.00], ["TopMetal1", 1630.96, 250.00], ["TopMetal1", 1630.96, 550.00], ["TopMetal1", 1630.96, 850.00], ["TopMetal1", 1630.96, 1150.00], ["TopMetal1", 1706.56, 250.00], ["TopMetal1", 1706.56, 550.00], ["TopMetal1", 1706.56, 850.00], ["TopMetal1", 1706.56, 1150.00]]

# GOALS OF THE PROJECT
# The flywheel's goals, counted from the first lock of each bench run: no frame lost to a
# missed unique word, and no packet from a frame whose next unique word was not accepted.
[[goal]]
figure = "bench_max_uw_frames_lost"
max = 0

[[goal]]
figure = "bench_max_unconfirmed_packets"
max = 0

# Power on the workload (the [power] run and window above), 20% below the 26.3 mW of the
# flywheel layout: the plan's power recovery.
[[goal]]
figure = "power_mw"
max = 21.0

# MEMORY TEST FAULTS
# Each breaks one logical memory at its wrapper instance in the compact's SRAMs. The registers
# run must then fail with a message that gives the whole FAIL field, so a second fail bit
# would not match.
[[fault]]
patch = "tests/faults/compact_bank1_stuck_bit.patch"
command = "make sim OUTLINE=compact SIM_TEST=registers SIM_DIR=build/faults/compact_bank1"
says = "memory test FAIL = 0000010: deinterleaver bank 1"

[[fault]]
patch = "tests/faults/compact_survivor1_address_decoder.patch"
command = "make sim OUTLINE=compact SIM_TEST=registers SIM_DIR=build/faults/compact_survivor1"
says = "memory test FAIL = 0100000: survivor bank 1"

[[fault]]
patch = "tests/faults/compact_port_b_stuck_bit.patch"
command = "make sim OUTLINE=compact SIM_TEST=registers SIM_DIR=build/faults/compact_port_b"
says = "memory test FAIL = 1000000: output buffer"
