# ============================================================================
# garda_rfi.feeds.toml  Supply feed points of the top (generated)
# ============================================================================
# Written by flow/power_feeds.tcl (make power-feeds) from the top's grid:
# one point at each end of every TopMetal2 strap that reaches the die's edge,
# where the chip grid joins the block.

[power]
sources.VDD = [
    ["TopMetal2", 2.000, 1071.430],
    ["TopMetal2", 2.000, 1147.030],
    ["TopMetal2", 2.000, 1222.630],
    ["TopMetal2", 2.000, 1298.230],
    ["TopMetal2", 2.000, 1373.830],
    ["TopMetal2", 2.000, 1449.430],
    ["TopMetal2", 2.000, 1525.030],
    ["TopMetal2", 2.000, 1600.630],
    ["TopMetal2", 2.000, 164.230],
    ["TopMetal2", 2.000, 1676.230],
    ["TopMetal2", 2.000, 1751.830],
    ["TopMetal2", 2.000, 1827.430],
    ["TopMetal2", 2.000, 1903.030],
    ["TopMetal2", 2.000, 1978.630],
    ["TopMetal2", 2.000, 2054.230],
    ["TopMetal2", 2.000, 2129.830],
    ["TopMetal2", 2.000, 2205.430],
    ["TopMetal2", 2.000, 2281.030],
    ["TopMetal2", 2.000, 239.830],
    ["TopMetal2", 2.000, 315.430],
    ["TopMetal2", 2.000, 391.030],
    ["TopMetal2", 2.000, 466.630],
    ["TopMetal2", 2.000, 542.230],
    ["TopMetal2", 2.000, 617.830],
    ["TopMetal2", 2.000, 693.430],
    ["TopMetal2", 2.000, 769.030],
    ["TopMetal2", 2.000, 844.630],
    ["TopMetal2", 2.000, 88.630],
    ["TopMetal2", 2.000, 920.230],
    ["TopMetal2", 2.000, 995.830],
    ["TopMetal2", 3657.040, 1071.430],
    ["TopMetal2", 3657.040, 1147.030],
    ["TopMetal2", 3657.040, 1222.630],
    ["TopMetal2", 3657.040, 1298.230],
    ["TopMetal2", 3657.040, 1373.830],
    ["TopMetal2", 3657.040, 1449.430],
    ["TopMetal2", 3657.040, 1525.030],
    ["TopMetal2", 3657.040, 1600.630],
    ["TopMetal2", 3657.040, 164.230],
    ["TopMetal2", 3657.040, 1676.230],
    ["TopMetal2", 3657.040, 1751.830],
    ["TopMetal2", 3657.040, 1827.430],
    ["TopMetal2", 3657.040, 1903.030],
    ["TopMetal2", 3657.040, 1978.630],
    ["TopMetal2", 3657.040, 2054.230],
    ["TopMetal2", 3657.040, 2129.830],
    ["TopMetal2", 3657.040, 2205.430],
    ["TopMetal2", 3657.040, 2281.030],
    ["TopMetal2", 3657.040, 239.830],
    ["TopMetal2", 3657.040, 315.430],
    ["TopMetal2", 3657.040, 391.030],
    ["TopMetal2", 3657.040, 466.630],
    ["TopMetal2", 3657.040, 542.230],
    ["TopMetal2", 3657.040, 617.830],
    ["TopMetal2", 3657.040, 693.430],
    ["TopMetal2", 3657.040, 769.030],
    ["TopMetal2", 3657.040, 844.630],
    ["TopMetal2", 3657.040, 88.630],
    ["TopMetal2", 3657.040, 920.230],
    ["TopMetal2", 3657.040, 995.830],
]
sources.VSS = [
    ["TopMetal2", 2.000, 1059.430],
    ["TopMetal2", 2.000, 1135.030],
    ["TopMetal2", 2.000, 1210.630],
    ["TopMetal2", 2.000, 1286.230],
    ["TopMetal2", 2.000, 1361.830],
    ["TopMetal2", 2.000, 1437.430],
    ["TopMetal2", 2.000, 1513.030],
    ["TopMetal2", 2.000, 152.230],
    ["TopMetal2", 2.000, 1588.630],
    ["TopMetal2", 2.000, 1664.230],
    ["TopMetal2", 2.000, 1739.830],
    ["TopMetal2", 2.000, 1815.430],
    ["TopMetal2", 2.000, 1891.030],
    ["TopMetal2", 2.000, 1966.630],
    ["TopMetal2", 2.000, 2042.230],
    ["TopMetal2", 2.000, 2117.830],
    ["TopMetal2", 2.000, 2193.430],
    ["TopMetal2", 2.000, 2269.030],
    ["TopMetal2", 2.000, 227.830],
    ["TopMetal2", 2.000, 303.430],
    ["TopMetal2", 2.000, 379.030],
    ["TopMetal2", 2.000, 454.630],
    ["TopMetal2", 2.000, 530.230],
    ["TopMetal2", 2.000, 605.830],
    ["TopMetal2", 2.000, 681.430],
    ["TopMetal2", 2.000, 757.030],
    ["TopMetal2", 2.000, 76.630],
    ["TopMetal2", 2.000, 832.630],
    ["TopMetal2", 2.000, 908.230],
    ["TopMetal2", 2.000, 983.830],
    ["TopMetal2", 3657.040, 1059.430],
    ["TopMetal2", 3657.040, 1135.030],
    ["TopMetal2", 3657.040, 1210.630],
    ["TopMetal2", 3657.040, 1286.230],
    ["TopMetal2", 3657.040, 1361.830],
    ["TopMetal2", 3657.040, 1437.430],
    ["TopMetal2", 3657.040, 1513.030],
    ["TopMetal2", 3657.040, 152.230],
    ["TopMetal2", 3657.040, 1588.630],
    ["TopMetal2", 3657.040, 1664.230],
    ["TopMetal2", 3657.040, 1739.830],
    ["TopMetal2", 3657.040, 1815.430],
    ["TopMetal2", 3657.040, 1891.030],
    ["TopMetal2", 3657.040, 1966.630],
    ["TopMetal2", 3657.040, 2042.230],
    ["TopMetal2", 3657.040, 2117.830],
    ["TopMetal2", 3657.040, 2193.430],
    ["TopMetal2", 3657.040, 2269.030],
    ["TopMetal2", 3657.040, 227.830],
    ["TopMetal2", 3657.040, 303.430],
    ["TopMetal2", 3657.040, 379.030],
    ["TopMetal2", 3657.040, 454.630],
    ["TopMetal2", 3657.040, 530.230],
    ["TopMetal2", 3657.040, 605.830],
    ["TopMetal2", 3657.040, 681.430],
    ["TopMetal2", 3657.040, 757.030],
    ["TopMetal2", 3657.040, 76.630],
    ["TopMetal2", 3657.040, 832.630],
    ["TopMetal2", 3657.040, 908.230],
    ["TopMetal2", 3657.040, 983.830],
]
