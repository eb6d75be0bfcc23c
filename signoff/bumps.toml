# feed points of the 7 x 4 bumps, written by flow/bumps.tcl from the power grid
[power.sources]
VDD = [
    ["M9", 14.660, 25.440],
    ["M9", 4.660, 25.440],
    ["M9", 114.660, 25.440],
    ["M9", 104.660, 25.440],
    ["M9", 214.660, 25.440],
    ["M9", 204.660, 25.440],
    ["M9", 314.660, 25.440],
    ["M9", 304.660, 25.440],
    ["M9", 64.660, 75.440],
    ["M9", 54.660, 75.440],
    ["M9", 164.660, 75.440],
    ["M9", 154.660, 75.440],
    ["M9", 264.660, 75.440],
    ["M9", 254.660, 75.440],
    ["M9", 14.660, 125.440],
    ["M9", 4.660, 125.440],
    ["M9", 114.660, 125.440],
    ["M9", 104.660, 125.440],
    ["M9", 214.660, 125.440],
    ["M9", 204.660, 125.440],
    ["M9", 314.660, 125.440],
    ["M9", 304.660, 125.440],
    ["M9", 64.660, 175.440],
    ["M9", 54.660, 175.440],
    ["M9", 164.660, 175.440],
    ["M9", 154.660, 175.440],
    ["M9", 264.660, 175.440],
    ["M9", 254.660, 175.440],
]
VSS = [
    ["M9", 69.660, 25.440],
    ["M9", 59.660, 25.440],
    ["M9", 169.660, 25.440],
    ["M9", 159.660, 25.440],
    ["M9", 269.660, 25.440],
    ["M9", 259.660, 25.440],
    ["M9", 19.660, 75.440],
    ["M9", 9.660, 75.440],
    ["M9", 119.660, 75.440],
    ["M9", 109.660, 75.440],
    ["M9", 219.660, 75.440],
    ["M9", 209.660, 75.440],
    ["M9", 309.660, 75.440],
    ["M9", 69.660, 125.440],
    ["M9", 59.660, 125.440],
    ["M9", 169.660, 125.440],
    ["M9", 159.660, 125.440],
    ["M9", 269.660, 125.440],
    ["M9", 259.660, 125.440],
    ["M9", 19.660, 175.440],
    ["M9", 9.660, 175.440],
    ["M9", 119.660, 175.440],
    ["M9", 109.660, 175.440],
    ["M9", 219.660, 175.440],
    ["M9", 209.660, 175.440],
    ["M9", 309.660, 175.440],
]
