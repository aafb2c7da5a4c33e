# Deliberate fault for tests/views/run.sh: 20 ps more on out_ready's max input delay
$1 == "set_input_delay" && $4 == "-max" && $NF == "out_ready]" { $5 = sprintf("%.3f", $5 + 20) }
{ print }
