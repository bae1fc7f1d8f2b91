# revised outline: the base's width and north edge, less a south strip of 9.600 um
[[goal]]
figure = "die_area_um2"
max = 21254.4
