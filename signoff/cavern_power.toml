# Feed points on the top's M9 straps, 50 um apart for each rail, written by
# signoff/power_sources.tcl from build/cavern/pdn/pdn.def.

kind = "block"
kit = "asap7"

[power]
sources.VDD = [
    ["M9", 12.132, 21.820],
    ["M9", 12.132, 71.820],
    ["M9", 12.132, 121.820],
    ["M9", 62.132, 21.820],
    ["M9", 62.132, 71.820],
    ["M9", 62.132, 121.820],
    ["M9", 112.132, 21.820],
    ["M9", 112.132, 71.820],
    ["M9", 112.132, 121.820],
    ["M9", 162.132, 21.820],
    ["M9", 162.132, 71.820],
    ["M9", 162.132, 121.820],
    ["M9", 212.132, 21.820],
    ["M9", 212.132, 71.820],
    ["M9", 212.132, 121.820],
    ["M9", 262.132, 21.820],
    ["M9", 262.132, 71.820],
    ["M9", 262.132, 121.820],
    ["M9", 312.132, 21.820],
    ["M9", 312.132, 71.820],
    ["M9", 312.132, 121.820],
    ["M9", 362.132, 21.820],
    ["M9", 362.132, 71.820],
    ["M9", 362.132, 121.820],
    ["M9", 412.132, 21.820],
    ["M9", 412.132, 71.820],
    ["M9", 412.132, 121.820],
    ["M9", 462.132, 21.820],
    ["M9", 462.132, 71.820],
    ["M9", 462.132, 121.820],
    ["M9", 512.132, 21.820],
    ["M9", 512.132, 71.820],
    ["M9", 512.132, 121.820],
    ["M9", 562.132, 21.820],
    ["M9", 562.132, 71.820],
    ["M9", 562.132, 121.820],
    ["M9", 612.132, 21.820],
    ["M9", 612.132, 71.820],
    ["M9", 612.132, 121.820],
    ["M9", 662.132, 21.820],
    ["M9", 662.132, 71.820],
    ["M9", 662.132, 121.820],
    ["M9", 712.132, 21.820],
    ["M9", 712.132, 71.820],
    ["M9", 712.132, 121.820],
]
sources.VSS = [
    ["M9", 37.132, 21.820],
    ["M9", 37.132, 71.820],
    ["M9", 37.132, 121.820],
    ["M9", 87.132, 21.820],
    ["M9", 87.132, 71.820],
    ["M9", 87.132, 121.820],
    ["M9", 137.132, 21.820],
    ["M9", 137.132, 71.820],
    ["M9", 137.132, 121.820],
    ["M9", 187.132, 21.820],
    ["M9", 187.132, 71.820],
    ["M9", 187.132, 121.820],
    ["M9", 237.132, 21.820],
    ["M9", 237.132, 71.820],
    ["M9", 237.132, 121.820],
    ["M9", 287.132, 21.820],
    ["M9", 287.132, 71.820],
    ["M9", 287.132, 121.820],
    ["M9", 337.132, 21.820],
    ["M9", 337.132, 71.820],
    ["M9", 337.132, 121.820],
    ["M9", 387.132, 21.820],
    ["M9", 387.132, 71.820],
    ["M9", 387.132, 121.820],
    ["M9", 437.132, 21.820],
    ["M9", 437.132, 71.820],
    ["M9", 437.132, 121.820],
    ["M9", 487.132, 21.820],
    ["M9", 487.132, 71.820],
    ["M9", 487.132, 121.820],
    ["M9", 537.132, 21.820],
    ["M9", 537.132, 71.820],
    ["M9", 537.132, 121.820],
    ["M9", 587.132, 21.820],
    ["M9", 587.132, 71.820],
    ["M9", 587.132, 121.820],
    ["M9", 637.132, 21.820],
    ["M9", 637.132, 71.820],
    ["M9", 637.132, 121.820],
    ["M9", 687.132, 21.820],
    ["M9", 687.132, 71.820],
    ["M9", 687.132, 121.820],
]
