# Supply feed points of l2c: both ends of each met5 strap, west ends only beside the keep-out
# Written by scripts/power_sources.py from the power grid; run 'make power-sources' after the outline changes

[power.sources]
VDD = [
    ["met5", 1.600, 19.040],
    ["met5", 3372.040, 19.040],
    ["met5", 1.600, 73.440],
    ["met5", 3372.040, 73.440],
    ["met5", 1.600, 127.840],
    ["met5", 3372.040, 127.840],
    ["met5", 1.600, 182.240],
    ["met5", 3372.040, 182.240],
    ["met5", 1.600, 236.640],
    ["met5", 3372.040, 236.640],
    ["met5", 1.600, 291.040],
    ["met5", 3372.040, 291.040],
    ["met5", 1.600, 345.440],
    ["met5", 3372.040, 345.440],
    ["met5", 1.600, 399.840],
    ["met5", 3372.040, 399.840],
    ["met5", 1.600, 454.240],
    ["met5", 3372.040, 454.240],
    ["met5", 1.600, 508.640],
    ["met5", 3372.040, 508.640],
    ["met5", 1.600, 563.040],
    ["met5", 3372.040, 563.040],
    ["met5", 1.600, 617.440],
    ["met5", 3372.040, 617.440],
    ["met5", 1.600, 671.840],
    ["met5", 3372.040, 671.840],
    ["met5", 1.600, 726.240],
    ["met5", 3372.040, 726.240],
    ["met5", 1.600, 780.640],
    ["met5", 3372.040, 780.640],
    ["met5", 1.600, 835.040],
    ["met5", 3372.040, 835.040],
    ["met5", 1.600, 889.440],
    ["met5", 3372.040, 889.440],
    ["met5", 1.600, 943.840],
    ["met5", 3372.040, 943.840],
    ["met5", 1.600, 998.240],
    ["met5", 3372.040, 998.240],
    ["met5", 1.600, 1052.640],
    ["met5", 3372.040, 1052.640],
    ["met5", 1.600, 1107.040],
    ["met5", 3372.040, 1107.040],
    ["met5", 1.600, 1161.440],
    ["met5", 3372.040, 1161.440],
    ["met5", 1.600, 1215.840],
    ["met5", 3372.040, 1215.840],
    ["met5", 1.600, 1270.240],
    ["met5", 3372.040, 1270.240],
    ["met5", 1.600, 1324.640],
    ["met5", 3372.040, 1324.640],
    ["met5", 1.600, 1379.040],
    ["met5", 3372.040, 1379.040],
    ["met5", 1.600, 1433.440],
    ["met5", 3372.040, 1433.440],
    ["met5", 1.600, 1487.840],
    ["met5", 3372.040, 1487.840],
    ["met5", 1.600, 1542.240],
    ["met5", 3372.040, 1542.240],
    ["met5", 1.600, 1596.640],
    ["met5", 3372.040, 1596.640],
    ["met5", 1.600, 1651.040],
    ["met5", 3372.040, 1651.040],
    ["met5", 1.600, 1705.440],
    ["met5", 3372.040, 1705.440],
    ["met5", 1.600, 1759.840],
    ["met5", 3372.040, 1759.840],
    ["met5", 1.600, 1814.240],
    ["met5", 1.600, 1868.640],
    ["met5", 1.600, 1923.040],
    ["met5", 1.600, 1977.440],
    ["met5", 1.600, 2031.840],
    ["met5", 1.600, 2086.240],
    ["met5", 1.600, 2140.640],
    ["met5", 1.600, 2195.040],
]
VSS = [
    ["met5", 1.600, 46.240],
    ["met5", 3372.040, 46.240],
    ["met5", 1.600, 100.640],
    ["met5", 3372.040, 100.640],
    ["met5", 1.600, 155.040],
    ["met5", 3372.040, 155.040],
    ["met5", 1.600, 209.440],
    ["met5", 3372.040, 209.440],
    ["met5", 1.600, 263.840],
    ["met5", 3372.040, 263.840],
    ["met5", 1.600, 318.240],
    ["met5", 3372.040, 318.240],
    ["met5", 1.600, 372.640],
    ["met5", 3372.040, 372.640],
    ["met5", 1.600, 427.040],
    ["met5", 3372.040, 427.040],
    ["met5", 1.600, 481.440],
    ["met5", 3372.040, 481.440],
    ["met5", 1.600, 535.840],
    ["met5", 3372.040, 535.840],
    ["met5", 1.600, 590.240],
    ["met5", 3372.040, 590.240],
    ["met5", 1.600, 644.640],
    ["met5", 3372.040, 644.640],
    ["met5", 1.600, 699.040],
    ["met5", 3372.040, 699.040],
    ["met5", 1.600, 753.440],
    ["met5", 3372.040, 753.440],
    ["met5", 1.600, 807.840],
    ["met5", 3372.040, 807.840],
    ["met5", 1.600, 862.240],
    ["met5", 3372.040, 862.240],
    ["met5", 1.600, 916.640],
    ["met5", 3372.040, 916.640],
    ["met5", 1.600, 971.040],
    ["met5", 3372.040, 971.040],
    ["met5", 1.600, 1025.440],
    ["met5", 3372.040, 1025.440],
    ["met5", 1.600, 1079.840],
    ["met5", 3372.040, 1079.840],
    ["met5", 1.600, 1134.240],
    ["met5", 3372.040, 1134.240],
    ["met5", 1.600, 1188.640],
    ["met5", 3372.040, 1188.640],
    ["met5", 1.600, 1243.040],
    ["met5", 3372.040, 1243.040],
    ["met5", 1.600, 1297.440],
    ["met5", 3372.040, 1297.440],
    ["met5", 1.600, 1351.840],
    ["met5", 3372.040, 1351.840],
    ["met5", 1.600, 1406.240],
    ["met5", 3372.040, 1406.240],
    ["met5", 1.600, 1460.640],
    ["met5", 3372.040, 1460.640],
    ["met5", 1.600, 1515.040],
    ["met5", 3372.040, 1515.040],
    ["met5", 1.600, 1569.440],
    ["met5", 3372.040, 1569.440],
    ["met5", 1.600, 1623.840],
    ["met5", 3372.040, 1623.840],
    ["met5", 1.600, 1678.240],
    ["met5", 3372.040, 1678.240],
    ["met5", 1.600, 1732.640],
    ["met5", 3372.040, 1732.640],
    ["met5", 1.600, 1787.040],
    ["met5", 3372.040, 1787.040],
    ["met5", 1.600, 1841.440],
    ["met5", 1.600, 1895.840],
    ["met5", 1.600, 1950.240],
    ["met5", 1.600, 2004.640],
    ["met5", 1.600, 2059.040],
    ["met5", 1.600, 2113.440],
    ["met5", 1.600, 2167.840],
    ["met5", 1.600, 2222.240],
]
