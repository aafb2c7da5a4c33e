# Deliberate fault for tests/views/run.sh: the abstract one row taller than the die
$1 == "SIZE" && $3 == "BY" { $4 = "128.52" ; print "  " $0 ; next }
{ print }
