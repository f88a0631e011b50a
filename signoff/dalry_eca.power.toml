# Feed points for IR drop, written by scripts/power_sources.tcl from the routed layout; do not edit.
# The chip's TopMetal2 straps cross ours every 100.0 um for each supply: VDD at y = 25 + 100 k, VSS at y = 75 + 100 k.

[power]
sources.VDD = [
    ["TopMetal1", 51.400, 1025.000],
    ["TopMetal1", 51.400, 1125.000],
    ["TopMetal1", 51.400, 1225.000],
    ["TopMetal1", 51.400, 1325.000],
    ["TopMetal1", 51.400, 1425.000],
    ["TopMetal1", 51.400, 1525.000],
    ["TopMetal1", 51.400, 1625.000],
    ["TopMetal1", 51.400, 1725.000],
    ["TopMetal1", 51.400, 1825.000],
    ["TopMetal1", 51.400, 1925.000],
    ["TopMetal1", 127.000, 1025.000],
    ["TopMetal1", 127.000, 1125.000],
    ["TopMetal1", 127.000, 1225.000],
    ["TopMetal1", 127.000, 1325.000],
    ["TopMetal1", 127.000, 1425.000],
    ["TopMetal1", 127.000, 1525.000],
    ["TopMetal1", 127.000, 1625.000],
    ["TopMetal1", 127.000, 1725.000],
    ["TopMetal1", 127.000, 1825.000],
    ["TopMetal1", 127.000, 1925.000],
    ["TopMetal1", 202.600, 1025.000],
    ["TopMetal1", 202.600, 1125.000],
    ["TopMetal1", 202.600, 1225.000],
    ["TopMetal1", 202.600, 1325.000],
    ["TopMetal1", 202.600, 1425.000],
    ["TopMetal1", 202.600, 1525.000],
    ["TopMetal1", 202.600, 1625.000],
    ["TopMetal1", 202.600, 1725.000],
    ["TopMetal1", 202.600, 1825.000],
    ["TopMetal1", 202.600, 1925.000],
    ["TopMetal1", 278.200, 1025.000],
    ["TopMetal1", 278.200, 1125.000],
    ["TopMetal1", 278.200, 1225.000],
    ["TopMetal1", 278.200, 1325.000],
    ["TopMetal1", 278.200, 1425.000],
    ["TopMetal1", 278.200, 1525.000],
    ["TopMetal1", 278.200, 1625.000],
    ["TopMetal1", 278.200, 1725.000],
    ["TopMetal1", 278.200, 1825.000],
    ["TopMetal1", 278.200, 1925.000],
    ["TopMetal1", 353.800, 1025.000],
    ["TopMetal1", 353.800, 1125.000],
    ["TopMetal1", 353.800, 1225.000],
    ["TopMetal1", 353.800, 1325.000],
    ["TopMetal1", 353.800, 1425.000],
    ["TopMetal1", 353.800, 1525.000],
    ["TopMetal1", 353.800, 1625.000],
    ["TopMetal1", 353.800, 1725.000],
    ["TopMetal1", 353.800, 1825.000],
    ["TopMetal1", 353.800, 1925.000],
    ["TopMetal1", 429.400, 1025.000],
    ["TopMetal1", 429.400, 1125.000],
    ["TopMetal1", 429.400, 1225.000],
    ["TopMetal1", 429.400, 1325.000],
    ["TopMetal1", 429.400, 1425.000],
    ["TopMetal1", 429.400, 1525.000],
    ["TopMetal1", 429.400, 1625.000],
    ["TopMetal1", 429.400, 1725.000],
    ["TopMetal1", 429.400, 1825.000],
    ["TopMetal1", 429.400, 1925.000],
    ["TopMetal1", 505.000, 1025.000],
    ["TopMetal1", 505.000, 1125.000],
    ["TopMetal1", 505.000, 1225.000],
    ["TopMetal1", 505.000, 1325.000],
    ["TopMetal1", 505.000, 1425.000],
    ["TopMetal1", 505.000, 1525.000],
    ["TopMetal1", 505.000, 1625.000],
    ["TopMetal1", 505.000, 1725.000],
    ["TopMetal1", 505.000, 1825.000],
    ["TopMetal1", 505.000, 1925.000],
    ["TopMetal1", 580.600, 1025.000],
    ["TopMetal1", 580.600, 1125.000],
    ["TopMetal1", 580.600, 1225.000],
    ["TopMetal1", 580.600, 1325.000],
    ["TopMetal1", 580.600, 1425.000],
    ["TopMetal1", 580.600, 1525.000],
    ["TopMetal1", 580.600, 1625.000],
    ["TopMetal1", 580.600, 1725.000],
    ["TopMetal1", 580.600, 1825.000],
    ["TopMetal1", 580.600, 1925.000],
    ["TopMetal1", 656.200, 1025.000],
    ["TopMetal1", 656.200, 1125.000],
    ["TopMetal1", 656.200, 1225.000],
    ["TopMetal1", 656.200, 1325.000],
    ["TopMetal1", 656.200, 1425.000],
    ["TopMetal1", 656.200, 1525.000],
    ["TopMetal1", 656.200, 1625.000],
    ["TopMetal1", 656.200, 1725.000],
    ["TopMetal1", 656.200, 1825.000],
    ["TopMetal1", 656.200, 1925.000],
    ["TopMetal1", 731.800, 1025.000],
    ["TopMetal1", 731.800, 1125.000],
    ["TopMetal1", 731.800, 1225.000],
    ["TopMetal1", 731.800, 1325.000],
    ["TopMetal1", 731.800, 1425.000],
    ["TopMetal1", 731.800, 1525.000],
    ["TopMetal1", 731.800, 1625.000],
    ["TopMetal1", 731.800, 1725.000],
    ["TopMetal1", 731.800, 1825.000],
    ["TopMetal1", 731.800, 1925.000],
    ["TopMetal1", 807.400, 25.000],
    ["TopMetal1", 807.400, 125.000],
    ["TopMetal1", 807.400, 225.000],
    ["TopMetal1", 807.400, 325.000],
    ["TopMetal1", 807.400, 425.000],
    ["TopMetal1", 807.400, 525.000],
    ["TopMetal1", 807.400, 625.000],
    ["TopMetal1", 807.400, 725.000],
    ["TopMetal1", 807.400, 825.000],
    ["TopMetal1", 807.400, 925.000],
    ["TopMetal1", 807.400, 1025.000],
    ["TopMetal1", 807.400, 1125.000],
    ["TopMetal1", 807.400, 1225.000],
    ["TopMetal1", 807.400, 1325.000],
    ["TopMetal1", 807.400, 1425.000],
    ["TopMetal1", 807.400, 1525.000],
    ["TopMetal1", 807.400, 1625.000],
    ["TopMetal1", 807.400, 1725.000],
    ["TopMetal1", 807.400, 1825.000],
    ["TopMetal1", 807.400, 1925.000],
    ["TopMetal1", 883.000, 25.000],
    ["TopMetal1", 883.000, 125.000],
    ["TopMetal1", 883.000, 225.000],
    ["TopMetal1", 883.000, 325.000],
    ["TopMetal1", 883.000, 425.000],
    ["TopMetal1", 883.000, 525.000],
    ["TopMetal1", 883.000, 625.000],
    ["TopMetal1", 883.000, 725.000],
    ["TopMetal1", 883.000, 825.000],
    ["TopMetal1", 883.000, 925.000],
    ["TopMetal1", 883.000, 1025.000],
    ["TopMetal1", 883.000, 1125.000],
    ["TopMetal1", 883.000, 1225.000],
    ["TopMetal1", 883.000, 1325.000],
    ["TopMetal1", 883.000, 1425.000],
    ["TopMetal1", 883.000, 1525.000],
    ["TopMetal1", 883.000, 1625.000],
    ["TopMetal1", 883.000, 1725.000],
    ["TopMetal1", 883.000, 1825.000],
    ["TopMetal1", 883.000, 1925.000],
    ["TopMetal1", 958.600, 25.000],
    ["TopMetal1", 958.600, 125.000],
    ["TopMetal1", 958.600, 225.000],
    ["TopMetal1", 958.600, 325.000],
    ["TopMetal1", 958.600, 425.000],
    ["TopMetal1", 958.600, 525.000],
    ["TopMetal1", 958.600, 625.000],
    ["TopMetal1", 958.600, 725.000],
    ["TopMetal1", 958.600, 825.000],
    ["TopMetal1", 958.600, 925.000],
    ["TopMetal1", 958.600, 1025.000],
    ["TopMetal1", 958.600, 1125.000],
    ["TopMetal1", 958.600, 1225.000],
    ["TopMetal1", 958.600, 1325.000],
    ["TopMetal1", 958.600, 1425.000],
    ["TopMetal1", 958.600, 1525.000],
    ["TopMetal1", 958.600, 1625.000],
    ["TopMetal1", 958.600, 1725.000],
    ["TopMetal1", 958.600, 1825.000],
    ["TopMetal1", 958.600, 1925.000],
    ["TopMetal1", 1034.200, 25.000],
    ["TopMetal1", 1034.200, 125.000],
    ["TopMetal1", 1034.200, 225.000],
    ["TopMetal1", 1034.200, 325.000],
    ["TopMetal1", 1034.200, 425.000],
    ["TopMetal1", 1034.200, 525.000],
    ["TopMetal1", 1034.200, 625.000],
    ["TopMetal1", 1034.200, 725.000],
    ["TopMetal1", 1034.200, 825.000],
    ["TopMetal1", 1034.200, 925.000],
    ["TopMetal1", 1034.200, 1025.000],
    ["TopMetal1", 1034.200, 1125.000],
    ["TopMetal1", 1034.200, 1225.000],
    ["TopMetal1", 1034.200, 1325.000],
    ["TopMetal1", 1034.200, 1425.000],
    ["TopMetal1", 1034.200, 1525.000],
    ["TopMetal1", 1034.200, 1625.000],
    ["TopMetal1", 1034.200, 1725.000],
    ["TopMetal1", 1034.200, 1825.000],
    ["TopMetal1", 1034.200, 1925.000],
    ["TopMetal1", 1109.800, 25.000],
    ["TopMetal1", 1109.800, 125.000],
    ["TopMetal1", 1109.800, 225.000],
    ["TopMetal1", 1109.800, 325.000],
    ["TopMetal1", 1109.800, 425.000],
    ["TopMetal1", 1109.800, 525.000],
    ["TopMetal1", 1109.800, 625.000],
    ["TopMetal1", 1109.800, 725.000],
    ["TopMetal1", 1109.800, 825.000],
    ["TopMetal1", 1109.800, 925.000],
    ["TopMetal1", 1109.800, 1025.000],
    ["TopMetal1", 1109.800, 1125.000],
    ["TopMetal1", 1109.800, 1225.000],
    ["TopMetal1", 1109.800, 1325.000],
    ["TopMetal1", 1109.800, 1425.000],
    ["TopMetal1", 1109.800, 1525.000],
    ["TopMetal1", 1109.800, 1625.000],
    ["TopMetal1", 1109.800, 1725.000],
    ["TopMetal1", 1109.800, 1825.000],
    ["TopMetal1", 1109.800, 1925.000],
    ["TopMetal1", 1185.400, 25.000],
    ["TopMetal1", 1185.400, 125.000],
    ["TopMetal1", 1185.400, 225.000],
    ["TopMetal1", 1185.400, 325.000],
    ["TopMetal1", 1185.400, 425.000],
    ["TopMetal1", 1185.400, 525.000],
    ["TopMetal1", 1185.400, 625.000],
    ["TopMetal1", 1185.400, 725.000],
    ["TopMetal1", 1185.400, 825.000],
    ["TopMetal1", 1185.400, 925.000],
    ["TopMetal1", 1185.400, 1025.000],
    ["TopMetal1", 1185.400, 1125.000],
    ["TopMetal1", 1185.400, 1225.000],
    ["TopMetal1", 1185.400, 1325.000],
    ["TopMetal1", 1185.400, 1425.000],
    ["TopMetal1", 1185.400, 1525.000],
    ["TopMetal1", 1185.400, 1625.000],
    ["TopMetal1", 1185.400, 1725.000],
    ["TopMetal1", 1185.400, 1825.000],
    ["TopMetal1", 1185.400, 1925.000],
    ["TopMetal1", 1261.000, 25.000],
    ["TopMetal1", 1261.000, 125.000],
    ["TopMetal1", 1261.000, 225.000],
    ["TopMetal1", 1261.000, 325.000],
    ["TopMetal1", 1261.000, 425.000],
    ["TopMetal1", 1261.000, 525.000],
    ["TopMetal1", 1261.000, 625.000],
    ["TopMetal1", 1261.000, 725.000],
    ["TopMetal1", 1261.000, 825.000],
    ["TopMetal1", 1261.000, 925.000],
    ["TopMetal1", 1261.000, 1025.000],
    ["TopMetal1", 1261.000, 1125.000],
    ["TopMetal1", 1261.000, 1225.000],
    ["TopMetal1", 1261.000, 1325.000],
    ["TopMetal1", 1261.000, 1425.000],
    ["TopMetal1", 1261.000, 1525.000],
    ["TopMetal1", 1261.000, 1625.000],
    ["TopMetal1", 1261.000, 1725.000],
    ["TopMetal1", 1261.000, 1825.000],
    ["TopMetal1", 1261.000, 1925.000],
    ["TopMetal1", 1336.600, 25.000],
    ["TopMetal1", 1336.600, 125.000],
    ["TopMetal1", 1336.600, 225.000],
    ["TopMetal1", 1336.600, 325.000],
    ["TopMetal1", 1336.600, 425.000],
    ["TopMetal1", 1336.600, 525.000],
    ["TopMetal1", 1336.600, 625.000],
    ["TopMetal1", 1336.600, 725.000],
    ["TopMetal1", 1336.600, 825.000],
    ["TopMetal1", 1336.600, 925.000],
    ["TopMetal1", 1336.600, 1025.000],
    ["TopMetal1", 1336.600, 1125.000],
    ["TopMetal1", 1336.600, 1225.000],
    ["TopMetal1", 1336.600, 1325.000],
    ["TopMetal1", 1336.600, 1425.000],
    ["TopMetal1", 1336.600, 1525.000],
    ["TopMetal1", 1336.600, 1625.000],
    ["TopMetal1", 1336.600, 1725.000],
    ["TopMetal1", 1336.600, 1825.000],
    ["TopMetal1", 1336.600, 1925.000],
    ["TopMetal1", 1412.200, 25.000],
    ["TopMetal1", 1412.200, 125.000],
    ["TopMetal1", 1412.200, 225.000],
    ["TopMetal1", 1412.200, 325.000],
    ["TopMetal1", 1412.200, 425.000],
    ["TopMetal1", 1412.200, 525.000],
    ["TopMetal1", 1412.200, 625.000],
    ["TopMetal1", 1412.200, 725.000],
    ["TopMetal1", 1412.200, 825.000],
    ["TopMetal1", 1412.200, 925.000],
    ["TopMetal1", 1412.200, 1025.000],
    ["TopMetal1", 1412.200, 1125.000],
    ["TopMetal1", 1412.200, 1225.000],
    ["TopMetal1", 1412.200, 1325.000],
    ["TopMetal1", 1412.200, 1425.000],
    ["TopMetal1", 1412.200, 1525.000],
    ["TopMetal1", 1412.200, 1625.000],
    ["TopMetal1", 1412.200, 1725.000],
    ["TopMetal1", 1412.200, 1825.000],
    ["TopMetal1", 1412.200, 1925.000],
    ["TopMetal1", 1487.800, 25.000],
    ["TopMetal1", 1487.800, 125.000],
    ["TopMetal1", 1487.800, 225.000],
    ["TopMetal1", 1487.800, 325.000],
    ["TopMetal1", 1487.800, 425.000],
    ["TopMetal1", 1487.800, 525.000],
    ["TopMetal1", 1487.800, 625.000],
    ["TopMetal1", 1487.800, 725.000],
    ["TopMetal1", 1487.800, 825.000],
    ["TopMetal1", 1487.800, 925.000],
    ["TopMetal1", 1487.800, 1025.000],
    ["TopMetal1", 1487.800, 1125.000],
    ["TopMetal1", 1487.800, 1225.000],
    ["TopMetal1", 1487.800, 1325.000],
    ["TopMetal1", 1487.800, 1425.000],
    ["TopMetal1", 1487.800, 1525.000],
    ["TopMetal1", 1487.800, 1625.000],
    ["TopMetal1", 1487.800, 1725.000],
    ["TopMetal1", 1487.800, 1825.000],
    ["TopMetal1", 1487.800, 1925.000],
    ["TopMetal1", 1563.400, 25.000],
    ["TopMetal1", 1563.400, 125.000],
    ["TopMetal1", 1563.400, 225.000],
    ["TopMetal1", 1563.400, 325.000],
    ["TopMetal1", 1563.400, 425.000],
    ["TopMetal1", 1563.400, 525.000],
    ["TopMetal1", 1563.400, 625.000],
    ["TopMetal1", 1563.400, 725.000],
    ["TopMetal1", 1563.400, 825.000],
    ["TopMetal1", 1563.400, 925.000],
    ["TopMetal1", 1563.400, 1025.000],
    ["TopMetal1", 1563.400, 1125.000],
    ["TopMetal1", 1563.400, 1225.000],
    ["TopMetal1", 1563.400, 1325.000],
    ["TopMetal1", 1563.400, 1425.000],
    ["TopMetal1", 1563.400, 1525.000],
    ["TopMetal1", 1563.400, 1625.000],
    ["TopMetal1", 1563.400, 1725.000],
    ["TopMetal1", 1563.400, 1825.000],
    ["TopMetal1", 1563.400, 1925.000]
]
sources.VSS = [
    ["TopMetal1", 13.600, 1075.000],
    ["TopMetal1", 13.600, 1175.000],
    ["TopMetal1", 13.600, 1275.000],
    ["TopMetal1", 13.600, 1375.000],
    ["TopMetal1", 13.600, 1475.000],
    ["TopMetal1", 13.600, 1575.000],
    ["TopMetal1", 13.600, 1675.000],
    ["TopMetal1", 13.600, 1775.000],
    ["TopMetal1", 13.600, 1875.000],
    ["TopMetal1", 89.200, 1075.000],
    ["TopMetal1", 89.200, 1175.000],
    ["TopMetal1", 89.200, 1275.000],
    ["TopMetal1", 89.200, 1375.000],
    ["TopMetal1", 89.200, 1475.000],
    ["TopMetal1", 89.200, 1575.000],
    ["TopMetal1", 89.200, 1675.000],
    ["TopMetal1", 89.200, 1775.000],
    ["TopMetal1", 89.200, 1875.000],
    ["TopMetal1", 164.800, 1075.000],
    ["TopMetal1", 164.800, 1175.000],
    ["TopMetal1", 164.800, 1275.000],
    ["TopMetal1", 164.800, 1375.000],
    ["TopMetal1", 164.800, 1475.000],
    ["TopMetal1", 164.800, 1575.000],
    ["TopMetal1", 164.800, 1675.000],
    ["TopMetal1", 164.800, 1775.000],
    ["TopMetal1", 164.800, 1875.000],
    ["TopMetal1", 240.400, 1075.000],
    ["TopMetal1", 240.400, 1175.000],
    ["TopMetal1", 240.400, 1275.000],
    ["TopMetal1", 240.400, 1375.000],
    ["TopMetal1", 240.400, 1475.000],
    ["TopMetal1", 240.400, 1575.000],
    ["TopMetal1", 240.400, 1675.000],
    ["TopMetal1", 240.400, 1775.000],
    ["TopMetal1", 240.400, 1875.000],
    ["TopMetal1", 316.000, 1075.000],
    ["TopMetal1", 316.000, 1175.000],
    ["TopMetal1", 316.000, 1275.000],
    ["TopMetal1", 316.000, 1375.000],
    ["TopMetal1", 316.000, 1475.000],
    ["TopMetal1", 316.000, 1575.000],
    ["TopMetal1", 316.000, 1675.000],
    ["TopMetal1", 316.000, 1775.000],
    ["TopMetal1", 316.000, 1875.000],
    ["TopMetal1", 391.600, 1075.000],
    ["TopMetal1", 391.600, 1175.000],
    ["TopMetal1", 391.600, 1275.000],
    ["TopMetal1", 391.600, 1375.000],
    ["TopMetal1", 391.600, 1475.000],
    ["TopMetal1", 391.600, 1575.000],
    ["TopMetal1", 391.600, 1675.000],
    ["TopMetal1", 391.600, 1775.000],
    ["TopMetal1", 391.600, 1875.000],
    ["TopMetal1", 467.200, 1075.000],
    ["TopMetal1", 467.200, 1175.000],
    ["TopMetal1", 467.200, 1275.000],
    ["TopMetal1", 467.200, 1375.000],
    ["TopMetal1", 467.200, 1475.000],
    ["TopMetal1", 467.200, 1575.000],
    ["TopMetal1", 467.200, 1675.000],
    ["TopMetal1", 467.200, 1775.000],
    ["TopMetal1", 467.200, 1875.000],
    ["TopMetal1", 542.800, 1075.000],
    ["TopMetal1", 542.800, 1175.000],
    ["TopMetal1", 542.800, 1275.000],
    ["TopMetal1", 542.800, 1375.000],
    ["TopMetal1", 542.800, 1475.000],
    ["TopMetal1", 542.800, 1575.000],
    ["TopMetal1", 542.800, 1675.000],
    ["TopMetal1", 542.800, 1775.000],
    ["TopMetal1", 542.800, 1875.000],
    ["TopMetal1", 618.400, 1075.000],
    ["TopMetal1", 618.400, 1175.000],
    ["TopMetal1", 618.400, 1275.000],
    ["TopMetal1", 618.400, 1375.000],
    ["TopMetal1", 618.400, 1475.000],
    ["TopMetal1", 618.400, 1575.000],
    ["TopMetal1", 618.400, 1675.000],
    ["TopMetal1", 618.400, 1775.000],
    ["TopMetal1", 618.400, 1875.000],
    ["TopMetal1", 694.000, 1075.000],
    ["TopMetal1", 694.000, 1175.000],
    ["TopMetal1", 694.000, 1275.000],
    ["TopMetal1", 694.000, 1375.000],
    ["TopMetal1", 694.000, 1475.000],
    ["TopMetal1", 694.000, 1575.000],
    ["TopMetal1", 694.000, 1675.000],
    ["TopMetal1", 694.000, 1775.000],
    ["TopMetal1", 694.000, 1875.000],
    ["TopMetal1", 769.600, 1075.000],
    ["TopMetal1", 769.600, 1175.000],
    ["TopMetal1", 769.600, 1275.000],
    ["TopMetal1", 769.600, 1375.000],
    ["TopMetal1", 769.600, 1475.000],
    ["TopMetal1", 769.600, 1575.000],
    ["TopMetal1", 769.600, 1675.000],
    ["TopMetal1", 769.600, 1775.000],
    ["TopMetal1", 769.600, 1875.000],
    ["TopMetal1", 845.200, 75.000],
    ["TopMetal1", 845.200, 175.000],
    ["TopMetal1", 845.200, 275.000],
    ["TopMetal1", 845.200, 375.000],
    ["TopMetal1", 845.200, 475.000],
    ["TopMetal1", 845.200, 575.000],
    ["TopMetal1", 845.200, 675.000],
    ["TopMetal1", 845.200, 775.000],
    ["TopMetal1", 845.200, 875.000],
    ["TopMetal1", 845.200, 975.000],
    ["TopMetal1", 845.200, 1075.000],
    ["TopMetal1", 845.200, 1175.000],
    ["TopMetal1", 845.200, 1275.000],
    ["TopMetal1", 845.200, 1375.000],
    ["TopMetal1", 845.200, 1475.000],
    ["TopMetal1", 845.200, 1575.000],
    ["TopMetal1", 845.200, 1675.000],
    ["TopMetal1", 845.200, 1775.000],
    ["TopMetal1", 845.200, 1875.000],
    ["TopMetal1", 920.800, 75.000],
    ["TopMetal1", 920.800, 175.000],
    ["TopMetal1", 920.800, 275.000],
    ["TopMetal1", 920.800, 375.000],
    ["TopMetal1", 920.800, 475.000],
    ["TopMetal1", 920.800, 575.000],
    ["TopMetal1", 920.800, 675.000],
    ["TopMetal1", 920.800, 775.000],
    ["TopMetal1", 920.800, 875.000],
    ["TopMetal1", 920.800, 975.000],
    ["TopMetal1", 920.800, 1075.000],
    ["TopMetal1", 920.800, 1175.000],
    ["TopMetal1", 920.800, 1275.000],
    ["TopMetal1", 920.800, 1375.000],
    ["TopMetal1", 920.800, 1475.000],
    ["TopMetal1", 920.800, 1575.000],
    ["TopMetal1", 920.800, 1675.000],
    ["TopMetal1", 920.800, 1775.000],
    ["TopMetal1", 920.800, 1875.000],
    ["TopMetal1", 996.400, 75.000],
    ["TopMetal1", 996.400, 175.000],
    ["TopMetal1", 996.400, 275.000],
    ["TopMetal1", 996.400, 375.000],
    ["TopMetal1", 996.400, 475.000],
    ["TopMetal1", 996.400, 575.000],
    ["TopMetal1", 996.400, 675.000],
    ["TopMetal1", 996.400, 775.000],
    ["TopMetal1", 996.400, 875.000],
    ["TopMetal1", 996.400, 975.000],
    ["TopMetal1", 996.400, 1075.000],
    ["TopMetal1", 996.400, 1175.000],
    ["TopMetal1", 996.400, 1275.000],
    ["TopMetal1", 996.400, 1375.000],
    ["TopMetal1", 996.400, 1475.000],
    ["TopMetal1", 996.400, 1575.000],
    ["TopMetal1", 996.400, 1675.000],
    ["TopMetal1", 996.400, 1775.000],
    ["TopMetal1", 996.400, 1875.000],
    ["TopMetal1", 1072.000, 75.000],
    ["TopMetal1", 1072.000, 175.000],
    ["TopMetal1", 1072.000, 275.000],
    ["TopMetal1", 1072.000, 375.000],
    ["TopMetal1", 1072.000, 475.000],
    ["TopMetal1", 1072.000, 575.000],
    ["TopMetal1", 1072.000, 675.000],
    ["TopMetal1", 1072.000, 775.000],
    ["TopMetal1", 1072.000, 875.000],
    ["TopMetal1", 1072.000, 975.000],
    ["TopMetal1", 1072.000, 1075.000],
    ["TopMetal1", 1072.000, 1175.000],
    ["TopMetal1", 1072.000, 1275.000],
    ["TopMetal1", 1072.000, 1375.000],
    ["TopMetal1", 1072.000, 1475.000],
    ["TopMetal1", 1072.000, 1575.000],
    ["TopMetal1", 1072.000, 1675.000],
    ["TopMetal1", 1072.000, 1775.000],
    ["TopMetal1", 1072.000, 1875.000],
    ["TopMetal1", 1147.600, 75.000],
    ["TopMetal1", 1147.600, 175.000],
    ["TopMetal1", 1147.600, 275.000],
    ["TopMetal1", 1147.600, 375.000],
    ["TopMetal1", 1147.600, 475.000],
    ["TopMetal1", 1147.600, 575.000],
    ["TopMetal1", 1147.600, 675.000],
    ["TopMetal1", 1147.600, 775.000],
    ["TopMetal1", 1147.600, 875.000],
    ["TopMetal1", 1147.600, 975.000],
    ["TopMetal1", 1147.600, 1075.000],
    ["TopMetal1", 1147.600, 1175.000],
    ["TopMetal1", 1147.600, 1275.000],
    ["TopMetal1", 1147.600, 1375.000],
    ["TopMetal1", 1147.600, 1475.000],
    ["TopMetal1", 1147.600, 1575.000],
    ["TopMetal1", 1147.600, 1675.000],
    ["TopMetal1", 1147.600, 1775.000],
    ["TopMetal1", 1147.600, 1875.000],
    ["TopMetal1", 1223.200, 75.000],
    ["TopMetal1", 1223.200, 175.000],
    ["TopMetal1", 1223.200, 275.000],
    ["TopMetal1", 1223.200, 375.000],
    ["TopMetal1", 1223.200, 475.000],
    ["TopMetal1", 1223.200, 575.000],
    ["TopMetal1", 1223.200, 675.000],
    ["TopMetal1", 1223.200, 775.000],
    ["TopMetal1", 1223.200, 875.000],
    ["TopMetal1", 1223.200, 975.000],
    ["TopMetal1", 1223.200, 1075.000],
    ["TopMetal1", 1223.200, 1175.000],
    ["TopMetal1", 1223.200, 1275.000],
    ["TopMetal1", 1223.200, 1375.000],
    ["TopMetal1", 1223.200, 1475.000],
    ["TopMetal1", 1223.200, 1575.000],
    ["TopMetal1", 1223.200, 1675.000],
    ["TopMetal1", 1223.200, 1775.000],
    ["TopMetal1", 1223.200, 1875.000],
    ["TopMetal1", 1298.800, 75.000],
    ["TopMetal1", 1298.800, 175.000],
    ["TopMetal1", 1298.800, 275.000],
    ["TopMetal1", 1298.800, 375.000],
    ["TopMetal1", 1298.800, 475.000],
    ["TopMetal1", 1298.800, 575.000],
    ["TopMetal1", 1298.800, 675.000],
    ["TopMetal1", 1298.800, 775.000],
    ["TopMetal1", 1298.800, 875.000],
    ["TopMetal1", 1298.800, 975.000],
    ["TopMetal1", 1298.800, 1075.000],
    ["TopMetal1", 1298.800, 1175.000],
    ["TopMetal1", 1298.800, 1275.000],
    ["TopMetal1", 1298.800, 1375.000],
    ["TopMetal1", 1298.800, 1475.000],
    ["TopMetal1", 1298.800, 1575.000],
    ["TopMetal1", 1298.800, 1675.000],
    ["TopMetal1", 1298.800, 1775.000],
    ["TopMetal1", 1298.800, 1875.000],
    ["TopMetal1", 1374.400, 75.000],
    ["TopMetal1", 1374.400, 175.000],
    ["TopMetal1", 1374.400, 275.000],
    ["TopMetal1", 1374.400, 375.000],
    ["TopMetal1", 1374.400, 475.000],
    ["TopMetal1", 1374.400, 575.000],
    ["TopMetal1", 1374.400, 675.000],
    ["TopMetal1", 1374.400, 775.000],
    ["TopMetal1", 1374.400, 875.000],
    ["TopMetal1", 1374.400, 975.000],
    ["TopMetal1", 1374.400, 1075.000],
    ["TopMetal1", 1374.400, 1175.000],
    ["TopMetal1", 1374.400, 1275.000],
    ["TopMetal1", 1374.400, 1375.000],
    ["TopMetal1", 1374.400, 1475.000],
    ["TopMetal1", 1374.400, 1575.000],
    ["TopMetal1", 1374.400, 1675.000],
    ["TopMetal1", 1374.400, 1775.000],
    ["TopMetal1", 1374.400, 1875.000],
    ["TopMetal1", 1450.000, 75.000],
    ["TopMetal1", 1450.000, 175.000],
    ["TopMetal1", 1450.000, 275.000],
    ["TopMetal1", 1450.000, 375.000],
    ["TopMetal1", 1450.000, 475.000],
    ["TopMetal1", 1450.000, 575.000],
    ["TopMetal1", 1450.000, 675.000],
    ["TopMetal1", 1450.000, 775.000],
    ["TopMetal1", 1450.000, 875.000],
    ["TopMetal1", 1450.000, 975.000],
    ["TopMetal1", 1450.000, 1075.000],
    ["TopMetal1", 1450.000, 1175.000],
    ["TopMetal1", 1450.000, 1275.000],
    ["TopMetal1", 1450.000, 1375.000],
    ["TopMetal1", 1450.000, 1475.000],
    ["TopMetal1", 1450.000, 1575.000],
    ["TopMetal1", 1450.000, 1675.000],
    ["TopMetal1", 1450.000, 1775.000],
    ["TopMetal1", 1450.000, 1875.000],
    ["TopMetal1", 1525.600, 75.000],
    ["TopMetal1", 1525.600, 175.000],
    ["TopMetal1", 1525.600, 275.000],
    ["TopMetal1", 1525.600, 375.000],
    ["TopMetal1", 1525.600, 475.000],
    ["TopMetal1", 1525.600, 575.000],
    ["TopMetal1", 1525.600, 675.000],
    ["TopMetal1", 1525.600, 775.000],
    ["TopMetal1", 1525.600, 875.000],
    ["TopMetal1", 1525.600, 975.000],
    ["TopMetal1", 1525.600, 1075.000],
    ["TopMetal1", 1525.600, 1175.000],
    ["TopMetal1", 1525.600, 1275.000],
    ["TopMetal1", 1525.600, 1375.000],
    ["TopMetal1", 1525.600, 1475.000],
    ["TopMetal1", 1525.600, 1575.000],
    ["TopMetal1", 1525.600, 1675.000],
    ["TopMetal1", 1525.600, 1775.000],
    ["TopMetal1", 1525.600, 1875.000]
]
