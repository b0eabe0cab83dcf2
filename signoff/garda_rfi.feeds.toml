# ============================================================================
# garda_rfi.feeds.toml  Supply feed points of the top (generated)
# ============================================================================
# Written by flow/power_feeds.tcl (make power-feeds) from the top's grid:
# one point at each end of every TopMetal2 strap that reaches the die's edge,
# where the chip grid joins the block.

[power]
sources.VDD = [
    ["TopMetal2", 2.000, 1035.730],
    ["TopMetal2", 2.000, 1111.330],
    ["TopMetal2", 2.000, 1186.930],
    ["TopMetal2", 2.000, 1262.530],
    ["TopMetal2", 2.000, 128.530],
    ["TopMetal2", 2.000, 1338.130],
    ["TopMetal2", 2.000, 1413.730],
    ["TopMetal2", 2.000, 1489.330],
    ["TopMetal2", 2.000, 1564.930],
    ["TopMetal2", 2.000, 1640.530],
    ["TopMetal2", 2.000, 1716.130],
    ["TopMetal2", 2.000, 1791.730],
    ["TopMetal2", 2.000, 1867.330],
    ["TopMetal2", 2.000, 1942.930],
    ["TopMetal2", 2.000, 2018.530],
    ["TopMetal2", 2.000, 204.130],
    ["TopMetal2", 2.000, 2094.130],
    ["TopMetal2", 2.000, 2169.730],
    ["TopMetal2", 2.000, 2245.330],
    ["TopMetal2", 2.000, 2320.930],
    ["TopMetal2", 2.000, 279.730],
    ["TopMetal2", 2.000, 355.330],
    ["TopMetal2", 2.000, 430.930],
    ["TopMetal2", 2.000, 506.530],
    ["TopMetal2", 2.000, 52.930],
    ["TopMetal2", 2.000, 582.130],
    ["TopMetal2", 2.000, 657.730],
    ["TopMetal2", 2.000, 733.330],
    ["TopMetal2", 2.000, 808.930],
    ["TopMetal2", 2.000, 884.530],
    ["TopMetal2", 2.000, 960.130],
    ["TopMetal2", 3784.240, 1035.730],
    ["TopMetal2", 3784.240, 1111.330],
    ["TopMetal2", 3784.240, 1186.930],
    ["TopMetal2", 3784.240, 1262.530],
    ["TopMetal2", 3784.240, 128.530],
    ["TopMetal2", 3784.240, 1338.130],
    ["TopMetal2", 3784.240, 1413.730],
    ["TopMetal2", 3784.240, 1489.330],
    ["TopMetal2", 3784.240, 1564.930],
    ["TopMetal2", 3784.240, 1640.530],
    ["TopMetal2", 3784.240, 1716.130],
    ["TopMetal2", 3784.240, 1791.730],
    ["TopMetal2", 3784.240, 1867.330],
    ["TopMetal2", 3784.240, 1942.930],
    ["TopMetal2", 3784.240, 2018.530],
    ["TopMetal2", 3784.240, 204.130],
    ["TopMetal2", 3784.240, 2094.130],
    ["TopMetal2", 3784.240, 2169.730],
    ["TopMetal2", 3784.240, 2245.330],
    ["TopMetal2", 3784.240, 2320.930],
    ["TopMetal2", 3784.240, 279.730],
    ["TopMetal2", 3784.240, 355.330],
    ["TopMetal2", 3784.240, 430.930],
    ["TopMetal2", 3784.240, 506.530],
    ["TopMetal2", 3784.240, 52.930],
    ["TopMetal2", 3784.240, 582.130],
    ["TopMetal2", 3784.240, 657.730],
    ["TopMetal2", 3784.240, 733.330],
    ["TopMetal2", 3784.240, 808.930],
    ["TopMetal2", 3784.240, 884.530],
    ["TopMetal2", 3784.240, 960.130],
]
sources.VSS = [
    ["TopMetal2", 2.000, 1023.730],
    ["TopMetal2", 2.000, 1099.330],
    ["TopMetal2", 2.000, 116.530],
    ["TopMetal2", 2.000, 1174.930],
    ["TopMetal2", 2.000, 1250.530],
    ["TopMetal2", 2.000, 1326.130],
    ["TopMetal2", 2.000, 1401.730],
    ["TopMetal2", 2.000, 1477.330],
    ["TopMetal2", 2.000, 1552.930],
    ["TopMetal2", 2.000, 1628.530],
    ["TopMetal2", 2.000, 1704.130],
    ["TopMetal2", 2.000, 1779.730],
    ["TopMetal2", 2.000, 1855.330],
    ["TopMetal2", 2.000, 192.130],
    ["TopMetal2", 2.000, 1930.930],
    ["TopMetal2", 2.000, 2006.530],
    ["TopMetal2", 2.000, 2082.130],
    ["TopMetal2", 2.000, 2157.730],
    ["TopMetal2", 2.000, 2233.330],
    ["TopMetal2", 2.000, 2308.930],
    ["TopMetal2", 2.000, 267.730],
    ["TopMetal2", 2.000, 343.330],
    ["TopMetal2", 2.000, 40.930],
    ["TopMetal2", 2.000, 418.930],
    ["TopMetal2", 2.000, 494.530],
    ["TopMetal2", 2.000, 570.130],
    ["TopMetal2", 2.000, 645.730],
    ["TopMetal2", 2.000, 721.330],
    ["TopMetal2", 2.000, 796.930],
    ["TopMetal2", 2.000, 872.530],
    ["TopMetal2", 2.000, 948.130],
    ["TopMetal2", 3784.240, 1023.730],
    ["TopMetal2", 3784.240, 1099.330],
    ["TopMetal2", 3784.240, 116.530],
    ["TopMetal2", 3784.240, 1174.930],
    ["TopMetal2", 3784.240, 1250.530],
    ["TopMetal2", 3784.240, 1326.130],
    ["TopMetal2", 3784.240, 1401.730],
    ["TopMetal2", 3784.240, 1477.330],
    ["TopMetal2", 3784.240, 1552.930],
    ["TopMetal2", 3784.240, 1628.530],
    ["TopMetal2", 3784.240, 1704.130],
    ["TopMetal2", 3784.240, 1779.730],
    ["TopMetal2", 3784.240, 1855.330],
    ["TopMetal2", 3784.240, 192.130],
    ["TopMetal2", 3784.240, 1930.930],
    ["TopMetal2", 3784.240, 2006.530],
    ["TopMetal2", 3784.240, 2082.130],
    ["TopMetal2", 3784.240, 2157.730],
    ["TopMetal2", 3784.240, 2233.330],
    ["TopMetal2", 3784.240, 2308.930],
    ["TopMetal2", 3784.240, 267.730],
    ["TopMetal2", 3784.240, 343.330],
    ["TopMetal2", 3784.240, 40.930],
    ["TopMetal2", 3784.240, 418.930],
    ["TopMetal2", 3784.240, 494.530],
    ["TopMetal2", 3784.240, 570.130],
    ["TopMetal2", 3784.240, 645.730],
    ["TopMetal2", 3784.240, 721.330],
    ["TopMetal2", 3784.240, 796.930],
    ["TopMetal2", 3784.240, 872.530],
    ["TopMetal2", 3784.240, 948.130],
]
