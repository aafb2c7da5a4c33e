# Deliberate fault for tests/views/run.sh: a clock transition, which the hand-off SDC cannot carry
{ print }
END { print "set_clock_transition 20 [all_clocks]" }
