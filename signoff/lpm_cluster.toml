include = "signoff/lpm_cluster.limits.toml"
design = "designs/lpm_cluster.json"

# The top holds 90,000 cells and eight tiles, so the tools get three times their time.
patience = 3

[files]
synth = "build/lpm_cluster/synth.v"
def = "build/lpm_cluster/6_final.def"
gds = "build/lpm_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { slow = "build/kit/lib/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/fakeram_256x64.sv"]

# The tile is simulated as its RTL by the cluster testbench where it stands.
[[macro]]
name = "lpm_tile"
lef = "build/lpm_tile/views/lpm_tile.lef"
gds = "build/lpm_tile/6_final.gds"
lib = { slow = "build/lpm_tile/views/lpm_tile.slow.lib", typical = "build/lpm_tile/views/lpm_tile.typical.lib", fast = "build/lpm_tile/views/lpm_tile.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into eight chains during layout, each through the four chains of one tile, and scan_en is low in functional use"

# The supplies enter through an area array of 16 um bumps on the M9 straps. Each
# rail has a bump on every second strap of its net and every 43.2 um along it,
# and the VSS array is offset by half a pitch both ways. Each bump is five points
# along the strap under its pad.
[power]
sources.VDD = [
    ["M9", 17.500, 14.600], ["M9", 17.500, 18.100], ["M9", 17.500, 21.600], ["M9", 17.500, 25.100], ["M9", 17.500, 28.600],
    ["M9", 17.500, 57.800], ["M9", 17.500, 61.300], ["M9", 17.500, 64.800], ["M9", 17.500, 68.300], ["M9", 17.500, 71.800],
    ["M9", 17.500, 101.000], ["M9", 17.500, 104.500], ["M9", 17.500, 108.000], ["M9", 17.500, 111.500], ["M9", 17.500, 115.000],
    ["M9", 17.500, 144.200], ["M9", 17.500, 147.700], ["M9", 17.500, 151.200], ["M9", 17.500, 154.700], ["M9", 17.500, 158.200],
    ["M9", 17.500, 187.400], ["M9", 17.500, 190.900], ["M9", 17.500, 194.400], ["M9", 17.500, 197.900], ["M9", 17.500, 201.400],
    ["M9", 17.500, 230.600], ["M9", 17.500, 234.100], ["M9", 17.500, 237.600], ["M9", 17.500, 241.100], ["M9", 17.500, 244.600],
    ["M9", 17.500, 273.800], ["M9", 17.500, 277.300], ["M9", 17.500, 280.800], ["M9", 17.500, 284.300], ["M9", 17.500, 287.800],
    ["M9", 17.500, 317.000], ["M9", 17.500, 320.500], ["M9", 17.500, 324.000], ["M9", 17.500, 327.500], ["M9", 17.500, 331.000],
    ["M9", 17.500, 360.200], ["M9", 17.500, 363.700], ["M9", 17.500, 367.200], ["M9", 17.500, 370.700], ["M9", 17.500, 374.200],
    ["M9", 17.500, 403.400], ["M9", 17.500, 406.900], ["M9", 17.500, 410.400], ["M9", 17.500, 413.900], ["M9", 17.500, 417.400],
    ["M9", 17.500, 446.600], ["M9", 17.500, 450.100], ["M9", 17.500, 453.600], ["M9", 17.500, 457.100], ["M9", 17.500, 460.600],
    ["M9", 60.700, 14.600], ["M9", 60.700, 18.100], ["M9", 60.700, 21.600], ["M9", 60.700, 25.100], ["M9", 60.700, 28.600],
    ["M9", 60.700, 57.800], ["M9", 60.700, 61.300], ["M9", 60.700, 64.800], ["M9", 60.700, 68.300], ["M9", 60.700, 71.800],
    ["M9", 60.700, 101.000], ["M9", 60.700, 104.500], ["M9", 60.700, 108.000], ["M9", 60.700, 111.500], ["M9", 60.700, 115.000],
    ["M9", 60.700, 144.200], ["M9", 60.700, 147.700], ["M9", 60.700, 151.200], ["M9", 60.700, 154.700], ["M9", 60.700, 158.200],
    ["M9", 60.700, 187.400], ["M9", 60.700, 190.900], ["M9", 60.700, 194.400], ["M9", 60.700, 197.900], ["M9", 60.700, 201.400],
    ["M9", 60.700, 230.600], ["M9", 60.700, 234.100], ["M9", 60.700, 237.600], ["M9", 60.700, 241.100], ["M9", 60.700, 244.600],
    ["M9", 60.700, 273.800], ["M9", 60.700, 277.300], ["M9", 60.700, 280.800], ["M9", 60.700, 284.300], ["M9", 60.700, 287.800],
    ["M9", 60.700, 317.000], ["M9", 60.700, 320.500], ["M9", 60.700, 324.000], ["M9", 60.700, 327.500], ["M9", 60.700, 331.000],
    ["M9", 60.700, 360.200], ["M9", 60.700, 363.700], ["M9", 60.700, 367.200], ["M9", 60.700, 370.700], ["M9", 60.700, 374.200],
    ["M9", 60.700, 403.400], ["M9", 60.700, 406.900], ["M9", 60.700, 410.400], ["M9", 60.700, 413.900], ["M9", 60.700, 417.400],
    ["M9", 60.700, 446.600], ["M9", 60.700, 450.100], ["M9", 60.700, 453.600], ["M9", 60.700, 457.100], ["M9", 60.700, 460.600],
    ["M9", 103.900, 14.600], ["M9", 103.900, 18.100], ["M9", 103.900, 21.600], ["M9", 103.900, 25.100], ["M9", 103.900, 28.600],
    ["M9", 103.900, 57.800], ["M9", 103.900, 61.300], ["M9", 103.900, 64.800], ["M9", 103.900, 68.300], ["M9", 103.900, 71.800],
    ["M9", 103.900, 101.000], ["M9", 103.900, 104.500], ["M9", 103.900, 108.000], ["M9", 103.900, 111.500], ["M9", 103.900, 115.000],
    ["M9", 103.900, 144.200], ["M9", 103.900, 147.700], ["M9", 103.900, 151.200], ["M9", 103.900, 154.700], ["M9", 103.900, 158.200],
    ["M9", 103.900, 187.400], ["M9", 103.900, 190.900], ["M9", 103.900, 194.400], ["M9", 103.900, 197.900], ["M9", 103.900, 201.400],
    ["M9", 103.900, 230.600], ["M9", 103.900, 234.100], ["M9", 103.900, 237.600], ["M9", 103.900, 241.100], ["M9", 103.900, 244.600],
    ["M9", 103.900, 273.800], ["M9", 103.900, 277.300], ["M9", 103.900, 280.800], ["M9", 103.900, 284.300], ["M9", 103.900, 287.800],
    ["M9", 103.900, 317.000], ["M9", 103.900, 320.500], ["M9", 103.900, 324.000], ["M9", 103.900, 327.500], ["M9", 103.900, 331.000],
    ["M9", 103.900, 360.200], ["M9", 103.900, 363.700], ["M9", 103.900, 367.200], ["M9", 103.900, 370.700], ["M9", 103.900, 374.200],
    ["M9", 103.900, 403.400], ["M9", 103.900, 406.900], ["M9", 103.900, 410.400], ["M9", 103.900, 413.900], ["M9", 103.900, 417.400],
    ["M9", 103.900, 446.600], ["M9", 103.900, 450.100], ["M9", 103.900, 453.600], ["M9", 103.900, 457.100], ["M9", 103.900, 460.600],
    ["M9", 147.100, 14.600], ["M9", 147.100, 18.100], ["M9", 147.100, 21.600], ["M9", 147.100, 25.100], ["M9", 147.100, 28.600],
    ["M9", 147.100, 57.800], ["M9", 147.100, 61.300], ["M9", 147.100, 64.800], ["M9", 147.100, 68.300], ["M9", 147.100, 71.800],
    ["M9", 147.100, 101.000], ["M9", 147.100, 104.500], ["M9", 147.100, 108.000], ["M9", 147.100, 111.500], ["M9", 147.100, 115.000],
    ["M9", 147.100, 144.200], ["M9", 147.100, 147.700], ["M9", 147.100, 151.200], ["M9", 147.100, 154.700], ["M9", 147.100, 158.200],
    ["M9", 147.100, 187.400], ["M9", 147.100, 190.900], ["M9", 147.100, 194.400], ["M9", 147.100, 197.900], ["M9", 147.100, 201.400],
    ["M9", 147.100, 230.600], ["M9", 147.100, 234.100], ["M9", 147.100, 237.600], ["M9", 147.100, 241.100], ["M9", 147.100, 244.600],
    ["M9", 147.100, 273.800], ["M9", 147.100, 277.300], ["M9", 147.100, 280.800], ["M9", 147.100, 284.300], ["M9", 147.100, 287.800],
    ["M9", 147.100, 317.000], ["M9", 147.100, 320.500], ["M9", 147.100, 324.000], ["M9", 147.100, 327.500], ["M9", 147.100, 331.000],
    ["M9", 147.100, 360.200], ["M9", 147.100, 363.700], ["M9", 147.100, 367.200], ["M9", 147.100, 370.700], ["M9", 147.100, 374.200],
    ["M9", 147.100, 403.400], ["M9", 147.100, 406.900], ["M9", 147.100, 410.400], ["M9", 147.100, 413.900], ["M9", 147.100, 417.400],
    ["M9", 147.100, 446.600], ["M9", 147.100, 450.100], ["M9", 147.100, 453.600], ["M9", 147.100, 457.100], ["M9", 147.100, 460.600],
    ["M9", 190.300, 14.600], ["M9", 190.300, 18.100], ["M9", 190.300, 21.600], ["M9", 190.300, 25.100], ["M9", 190.300, 28.600],
    ["M9", 190.300, 57.800], ["M9", 190.300, 61.300], ["M9", 190.300, 64.800], ["M9", 190.300, 68.300], ["M9", 190.300, 71.800],
    ["M9", 190.300, 101.000], ["M9", 190.300, 104.500], ["M9", 190.300, 108.000], ["M9", 190.300, 111.500], ["M9", 190.300, 115.000],
    ["M9", 190.300, 144.200], ["M9", 190.300, 147.700], ["M9", 190.300, 151.200], ["M9", 190.300, 154.700], ["M9", 190.300, 158.200],
    ["M9", 190.300, 187.400], ["M9", 190.300, 190.900], ["M9", 190.300, 194.400], ["M9", 190.300, 197.900], ["M9", 190.300, 201.400],
    ["M9", 190.300, 230.600], ["M9", 190.300, 234.100], ["M9", 190.300, 237.600], ["M9", 190.300, 241.100], ["M9", 190.300, 244.600],
    ["M9", 190.300, 273.800], ["M9", 190.300, 277.300], ["M9", 190.300, 280.800], ["M9", 190.300, 284.300], ["M9", 190.300, 287.800],
    ["M9", 190.300, 317.000], ["M9", 190.300, 320.500], ["M9", 190.300, 324.000], ["M9", 190.300, 327.500], ["M9", 190.300, 331.000],
    ["M9", 190.300, 360.200], ["M9", 190.300, 363.700], ["M9", 190.300, 367.200], ["M9", 190.300, 370.700], ["M9", 190.300, 374.200],
    ["M9", 190.300, 403.400], ["M9", 190.300, 406.900], ["M9", 190.300, 410.400], ["M9", 190.300, 413.900], ["M9", 190.300, 417.400],
    ["M9", 190.300, 446.600], ["M9", 190.300, 450.100], ["M9", 190.300, 453.600], ["M9", 190.300, 457.100], ["M9", 190.300, 460.600],
    ["M9", 233.500, 14.600], ["M9", 233.500, 18.100], ["M9", 233.500, 21.600], ["M9", 233.500, 25.100], ["M9", 233.500, 28.600],
    ["M9", 233.500, 57.800], ["M9", 233.500, 61.300], ["M9", 233.500, 64.800], ["M9", 233.500, 68.300], ["M9", 233.500, 71.800],
    ["M9", 233.500, 101.000], ["M9", 233.500, 104.500], ["M9", 233.500, 108.000], ["M9", 233.500, 111.500], ["M9", 233.500, 115.000],
    ["M9", 233.500, 144.200], ["M9", 233.500, 147.700], ["M9", 233.500, 151.200], ["M9", 233.500, 154.700], ["M9", 233.500, 158.200],
    ["M9", 233.500, 187.400], ["M9", 233.500, 190.900], ["M9", 233.500, 194.400], ["M9", 233.500, 197.900], ["M9", 233.500, 201.400],
    ["M9", 233.500, 230.600], ["M9", 233.500, 234.100], ["M9", 233.500, 237.600], ["M9", 233.500, 241.100], ["M9", 233.500, 244.600],
    ["M9", 233.500, 273.800], ["M9", 233.500, 277.300], ["M9", 233.500, 280.800], ["M9", 233.500, 284.300], ["M9", 233.500, 287.800],
    ["M9", 233.500, 317.000], ["M9", 233.500, 320.500], ["M9", 233.500, 324.000], ["M9", 233.500, 327.500], ["M9", 233.500, 331.000],
    ["M9", 233.500, 360.200], ["M9", 233.500, 363.700], ["M9", 233.500, 367.200], ["M9", 233.500, 370.700], ["M9", 233.500, 374.200],
    ["M9", 233.500, 403.400], ["M9", 233.500, 406.900], ["M9", 233.500, 410.400], ["M9", 233.500, 413.900], ["M9", 233.500, 417.400],
    ["M9", 233.500, 446.600], ["M9", 233.500, 450.100], ["M9", 233.500, 453.600], ["M9", 233.500, 457.100], ["M9", 233.500, 460.600],
    ["M9", 276.700, 14.600], ["M9", 276.700, 18.100], ["M9", 276.700, 21.600], ["M9", 276.700, 25.100], ["M9", 276.700, 28.600],
    ["M9", 276.700, 57.800], ["M9", 276.700, 61.300], ["M9", 276.700, 64.800], ["M9", 276.700, 68.300], ["M9", 276.700, 71.800],
    ["M9", 276.700, 101.000], ["M9", 276.700, 104.500], ["M9", 276.700, 108.000], ["M9", 276.700, 111.500], ["M9", 276.700, 115.000],
    ["M9", 276.700, 144.200], ["M9", 276.700, 147.700], ["M9", 276.700, 151.200], ["M9", 276.700, 154.700], ["M9", 276.700, 158.200],
    ["M9", 276.700, 187.400], ["M9", 276.700, 190.900], ["M9", 276.700, 194.400], ["M9", 276.700, 197.900], ["M9", 276.700, 201.400],
    ["M9", 276.700, 230.600], ["M9", 276.700, 234.100], ["M9", 276.700, 237.600], ["M9", 276.700, 241.100], ["M9", 276.700, 244.600],
    ["M9", 276.700, 273.800], ["M9", 276.700, 277.300], ["M9", 276.700, 280.800], ["M9", 276.700, 284.300], ["M9", 276.700, 287.800],
    ["M9", 276.700, 317.000], ["M9", 276.700, 320.500], ["M9", 276.700, 324.000], ["M9", 276.700, 327.500], ["M9", 276.700, 331.000],
    ["M9", 276.700, 360.200], ["M9", 276.700, 363.700], ["M9", 276.700, 367.200], ["M9", 276.700, 370.700], ["M9", 276.700, 374.200],
    ["M9", 276.700, 403.400], ["M9", 276.700, 406.900], ["M9", 276.700, 410.400], ["M9", 276.700, 413.900], ["M9", 276.700, 417.400],
    ["M9", 276.700, 446.600], ["M9", 276.700, 450.100], ["M9", 276.700, 453.600], ["M9", 276.700, 457.100], ["M9", 276.700, 460.600],
    ["M9", 319.900, 14.600], ["M9", 319.900, 18.100], ["M9", 319.900, 21.600], ["M9", 319.900, 25.100], ["M9", 319.900, 28.600],
    ["M9", 319.900, 57.800], ["M9", 319.900, 61.300], ["M9", 319.900, 64.800], ["M9", 319.900, 68.300], ["M9", 319.900, 71.800],
    ["M9", 319.900, 101.000], ["M9", 319.900, 104.500], ["M9", 319.900, 108.000], ["M9", 319.900, 111.500], ["M9", 319.900, 115.000],
    ["M9", 319.900, 144.200], ["M9", 319.900, 147.700], ["M9", 319.900, 151.200], ["M9", 319.900, 154.700], ["M9", 319.900, 158.200],
    ["M9", 319.900, 187.400], ["M9", 319.900, 190.900], ["M9", 319.900, 194.400], ["M9", 319.900, 197.900], ["M9", 319.900, 201.400],
    ["M9", 319.900, 230.600], ["M9", 319.900, 234.100], ["M9", 319.900, 237.600], ["M9", 319.900, 241.100], ["M9", 319.900, 244.600],
    ["M9", 319.900, 273.800], ["M9", 319.900, 277.300], ["M9", 319.900, 280.800], ["M9", 319.900, 284.300], ["M9", 319.900, 287.800],
    ["M9", 319.900, 317.000], ["M9", 319.900, 320.500], ["M9", 319.900, 324.000], ["M9", 319.900, 327.500], ["M9", 319.900, 331.000],
    ["M9", 319.900, 360.200], ["M9", 319.900, 363.700], ["M9", 319.900, 367.200], ["M9", 319.900, 370.700], ["M9", 319.900, 374.200],
    ["M9", 319.900, 403.400], ["M9", 319.900, 406.900], ["M9", 319.900, 410.400], ["M9", 319.900, 413.900], ["M9", 319.900, 417.400],
    ["M9", 319.900, 446.600], ["M9", 319.900, 450.100], ["M9", 319.900, 453.600], ["M9", 319.900, 457.100], ["M9", 319.900, 460.600],
    ["M9", 363.100, 14.600], ["M9", 363.100, 18.100], ["M9", 363.100, 21.600], ["M9", 363.100, 25.100], ["M9", 363.100, 28.600],
    ["M9", 363.100, 57.800], ["M9", 363.100, 61.300], ["M9", 363.100, 64.800], ["M9", 363.100, 68.300], ["M9", 363.100, 71.800],
    ["M9", 363.100, 101.000], ["M9", 363.100, 104.500], ["M9", 363.100, 108.000], ["M9", 363.100, 111.500], ["M9", 363.100, 115.000],
    ["M9", 363.100, 144.200], ["M9", 363.100, 147.700], ["M9", 363.100, 151.200], ["M9", 363.100, 154.700], ["M9", 363.100, 158.200],
    ["M9", 363.100, 187.400], ["M9", 363.100, 190.900], ["M9", 363.100, 194.400], ["M9", 363.100, 197.900], ["M9", 363.100, 201.400],
    ["M9", 363.100, 230.600], ["M9", 363.100, 234.100], ["M9", 363.100, 237.600], ["M9", 363.100, 241.100], ["M9", 363.100, 244.600],
    ["M9", 363.100, 273.800], ["M9", 363.100, 277.300], ["M9", 363.100, 280.800], ["M9", 363.100, 284.300], ["M9", 363.100, 287.800],
    ["M9", 363.100, 317.000], ["M9", 363.100, 320.500], ["M9", 363.100, 324.000], ["M9", 363.100, 327.500], ["M9", 363.100, 331.000],
    ["M9", 363.100, 360.200], ["M9", 363.100, 363.700], ["M9", 363.100, 367.200], ["M9", 363.100, 370.700], ["M9", 363.100, 374.200],
    ["M9", 363.100, 403.400], ["M9", 363.100, 406.900], ["M9", 363.100, 410.400], ["M9", 363.100, 413.900], ["M9", 363.100, 417.400],
    ["M9", 363.100, 446.600], ["M9", 363.100, 450.100], ["M9", 363.100, 453.600], ["M9", 363.100, 457.100], ["M9", 363.100, 460.600],
    ["M9", 406.300, 14.600], ["M9", 406.300, 18.100], ["M9", 406.300, 21.600], ["M9", 406.300, 25.100], ["M9", 406.300, 28.600],
    ["M9", 406.300, 57.800], ["M9", 406.300, 61.300], ["M9", 406.300, 64.800], ["M9", 406.300, 68.300], ["M9", 406.300, 71.800],
    ["M9", 406.300, 101.000], ["M9", 406.300, 104.500], ["M9", 406.300, 108.000], ["M9", 406.300, 111.500], ["M9", 406.300, 115.000],
    ["M9", 406.300, 144.200], ["M9", 406.300, 147.700], ["M9", 406.300, 151.200], ["M9", 406.300, 154.700], ["M9", 406.300, 158.200],
    ["M9", 406.300, 187.400], ["M9", 406.300, 190.900], ["M9", 406.300, 194.400], ["M9", 406.300, 197.900], ["M9", 406.300, 201.400],
    ["M9", 406.300, 230.600], ["M9", 406.300, 234.100], ["M9", 406.300, 237.600], ["M9", 406.300, 241.100], ["M9", 406.300, 244.600],
    ["M9", 406.300, 273.800], ["M9", 406.300, 277.300], ["M9", 406.300, 280.800], ["M9", 406.300, 284.300], ["M9", 406.300, 287.800],
    ["M9", 406.300, 317.000], ["M9", 406.300, 320.500], ["M9", 406.300, 324.000], ["M9", 406.300, 327.500], ["M9", 406.300, 331.000],
    ["M9", 406.300, 360.200], ["M9", 406.300, 363.700], ["M9", 406.300, 367.200], ["M9", 406.300, 370.700], ["M9", 406.300, 374.200],
    ["M9", 406.300, 403.400], ["M9", 406.300, 406.900], ["M9", 406.300, 410.400], ["M9", 406.300, 413.900], ["M9", 406.300, 417.400],
    ["M9", 406.300, 446.600], ["M9", 406.300, 450.100], ["M9", 406.300, 453.600], ["M9", 406.300, 457.100], ["M9", 406.300, 460.600],
    ["M9", 449.500, 14.600], ["M9", 449.500, 18.100], ["M9", 449.500, 21.600], ["M9", 449.500, 25.100], ["M9", 449.500, 28.600],
    ["M9", 449.500, 57.800], ["M9", 449.500, 61.300], ["M9", 449.500, 64.800], ["M9", 449.500, 68.300], ["M9", 449.500, 71.800],
    ["M9", 449.500, 101.000], ["M9", 449.500, 104.500], ["M9", 449.500, 108.000], ["M9", 449.500, 111.500], ["M9", 449.500, 115.000],
    ["M9", 449.500, 144.200], ["M9", 449.500, 147.700], ["M9", 449.500, 151.200], ["M9", 449.500, 154.700], ["M9", 449.500, 158.200],
    ["M9", 449.500, 187.400], ["M9", 449.500, 190.900], ["M9", 449.500, 194.400], ["M9", 449.500, 197.900], ["M9", 449.500, 201.400],
    ["M9", 449.500, 230.600], ["M9", 449.500, 234.100], ["M9", 449.500, 237.600], ["M9", 449.500, 241.100], ["M9", 449.500, 244.600],
    ["M9", 449.500, 273.800], ["M9", 449.500, 277.300], ["M9", 449.500, 280.800], ["M9", 449.500, 284.300], ["M9", 449.500, 287.800],
    ["M9", 449.500, 317.000], ["M9", 449.500, 320.500], ["M9", 449.500, 324.000], ["M9", 449.500, 327.500], ["M9", 449.500, 331.000],
    ["M9", 449.500, 360.200], ["M9", 449.500, 363.700], ["M9", 449.500, 367.200], ["M9", 449.500, 370.700], ["M9", 449.500, 374.200],
    ["M9", 449.500, 403.400], ["M9", 449.500, 406.900], ["M9", 449.500, 410.400], ["M9", 449.500, 413.900], ["M9", 449.500, 417.400],
    ["M9", 449.500, 446.600], ["M9", 449.500, 450.100], ["M9", 449.500, 453.600], ["M9", 449.500, 457.100], ["M9", 449.500, 460.600],
    ["M9", 492.700, 14.600], ["M9", 492.700, 18.100], ["M9", 492.700, 21.600], ["M9", 492.700, 25.100], ["M9", 492.700, 28.600],
    ["M9", 492.700, 57.800], ["M9", 492.700, 61.300], ["M9", 492.700, 64.800], ["M9", 492.700, 68.300], ["M9", 492.700, 71.800],
    ["M9", 492.700, 101.000], ["M9", 492.700, 104.500], ["M9", 492.700, 108.000], ["M9", 492.700, 111.500], ["M9", 492.700, 115.000],
    ["M9", 492.700, 144.200], ["M9", 492.700, 147.700], ["M9", 492.700, 151.200], ["M9", 492.700, 154.700], ["M9", 492.700, 158.200],
    ["M9", 492.700, 187.400], ["M9", 492.700, 190.900], ["M9", 492.700, 194.400], ["M9", 492.700, 197.900], ["M9", 492.700, 201.400],
    ["M9", 535.900, 14.600], ["M9", 535.900, 18.100], ["M9", 535.900, 21.600], ["M9", 535.900, 25.100], ["M9", 535.900, 28.600],
    ["M9", 535.900, 57.800], ["M9", 535.900, 61.300], ["M9", 535.900, 64.800], ["M9", 535.900, 68.300], ["M9", 535.900, 71.800],
    ["M9", 535.900, 101.000], ["M9", 535.900, 104.500], ["M9", 535.900, 108.000], ["M9", 535.900, 111.500], ["M9", 535.900, 115.000],
    ["M9", 535.900, 144.200], ["M9", 535.900, 147.700], ["M9", 535.900, 151.200], ["M9", 535.900, 154.700], ["M9", 535.900, 158.200],
    ["M9", 535.900, 187.400], ["M9", 535.900, 190.900], ["M9", 535.900, 194.400], ["M9", 535.900, 197.900], ["M9", 535.900, 201.400],
    ["M9", 579.100, 14.600], ["M9", 579.100, 18.100], ["M9", 579.100, 21.600], ["M9", 579.100, 25.100], ["M9", 579.100, 28.600],
    ["M9", 579.100, 57.800], ["M9", 579.100, 61.300], ["M9", 579.100, 64.800], ["M9", 579.100, 68.300], ["M9", 579.100, 71.800],
    ["M9", 579.100, 101.000], ["M9", 579.100, 104.500], ["M9", 579.100, 108.000], ["M9", 579.100, 111.500], ["M9", 579.100, 115.000],
    ["M9", 579.100, 144.200], ["M9", 579.100, 147.700], ["M9", 579.100, 151.200], ["M9", 579.100, 154.700], ["M9", 579.100, 158.200],
    ["M9", 579.100, 187.400], ["M9", 579.100, 190.900], ["M9", 579.100, 194.400], ["M9", 579.100, 197.900], ["M9", 579.100, 201.400],
    ["M9", 622.300, 14.600], ["M9", 622.300, 18.100], ["M9", 622.300, 21.600], ["M9", 622.300, 25.100], ["M9", 622.300, 28.600],
    ["M9", 622.300, 57.800], ["M9", 622.300, 61.300], ["M9", 622.300, 64.800], ["M9", 622.300, 68.300], ["M9", 622.300, 71.800],
    ["M9", 622.300, 101.000], ["M9", 622.300, 104.500], ["M9", 622.300, 108.000], ["M9", 622.300, 111.500], ["M9", 622.300, 115.000],
    ["M9", 622.300, 144.200], ["M9", 622.300, 147.700], ["M9", 622.300, 151.200], ["M9", 622.300, 154.700], ["M9", 622.300, 158.200],
    ["M9", 622.300, 187.400], ["M9", 622.300, 190.900], ["M9", 622.300, 194.400], ["M9", 622.300, 197.900], ["M9", 622.300, 201.400],
    ["M9", 665.500, 14.600], ["M9", 665.500, 18.100], ["M9", 665.500, 21.600], ["M9", 665.500, 25.100], ["M9", 665.500, 28.600],
    ["M9", 665.500, 57.800], ["M9", 665.500, 61.300], ["M9", 665.500, 64.800], ["M9", 665.500, 68.300], ["M9", 665.500, 71.800],
    ["M9", 665.500, 101.000], ["M9", 665.500, 104.500], ["M9", 665.500, 108.000], ["M9", 665.500, 111.500], ["M9", 665.500, 115.000],
    ["M9", 665.500, 144.200], ["M9", 665.500, 147.700], ["M9", 665.500, 151.200], ["M9", 665.500, 154.700], ["M9", 665.500, 158.200],
    ["M9", 665.500, 187.400], ["M9", 665.500, 190.900], ["M9", 665.500, 194.400], ["M9", 665.500, 197.900], ["M9", 665.500, 201.400],
    ["M9", 708.700, 14.600], ["M9", 708.700, 18.100], ["M9", 708.700, 21.600], ["M9", 708.700, 25.100], ["M9", 708.700, 28.600],
    ["M9", 708.700, 57.800], ["M9", 708.700, 61.300], ["M9", 708.700, 64.800], ["M9", 708.700, 68.300], ["M9", 708.700, 71.800],
    ["M9", 708.700, 101.000], ["M9", 708.700, 104.500], ["M9", 708.700, 108.000], ["M9", 708.700, 111.500], ["M9", 708.700, 115.000],
    ["M9", 708.700, 144.200], ["M9", 708.700, 147.700], ["M9", 708.700, 151.200], ["M9", 708.700, 154.700], ["M9", 708.700, 158.200],
    ["M9", 708.700, 187.400], ["M9", 708.700, 190.900], ["M9", 708.700, 194.400], ["M9", 708.700, 197.900], ["M9", 708.700, 201.400],
    ["M9", 751.900, 14.600], ["M9", 751.900, 18.100], ["M9", 751.900, 21.600], ["M9", 751.900, 25.100], ["M9", 751.900, 28.600],
    ["M9", 751.900, 57.800], ["M9", 751.900, 61.300], ["M9", 751.900, 64.800], ["M9", 751.900, 68.300], ["M9", 751.900, 71.800],
    ["M9", 751.900, 101.000], ["M9", 751.900, 104.500], ["M9", 751.900, 108.000], ["M9", 751.900, 111.500], ["M9", 751.900, 115.000],
    ["M9", 751.900, 144.200], ["M9", 751.900, 147.700], ["M9", 751.900, 151.200], ["M9", 751.900, 154.700], ["M9", 751.900, 158.200],
    ["M9", 751.900, 187.400], ["M9", 751.900, 190.900], ["M9", 751.900, 194.400], ["M9", 751.900, 197.900], ["M9", 751.900, 201.400],
    ["M9", 795.100, 14.600], ["M9", 795.100, 18.100], ["M9", 795.100, 21.600], ["M9", 795.100, 25.100], ["M9", 795.100, 28.600],
    ["M9", 795.100, 57.800], ["M9", 795.100, 61.300], ["M9", 795.100, 64.800], ["M9", 795.100, 68.300], ["M9", 795.100, 71.800],
    ["M9", 795.100, 101.000], ["M9", 795.100, 104.500], ["M9", 795.100, 108.000], ["M9", 795.100, 111.500], ["M9", 795.100, 115.000],
    ["M9", 795.100, 144.200], ["M9", 795.100, 147.700], ["M9", 795.100, 151.200], ["M9", 795.100, 154.700], ["M9", 795.100, 158.200],
    ["M9", 795.100, 187.400], ["M9", 795.100, 190.900], ["M9", 795.100, 194.400], ["M9", 795.100, 197.900], ["M9", 795.100, 201.400],
    ["M9", 838.300, 14.600], ["M9", 838.300, 18.100], ["M9", 838.300, 21.600], ["M9", 838.300, 25.100], ["M9", 838.300, 28.600],
    ["M9", 838.300, 57.800], ["M9", 838.300, 61.300], ["M9", 838.300, 64.800], ["M9", 838.300, 68.300], ["M9", 838.300, 71.800],
    ["M9", 838.300, 101.000], ["M9", 838.300, 104.500], ["M9", 838.300, 108.000], ["M9", 838.300, 111.500], ["M9", 838.300, 115.000],
    ["M9", 838.300, 144.200], ["M9", 838.300, 147.700], ["M9", 838.300, 151.200], ["M9", 838.300, 154.700], ["M9", 838.300, 158.200],
    ["M9", 838.300, 187.400], ["M9", 838.300, 190.900], ["M9", 838.300, 194.400], ["M9", 838.300, 197.900], ["M9", 838.300, 201.400],
    ["M9", 881.500, 14.600], ["M9", 881.500, 18.100], ["M9", 881.500, 21.600], ["M9", 881.500, 25.100], ["M9", 881.500, 28.600],
    ["M9", 881.500, 57.800], ["M9", 881.500, 61.300], ["M9", 881.500, 64.800], ["M9", 881.500, 68.300], ["M9", 881.500, 71.800],
    ["M9", 881.500, 101.000], ["M9", 881.500, 104.500], ["M9", 881.500, 108.000], ["M9", 881.500, 111.500], ["M9", 881.500, 115.000],
    ["M9", 881.500, 144.200], ["M9", 881.500, 147.700], ["M9", 881.500, 151.200], ["M9", 881.500, 154.700], ["M9", 881.500, 158.200],
    ["M9", 881.500, 187.400], ["M9", 881.500, 190.900], ["M9", 881.500, 194.400], ["M9", 881.500, 197.900], ["M9", 881.500, 201.400],
    ["M9", 924.700, 14.600], ["M9", 924.700, 18.100], ["M9", 924.700, 21.600], ["M9", 924.700, 25.100], ["M9", 924.700, 28.600],
    ["M9", 924.700, 57.800], ["M9", 924.700, 61.300], ["M9", 924.700, 64.800], ["M9", 924.700, 68.300], ["M9", 924.700, 71.800],
    ["M9", 924.700, 101.000], ["M9", 924.700, 104.500], ["M9", 924.700, 108.000], ["M9", 924.700, 111.500], ["M9", 924.700, 115.000],
    ["M9", 924.700, 144.200], ["M9", 924.700, 147.700], ["M9", 924.700, 151.200], ["M9", 924.700, 154.700], ["M9", 924.700, 158.200],
    ["M9", 924.700, 187.400], ["M9", 924.700, 190.900], ["M9", 924.700, 194.400], ["M9", 924.700, 197.900], ["M9", 924.700, 201.400]
]
sources.VSS = [
    ["M9", 49.900, 36.200], ["M9", 49.900, 39.700], ["M9", 49.900, 43.200], ["M9", 49.900, 46.700], ["M9", 49.900, 50.200],
    ["M9", 49.900, 79.400], ["M9", 49.900, 82.900], ["M9", 49.900, 86.400], ["M9", 49.900, 89.900], ["M9", 49.900, 93.400],
    ["M9", 49.900, 122.600], ["M9", 49.900, 126.100], ["M9", 49.900, 129.600], ["M9", 49.900, 133.100], ["M9", 49.900, 136.600],
    ["M9", 49.900, 165.800], ["M9", 49.900, 169.300], ["M9", 49.900, 172.800], ["M9", 49.900, 176.300], ["M9", 49.900, 179.800],
    ["M9", 49.900, 209.000], ["M9", 49.900, 212.500], ["M9", 49.900, 216.000], ["M9", 49.900, 219.500], ["M9", 49.900, 223.000],
    ["M9", 49.900, 252.200], ["M9", 49.900, 255.700], ["M9", 49.900, 259.200], ["M9", 49.900, 262.700], ["M9", 49.900, 266.200],
    ["M9", 49.900, 295.400], ["M9", 49.900, 298.900], ["M9", 49.900, 302.400], ["M9", 49.900, 305.900], ["M9", 49.900, 309.400],
    ["M9", 49.900, 338.600], ["M9", 49.900, 342.100], ["M9", 49.900, 345.600], ["M9", 49.900, 349.100], ["M9", 49.900, 352.600],
    ["M9", 49.900, 381.800], ["M9", 49.900, 385.300], ["M9", 49.900, 388.800], ["M9", 49.900, 392.300], ["M9", 49.900, 395.800],
    ["M9", 49.900, 425.000], ["M9", 49.900, 428.500], ["M9", 49.900, 432.000], ["M9", 49.900, 435.500], ["M9", 49.900, 439.000],
    ["M9", 93.100, 36.200], ["M9", 93.100, 39.700], ["M9", 93.100, 43.200], ["M9", 93.100, 46.700], ["M9", 93.100, 50.200],
    ["M9", 93.100, 79.400], ["M9", 93.100, 82.900], ["M9", 93.100, 86.400], ["M9", 93.100, 89.900], ["M9", 93.100, 93.400],
    ["M9", 93.100, 122.600], ["M9", 93.100, 126.100], ["M9", 93.100, 129.600], ["M9", 93.100, 133.100], ["M9", 93.100, 136.600],
    ["M9", 93.100, 165.800], ["M9", 93.100, 169.300], ["M9", 93.100, 172.800], ["M9", 93.100, 176.300], ["M9", 93.100, 179.800],
    ["M9", 93.100, 209.000], ["M9", 93.100, 212.500], ["M9", 93.100, 216.000], ["M9", 93.100, 219.500], ["M9", 93.100, 223.000],
    ["M9", 93.100, 252.200], ["M9", 93.100, 255.700], ["M9", 93.100, 259.200], ["M9", 93.100, 262.700], ["M9", 93.100, 266.200],
    ["M9", 93.100, 295.400], ["M9", 93.100, 298.900], ["M9", 93.100, 302.400], ["M9", 93.100, 305.900], ["M9", 93.100, 309.400],
    ["M9", 93.100, 338.600], ["M9", 93.100, 342.100], ["M9", 93.100, 345.600], ["M9", 93.100, 349.100], ["M9", 93.100, 352.600],
    ["M9", 93.100, 381.800], ["M9", 93.100, 385.300], ["M9", 93.100, 388.800], ["M9", 93.100, 392.300], ["M9", 93.100, 395.800],
    ["M9", 93.100, 425.000], ["M9", 93.100, 428.500], ["M9", 93.100, 432.000], ["M9", 93.100, 435.500], ["M9", 93.100, 439.000],
    ["M9", 136.300, 36.200], ["M9", 136.300, 39.700], ["M9", 136.300, 43.200], ["M9", 136.300, 46.700], ["M9", 136.300, 50.200],
    ["M9", 136.300, 79.400], ["M9", 136.300, 82.900], ["M9", 136.300, 86.400], ["M9", 136.300, 89.900], ["M9", 136.300, 93.400],
    ["M9", 136.300, 122.600], ["M9", 136.300, 126.100], ["M9", 136.300, 129.600], ["M9", 136.300, 133.100], ["M9", 136.300, 136.600],
    ["M9", 136.300, 165.800], ["M9", 136.300, 169.300], ["M9", 136.300, 172.800], ["M9", 136.300, 176.300], ["M9", 136.300, 179.800],
    ["M9", 136.300, 209.000], ["M9", 136.300, 212.500], ["M9", 136.300, 216.000], ["M9", 136.300, 219.500], ["M9", 136.300, 223.000],
    ["M9", 136.300, 252.200], ["M9", 136.300, 255.700], ["M9", 136.300, 259.200], ["M9", 136.300, 262.700], ["M9", 136.300, 266.200],
    ["M9", 136.300, 295.400], ["M9", 136.300, 298.900], ["M9", 136.300, 302.400], ["M9", 136.300, 305.900], ["M9", 136.300, 309.400],
    ["M9", 136.300, 338.600], ["M9", 136.300, 342.100], ["M9", 136.300, 345.600], ["M9", 136.300, 349.100], ["M9", 136.300, 352.600],
    ["M9", 136.300, 381.800], ["M9", 136.300, 385.300], ["M9", 136.300, 388.800], ["M9", 136.300, 392.300], ["M9", 136.300, 395.800],
    ["M9", 136.300, 425.000], ["M9", 136.300, 428.500], ["M9", 136.300, 432.000], ["M9", 136.300, 435.500], ["M9", 136.300, 439.000],
    ["M9", 179.500, 36.200], ["M9", 179.500, 39.700], ["M9", 179.500, 43.200], ["M9", 179.500, 46.700], ["M9", 179.500, 50.200],
    ["M9", 179.500, 79.400], ["M9", 179.500, 82.900], ["M9", 179.500, 86.400], ["M9", 179.500, 89.900], ["M9", 179.500, 93.400],
    ["M9", 179.500, 122.600], ["M9", 179.500, 126.100], ["M9", 179.500, 129.600], ["M9", 179.500, 133.100], ["M9", 179.500, 136.600],
    ["M9", 179.500, 165.800], ["M9", 179.500, 169.300], ["M9", 179.500, 172.800], ["M9", 179.500, 176.300], ["M9", 179.500, 179.800],
    ["M9", 179.500, 209.000], ["M9", 179.500, 212.500], ["M9", 179.500, 216.000], ["M9", 179.500, 219.500], ["M9", 179.500, 223.000],
    ["M9", 179.500, 252.200], ["M9", 179.500, 255.700], ["M9", 179.500, 259.200], ["M9", 179.500, 262.700], ["M9", 179.500, 266.200],
    ["M9", 179.500, 295.400], ["M9", 179.500, 298.900], ["M9", 179.500, 302.400], ["M9", 179.500, 305.900], ["M9", 179.500, 309.400],
    ["M9", 179.500, 338.600], ["M9", 179.500, 342.100], ["M9", 179.500, 345.600], ["M9", 179.500, 349.100], ["M9", 179.500, 352.600],
    ["M9", 179.500, 381.800], ["M9", 179.500, 385.300], ["M9", 179.500, 388.800], ["M9", 179.500, 392.300], ["M9", 179.500, 395.800],
    ["M9", 179.500, 425.000], ["M9", 179.500, 428.500], ["M9", 179.500, 432.000], ["M9", 179.500, 435.500], ["M9", 179.500, 439.000],
    ["M9", 222.700, 36.200], ["M9", 222.700, 39.700], ["M9", 222.700, 43.200], ["M9", 222.700, 46.700], ["M9", 222.700, 50.200],
    ["M9", 222.700, 79.400], ["M9", 222.700, 82.900], ["M9", 222.700, 86.400], ["M9", 222.700, 89.900], ["M9", 222.700, 93.400],
    ["M9", 222.700, 122.600], ["M9", 222.700, 126.100], ["M9", 222.700, 129.600], ["M9", 222.700, 133.100], ["M9", 222.700, 136.600],
    ["M9", 222.700, 165.800], ["M9", 222.700, 169.300], ["M9", 222.700, 172.800], ["M9", 222.700, 176.300], ["M9", 222.700, 179.800],
    ["M9", 222.700, 209.000], ["M9", 222.700, 212.500], ["M9", 222.700, 216.000], ["M9", 222.700, 219.500], ["M9", 222.700, 223.000],
    ["M9", 222.700, 252.200], ["M9", 222.700, 255.700], ["M9", 222.700, 259.200], ["M9", 222.700, 262.700], ["M9", 222.700, 266.200],
    ["M9", 222.700, 295.400], ["M9", 222.700, 298.900], ["M9", 222.700, 302.400], ["M9", 222.700, 305.900], ["M9", 222.700, 309.400],
    ["M9", 222.700, 338.600], ["M9", 222.700, 342.100], ["M9", 222.700, 345.600], ["M9", 222.700, 349.100], ["M9", 222.700, 352.600],
    ["M9", 222.700, 381.800], ["M9", 222.700, 385.300], ["M9", 222.700, 388.800], ["M9", 222.700, 392.300], ["M9", 222.700, 395.800],
    ["M9", 222.700, 425.000], ["M9", 222.700, 428.500], ["M9", 222.700, 432.000], ["M9", 222.700, 435.500], ["M9", 222.700, 439.000],
    ["M9", 265.900, 36.200], ["M9", 265.900, 39.700], ["M9", 265.900, 43.200], ["M9", 265.900, 46.700], ["M9", 265.900, 50.200],
    ["M9", 265.900, 79.400], ["M9", 265.900, 82.900], ["M9", 265.900, 86.400], ["M9", 265.900, 89.900], ["M9", 265.900, 93.400],
    ["M9", 265.900, 122.600], ["M9", 265.900, 126.100], ["M9", 265.900, 129.600], ["M9", 265.900, 133.100], ["M9", 265.900, 136.600],
    ["M9", 265.900, 165.800], ["M9", 265.900, 169.300], ["M9", 265.900, 172.800], ["M9", 265.900, 176.300], ["M9", 265.900, 179.800],
    ["M9", 265.900, 209.000], ["M9", 265.900, 212.500], ["M9", 265.900, 216.000], ["M9", 265.900, 219.500], ["M9", 265.900, 223.000],
    ["M9", 265.900, 252.200], ["M9", 265.900, 255.700], ["M9", 265.900, 259.200], ["M9", 265.900, 262.700], ["M9", 265.900, 266.200],
    ["M9", 265.900, 295.400], ["M9", 265.900, 298.900], ["M9", 265.900, 302.400], ["M9", 265.900, 305.900], ["M9", 265.900, 309.400],
    ["M9", 265.900, 338.600], ["M9", 265.900, 342.100], ["M9", 265.900, 345.600], ["M9", 265.900, 349.100], ["M9", 265.900, 352.600],
    ["M9", 265.900, 381.800], ["M9", 265.900, 385.300], ["M9", 265.900, 388.800], ["M9", 265.900, 392.300], ["M9", 265.900, 395.800],
    ["M9", 265.900, 425.000], ["M9", 265.900, 428.500], ["M9", 265.900, 432.000], ["M9", 265.900, 435.500], ["M9", 265.900, 439.000],
    ["M9", 309.100, 36.200], ["M9", 309.100, 39.700], ["M9", 309.100, 43.200], ["M9", 309.100, 46.700], ["M9", 309.100, 50.200],
    ["M9", 309.100, 79.400], ["M9", 309.100, 82.900], ["M9", 309.100, 86.400], ["M9", 309.100, 89.900], ["M9", 309.100, 93.400],
    ["M9", 309.100, 122.600], ["M9", 309.100, 126.100], ["M9", 309.100, 129.600], ["M9", 309.100, 133.100], ["M9", 309.100, 136.600],
    ["M9", 309.100, 165.800], ["M9", 309.100, 169.300], ["M9", 309.100, 172.800], ["M9", 309.100, 176.300], ["M9", 309.100, 179.800],
    ["M9", 309.100, 209.000], ["M9", 309.100, 212.500], ["M9", 309.100, 216.000], ["M9", 309.100, 219.500], ["M9", 309.100, 223.000],
    ["M9", 309.100, 252.200], ["M9", 309.100, 255.700], ["M9", 309.100, 259.200], ["M9", 309.100, 262.700], ["M9", 309.100, 266.200],
    ["M9", 309.100, 295.400], ["M9", 309.100, 298.900], ["M9", 309.100, 302.400], ["M9", 309.100, 305.900], ["M9", 309.100, 309.400],
    ["M9", 309.100, 338.600], ["M9", 309.100, 342.100], ["M9", 309.100, 345.600], ["M9", 309.100, 349.100], ["M9", 309.100, 352.600],
    ["M9", 309.100, 381.800], ["M9", 309.100, 385.300], ["M9", 309.100, 388.800], ["M9", 309.100, 392.300], ["M9", 309.100, 395.800],
    ["M9", 309.100, 425.000], ["M9", 309.100, 428.500], ["M9", 309.100, 432.000], ["M9", 309.100, 435.500], ["M9", 309.100, 439.000],
    ["M9", 352.300, 36.200], ["M9", 352.300, 39.700], ["M9", 352.300, 43.200], ["M9", 352.300, 46.700], ["M9", 352.300, 50.200],
    ["M9", 352.300, 79.400], ["M9", 352.300, 82.900], ["M9", 352.300, 86.400], ["M9", 352.300, 89.900], ["M9", 352.300, 93.400],
    ["M9", 352.300, 122.600], ["M9", 352.300, 126.100], ["M9", 352.300, 129.600], ["M9", 352.300, 133.100], ["M9", 352.300, 136.600],
    ["M9", 352.300, 165.800], ["M9", 352.300, 169.300], ["M9", 352.300, 172.800], ["M9", 352.300, 176.300], ["M9", 352.300, 179.800],
    ["M9", 352.300, 209.000], ["M9", 352.300, 212.500], ["M9", 352.300, 216.000], ["M9", 352.300, 219.500], ["M9", 352.300, 223.000],
    ["M9", 352.300, 252.200], ["M9", 352.300, 255.700], ["M9", 352.300, 259.200], ["M9", 352.300, 262.700], ["M9", 352.300, 266.200],
    ["M9", 352.300, 295.400], ["M9", 352.300, 298.900], ["M9", 352.300, 302.400], ["M9", 352.300, 305.900], ["M9", 352.300, 309.400],
    ["M9", 352.300, 338.600], ["M9", 352.300, 342.100], ["M9", 352.300, 345.600], ["M9", 352.300, 349.100], ["M9", 352.300, 352.600],
    ["M9", 352.300, 381.800], ["M9", 352.300, 385.300], ["M9", 352.300, 388.800], ["M9", 352.300, 392.300], ["M9", 352.300, 395.800],
    ["M9", 352.300, 425.000], ["M9", 352.300, 428.500], ["M9", 352.300, 432.000], ["M9", 352.300, 435.500], ["M9", 352.300, 439.000],
    ["M9", 395.500, 36.200], ["M9", 395.500, 39.700], ["M9", 395.500, 43.200], ["M9", 395.500, 46.700], ["M9", 395.500, 50.200],
    ["M9", 395.500, 79.400], ["M9", 395.500, 82.900], ["M9", 395.500, 86.400], ["M9", 395.500, 89.900], ["M9", 395.500, 93.400],
    ["M9", 395.500, 122.600], ["M9", 395.500, 126.100], ["M9", 395.500, 129.600], ["M9", 395.500, 133.100], ["M9", 395.500, 136.600],
    ["M9", 395.500, 165.800], ["M9", 395.500, 169.300], ["M9", 395.500, 172.800], ["M9", 395.500, 176.300], ["M9", 395.500, 179.800],
    ["M9", 395.500, 209.000], ["M9", 395.500, 212.500], ["M9", 395.500, 216.000], ["M9", 395.500, 219.500], ["M9", 395.500, 223.000],
    ["M9", 395.500, 252.200], ["M9", 395.500, 255.700], ["M9", 395.500, 259.200], ["M9", 395.500, 262.700], ["M9", 395.500, 266.200],
    ["M9", 395.500, 295.400], ["M9", 395.500, 298.900], ["M9", 395.500, 302.400], ["M9", 395.500, 305.900], ["M9", 395.500, 309.400],
    ["M9", 395.500, 338.600], ["M9", 395.500, 342.100], ["M9", 395.500, 345.600], ["M9", 395.500, 349.100], ["M9", 395.500, 352.600],
    ["M9", 395.500, 381.800], ["M9", 395.500, 385.300], ["M9", 395.500, 388.800], ["M9", 395.500, 392.300], ["M9", 395.500, 395.800],
    ["M9", 395.500, 425.000], ["M9", 395.500, 428.500], ["M9", 395.500, 432.000], ["M9", 395.500, 435.500], ["M9", 395.500, 439.000],
    ["M9", 438.700, 36.200], ["M9", 438.700, 39.700], ["M9", 438.700, 43.200], ["M9", 438.700, 46.700], ["M9", 438.700, 50.200],
    ["M9", 438.700, 79.400], ["M9", 438.700, 82.900], ["M9", 438.700, 86.400], ["M9", 438.700, 89.900], ["M9", 438.700, 93.400],
    ["M9", 438.700, 122.600], ["M9", 438.700, 126.100], ["M9", 438.700, 129.600], ["M9", 438.700, 133.100], ["M9", 438.700, 136.600],
    ["M9", 438.700, 165.800], ["M9", 438.700, 169.300], ["M9", 438.700, 172.800], ["M9", 438.700, 176.300], ["M9", 438.700, 179.800],
    ["M9", 438.700, 209.000], ["M9", 438.700, 212.500], ["M9", 438.700, 216.000], ["M9", 438.700, 219.500], ["M9", 438.700, 223.000],
    ["M9", 438.700, 252.200], ["M9", 438.700, 255.700], ["M9", 438.700, 259.200], ["M9", 438.700, 262.700], ["M9", 438.700, 266.200],
    ["M9", 438.700, 295.400], ["M9", 438.700, 298.900], ["M9", 438.700, 302.400], ["M9", 438.700, 305.900], ["M9", 438.700, 309.400],
    ["M9", 438.700, 338.600], ["M9", 438.700, 342.100], ["M9", 438.700, 345.600], ["M9", 438.700, 349.100], ["M9", 438.700, 352.600],
    ["M9", 438.700, 381.800], ["M9", 438.700, 385.300], ["M9", 438.700, 388.800], ["M9", 438.700, 392.300], ["M9", 438.700, 395.800],
    ["M9", 438.700, 425.000], ["M9", 438.700, 428.500], ["M9", 438.700, 432.000], ["M9", 438.700, 435.500], ["M9", 438.700, 439.000],
    ["M9", 481.900, 36.200], ["M9", 481.900, 39.700], ["M9", 481.900, 43.200], ["M9", 481.900, 46.700], ["M9", 481.900, 50.200],
    ["M9", 481.900, 79.400], ["M9", 481.900, 82.900], ["M9", 481.900, 86.400], ["M9", 481.900, 89.900], ["M9", 481.900, 93.400],
    ["M9", 481.900, 122.600], ["M9", 481.900, 126.100], ["M9", 481.900, 129.600], ["M9", 481.900, 133.100], ["M9", 481.900, 136.600],
    ["M9", 481.900, 165.800], ["M9", 481.900, 169.300], ["M9", 481.900, 172.800], ["M9", 481.900, 176.300], ["M9", 481.900, 179.800],
    ["M9", 481.900, 209.000], ["M9", 481.900, 212.500], ["M9", 481.900, 216.000], ["M9", 481.900, 219.500], ["M9", 481.900, 223.000],
    ["M9", 525.100, 36.200], ["M9", 525.100, 39.700], ["M9", 525.100, 43.200], ["M9", 525.100, 46.700], ["M9", 525.100, 50.200],
    ["M9", 525.100, 79.400], ["M9", 525.100, 82.900], ["M9", 525.100, 86.400], ["M9", 525.100, 89.900], ["M9", 525.100, 93.400],
    ["M9", 525.100, 122.600], ["M9", 525.100, 126.100], ["M9", 525.100, 129.600], ["M9", 525.100, 133.100], ["M9", 525.100, 136.600],
    ["M9", 525.100, 165.800], ["M9", 525.100, 169.300], ["M9", 525.100, 172.800], ["M9", 525.100, 176.300], ["M9", 525.100, 179.800],
    ["M9", 525.100, 209.000], ["M9", 525.100, 212.500], ["M9", 525.100, 216.000], ["M9", 525.100, 219.500], ["M9", 525.100, 223.000],
    ["M9", 568.300, 36.200], ["M9", 568.300, 39.700], ["M9", 568.300, 43.200], ["M9", 568.300, 46.700], ["M9", 568.300, 50.200],
    ["M9", 568.300, 79.400], ["M9", 568.300, 82.900], ["M9", 568.300, 86.400], ["M9", 568.300, 89.900], ["M9", 568.300, 93.400],
    ["M9", 568.300, 122.600], ["M9", 568.300, 126.100], ["M9", 568.300, 129.600], ["M9", 568.300, 133.100], ["M9", 568.300, 136.600],
    ["M9", 568.300, 165.800], ["M9", 568.300, 169.300], ["M9", 568.300, 172.800], ["M9", 568.300, 176.300], ["M9", 568.300, 179.800],
    ["M9", 568.300, 209.000], ["M9", 568.300, 212.500], ["M9", 568.300, 216.000], ["M9", 568.300, 219.500], ["M9", 568.300, 223.000],
    ["M9", 611.500, 36.200], ["M9", 611.500, 39.700], ["M9", 611.500, 43.200], ["M9", 611.500, 46.700], ["M9", 611.500, 50.200],
    ["M9", 611.500, 79.400], ["M9", 611.500, 82.900], ["M9", 611.500, 86.400], ["M9", 611.500, 89.900], ["M9", 611.500, 93.400],
    ["M9", 611.500, 122.600], ["M9", 611.500, 126.100], ["M9", 611.500, 129.600], ["M9", 611.500, 133.100], ["M9", 611.500, 136.600],
    ["M9", 611.500, 165.800], ["M9", 611.500, 169.300], ["M9", 611.500, 172.800], ["M9", 611.500, 176.300], ["M9", 611.500, 179.800],
    ["M9", 611.500, 209.000], ["M9", 611.500, 212.500], ["M9", 611.500, 216.000], ["M9", 611.500, 219.500], ["M9", 611.500, 223.000],
    ["M9", 654.700, 36.200], ["M9", 654.700, 39.700], ["M9", 654.700, 43.200], ["M9", 654.700, 46.700], ["M9", 654.700, 50.200],
    ["M9", 654.700, 79.400], ["M9", 654.700, 82.900], ["M9", 654.700, 86.400], ["M9", 654.700, 89.900], ["M9", 654.700, 93.400],
    ["M9", 654.700, 122.600], ["M9", 654.700, 126.100], ["M9", 654.700, 129.600], ["M9", 654.700, 133.100], ["M9", 654.700, 136.600],
    ["M9", 654.700, 165.800], ["M9", 654.700, 169.300], ["M9", 654.700, 172.800], ["M9", 654.700, 176.300], ["M9", 654.700, 179.800],
    ["M9", 654.700, 209.000], ["M9", 654.700, 212.500], ["M9", 654.700, 216.000], ["M9", 654.700, 219.500], ["M9", 654.700, 223.000],
    ["M9", 697.900, 36.200], ["M9", 697.900, 39.700], ["M9", 697.900, 43.200], ["M9", 697.900, 46.700], ["M9", 697.900, 50.200],
    ["M9", 697.900, 79.400], ["M9", 697.900, 82.900], ["M9", 697.900, 86.400], ["M9", 697.900, 89.900], ["M9", 697.900, 93.400],
    ["M9", 697.900, 122.600], ["M9", 697.900, 126.100], ["M9", 697.900, 129.600], ["M9", 697.900, 133.100], ["M9", 697.900, 136.600],
    ["M9", 697.900, 165.800], ["M9", 697.900, 169.300], ["M9", 697.900, 172.800], ["M9", 697.900, 176.300], ["M9", 697.900, 179.800],
    ["M9", 697.900, 209.000], ["M9", 697.900, 212.500], ["M9", 697.900, 216.000], ["M9", 697.900, 219.500], ["M9", 697.900, 223.000],
    ["M9", 741.100, 36.200], ["M9", 741.100, 39.700], ["M9", 741.100, 43.200], ["M9", 741.100, 46.700], ["M9", 741.100, 50.200],
    ["M9", 741.100, 79.400], ["M9", 741.100, 82.900], ["M9", 741.100, 86.400], ["M9", 741.100, 89.900], ["M9", 741.100, 93.400],
    ["M9", 741.100, 122.600], ["M9", 741.100, 126.100], ["M9", 741.100, 129.600], ["M9", 741.100, 133.100], ["M9", 741.100, 136.600],
    ["M9", 741.100, 165.800], ["M9", 741.100, 169.300], ["M9", 741.100, 172.800], ["M9", 741.100, 176.300], ["M9", 741.100, 179.800],
    ["M9", 741.100, 209.000], ["M9", 741.100, 212.500], ["M9", 741.100, 216.000], ["M9", 741.100, 219.500], ["M9", 741.100, 223.000],
    ["M9", 784.300, 36.200], ["M9", 784.300, 39.700], ["M9", 784.300, 43.200], ["M9", 784.300, 46.700], ["M9", 784.300, 50.200],
    ["M9", 784.300, 79.400], ["M9", 784.300, 82.900], ["M9", 784.300, 86.400], ["M9", 784.300, 89.900], ["M9", 784.300, 93.400],
    ["M9", 784.300, 122.600], ["M9", 784.300, 126.100], ["M9", 784.300, 129.600], ["M9", 784.300, 133.100], ["M9", 784.300, 136.600],
    ["M9", 784.300, 165.800], ["M9", 784.300, 169.300], ["M9", 784.300, 172.800], ["M9", 784.300, 176.300], ["M9", 784.300, 179.800],
    ["M9", 784.300, 209.000], ["M9", 784.300, 212.500], ["M9", 784.300, 216.000], ["M9", 784.300, 219.500], ["M9", 784.300, 223.000],
    ["M9", 827.500, 36.200], ["M9", 827.500, 39.700], ["M9", 827.500, 43.200], ["M9", 827.500, 46.700], ["M9", 827.500, 50.200],
    ["M9", 827.500, 79.400], ["M9", 827.500, 82.900], ["M9", 827.500, 86.400], ["M9", 827.500, 89.900], ["M9", 827.500, 93.400],
    ["M9", 827.500, 122.600], ["M9", 827.500, 126.100], ["M9", 827.500, 129.600], ["M9", 827.500, 133.100], ["M9", 827.500, 136.600],
    ["M9", 827.500, 165.800], ["M9", 827.500, 169.300], ["M9", 827.500, 172.800], ["M9", 827.500, 176.300], ["M9", 827.500, 179.800],
    ["M9", 827.500, 209.000], ["M9", 827.500, 212.500], ["M9", 827.500, 216.000], ["M9", 827.500, 219.500], ["M9", 827.500, 223.000],
    ["M9", 870.700, 36.200], ["M9", 870.700, 39.700], ["M9", 870.700, 43.200], ["M9", 870.700, 46.700], ["M9", 870.700, 50.200],
    ["M9", 870.700, 79.400], ["M9", 870.700, 82.900], ["M9", 870.700, 86.400], ["M9", 870.700, 89.900], ["M9", 870.700, 93.400],
    ["M9", 870.700, 122.600], ["M9", 870.700, 126.100], ["M9", 870.700, 129.600], ["M9", 870.700, 133.100], ["M9", 870.700, 136.600],
    ["M9", 870.700, 165.800], ["M9", 870.700, 169.300], ["M9", 870.700, 172.800], ["M9", 870.700, 176.300], ["M9", 870.700, 179.800],
    ["M9", 870.700, 209.000], ["M9", 870.700, 212.500], ["M9", 870.700, 216.000], ["M9", 870.700, 219.500], ["M9", 870.700, 223.000],
    ["M9", 913.900, 36.200], ["M9", 913.900, 39.700], ["M9", 913.900, 43.200], ["M9", 913.900, 46.700], ["M9", 913.900, 50.200],
    ["M9", 913.900, 79.400], ["M9", 913.900, 82.900], ["M9", 913.900, 86.400], ["M9", 913.900, 89.900], ["M9", 913.900, 93.400],
    ["M9", 913.900, 122.600], ["M9", 913.900, 126.100], ["M9", 913.900, 129.600], ["M9", 913.900, 133.100], ["M9", 913.900, 136.600],
    ["M9", 913.900, 165.800], ["M9", 913.900, 169.300], ["M9", 913.900, 172.800], ["M9", 913.900, 176.300], ["M9", 913.900, 179.800],
    ["M9", 913.900, 209.000], ["M9", 913.900, 212.500], ["M9", 913.900, 216.000], ["M9", 913.900, 219.500], ["M9", 913.900, 223.000]
]
