# Grebe-BTC supply feed points of the six-level derivative

[power]
# Feed points of the integration notes for the derivative's outline: one
# every 50 um along each M9 strap, in rows at y = 8.32, 58.32 and 108.32 um.
# The outer rows cross the macro rows, each 10.64 um from its macros'
# centres.
sources.VDD = [
    ["M9", 5.66, 8.32], ["M9", 5.66, 58.32], ["M9", 5.66, 108.32],
    ["M9", 11.66, 8.32], ["M9", 11.66, 58.32], ["M9", 11.66, 108.32],
    ["M9", 17.66, 8.32], ["M9", 17.66, 58.32], ["M9", 17.66, 108.32],
    ["M9", 23.66, 8.32], ["M9", 23.66, 58.32], ["M9", 23.66, 108.32],
    ["M9", 29.66, 8.32], ["M9", 29.66, 58.32], ["M9", 29.66, 108.32],
    ["M9", 35.66, 8.32], ["M9", 35.66, 58.32], ["M9", 35.66, 108.32],
    ["M9", 41.66, 8.32], ["M9", 41.66, 58.32], ["M9", 41.66, 108.32],
    ["M9", 47.66, 8.32], ["M9", 47.66, 58.32], ["M9", 47.66, 108.32],
    ["M9", 53.66, 8.32], ["M9", 53.66, 58.32], ["M9", 53.66, 108.32],
    ["M9", 59.66, 8.32], ["M9", 59.66, 58.32], ["M9", 59.66, 108.32],
    ["M9", 65.66, 8.32], ["M9", 65.66, 58.32], ["M9", 65.66, 108.32],
    ["M9", 71.66, 8.32], ["M9", 71.66, 58.32], ["M9", 71.66, 108.32],
    ["M9", 77.66, 8.32], ["M9", 77.66, 58.32], ["M9", 77.66, 108.32],
    ["M9", 83.66, 8.32], ["M9", 83.66, 58.32], ["M9", 83.66, 108.32],
    ["M9", 89.66, 8.32], ["M9", 89.66, 58.32], ["M9", 89.66, 108.32],
    ["M9", 95.66, 8.32], ["M9", 95.66, 58.32], ["M9", 95.66, 108.32],
    ["M9", 101.66, 8.32], ["M9", 101.66, 58.32], ["M9", 101.66, 108.32],
    ["M9", 107.66, 8.32], ["M9", 107.66, 58.32], ["M9", 107.66, 108.32],
    ["M9", 113.66, 8.32], ["M9", 113.66, 58.32], ["M9", 113.66, 108.32],
    ["M9", 119.66, 8.32], ["M9", 119.66, 58.32], ["M9", 119.66, 108.32],
    ["M9", 125.66, 8.32], ["M9", 125.66, 58.32], ["M9", 125.66, 108.32],
    ["M9", 131.66, 8.32], ["M9", 131.66, 58.32], ["M9", 131.66, 108.32],
    ["M9", 137.66, 8.32], ["M9", 137.66, 58.32], ["M9", 137.66, 108.32],
    ["M9", 143.66, 8.32], ["M9", 143.66, 58.32], ["M9", 143.66, 108.32],
    ["M9", 149.66, 8.32], ["M9", 149.66, 58.32], ["M9", 149.66, 108.32],
    ["M9", 155.66, 8.32], ["M9", 155.66, 58.32], ["M9", 155.66, 108.32],
    ["M9", 161.66, 8.32], ["M9", 161.66, 58.32], ["M9", 161.66, 108.32],
    ["M9", 167.66, 8.32], ["M9", 167.66, 58.32], ["M9", 167.66, 108.32],
    ["M9", 173.66, 8.32], ["M9", 173.66, 58.32], ["M9", 173.66, 108.32],
    ["M9", 179.66, 8.32], ["M9", 179.66, 58.32], ["M9", 179.66, 108.32],
]
sources.VSS = [
    ["M9", 2.66, 8.32], ["M9", 2.66, 58.32], ["M9", 2.66, 108.32],
    ["M9", 8.66, 8.32], ["M9", 8.66, 58.32], ["M9", 8.66, 108.32],
    ["M9", 14.66, 8.32], ["M9", 14.66, 58.32], ["M9", 14.66, 108.32],
    ["M9", 20.66, 8.32], ["M9", 20.66, 58.32], ["M9", 20.66, 108.32],
    ["M9", 26.66, 8.32], ["M9", 26.66, 58.32], ["M9", 26.66, 108.32],
    ["M9", 32.66, 8.32], ["M9", 32.66, 58.32], ["M9", 32.66, 108.32],
    ["M9", 38.66, 8.32], ["M9", 38.66, 58.32], ["M9", 38.66, 108.32],
    ["M9", 44.66, 8.32], ["M9", 44.66, 58.32], ["M9", 44.66, 108.32],
    ["M9", 50.66, 8.32], ["M9", 50.66, 58.32], ["M9", 50.66, 108.32],
    ["M9", 56.66, 8.32], ["M9", 56.66, 58.32], ["M9", 56.66, 108.32],
    ["M9", 62.66, 8.32], ["M9", 62.66, 58.32], ["M9", 62.66, 108.32],
    ["M9", 68.66, 8.32], ["M9", 68.66, 58.32], ["M9", 68.66, 108.32],
    ["M9", 74.66, 8.32], ["M9", 74.66, 58.32], ["M9", 74.66, 108.32],
    ["M9", 80.66, 8.32], ["M9", 80.66, 58.32], ["M9", 80.66, 108.32],
    ["M9", 86.66, 8.32], ["M9", 86.66, 58.32], ["M9", 86.66, 108.32],
    ["M9", 92.66, 8.32], ["M9", 92.66, 58.32], ["M9", 92.66, 108.32],
    ["M9", 98.66, 8.32], ["M9", 98.66, 58.32], ["M9", 98.66, 108.32],
    ["M9", 104.66, 8.32], ["M9", 104.66, 58.32], ["M9", 104.66, 108.32],
    ["M9", 110.66, 8.32], ["M9", 110.66, 58.32], ["M9", 110.66, 108.32],
    ["M9", 116.66, 8.32], ["M9", 116.66, 58.32], ["M9", 116.66, 108.32],
    ["M9", 122.66, 8.32], ["M9", 122.66, 58.32], ["M9", 122.66, 108.32],
    ["M9", 128.66, 8.32], ["M9", 128.66, 58.32], ["M9", 128.66, 108.32],
    ["M9", 134.66, 8.32], ["M9", 134.66, 58.32], ["M9", 134.66, 108.32],
    ["M9", 140.66, 8.32], ["M9", 140.66, 58.32], ["M9", 140.66, 108.32],
    ["M9", 146.66, 8.32], ["M9", 146.66, 58.32], ["M9", 146.66, 108.32],
    ["M9", 152.66, 8.32], ["M9", 152.66, 58.32], ["M9", 152.66, 108.32],
    ["M9", 158.66, 8.32], ["M9", 158.66, 58.32], ["M9", 158.66, 108.32],
    ["M9", 164.66, 8.32], ["M9", 164.66, 58.32], ["M9", 164.66, 108.32],
    ["M9", 170.66, 8.32], ["M9", 170.66, 58.32], ["M9", 170.66, 108.32],
    ["M9", 176.66, 8.32], ["M9", 176.66, 58.32], ["M9", 176.66, 108.32],
    ["M9", 182.66, 8.32], ["M9", 182.66, 58.32], ["M9", 182.66, 108.32],
]
