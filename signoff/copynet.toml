include = "signoff/copynet.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the flow's build folder, and release 1.0's routed stepping A, rebuilt from its
# commit by make release-1.0
[vars]
flow = "build/flow"
release_1 = "build/release-1.0/build/flow"

# The routing fabric abuts the east edge and the port blocks the west, built to release
# 1.0's abstract, so the die and every pin stay as they were.
[frozen]
start = "$release_1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.0's die and pins, to which the neighbouring blocks are built"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through the two-stage reset synchroniser"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location during placement"

# ports outside their own mode keep a budget so that every mode times every port
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "slot_sync"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "queue_ready"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# The block is fed where the chip's TopMetal2 straps cross its TopMetal1 supply straps: a
# TopMetal2 strap of each net every 600 um, VSS half a pitch from VDD. The points come from
# scripts/supply_feeds.py on the final DEF.
[power]
sources.VDD = [
    ["TopMetal1", 47.88, 311.12],
    ["TopMetal1", 47.88, 911.12],
    ["TopMetal1", 47.88, 1511.12],
    ["TopMetal1", 47.88, 2111.12],
    ["TopMetal1", 123.48, 311.12],
    ["TopMetal1", 123.48, 911.12],
    ["TopMetal1", 123.48, 1511.12],
    ["TopMetal1", 123.48, 2111.12],
    ["TopMetal1", 199.08, 311.12],
    ["TopMetal1", 199.08, 911.12],
    ["TopMetal1", 199.08, 1511.12],
    ["TopMetal1", 199.08, 2111.12],
    ["TopMetal1", 274.68, 311.12],
    ["TopMetal1", 274.68, 911.12],
    ["TopMetal1", 274.68, 1511.12],
    ["TopMetal1", 274.68, 2111.12],
    ["TopMetal1", 350.28, 311.12],
    ["TopMetal1", 350.28, 911.12],
    ["TopMetal1", 350.28, 1511.12],
    ["TopMetal1", 350.28, 2111.12],
    ["TopMetal1", 425.88, 311.12],
    ["TopMetal1", 425.88, 911.12],
    ["TopMetal1", 425.88, 1511.12],
    ["TopMetal1", 425.88, 2111.12],
    ["TopMetal1", 501.48, 311.12],
    ["TopMetal1", 501.48, 911.12],
    ["TopMetal1", 501.48, 1511.12],
    ["TopMetal1", 501.48, 2111.12],
    ["TopMetal1", 577.08, 311.12],
    ["TopMetal1", 577.08, 911.12],
    ["TopMetal1", 577.08, 1511.12],
    ["TopMetal1", 577.08, 2111.12],
    ["TopMetal1", 652.68, 311.12],
    ["TopMetal1", 652.68, 911.12],
    ["TopMetal1", 652.68, 1511.12],
    ["TopMetal1", 652.68, 2111.12],
    ["TopMetal1", 728.28, 311.12],
    ["TopMetal1", 728.28, 911.12],
    ["TopMetal1", 728.28, 1511.12],
    ["TopMetal1", 728.28, 2111.12],
    ["TopMetal1", 803.88, 311.12],
    ["TopMetal1", 803.88, 911.12],
    ["TopMetal1", 803.88, 1511.12],
    ["TopMetal1", 803.88, 2111.12],
    ["TopMetal1", 879.48, 311.12],
    ["TopMetal1", 879.48, 911.12],
    ["TopMetal1", 879.48, 1511.12],
    ["TopMetal1", 879.48, 2111.12],
    ["TopMetal1", 955.08, 311.12],
    ["TopMetal1", 955.08, 911.12],
    ["TopMetal1", 955.08, 1511.12],
    ["TopMetal1", 955.08, 2111.12],
    ["TopMetal1", 1030.68, 311.12],
    ["TopMetal1", 1030.68, 911.12],
    ["TopMetal1", 1030.68, 1511.12],
    ["TopMetal1", 1030.68, 2111.12],
    ["TopMetal1", 1106.28, 311.12],
    ["TopMetal1", 1106.28, 911.12],
    ["TopMetal1", 1106.28, 1511.12],
    ["TopMetal1", 1106.28, 2111.12],
    ["TopMetal1", 1181.88, 311.12],
    ["TopMetal1", 1181.88, 911.12],
    ["TopMetal1", 1181.88, 1511.12],
    ["TopMetal1", 1181.88, 2111.12],
    ["TopMetal1", 1257.48, 311.12],
    ["TopMetal1", 1257.48, 911.12],
    ["TopMetal1", 1257.48, 1511.12],
    ["TopMetal1", 1257.48, 2111.12],
    ["TopMetal1", 1333.08, 311.12],
    ["TopMetal1", 1333.08, 911.12],
    ["TopMetal1", 1333.08, 1511.12],
    ["TopMetal1", 1333.08, 2111.12],
    ["TopMetal1", 1408.68, 311.12],
    ["TopMetal1", 1408.68, 911.12],
    ["TopMetal1", 1408.68, 1511.12],
    ["TopMetal1", 1408.68, 2111.12],
    ["TopMetal1", 1484.28, 311.12],
    ["TopMetal1", 1484.28, 911.12],
    ["TopMetal1", 1484.28, 1511.12],
    ["TopMetal1", 1484.28, 2111.12],
    ["TopMetal1", 1559.88, 311.12],
    ["TopMetal1", 1559.88, 911.12],
    ["TopMetal1", 1559.88, 1511.12],
    ["TopMetal1", 1559.88, 2111.12],
]
sources.VSS = [
    ["TopMetal1", 85.68, 610.71],
    ["TopMetal1", 85.68, 1210.71],
    ["TopMetal1", 85.68, 1810.71],
    ["TopMetal1", 161.28, 610.71],
    ["TopMetal1", 161.28, 1210.71],
    ["TopMetal1", 161.28, 1810.71],
    ["TopMetal1", 236.88, 610.71],
    ["TopMetal1", 236.88, 1210.71],
    ["TopMetal1", 236.88, 1810.71],
    ["TopMetal1", 312.48, 610.71],
    ["TopMetal1", 312.48, 1210.71],
    ["TopMetal1", 312.48, 1810.71],
    ["TopMetal1", 388.08, 610.71],
    ["TopMetal1", 388.08, 1210.71],
    ["TopMetal1", 388.08, 1810.71],
    ["TopMetal1", 463.68, 610.71],
    ["TopMetal1", 463.68, 1210.71],
    ["TopMetal1", 463.68, 1810.71],
    ["TopMetal1", 539.28, 610.71],
    ["TopMetal1", 539.28, 1210.71],
    ["TopMetal1", 539.28, 1810.71],
    ["TopMetal1", 614.88, 610.71],
    ["TopMetal1", 614.88, 1210.71],
    ["TopMetal1", 614.88, 1810.71],
    ["TopMetal1", 690.48, 610.71],
    ["TopMetal1", 690.48, 1210.71],
    ["TopMetal1", 690.48, 1810.71],
    ["TopMetal1", 766.08, 610.71],
    ["TopMetal1", 766.08, 1210.71],
    ["TopMetal1", 766.08, 1810.71],
    ["TopMetal1", 841.68, 610.71],
    ["TopMetal1", 841.68, 1210.71],
    ["TopMetal1", 841.68, 1810.71],
    ["TopMetal1", 917.28, 610.71],
    ["TopMetal1", 917.28, 1210.71],
    ["TopMetal1", 917.28, 1810.71],
    ["TopMetal1", 992.88, 610.71],
    ["TopMetal1", 992.88, 1210.71],
    ["TopMetal1", 992.88, 1810.71],
    ["TopMetal1", 1068.48, 610.71],
    ["TopMetal1", 1068.48, 1210.71],
    ["TopMetal1", 1068.48, 1810.71],
    ["TopMetal1", 1144.08, 610.71],
    ["TopMetal1", 1144.08, 1210.71],
    ["TopMetal1", 1144.08, 1810.71],
    ["TopMetal1", 1219.68, 610.71],
    ["TopMetal1", 1219.68, 1210.71],
    ["TopMetal1", 1219.68, 1810.71],
    ["TopMetal1", 1295.28, 610.71],
    ["TopMetal1", 1295.28, 1210.71],
    ["TopMetal1", 1295.28, 1810.71],
    ["TopMetal1", 1370.88, 610.71],
    ["TopMetal1", 1370.88, 1210.71],
    ["TopMetal1", 1370.88, 1810.71],
    ["TopMetal1", 1446.48, 610.71],
    ["TopMetal1", 1446.48, 1210.71],
    ["TopMetal1", 1446.48, 1810.71],
    ["TopMetal1", 1522.08, 610.71],
    ["TopMetal1", 1522.08, 1210.71],
    ["TopMetal1", 1522.08, 1810.71],
    ["TopMetal1", 1597.68, 610.71],
    ["TopMetal1", 1597.68, 1210.71],
    ["TopMetal1", 1597.68, 1810.71],
]

# The extra rules run on one core and take over an hour at this die size.
[decks]
extra_rules = false

# Faults in the project's own checks of stepping A, each planted in a copy of the project.
# The copy's build folder holds only the built files over 1 MB that the run reads or that
# a fault needs.
[[fault]]
name = "placement_queue_macro_turned"
build = "python3 tests/faults/turn_queue_macro.py build/flow/8_detail_place.def"
command = "make check-placed"
says = "FAIL macro orientation"
release = true
needs = ["build/flow/8_detail_place.def"]

# The room report stops the final stage when it finds none of a change's registers, and
# does not judge their slack. The stage runs again from the routed database alone.
[[fault]]
name = "room_change1_names"
patch = "tests/faults/room_change1_names.patch"
command = "make final -o build/flow/12_detail_route.odb"
says = "no cell matches u_running_adder.run_counter*"
release = true
needs = ["build/flow/12_detail_route.odb"]

# caught by the testbench, which watches every macro's enable in test mode
[[fault]]
patch = "tests/faults/queue_macro_test_mode.patch"
fails = "bench"

# the specification's power limit at 117.5 MHz, judged on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 82.45
