# ============================================================================
# garda_rfi.feeds.toml  Supply feed points of the top (generated)
# ============================================================================
# Written by flow/power_feeds.tcl (make power-feeds) from the top's grid:
# one point at each end of every TopMetal2 strap that reaches the die's edge,
# where the chip grid joins the block.

[power]
sources.VDD = [
    ["TopMetal2", 2.000, 1044.380],
    ["TopMetal2", 2.000, 1119.980],
    ["TopMetal2", 2.000, 1195.580],
    ["TopMetal2", 2.000, 1271.180],
    ["TopMetal2", 2.000, 1346.780],
    ["TopMetal2", 2.000, 137.180],
    ["TopMetal2", 2.000, 1422.380],
    ["TopMetal2", 2.000, 1497.980],
    ["TopMetal2", 2.000, 1573.580],
    ["TopMetal2", 2.000, 1649.180],
    ["TopMetal2", 2.000, 1724.780],
    ["TopMetal2", 2.000, 1800.380],
    ["TopMetal2", 2.000, 1875.980],
    ["TopMetal2", 2.000, 1951.580],
    ["TopMetal2", 2.000, 2027.180],
    ["TopMetal2", 2.000, 2102.780],
    ["TopMetal2", 2.000, 212.780],
    ["TopMetal2", 2.000, 2178.380],
    ["TopMetal2", 2.000, 2253.980],
    ["TopMetal2", 2.000, 2329.580],
    ["TopMetal2", 2.000, 2405.180],
    ["TopMetal2", 2.000, 2480.780],
    ["TopMetal2", 2.000, 2556.380],
    ["TopMetal2", 2.000, 2631.980],
    ["TopMetal2", 2.000, 288.380],
    ["TopMetal2", 2.000, 363.980],
    ["TopMetal2", 2.000, 439.580],
    ["TopMetal2", 2.000, 515.180],
    ["TopMetal2", 2.000, 590.780],
    ["TopMetal2", 2.000, 61.580],
    ["TopMetal2", 2.000, 666.380],
    ["TopMetal2", 2.000, 741.980],
    ["TopMetal2", 2.000, 817.580],
    ["TopMetal2", 2.000, 893.180],
    ["TopMetal2", 2.000, 968.780],
    ["TopMetal2", 4310.320, 1044.380],
    ["TopMetal2", 4310.320, 1119.980],
    ["TopMetal2", 4310.320, 1195.580],
    ["TopMetal2", 4310.320, 1271.180],
    ["TopMetal2", 4310.320, 1346.780],
    ["TopMetal2", 4310.320, 137.180],
    ["TopMetal2", 4310.320, 1422.380],
    ["TopMetal2", 4310.320, 1497.980],
    ["TopMetal2", 4310.320, 1573.580],
    ["TopMetal2", 4310.320, 1649.180],
    ["TopMetal2", 4310.320, 1724.780],
    ["TopMetal2", 4310.320, 1800.380],
    ["TopMetal2", 4310.320, 1875.980],
    ["TopMetal2", 4310.320, 1951.580],
    ["TopMetal2", 4310.320, 2027.180],
    ["TopMetal2", 4310.320, 2102.780],
    ["TopMetal2", 4310.320, 212.780],
    ["TopMetal2", 4310.320, 2178.380],
    ["TopMetal2", 4310.320, 2253.980],
    ["TopMetal2", 4310.320, 2329.580],
    ["TopMetal2", 4310.320, 2405.180],
    ["TopMetal2", 4310.320, 2480.780],
    ["TopMetal2", 4310.320, 2556.380],
    ["TopMetal2", 4310.320, 2631.980],
    ["TopMetal2", 4310.320, 288.380],
    ["TopMetal2", 4310.320, 363.980],
    ["TopMetal2", 4310.320, 439.580],
    ["TopMetal2", 4310.320, 515.180],
    ["TopMetal2", 4310.320, 590.780],
    ["TopMetal2", 4310.320, 61.580],
    ["TopMetal2", 4310.320, 666.380],
    ["TopMetal2", 4310.320, 741.980],
    ["TopMetal2", 4310.320, 817.580],
    ["TopMetal2", 4310.320, 893.180],
    ["TopMetal2", 4310.320, 968.780],
]
sources.VSS = [
    ["TopMetal2", 2.000, 1006.580],
    ["TopMetal2", 2.000, 1082.180],
    ["TopMetal2", 2.000, 1157.780],
    ["TopMetal2", 2.000, 1233.380],
    ["TopMetal2", 2.000, 1308.980],
    ["TopMetal2", 2.000, 1384.580],
    ["TopMetal2", 2.000, 1460.180],
    ["TopMetal2", 2.000, 1535.780],
    ["TopMetal2", 2.000, 1611.380],
    ["TopMetal2", 2.000, 1686.980],
    ["TopMetal2", 2.000, 174.980],
    ["TopMetal2", 2.000, 1762.580],
    ["TopMetal2", 2.000, 1838.180],
    ["TopMetal2", 2.000, 1913.780],
    ["TopMetal2", 2.000, 1989.380],
    ["TopMetal2", 2.000, 2064.980],
    ["TopMetal2", 2.000, 2140.580],
    ["TopMetal2", 2.000, 2216.180],
    ["TopMetal2", 2.000, 2291.780],
    ["TopMetal2", 2.000, 23.780],
    ["TopMetal2", 2.000, 2367.380],
    ["TopMetal2", 2.000, 2442.980],
    ["TopMetal2", 2.000, 250.580],
    ["TopMetal2", 2.000, 2518.580],
    ["TopMetal2", 2.000, 2594.180],
    ["TopMetal2", 2.000, 2669.780],
    ["TopMetal2", 2.000, 326.180],
    ["TopMetal2", 2.000, 401.780],
    ["TopMetal2", 2.000, 477.380],
    ["TopMetal2", 2.000, 552.980],
    ["TopMetal2", 2.000, 628.580],
    ["TopMetal2", 2.000, 704.180],
    ["TopMetal2", 2.000, 779.780],
    ["TopMetal2", 2.000, 855.380],
    ["TopMetal2", 2.000, 930.980],
    ["TopMetal2", 2.000, 99.380],
    ["TopMetal2", 4310.320, 1006.580],
    ["TopMetal2", 4310.320, 1082.180],
    ["TopMetal2", 4310.320, 1157.780],
    ["TopMetal2", 4310.320, 1233.380],
    ["TopMetal2", 4310.320, 1308.980],
    ["TopMetal2", 4310.320, 1384.580],
    ["TopMetal2", 4310.320, 1460.180],
    ["TopMetal2", 4310.320, 1535.780],
    ["TopMetal2", 4310.320, 1611.380],
    ["TopMetal2", 4310.320, 1686.980],
    ["TopMetal2", 4310.320, 174.980],
    ["TopMetal2", 4310.320, 1762.580],
    ["TopMetal2", 4310.320, 1838.180],
    ["TopMetal2", 4310.320, 1913.780],
    ["TopMetal2", 4310.320, 1989.380],
    ["TopMetal2", 4310.320, 2064.980],
    ["TopMetal2", 4310.320, 2140.580],
    ["TopMetal2", 4310.320, 2216.180],
    ["TopMetal2", 4310.320, 2291.780],
    ["TopMetal2", 4310.320, 23.780],
    ["TopMetal2", 4310.320, 2367.380],
    ["TopMetal2", 4310.320, 2442.980],
    ["TopMetal2", 4310.320, 250.580],
    ["TopMetal2", 4310.320, 2518.580],
    ["TopMetal2", 4310.320, 2594.180],
    ["TopMetal2", 4310.320, 2669.780],
    ["TopMetal2", 4310.320, 326.180],
    ["TopMetal2", 4310.320, 401.780],
    ["TopMetal2", 4310.320, 477.380],
    ["TopMetal2", 4310.320, 552.980],
    ["TopMetal2", 4310.320, 628.580],
    ["TopMetal2", 4310.320, 704.180],
    ["TopMetal2", 4310.320, 779.780],
    ["TopMetal2", 4310.320, 855.380],
    ["TopMetal2", 4310.320, 930.980],
    ["TopMetal2", 4310.320, 99.380],
]
