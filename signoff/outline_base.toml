# base outline: 216.000 x 108.000 um, 2:1 with the long side north
[[goal]]
figure = "die_area_um2"
max = 23328.0
