# Grebe-BTC sign-off of the six-level derivative at the 1.2 GHz grade

include = ["signoff/grebe_stack6.limits.toml", "signoff/grebe.common.toml"]
design = "designs/grebe_stack6.json"
patience = 2

[files]
synth = "build/grebe_stack6/synth/grebe.v"
def = "build/grebe_stack6/final/grebe.def"
gds = "build/grebe_stack6/final/grebe.gds"

[power]
# Feed points of the integration notes for the derivative's outline: one
# every 50 um along each M9 strap, in rows at y = 33.32 and 83.32 um, each
# crossing one macro row
sources.VDD = [
    ["M9", 5.66, 33.32], ["M9", 5.66, 83.32], ["M9", 11.66, 33.32], ["M9", 11.66, 83.32],
    ["M9", 17.66, 33.32], ["M9", 17.66, 83.32], ["M9", 23.66, 33.32], ["M9", 23.66, 83.32],
    ["M9", 29.66, 33.32], ["M9", 29.66, 83.32], ["M9", 35.66, 33.32], ["M9", 35.66, 83.32],
    ["M9", 41.66, 33.32], ["M9", 41.66, 83.32], ["M9", 47.66, 33.32], ["M9", 47.66, 83.32],
    ["M9", 53.66, 33.32], ["M9", 53.66, 83.32], ["M9", 59.66, 33.32], ["M9", 59.66, 83.32],
    ["M9", 65.66, 33.32], ["M9", 65.66, 83.32], ["M9", 71.66, 33.32], ["M9", 71.66, 83.32],
    ["M9", 77.66, 33.32], ["M9", 77.66, 83.32], ["M9", 83.66, 33.32], ["M9", 83.66, 83.32],
    ["M9", 89.66, 33.32], ["M9", 89.66, 83.32], ["M9", 95.66, 33.32], ["M9", 95.66, 83.32],
    ["M9", 101.66, 33.32], ["M9", 101.66, 83.32], ["M9", 107.66, 33.32], ["M9", 107.66, 83.32],
    ["M9", 113.66, 33.32], ["M9", 113.66, 83.32], ["M9", 119.66, 33.32], ["M9", 119.66, 83.32],
    ["M9", 125.66, 33.32], ["M9", 125.66, 83.32], ["M9", 131.66, 33.32], ["M9", 131.66, 83.32],
    ["M9", 137.66, 33.32], ["M9", 137.66, 83.32], ["M9", 143.66, 33.32], ["M9", 143.66, 83.32],
    ["M9", 149.66, 33.32], ["M9", 149.66, 83.32], ["M9", 155.66, 33.32], ["M9", 155.66, 83.32],
    ["M9", 161.66, 33.32], ["M9", 161.66, 83.32], ["M9", 167.66, 33.32], ["M9", 167.66, 83.32],
    ["M9", 173.66, 33.32], ["M9", 173.66, 83.32], ["M9", 179.66, 33.32], ["M9", 179.66, 83.32],
]
sources.VSS = [
    ["M9", 2.66, 33.32], ["M9", 2.66, 83.32], ["M9", 8.66, 33.32], ["M9", 8.66, 83.32],
    ["M9", 14.66, 33.32], ["M9", 14.66, 83.32], ["M9", 20.66, 33.32], ["M9", 20.66, 83.32],
    ["M9", 26.66, 33.32], ["M9", 26.66, 83.32], ["M9", 32.66, 33.32], ["M9", 32.66, 83.32],
    ["M9", 38.66, 33.32], ["M9", 38.66, 83.32], ["M9", 44.66, 33.32], ["M9", 44.66, 83.32],
    ["M9", 50.66, 33.32], ["M9", 50.66, 83.32], ["M9", 56.66, 33.32], ["M9", 56.66, 83.32],
    ["M9", 62.66, 33.32], ["M9", 62.66, 83.32], ["M9", 68.66, 33.32], ["M9", 68.66, 83.32],
    ["M9", 74.66, 33.32], ["M9", 74.66, 83.32], ["M9", 80.66, 33.32], ["M9", 80.66, 83.32],
    ["M9", 86.66, 33.32], ["M9", 86.66, 83.32], ["M9", 92.66, 33.32], ["M9", 92.66, 83.32],
    ["M9", 98.66, 33.32], ["M9", 98.66, 83.32], ["M9", 104.66, 33.32], ["M9", 104.66, 83.32],
    ["M9", 110.66, 33.32], ["M9", 110.66, 83.32], ["M9", 116.66, 33.32], ["M9", 116.66, 83.32],
    ["M9", 122.66, 33.32], ["M9", 122.66, 83.32], ["M9", 128.66, 33.32], ["M9", 128.66, 83.32],
    ["M9", 134.66, 33.32], ["M9", 134.66, 83.32], ["M9", 140.66, 33.32], ["M9", 140.66, 83.32],
    ["M9", 146.66, 33.32], ["M9", 146.66, 83.32], ["M9", 152.66, 33.32], ["M9", 152.66, 83.32],
    ["M9", 158.66, 33.32], ["M9", 158.66, 83.32], ["M9", 164.66, 33.32], ["M9", 164.66, 83.32],
    ["M9", 170.66, 33.32], ["M9", 170.66, 83.32], ["M9", 176.66, 33.32], ["M9", 176.66, 83.32],
    ["M9", 182.66, 33.32], ["M9", 182.66, 83.32],
]
