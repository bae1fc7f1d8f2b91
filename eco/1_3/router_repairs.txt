# Nets that no edit touches but whose wiring the detailed router changed in its repair of the first pass
# beside a new pin: outline, net. Any other changed net stops the 1.3 stage.
# revised: a via of the read-capture select beside _080861_ A1/A2 moved by 0.07 um onto M2/M3/M4
revised net963
