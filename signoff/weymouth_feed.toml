# Written by scripts/strap_ends.py from the met5 straps of build/weymouth/final.def
# (weymouth, 3210.8 x 2045.44 um). Do not edit by hand.
# Feed points at both ends of every met5 strap, one line each.
# VDD: 76 straps, 152 points
# VSS: 75 straps, 150 points
[power]
sources.VDD = [
  ["met5", 2.76, 8.5],
  ["met5", 3206.08, 8.5],
  ["met5", 0.0, 29.92],
  ["met5", 3210.8, 29.92],
  ["met5", 0.0, 57.12],
  ["met5", 3210.8, 57.12],
  ["met5", 0.0, 84.32],
  ["met5", 3210.8, 84.32],
  ["met5", 0.0, 111.52],
  ["met5", 3210.8, 111.52],
  ["met5", 0.0, 138.72],
  ["met5", 3210.8, 138.72],
  ["met5", 0.0, 165.92],
  ["met5", 3210.8, 165.92],
  ["met5", 0.0, 193.12],
  ["met5", 3210.8, 193.12],
  ["met5", 0.0, 220.32],
  ["met5", 3210.8, 220.32],
  ["met5", 0.0, 247.52],
  ["met5", 3210.8, 247.52],
  ["met5", 0.0, 274.72],
  ["met5", 3210.8, 274.72],
  ["met5", 0.0, 301.92],
  ["met5", 3210.8, 301.92],
  ["met5", 0.0, 329.12],
  ["met5", 3210.8, 329.12],
  ["met5", 0.0, 356.32],
  ["met5", 3210.8, 356.32],
  ["met5", 0.0, 383.52],
  ["met5", 3210.8, 383.52],
  ["met5", 0.0, 410.72],
  ["met5", 3210.8, 410.72],
  ["met5", 0.0, 437.92],
  ["met5", 3210.8, 437.92],
  ["met5", 0.0, 465.12],
  ["met5", 3210.8, 465.12],
  ["met5", 0.0, 492.32],
  ["met5", 3210.8, 492.32],
  ["met5", 0.0, 519.52],
  ["met5", 3210.8, 519.52],
  ["met5", 0.0, 546.72],
  ["met5", 3210.8, 546.72],
  ["met5", 0.0, 573.92],
  ["met5", 3210.8, 573.92],
  ["met5", 0.0, 601.12],
  ["met5", 3210.8, 601.12],
  ["met5", 0.0, 628.32],
  ["met5", 3210.8, 628.32],
  ["met5", 0.0, 655.52],
  ["met5", 3210.8, 655.52],
  ["met5", 0.0, 682.72],
  ["met5", 3210.8, 682.72],
  ["met5", 0.0, 709.92],
  ["met5", 3210.8, 709.92],
  ["met5", 0.0, 737.12],
  ["met5", 3210.8, 737.12],
  ["met5", 0.0, 764.32],
  ["met5", 3210.8, 764.32],
  ["met5", 0.0, 791.52],
  ["met5", 3210.8, 791.52],
  ["met5", 0.0, 818.72],
  ["met5", 3210.8, 818.72],
  ["met5", 0.0, 845.92],
  ["met5", 3210.8, 845.92],
  ["met5", 0.0, 873.12],
  ["met5", 3210.8, 873.12],
  ["met5", 0.0, 900.32],
  ["met5", 3210.8, 900.32],
  ["met5", 0.0, 927.52],
  ["met5", 3210.8, 927.52],
  ["met5", 0.0, 954.72],
  ["met5", 3210.8, 954.72],
  ["met5", 0.0, 981.92],
  ["met5", 3210.8, 981.92],
  ["met5", 0.0, 1009.12],
  ["met5", 3210.8, 1009.12],
  ["met5", 0.0, 1036.32],
  ["met5", 3210.8, 1036.32],
  ["met5", 0.0, 1063.52],
  ["met5", 3210.8, 1063.52],
  ["met5", 0.0, 1090.72],
  ["met5", 3210.8, 1090.72],
  ["met5", 0.0, 1117.92],
  ["met5", 3210.8, 1117.92],
  ["met5", 0.0, 1145.12],
  ["met5", 3210.8, 1145.12],
  ["met5", 0.0, 1172.32],
  ["met5", 3210.8, 1172.32],
  ["met5", 0.0, 1199.52],
  ["met5", 3210.8, 1199.52],
  ["met5", 0.0, 1226.72],
  ["met5", 3210.8, 1226.72],
  ["met5", 0.0, 1253.92],
  ["met5", 3210.8, 1253.92],
  ["met5", 0.0, 1281.12],
  ["met5", 3210.8, 1281.12],
  ["met5", 0.0, 1308.32],
  ["met5", 3210.8, 1308.32],
  ["met5", 0.0, 1335.52],
  ["met5", 3210.8, 1335.52],
  ["met5", 0.0, 1362.72],
  ["met5", 3210.8, 1362.72],
  ["met5", 0.0, 1389.92],
  ["met5", 3210.8, 1389.92],
  ["met5", 0.0, 1417.12],
  ["met5", 3210.8, 1417.12],
  ["met5", 0.0, 1444.32],
  ["met5", 3210.8, 1444.32],
  ["met5", 0.0, 1471.52],
  ["met5", 3210.8, 1471.52],
  ["met5", 0.0, 1498.72],
  ["met5", 3210.8, 1498.72],
  ["met5", 0.0, 1525.92],
  ["met5", 3210.8, 1525.92],
  ["met5", 0.0, 1553.12],
  ["met5", 3210.8, 1553.12],
  ["met5", 0.0, 1580.32],
  ["met5", 3210.8, 1580.32],
  ["met5", 0.0, 1607.52],
  ["met5", 3210.8, 1607.52],
  ["met5", 0.0, 1634.72],
  ["met5", 3210.8, 1634.72],
  ["met5", 0.0, 1661.92],
  ["met5", 3210.8, 1661.92],
  ["met5", 0.0, 1689.12],
  ["met5", 3210.8, 1689.12],
  ["met5", 0.0, 1716.32],
  ["met5", 3210.8, 1716.32],
  ["met5", 0.0, 1743.52],
  ["met5", 3210.8, 1743.52],
  ["met5", 0.0, 1770.72],
  ["met5", 3210.8, 1770.72],
  ["met5", 0.0, 1797.92],
  ["met5", 3210.8, 1797.92],
  ["met5", 0.0, 1825.12],
  ["met5", 3210.8, 1825.12],
  ["met5", 0.0, 1852.32],
  ["met5", 3210.8, 1852.32],
  ["met5", 0.0, 1879.52],
  ["met5", 3210.8, 1879.52],
  ["met5", 0.0, 1906.72],
  ["met5", 3210.8, 1906.72],
  ["met5", 0.0, 1933.92],
  ["met5", 3210.8, 1933.92],
  ["met5", 0.0, 1961.12],
  ["met5", 3210.8, 1961.12],
  ["met5", 0.0, 1988.32],
  ["met5", 3210.8, 1988.32],
  ["met5", 0.0, 2015.52],
  ["met5", 3210.8, 2015.52],
  ["met5", 0.0, 2042.72],
  ["met5", 3210.8, 2042.72],
]
sources.VSS = [
  ["met5", 0.0, 16.32],
  ["met5", 3210.8, 16.32],
  ["met5", 0.0, 43.52],
  ["met5", 3210.8, 43.52],
  ["met5", 0.0, 70.72],
  ["met5", 3210.8, 70.72],
  ["met5", 0.0, 97.92],
  ["met5", 3210.8, 97.92],
  ["met5", 0.0, 125.12],
  ["met5", 3210.8, 125.12],
  ["met5", 0.0, 152.32],
  ["met5", 3210.8, 152.32],
  ["met5", 0.0, 179.52],
  ["met5", 3210.8, 179.52],
  ["met5", 0.0, 206.72],
  ["met5", 3210.8, 206.72],
  ["met5", 0.0, 233.92],
  ["met5", 3210.8, 233.92],
  ["met5", 0.0, 261.12],
  ["met5", 3210.8, 261.12],
  ["met5", 0.0, 288.32],
  ["met5", 3210.8, 288.32],
  ["met5", 0.0, 315.52],
  ["met5", 3210.8, 315.52],
  ["met5", 0.0, 342.72],
  ["met5", 3210.8, 342.72],
  ["met5", 0.0, 369.92],
  ["met5", 3210.8, 369.92],
  ["met5", 0.0, 397.12],
  ["met5", 3210.8, 397.12],
  ["met5", 0.0, 424.32],
  ["met5", 3210.8, 424.32],
  ["met5", 0.0, 451.52],
  ["met5", 3210.8, 451.52],
  ["met5", 0.0, 478.72],
  ["met5", 3210.8, 478.72],
  ["met5", 0.0, 505.92],
  ["met5", 3210.8, 505.92],
  ["met5", 0.0, 533.12],
  ["met5", 3210.8, 533.12],
  ["met5", 0.0, 560.32],
  ["met5", 3210.8, 560.32],
  ["met5", 0.0, 587.52],
  ["met5", 3210.8, 587.52],
  ["met5", 0.0, 614.72],
  ["met5", 3210.8, 614.72],
  ["met5", 0.0, 641.92],
  ["met5", 3210.8, 641.92],
  ["met5", 0.0, 669.12],
  ["met5", 3210.8, 669.12],
  ["met5", 0.0, 696.32],
  ["met5", 3210.8, 696.32],
  ["met5", 0.0, 723.52],
  ["met5", 3210.8, 723.52],
  ["met5", 0.0, 750.72],
  ["met5", 3210.8, 750.72],
  ["met5", 0.0, 777.92],
  ["met5", 3210.8, 777.92],
  ["met5", 0.0, 805.12],
  ["met5", 3210.8, 805.12],
  ["met5", 0.0, 832.32],
  ["met5", 3210.8, 832.32],
  ["met5", 0.0, 859.52],
  ["met5", 3210.8, 859.52],
  ["met5", 0.0, 886.72],
  ["met5", 3210.8, 886.72],
  ["met5", 0.0, 913.92],
  ["met5", 3210.8, 913.92],
  ["met5", 0.0, 941.12],
  ["met5", 3210.8, 941.12],
  ["met5", 0.0, 968.32],
  ["met5", 3210.8, 968.32],
  ["met5", 0.0, 995.52],
  ["met5", 3210.8, 995.52],
  ["met5", 0.0, 1022.72],
  ["met5", 3210.8, 1022.72],
  ["met5", 0.0, 1049.92],
  ["met5", 3210.8, 1049.92],
  ["met5", 0.0, 1077.12],
  ["met5", 3210.8, 1077.12],
  ["met5", 0.0, 1104.32],
  ["met5", 3210.8, 1104.32],
  ["met5", 0.0, 1131.52],
  ["met5", 3210.8, 1131.52],
  ["met5", 0.0, 1158.72],
  ["met5", 3210.8, 1158.72],
  ["met5", 0.0, 1185.92],
  ["met5", 3210.8, 1185.92],
  ["met5", 0.0, 1213.12],
  ["met5", 3210.8, 1213.12],
  ["met5", 0.0, 1240.32],
  ["met5", 3210.8, 1240.32],
  ["met5", 0.0, 1267.52],
  ["met5", 3210.8, 1267.52],
  ["met5", 0.0, 1294.72],
  ["met5", 3210.8, 1294.72],
  ["met5", 0.0, 1321.92],
  ["met5", 3210.8, 1321.92],
  ["met5", 0.0, 1349.12],
  ["met5", 3210.8, 1349.12],
  ["met5", 0.0, 1376.32],
  ["met5", 3210.8, 1376.32],
  ["met5", 0.0, 1403.52],
  ["met5", 3210.8, 1403.52],
  ["met5", 0.0, 1430.72],
  ["met5", 3210.8, 1430.72],
  ["met5", 0.0, 1457.92],
  ["met5", 3210.8, 1457.92],
  ["met5", 0.0, 1485.12],
  ["met5", 3210.8, 1485.12],
  ["met5", 0.0, 1512.32],
  ["met5", 3210.8, 1512.32],
  ["met5", 0.0, 1539.52],
  ["met5", 3210.8, 1539.52],
  ["met5", 0.0, 1566.72],
  ["met5", 3210.8, 1566.72],
  ["met5", 0.0, 1593.92],
  ["met5", 3210.8, 1593.92],
  ["met5", 0.0, 1621.12],
  ["met5", 3210.8, 1621.12],
  ["met5", 0.0, 1648.32],
  ["met5", 3210.8, 1648.32],
  ["met5", 0.0, 1675.52],
  ["met5", 3210.8, 1675.52],
  ["met5", 0.0, 1702.72],
  ["met5", 3210.8, 1702.72],
  ["met5", 0.0, 1729.92],
  ["met5", 3210.8, 1729.92],
  ["met5", 0.0, 1757.12],
  ["met5", 3210.8, 1757.12],
  ["met5", 0.0, 1784.32],
  ["met5", 3210.8, 1784.32],
  ["met5", 0.0, 1811.52],
  ["met5", 3210.8, 1811.52],
  ["met5", 0.0, 1838.72],
  ["met5", 3210.8, 1838.72],
  ["met5", 0.0, 1865.92],
  ["met5", 3210.8, 1865.92],
  ["met5", 0.0, 1893.12],
  ["met5", 3210.8, 1893.12],
  ["met5", 0.0, 1920.32],
  ["met5", 3210.8, 1920.32],
  ["met5", 0.0, 1947.52],
  ["met5", 3210.8, 1947.52],
  ["met5", 0.0, 1974.72],
  ["met5", 3210.8, 1974.72],
  ["met5", 0.0, 2001.92],
  ["met5", 3210.8, 2001.92],
  ["met5", 0.0, 2029.12],
  ["met5", 3210.8, 2029.12],
]
