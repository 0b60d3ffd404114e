# Functional mode constraints of the 1.25 GHz grade

set ::speed_grade 1g25
source [file join [file dirname [info script]] func.sdc]
