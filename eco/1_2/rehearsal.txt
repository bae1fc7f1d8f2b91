# A buffer of two spare inverters of the band cluster b2, put between bit 23 of the register port's read
# capture (net _000062_) and one of its loads (_057606_/A). The function stays as it was.
release spare_b2_inverter_0 A
release spare_b2_inverter_1 A
cut _057606_ A
connect spare_b2_inverter_0 A _000062_
connect spare_b2_inverter_0 Y rehearsal_between
connect spare_b2_inverter_1 A rehearsal_between
connect spare_b2_inverter_1 Y rehearsal_load
connect _057606_ A rehearsal_load
