# Puts back the source constraints' read of the grade's period from the environment, with its guard.
/^set core_period [0-9.]+$/ {
    print "if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {"
    print "    error \"CORE_PERIOD_PS is not set to the grade's core_clk period in ps\""
    print "}"
    print "set core_period $::env(CORE_PERIOD_PS)"
    next
}
{ print }
