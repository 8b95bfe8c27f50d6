# Grebe-BTC supply feed points of the four-level block

[power]
# Feed points of the integration notes: one every 50 um along each M9
# strap, the first 25 um above the south edge of the core (y = 2.16 um)
sources.VDD = [
    ["M9", 5.66, 27.16], ["M9", 5.66, 77.16], ["M9", 11.66, 27.16], ["M9", 11.66, 77.16],
    ["M9", 17.66, 27.16], ["M9", 17.66, 77.16], ["M9", 23.66, 27.16], ["M9", 23.66, 77.16],
    ["M9", 29.66, 27.16], ["M9", 29.66, 77.16], ["M9", 35.66, 27.16], ["M9", 35.66, 77.16],
    ["M9", 41.66, 27.16], ["M9", 41.66, 77.16], ["M9", 47.66, 27.16], ["M9", 47.66, 77.16],
    ["M9", 53.66, 27.16], ["M9", 53.66, 77.16], ["M9", 59.66, 27.16], ["M9", 59.66, 77.16],
    ["M9", 65.66, 27.16], ["M9", 65.66, 77.16], ["M9", 71.66, 27.16], ["M9", 71.66, 77.16],
    ["M9", 77.66, 27.16], ["M9", 77.66, 77.16], ["M9", 83.66, 27.16], ["M9", 83.66, 77.16],
    ["M9", 89.66, 27.16], ["M9", 89.66, 77.16], ["M9", 95.66, 27.16], ["M9", 95.66, 77.16],
    ["M9", 101.66, 27.16], ["M9", 101.66, 77.16], ["M9", 107.66, 27.16], ["M9", 107.66, 77.16],
    ["M9", 113.66, 27.16], ["M9", 113.66, 77.16], ["M9", 119.66, 27.16], ["M9", 119.66, 77.16],
    ["M9", 125.66, 27.16], ["M9", 125.66, 77.16], ["M9", 131.66, 27.16], ["M9", 131.66, 77.16],
    ["M9", 137.66, 27.16], ["M9", 137.66, 77.16], ["M9", 143.66, 27.16], ["M9", 143.66, 77.16],
    ["M9", 149.66, 27.16], ["M9", 149.66, 77.16], ["M9", 155.66, 27.16], ["M9", 155.66, 77.16],
    ["M9", 161.66, 27.16], ["M9", 161.66, 77.16], ["M9", 167.66, 27.16], ["M9", 167.66, 77.16],
    ["M9", 173.66, 27.16], ["M9", 173.66, 77.16],
]
sources.VSS = [
    ["M9", 2.66, 27.16], ["M9", 2.66, 77.16], ["M9", 8.66, 27.16], ["M9", 8.66, 77.16],
    ["M9", 14.66, 27.16], ["M9", 14.66, 77.16], ["M9", 20.66, 27.16], ["M9", 20.66, 77.16],
    ["M9", 26.66, 27.16], ["M9", 26.66, 77.16], ["M9", 32.66, 27.16], ["M9", 32.66, 77.16],
    ["M9", 38.66, 27.16], ["M9", 38.66, 77.16], ["M9", 44.66, 27.16], ["M9", 44.66, 77.16],
    ["M9", 50.66, 27.16], ["M9", 50.66, 77.16], ["M9", 56.66, 27.16], ["M9", 56.66, 77.16],
    ["M9", 62.66, 27.16], ["M9", 62.66, 77.16], ["M9", 68.66, 27.16], ["M9", 68.66, 77.16],
    ["M9", 74.66, 27.16], ["M9", 74.66, 77.16], ["M9", 80.66, 27.16], ["M9", 80.66, 77.16],
    ["M9", 86.66, 27.16], ["M9", 86.66, 77.16], ["M9", 92.66, 27.16], ["M9", 92.66, 77.16],
    ["M9", 98.66, 27.16], ["M9", 98.66, 77.16], ["M9", 104.66, 27.16], ["M9", 104.66, 77.16],
    ["M9", 110.66, 27.16], ["M9", 110.66, 77.16], ["M9", 116.66, 27.16], ["M9", 116.66, 77.16],
    ["M9", 122.66, 27.16], ["M9", 122.66, 77.16], ["M9", 128.66, 27.16], ["M9", 128.66, 77.16],
    ["M9", 134.66, 27.16], ["M9", 134.66, 77.16], ["M9", 140.66, 27.16], ["M9", 140.66, 77.16],
    ["M9", 146.66, 27.16], ["M9", 146.66, 77.16], ["M9", 152.66, 27.16], ["M9", 152.66, 77.16],
    ["M9", 158.66, 27.16], ["M9", 158.66, 77.16], ["M9", 164.66, 27.16], ["M9", 164.66, 77.16],
    ["M9", 170.66, 27.16], ["M9", 170.66, 77.16],
]
