# The 1.25 GHz grade, shift mode: the scan clocks of constraints/shift.sdc (100 MHz), with the grade's reset bound.
source [file join [file dirname [file dirname [info script]]] shift.sdc]
source [file join [file dirname [info script]] resets.sdc]
