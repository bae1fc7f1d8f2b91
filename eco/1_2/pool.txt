# the cells of one spare cluster: function, master, count
inverter    INVx2_ASAP7_75t_R     2
buffer      BUFx2_ASAP7_75t_R     1
nand2       NAND2x1_ASAP7_75t_R   2
nor2        NOR2x1_ASAP7_75t_R    2
aoi21       AOI21x1_ASAP7_75t_R   1
oai21       OAI21x1_ASAP7_75t_R   1
aoi22       AOI22x1_ASAP7_75t_R   1
oai22       OAI22x1_ASAP7_75t_R   1
xor2        XOR2x1_ASAP7_75t_R    1
xnor2       XNOR2x1_ASAP7_75t_R   1
ao22        AO22x1_ASAP7_75t_R    1
flop        SDFHx1_ASAP7_75t_R    2
tiehi       TIEHIx1_ASAP7_75t_R   1
tielo       TIELOx1_ASAP7_75t_R   1

# clusters: one row along the north band, and rows of one cluster per decoder column below it
band_clusters  8
decoder_rows   3
