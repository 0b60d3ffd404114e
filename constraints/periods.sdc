# Clock periods of the speed grades

# Pick the grade
# A constraints file of one grade sets speed_grade before it reads the
# functional constraints. Otherwise the SPEED_GRADE environment variable of
# the flow names it, and the released 1.125 GHz grade is the default.
if {![info exists ::speed_grade]} {
    set ::speed_grade 1g125
    if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
        set ::speed_grade $::env(SPEED_GRADE)
    }
}

# Periods in ps
# Each lane period is twice the core period at +200 ppm. The host period is
# the same in every grade.
switch -- $::speed_grade {
    1g125 {
        set core_period 888.889
        set lane_period 1777.42
    }
    1g25 {
        set core_period 800.0
        set lane_period 1599.68
    }
    default {
        error "periods.sdc: unknown speed grade $::speed_grade"
    }
}
set host_period 2500
