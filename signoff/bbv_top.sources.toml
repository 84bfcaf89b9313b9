# Written by flow/scripts/power_sources.tcl from the routed top
# Supply feed points at the die's east and west edges, one at each end of every TopMetal2 strap
[power]
sources.VDD = [["TopMetal2", 7.30, 2707.58], ["TopMetal2", 1828.22, 2707.58], ["TopMetal2", 7.30, 2631.98], ["TopMetal2", 1828.22, 2631.98], ["TopMetal2", 7.30, 2556.38], ["TopMetal2", 1828.22, 2556.38], ["TopMetal2", 7.30, 2480.78], ["TopMetal2", 1828.22, 2480.78], ["TopMetal2", 7.30, 2405.18], ["TopMetal2", 1828.22, 2405.18], ["TopMetal2", 7.30, 2329.58], ["TopMetal2", 1828.22, 2329.58], ["TopMetal2", 7.30, 2253.98], ["TopMetal2", 1828.22, 2253.98], ["TopMetal2", 7.30, 2178.38], ["TopMetal2", 1828.22, 2178.38], ["TopMetal2", 7.30, 2102.78], ["TopMetal2", 1828.22, 2102.78], ["TopMetal2", 7.30, 2027.18], ["TopMetal2", 1828.22, 2027.18], ["TopMetal2", 7.30, 1951.58], ["TopMetal2", 1828.22, 1951.58], ["TopMetal2", 7.30, 1875.98], ["TopMetal2", 1828.22, 1875.98], ["TopMetal2", 7.30, 1800.38], ["TopMetal2", 1828.22, 1800.38], ["TopMetal2", 7.30, 1724.78], ["TopMetal2", 1828.22, 1724.78], ["TopMetal2", 7.30, 1649.18], ["TopMetal2", 1828.22, 1649.18], ["TopMetal2", 7.30, 1573.58], ["TopMetal2", 1828.22, 1573.58], ["TopMetal2", 7.30, 1497.98], ["TopMetal2", 1828.22, 1497.98], ["TopMetal2", 7.30, 1422.38], ["TopMetal2", 1828.22, 1422.38], ["TopMetal2", 7.30, 1346.78], ["TopMetal2", 1828.22, 1346.78], ["TopMetal2", 7.30, 1271.18], ["TopMetal2", 1828.22, 1271.18], ["TopMetal2", 7.30, 1195.58], ["TopMetal2", 1828.22, 1195.58], ["TopMetal2", 7.30, 1119.98], ["TopMetal2", 1828.22, 1119.98], ["TopMetal2", 7.30, 1044.38], ["TopMetal2", 1828.22, 1044.38], ["TopMetal2", 7.30, 968.78], ["TopMetal2", 1828.22, 968.78], ["TopMetal2", 7.30, 893.18], ["TopMetal2", 1828.22, 893.18], ["TopMetal2", 7.30, 817.58], ["TopMetal2", 1828.22, 817.58], ["TopMetal2", 7.30, 741.98], ["TopMetal2", 1828.22, 741.98], ["TopMetal2", 7.30, 666.38], ["TopMetal2", 1828.22, 666.38], ["TopMetal2", 7.30, 590.78], ["TopMetal2", 1828.22, 590.78], ["TopMetal2", 7.30, 515.18], ["TopMetal2", 1828.22, 515.18], ["TopMetal2", 7.30, 439.58], ["TopMetal2", 1828.22, 439.58], ["TopMetal2", 7.30, 363.98], ["TopMetal2", 1828.22, 363.98], ["TopMetal2", 7.30, 288.38], ["TopMetal2", 1828.22, 288.38], ["TopMetal2", 7.30, 212.78], ["TopMetal2", 1828.22, 212.78], ["TopMetal2", 7.30, 137.18], ["TopMetal2", 1828.22, 137.18], ["TopMetal2", 7.30, 61.58], ["TopMetal2", 1828.22, 61.58]]
sources.VSS = [["TopMetal2", 7.30, 2745.38], ["TopMetal2", 1828.22, 2745.38], ["TopMetal2", 7.30, 2669.78], ["TopMetal2", 1828.22, 2669.78], ["TopMetal2", 7.30, 2594.18], ["TopMetal2", 1828.22, 2594.18], ["TopMetal2", 7.30, 2518.58], ["TopMetal2", 1828.22, 2518.58], ["TopMetal2", 7.30, 2442.98], ["TopMetal2", 1828.22, 2442.98], ["TopMetal2", 7.30, 2367.38], ["TopMetal2", 1828.22, 2367.38], ["TopMetal2", 7.30, 2291.78], ["TopMetal2", 1828.22, 2291.78], ["TopMetal2", 7.30, 2216.18], ["TopMetal2", 1828.22, 2216.18], ["TopMetal2", 7.30, 2140.58], ["TopMetal2", 1828.22, 2140.58], ["TopMetal2", 7.30, 2064.98], ["TopMetal2", 1828.22, 2064.98], ["TopMetal2", 7.30, 1989.38], ["TopMetal2", 1828.22, 1989.38], ["TopMetal2", 7.30, 1913.78], ["TopMetal2", 1828.22, 1913.78], ["TopMetal2", 7.30, 1838.18], ["TopMetal2", 1828.22, 1838.18], ["TopMetal2", 7.30, 1762.58], ["TopMetal2", 1828.22, 1762.58], ["TopMetal2", 7.30, 1686.98], ["TopMetal2", 1828.22, 1686.98], ["TopMetal2", 7.30, 1611.38], ["TopMetal2", 1828.22, 1611.38], ["TopMetal2", 7.30, 1535.78], ["TopMetal2", 1828.22, 1535.78], ["TopMetal2", 7.30, 1460.18], ["TopMetal2", 1828.22, 1460.18], ["TopMetal2", 7.30, 1384.58], ["TopMetal2", 1828.22, 1384.58], ["TopMetal2", 7.30, 1308.98], ["TopMetal2", 1828.22, 1308.98], ["TopMetal2", 7.30, 1233.38], ["TopMetal2", 1828.22, 1233.38], ["TopMetal2", 7.30, 1157.78], ["TopMetal2", 1828.22, 1157.78], ["TopMetal2", 7.30, 1082.18], ["TopMetal2", 1828.22, 1082.18], ["TopMetal2", 7.30, 1006.58], ["TopMetal2", 1828.22, 1006.58], ["TopMetal2", 7.30, 930.98], ["TopMetal2", 1828.22, 930.98], ["TopMetal2", 7.30, 855.38], ["TopMetal2", 1828.22, 855.38], ["TopMetal2", 7.30, 779.78], ["TopMetal2", 1828.22, 779.78], ["TopMetal2", 7.30, 704.18], ["TopMetal2", 1828.22, 704.18], ["TopMetal2", 7.30, 628.58], ["TopMetal2", 1828.22, 628.58], ["TopMetal2", 7.30, 552.98], ["TopMetal2", 1828.22, 552.98], ["TopMetal2", 7.30, 477.38], ["TopMetal2", 1828.22, 477.38], ["TopMetal2", 7.30, 401.78], ["TopMetal2", 1828.22, 401.78], ["TopMetal2", 7.30, 326.18], ["TopMetal2", 1828.22, 326.18], ["TopMetal2", 7.30, 250.58], ["TopMetal2", 1828.22, 250.58], ["TopMetal2", 7.30, 174.98], ["TopMetal2", 1828.22, 174.98], ["TopMetal2", 7.30, 99.38], ["TopMetal2", 1828.22, 99.38], ["TopMetal2", 7.30, 23.78], ["TopMetal2", 1828.22, 23.78]]
