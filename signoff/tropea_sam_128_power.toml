# Written by scripts/power_sources.py from the top's power grid stage.
# The chip's grid feeds the TopMetal2 straps at their west and east ends.
[power]
sources.VDD = [["TopMetal2", 6.34, 42.56], ["TopMetal2", 3662.30, 42.56], ["TopMetal2", 6.34, 102.56], ["TopMetal2", 3662.30, 102.56], ["TopMetal2", 6.34, 162.56], ["TopMetal2", 3662.30, 162.56], ["TopMetal2", 6.34, 222.56], ["TopMetal2", 3662.30, 222.56], ["TopMetal2", 6.34, 282.56], ["TopMetal2", 3662.30, 282.56], ["TopMetal2", 6.34, 342.56], ["TopMetal2", 3662.30, 342.56], ["TopMetal2", 6.34, 402.56], ["TopMetal2", 3662.30, 402.56], ["TopMetal2", 6.34, 462.56], ["TopMetal2", 3662.30, 462.56], ["TopMetal2", 6.34, 522.56], ["TopMetal2", 3662.30, 522.56], ["TopMetal2", 6.34, 582.56], ["TopMetal2", 3662.30, 582.56], ["TopMetal2", 6.34, 642.56], ["TopMetal2", 3662.30, 642.56], ["TopMetal2", 6.34, 702.56], ["TopMetal2", 3662.30, 702.56], ["TopMetal2", 6.34, 762.56], ["TopMetal2", 3662.30, 762.56], ["TopMetal2", 6.34, 822.56], ["TopMetal2", 3662.30, 822.56], ["TopMetal2", 6.34, 882.56], ["TopMetal2", 3662.30, 882.56], ["TopMetal2", 6.34, 942.56], ["TopMetal2", 3662.30, 942.56], ["TopMetal2", 6.34, 1002.56], ["TopMetal2", 3662.30, 1002.56], ["TopMetal2", 6.34, 1062.56], ["TopMetal2", 3662.30, 1062.56], ["TopMetal2", 6.34, 1122.56], ["TopMetal2", 3662.30, 1122.56], ["TopMetal2", 6.34, 1182.56], ["TopMetal2", 3662.30, 1182.56], ["TopMetal2", 6.34, 1242.56], ["TopMetal2", 3662.30, 1242.56], ["TopMetal2", 6.34, 1302.56], ["TopMetal2", 3662.30, 1302.56], ["TopMetal2", 6.34, 1362.56], ["TopMetal2", 3662.30, 1362.56]]
sources.VSS = [["TopMetal2", 6.34, 27.56], ["TopMetal2", 3662.30, 27.56], ["TopMetal2", 6.34, 87.56], ["TopMetal2", 3662.30, 87.56], ["TopMetal2", 6.34, 147.56], ["TopMetal2", 3662.30, 147.56], ["TopMetal2", 6.34, 207.56], ["TopMetal2", 3662.30, 207.56], ["TopMetal2", 6.34, 267.56], ["TopMetal2", 3662.30, 267.56], ["TopMetal2", 6.34, 327.56], ["TopMetal2", 3662.30, 327.56], ["TopMetal2", 6.34, 387.56], ["TopMetal2", 3662.30, 387.56], ["TopMetal2", 6.34, 447.56], ["TopMetal2", 3662.30, 447.56], ["TopMetal2", 6.34, 507.56], ["TopMetal2", 3662.30, 507.56], ["TopMetal2", 6.34, 567.56], ["TopMetal2", 3662.30, 567.56], ["TopMetal2", 6.34, 627.56], ["TopMetal2", 3662.30, 627.56], ["TopMetal2", 6.34, 687.56], ["TopMetal2", 3662.30, 687.56], ["TopMetal2", 6.34, 747.56], ["TopMetal2", 3662.30, 747.56], ["TopMetal2", 6.34, 807.56], ["TopMetal2", 3662.30, 807.56], ["TopMetal2", 6.34, 867.56], ["TopMetal2", 3662.30, 867.56], ["TopMetal2", 6.34, 927.56], ["TopMetal2", 3662.30, 927.56], ["TopMetal2", 6.34, 987.56], ["TopMetal2", 3662.30, 987.56], ["TopMetal2", 6.34, 1047.56], ["TopMetal2", 3662.30, 1047.56], ["TopMetal2", 6.34, 1107.56], ["TopMetal2", 3662.30, 1107.56], ["TopMetal2", 6.34, 1167.56], ["TopMetal2", 3662.30, 1167.56], ["TopMetal2", 6.34, 1227.56], ["TopMetal2", 3662.30, 1227.56], ["TopMetal2", 6.34, 1287.56], ["TopMetal2", 3662.30, 1287.56], ["TopMetal2", 6.34, 1347.56], ["TopMetal2", 3662.30, 1347.56], ["TopMetal2", 6.34, 1407.56], ["TopMetal2", 3662.30, 1407.56]]
