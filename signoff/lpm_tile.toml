include = "signoff/lpm_tile.limits.toml"
design = "designs/lpm_tile.json"

[files]
synth = "build/lpm_tile/synth.v"
def = "build/lpm_tile/6_final.def"
gds = "build/lpm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { slow = "build/kit/lib/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/fakeram_256x64.sv"]

# the tile's own share of each port cycle, against the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.532]
output_ns = [0.0, 0.532]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into four chains during layout, and scan_en is low in functional use"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[15]"]
reason = "log fields are 15 bits wide, so the interface defines bit 15 of the read data as 0"

# The top feeds the tile through its M7 straps, 10.8 um apart and alternating VDD and
# VSS, which land on the tile's M6 supply pins. Each point is a crossing of such a strap
# with an M6 strap of the same net. The memories' Liberty already gives each of them about
# 3.9 mW in the workload, above the 1.8 mW that the specification assumes, so no macro
# power is added on top.
[power]
sources.VDD = [
    ["M6", 2.000, 1.437], ["M6", 12.800, 1.437], ["M6", 23.600, 1.437], ["M6", 34.400, 1.437], ["M6", 45.200, 1.437], ["M6", 56.000, 1.437], ["M6", 66.800, 1.437], ["M6", 77.600, 1.437], ["M6", 88.400, 1.437], ["M6", 99.200, 1.437], ["M6", 110.000, 1.437], ["M6", 120.800, 1.437], ["M6", 131.600, 1.437],
    ["M6", 2.000, 6.837], ["M6", 12.800, 6.837], ["M6", 23.600, 6.837], ["M6", 34.400, 6.837], ["M6", 45.200, 6.837], ["M6", 56.000, 6.837], ["M6", 66.800, 6.837], ["M6", 77.600, 6.837], ["M6", 88.400, 6.837], ["M6", 99.200, 6.837], ["M6", 110.000, 6.837], ["M6", 120.800, 6.837], ["M6", 131.600, 6.837],
    ["M6", 2.000, 12.237], ["M6", 12.800, 12.237], ["M6", 23.600, 12.237], ["M6", 34.400, 12.237], ["M6", 45.200, 12.237], ["M6", 56.000, 12.237], ["M6", 66.800, 12.237], ["M6", 77.600, 12.237], ["M6", 88.400, 12.237], ["M6", 99.200, 12.237], ["M6", 110.000, 12.237], ["M6", 120.800, 12.237], ["M6", 131.600, 12.237],
    ["M6", 2.000, 17.637], ["M6", 12.800, 17.637], ["M6", 23.600, 17.637], ["M6", 34.400, 17.637], ["M6", 45.200, 17.637], ["M6", 56.000, 17.637], ["M6", 66.800, 17.637], ["M6", 77.600, 17.637], ["M6", 88.400, 17.637], ["M6", 99.200, 17.637], ["M6", 110.000, 17.637], ["M6", 120.800, 17.637], ["M6", 131.600, 17.637],
    ["M6", 2.000, 23.037], ["M6", 12.800, 23.037], ["M6", 23.600, 23.037], ["M6", 34.400, 23.037], ["M6", 45.200, 23.037], ["M6", 56.000, 23.037], ["M6", 66.800, 23.037], ["M6", 77.600, 23.037], ["M6", 88.400, 23.037], ["M6", 99.200, 23.037], ["M6", 110.000, 23.037], ["M6", 120.800, 23.037], ["M6", 131.600, 23.037],
    ["M6", 2.000, 28.437], ["M6", 12.800, 28.437], ["M6", 23.600, 28.437], ["M6", 34.400, 28.437], ["M6", 45.200, 28.437], ["M6", 56.000, 28.437], ["M6", 66.800, 28.437], ["M6", 77.600, 28.437], ["M6", 88.400, 28.437], ["M6", 99.200, 28.437], ["M6", 110.000, 28.437], ["M6", 120.800, 28.437], ["M6", 131.600, 28.437],
    ["M6", 2.000, 33.837], ["M6", 12.800, 33.837], ["M6", 23.600, 33.837], ["M6", 34.400, 33.837], ["M6", 45.200, 33.837], ["M6", 56.000, 33.837], ["M6", 66.800, 33.837], ["M6", 77.600, 33.837], ["M6", 88.400, 33.837], ["M6", 99.200, 33.837], ["M6", 110.000, 33.837], ["M6", 120.800, 33.837], ["M6", 131.600, 33.837],
    ["M6", 2.000, 39.237], ["M6", 12.800, 39.237], ["M6", 23.600, 39.237], ["M6", 34.400, 39.237], ["M6", 45.200, 39.237], ["M6", 56.000, 39.237], ["M6", 66.800, 39.237], ["M6", 77.600, 39.237], ["M6", 88.400, 39.237], ["M6", 99.200, 39.237], ["M6", 110.000, 39.237], ["M6", 120.800, 39.237], ["M6", 131.600, 39.237],
    ["M6", 2.000, 44.637], ["M6", 12.800, 44.637], ["M6", 23.600, 44.637], ["M6", 34.400, 44.637], ["M6", 45.200, 44.637], ["M6", 56.000, 44.637], ["M6", 66.800, 44.637], ["M6", 77.600, 44.637], ["M6", 88.400, 44.637], ["M6", 99.200, 44.637], ["M6", 110.000, 44.637], ["M6", 120.800, 44.637], ["M6", 131.600, 44.637],
    ["M6", 2.000, 50.037], ["M6", 12.800, 50.037], ["M6", 23.600, 50.037], ["M6", 34.400, 50.037], ["M6", 45.200, 50.037], ["M6", 56.000, 50.037], ["M6", 66.800, 50.037], ["M6", 77.600, 50.037], ["M6", 88.400, 50.037], ["M6", 99.200, 50.037], ["M6", 110.000, 50.037], ["M6", 120.800, 50.037], ["M6", 131.600, 50.037],
    ["M6", 2.000, 55.437], ["M6", 12.800, 55.437], ["M6", 23.600, 55.437], ["M6", 34.400, 55.437], ["M6", 45.200, 55.437], ["M6", 56.000, 55.437], ["M6", 66.800, 55.437], ["M6", 77.600, 55.437], ["M6", 88.400, 55.437], ["M6", 99.200, 55.437], ["M6", 110.000, 55.437], ["M6", 120.800, 55.437], ["M6", 131.600, 55.437],
    ["M6", 2.000, 60.837], ["M6", 12.800, 60.837], ["M6", 23.600, 60.837], ["M6", 34.400, 60.837], ["M6", 45.200, 60.837], ["M6", 56.000, 60.837], ["M6", 66.800, 60.837], ["M6", 77.600, 60.837], ["M6", 88.400, 60.837], ["M6", 99.200, 60.837], ["M6", 110.000, 60.837], ["M6", 120.800, 60.837], ["M6", 131.600, 60.837],
    ["M6", 2.000, 66.237], ["M6", 12.800, 66.237], ["M6", 23.600, 66.237], ["M6", 34.400, 66.237], ["M6", 45.200, 66.237], ["M6", 56.000, 66.237], ["M6", 66.800, 66.237], ["M6", 77.600, 66.237], ["M6", 88.400, 66.237], ["M6", 99.200, 66.237], ["M6", 110.000, 66.237], ["M6", 120.800, 66.237], ["M6", 131.600, 66.237],
    ["M6", 2.000, 71.637], ["M6", 12.800, 71.637], ["M6", 23.600, 71.637], ["M6", 34.400, 71.637], ["M6", 45.200, 71.637], ["M6", 56.000, 71.637], ["M6", 66.800, 71.637], ["M6", 77.600, 71.637], ["M6", 88.400, 71.637], ["M6", 99.200, 71.637], ["M6", 110.000, 71.637], ["M6", 120.800, 71.637], ["M6", 131.600, 71.637],
    ["M6", 2.000, 77.037], ["M6", 12.800, 77.037], ["M6", 23.600, 77.037], ["M6", 34.400, 77.037], ["M6", 45.200, 77.037], ["M6", 56.000, 77.037], ["M6", 66.800, 77.037], ["M6", 77.600, 77.037], ["M6", 88.400, 77.037], ["M6", 99.200, 77.037], ["M6", 110.000, 77.037], ["M6", 120.800, 77.037], ["M6", 131.600, 77.037],
    ["M6", 2.000, 82.437], ["M6", 12.800, 82.437], ["M6", 23.600, 82.437], ["M6", 34.400, 82.437], ["M6", 45.200, 82.437], ["M6", 56.000, 82.437], ["M6", 66.800, 82.437], ["M6", 77.600, 82.437], ["M6", 88.400, 82.437], ["M6", 99.200, 82.437], ["M6", 110.000, 82.437], ["M6", 120.800, 82.437], ["M6", 131.600, 82.437],
    ["M6", 2.000, 87.837], ["M6", 12.800, 87.837], ["M6", 23.600, 87.837], ["M6", 34.400, 87.837], ["M6", 45.200, 87.837], ["M6", 56.000, 87.837], ["M6", 66.800, 87.837], ["M6", 77.600, 87.837], ["M6", 88.400, 87.837], ["M6", 99.200, 87.837], ["M6", 110.000, 87.837], ["M6", 120.800, 87.837], ["M6", 131.600, 87.837],
    ["M6", 2.000, 93.237], ["M6", 12.800, 93.237], ["M6", 23.600, 93.237], ["M6", 34.400, 93.237], ["M6", 45.200, 93.237], ["M6", 56.000, 93.237], ["M6", 66.800, 93.237], ["M6", 77.600, 93.237], ["M6", 88.400, 93.237], ["M6", 99.200, 93.237], ["M6", 110.000, 93.237], ["M6", 120.800, 93.237], ["M6", 131.600, 93.237]
]
sources.VSS = [
    ["M6", 7.400, 1.053], ["M6", 18.200, 1.053], ["M6", 29.000, 1.053], ["M6", 39.800, 1.053], ["M6", 50.600, 1.053], ["M6", 61.400, 1.053], ["M6", 72.200, 1.053], ["M6", 83.000, 1.053], ["M6", 93.800, 1.053], ["M6", 104.600, 1.053], ["M6", 115.400, 1.053], ["M6", 126.200, 1.053], ["M6", 137.000, 1.053],
    ["M6", 7.400, 6.453], ["M6", 18.200, 6.453], ["M6", 29.000, 6.453], ["M6", 39.800, 6.453], ["M6", 50.600, 6.453], ["M6", 61.400, 6.453], ["M6", 72.200, 6.453], ["M6", 83.000, 6.453], ["M6", 93.800, 6.453], ["M6", 104.600, 6.453], ["M6", 115.400, 6.453], ["M6", 126.200, 6.453], ["M6", 137.000, 6.453],
    ["M6", 7.400, 11.853], ["M6", 18.200, 11.853], ["M6", 29.000, 11.853], ["M6", 39.800, 11.853], ["M6", 50.600, 11.853], ["M6", 61.400, 11.853], ["M6", 72.200, 11.853], ["M6", 83.000, 11.853], ["M6", 93.800, 11.853], ["M6", 104.600, 11.853], ["M6", 115.400, 11.853], ["M6", 126.200, 11.853], ["M6", 137.000, 11.853],
    ["M6", 7.400, 17.253], ["M6", 18.200, 17.253], ["M6", 29.000, 17.253], ["M6", 39.800, 17.253], ["M6", 50.600, 17.253], ["M6", 61.400, 17.253], ["M6", 72.200, 17.253], ["M6", 83.000, 17.253], ["M6", 93.800, 17.253], ["M6", 104.600, 17.253], ["M6", 115.400, 17.253], ["M6", 126.200, 17.253], ["M6", 137.000, 17.253],
    ["M6", 7.400, 22.653], ["M6", 18.200, 22.653], ["M6", 29.000, 22.653], ["M6", 39.800, 22.653], ["M6", 50.600, 22.653], ["M6", 61.400, 22.653], ["M6", 72.200, 22.653], ["M6", 83.000, 22.653], ["M6", 93.800, 22.653], ["M6", 104.600, 22.653], ["M6", 115.400, 22.653], ["M6", 126.200, 22.653], ["M6", 137.000, 22.653],
    ["M6", 7.400, 28.053], ["M6", 18.200, 28.053], ["M6", 29.000, 28.053], ["M6", 39.800, 28.053], ["M6", 50.600, 28.053], ["M6", 61.400, 28.053], ["M6", 72.200, 28.053], ["M6", 83.000, 28.053], ["M6", 93.800, 28.053], ["M6", 104.600, 28.053], ["M6", 115.400, 28.053], ["M6", 126.200, 28.053], ["M6", 137.000, 28.053],
    ["M6", 7.400, 33.453], ["M6", 18.200, 33.453], ["M6", 29.000, 33.453], ["M6", 39.800, 33.453], ["M6", 50.600, 33.453], ["M6", 61.400, 33.453], ["M6", 72.200, 33.453], ["M6", 83.000, 33.453], ["M6", 93.800, 33.453], ["M6", 104.600, 33.453], ["M6", 115.400, 33.453], ["M6", 126.200, 33.453], ["M6", 137.000, 33.453],
    ["M6", 7.400, 38.853], ["M6", 18.200, 38.853], ["M6", 29.000, 38.853], ["M6", 39.800, 38.853], ["M6", 50.600, 38.853], ["M6", 61.400, 38.853], ["M6", 72.200, 38.853], ["M6", 83.000, 38.853], ["M6", 93.800, 38.853], ["M6", 104.600, 38.853], ["M6", 115.400, 38.853], ["M6", 126.200, 38.853], ["M6", 137.000, 38.853],
    ["M6", 7.400, 44.253], ["M6", 18.200, 44.253], ["M6", 29.000, 44.253], ["M6", 39.800, 44.253], ["M6", 50.600, 44.253], ["M6", 61.400, 44.253], ["M6", 72.200, 44.253], ["M6", 83.000, 44.253], ["M6", 93.800, 44.253], ["M6", 104.600, 44.253], ["M6", 115.400, 44.253], ["M6", 126.200, 44.253], ["M6", 137.000, 44.253],
    ["M6", 7.400, 49.653], ["M6", 18.200, 49.653], ["M6", 29.000, 49.653], ["M6", 39.800, 49.653], ["M6", 50.600, 49.653], ["M6", 61.400, 49.653], ["M6", 72.200, 49.653], ["M6", 83.000, 49.653], ["M6", 93.800, 49.653], ["M6", 104.600, 49.653], ["M6", 115.400, 49.653], ["M6", 126.200, 49.653], ["M6", 137.000, 49.653],
    ["M6", 7.400, 55.053], ["M6", 18.200, 55.053], ["M6", 29.000, 55.053], ["M6", 39.800, 55.053], ["M6", 50.600, 55.053], ["M6", 61.400, 55.053], ["M6", 72.200, 55.053], ["M6", 83.000, 55.053], ["M6", 93.800, 55.053], ["M6", 104.600, 55.053], ["M6", 115.400, 55.053], ["M6", 126.200, 55.053], ["M6", 137.000, 55.053],
    ["M6", 7.400, 60.453], ["M6", 18.200, 60.453], ["M6", 29.000, 60.453], ["M6", 39.800, 60.453], ["M6", 50.600, 60.453], ["M6", 61.400, 60.453], ["M6", 72.200, 60.453], ["M6", 83.000, 60.453], ["M6", 93.800, 60.453], ["M6", 104.600, 60.453], ["M6", 115.400, 60.453], ["M6", 126.200, 60.453], ["M6", 137.000, 60.453],
    ["M6", 7.400, 65.853], ["M6", 18.200, 65.853], ["M6", 29.000, 65.853], ["M6", 39.800, 65.853], ["M6", 50.600, 65.853], ["M6", 61.400, 65.853], ["M6", 72.200, 65.853], ["M6", 83.000, 65.853], ["M6", 93.800, 65.853], ["M6", 104.600, 65.853], ["M6", 115.400, 65.853], ["M6", 126.200, 65.853], ["M6", 137.000, 65.853],
    ["M6", 7.400, 71.253], ["M6", 18.200, 71.253], ["M6", 29.000, 71.253], ["M6", 39.800, 71.253], ["M6", 50.600, 71.253], ["M6", 61.400, 71.253], ["M6", 72.200, 71.253], ["M6", 83.000, 71.253], ["M6", 93.800, 71.253], ["M6", 104.600, 71.253], ["M6", 115.400, 71.253], ["M6", 126.200, 71.253], ["M6", 137.000, 71.253],
    ["M6", 7.400, 76.653], ["M6", 18.200, 76.653], ["M6", 29.000, 76.653], ["M6", 39.800, 76.653], ["M6", 50.600, 76.653], ["M6", 61.400, 76.653], ["M6", 72.200, 76.653], ["M6", 83.000, 76.653], ["M6", 93.800, 76.653], ["M6", 104.600, 76.653], ["M6", 115.400, 76.653], ["M6", 126.200, 76.653], ["M6", 137.000, 76.653],
    ["M6", 7.400, 82.053], ["M6", 18.200, 82.053], ["M6", 29.000, 82.053], ["M6", 39.800, 82.053], ["M6", 50.600, 82.053], ["M6", 61.400, 82.053], ["M6", 72.200, 82.053], ["M6", 83.000, 82.053], ["M6", 93.800, 82.053], ["M6", 104.600, 82.053], ["M6", 115.400, 82.053], ["M6", 126.200, 82.053], ["M6", 137.000, 82.053],
    ["M6", 7.400, 87.453], ["M6", 18.200, 87.453], ["M6", 29.000, 87.453], ["M6", 39.800, 87.453], ["M6", 50.600, 87.453], ["M6", 61.400, 87.453], ["M6", 72.200, 87.453], ["M6", 83.000, 87.453], ["M6", 93.800, 87.453], ["M6", 104.600, 87.453], ["M6", 115.400, 87.453], ["M6", 126.200, 87.453], ["M6", 137.000, 87.453],
    ["M6", 7.400, 92.853], ["M6", 18.200, 92.853], ["M6", 29.000, 92.853], ["M6", 39.800, 92.853], ["M6", 50.600, 92.853], ["M6", 61.400, 92.853], ["M6", 72.200, 92.853], ["M6", 83.000, 92.853], ["M6", 93.800, 92.853], ["M6", 104.600, 92.853], ["M6", 115.400, 92.853], ["M6", 126.200, 92.853], ["M6", 137.000, 92.853]
]
