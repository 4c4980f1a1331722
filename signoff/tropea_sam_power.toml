# Written by scripts/power_sources.py from the top's power grid stage.
# The chip's grid feeds the TopMetal2 straps at their west and east ends.
[power]
sources.VDD = [["TopMetal2", 6.34, 42.56], ["TopMetal2", 3411.74, 42.56], ["TopMetal2", 6.34, 102.56], ["TopMetal2", 3411.74, 102.56], ["TopMetal2", 6.34, 162.56], ["TopMetal2", 3411.74, 162.56], ["TopMetal2", 6.34, 222.56], ["TopMetal2", 3411.74, 222.56], ["TopMetal2", 6.34, 282.56], ["TopMetal2", 3411.74, 282.56], ["TopMetal2", 6.34, 342.56], ["TopMetal2", 3411.74, 342.56], ["TopMetal2", 6.34, 402.56], ["TopMetal2", 3411.74, 402.56], ["TopMetal2", 6.34, 462.56], ["TopMetal2", 3411.74, 462.56], ["TopMetal2", 6.34, 522.56], ["TopMetal2", 3411.74, 522.56], ["TopMetal2", 6.34, 582.56], ["TopMetal2", 3411.74, 582.56], ["TopMetal2", 6.34, 642.56], ["TopMetal2", 3411.74, 642.56], ["TopMetal2", 6.34, 702.56], ["TopMetal2", 3411.74, 702.56], ["TopMetal2", 6.34, 762.56], ["TopMetal2", 3411.74, 762.56], ["TopMetal2", 6.34, 822.56], ["TopMetal2", 3411.74, 822.56], ["TopMetal2", 6.34, 882.56], ["TopMetal2", 3411.74, 882.56], ["TopMetal2", 6.34, 942.56], ["TopMetal2", 3411.74, 942.56], ["TopMetal2", 6.34, 1002.56], ["TopMetal2", 3411.74, 1002.56], ["TopMetal2", 6.34, 1062.56], ["TopMetal2", 3411.74, 1062.56], ["TopMetal2", 6.34, 1122.56], ["TopMetal2", 3411.74, 1122.56], ["TopMetal2", 6.34, 1182.56], ["TopMetal2", 3411.74, 1182.56], ["TopMetal2", 6.34, 1242.56], ["TopMetal2", 3411.74, 1242.56]]
sources.VSS = [["TopMetal2", 6.34, 27.56], ["TopMetal2", 3411.74, 27.56], ["TopMetal2", 6.34, 87.56], ["TopMetal2", 3411.74, 87.56], ["TopMetal2", 6.34, 147.56], ["TopMetal2", 3411.74, 147.56], ["TopMetal2", 6.34, 207.56], ["TopMetal2", 3411.74, 207.56], ["TopMetal2", 6.34, 267.56], ["TopMetal2", 3411.74, 267.56], ["TopMetal2", 6.34, 327.56], ["TopMetal2", 3411.74, 327.56], ["TopMetal2", 6.34, 387.56], ["TopMetal2", 3411.74, 387.56], ["TopMetal2", 6.34, 447.56], ["TopMetal2", 3411.74, 447.56], ["TopMetal2", 6.34, 507.56], ["TopMetal2", 3411.74, 507.56], ["TopMetal2", 6.34, 567.56], ["TopMetal2", 3411.74, 567.56], ["TopMetal2", 6.34, 627.56], ["TopMetal2", 3411.74, 627.56], ["TopMetal2", 6.34, 687.56], ["TopMetal2", 3411.74, 687.56], ["TopMetal2", 6.34, 747.56], ["TopMetal2", 3411.74, 747.56], ["TopMetal2", 6.34, 807.56], ["TopMetal2", 3411.74, 807.56], ["TopMetal2", 6.34, 867.56], ["TopMetal2", 3411.74, 867.56], ["TopMetal2", 6.34, 927.56], ["TopMetal2", 3411.74, 927.56], ["TopMetal2", 6.34, 987.56], ["TopMetal2", 3411.74, 987.56], ["TopMetal2", 6.34, 1047.56], ["TopMetal2", 3411.74, 1047.56], ["TopMetal2", 6.34, 1107.56], ["TopMetal2", 3411.74, 1107.56], ["TopMetal2", 6.34, 1167.56], ["TopMetal2", 3411.74, 1167.56], ["TopMetal2", 6.34, 1227.56], ["TopMetal2", 3411.74, 1227.56], ["TopMetal2", 6.34, 1287.56], ["TopMetal2", 3411.74, 1287.56]]
