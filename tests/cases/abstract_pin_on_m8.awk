# Deliberate fault for tests/views/run.sh: in_valid moved from M4 to M8
/^  PIN in_valid$/ { pin = 1 }
pin && /LAYER M4 ;/ { sub(/M4/, "M8") }
/^  END in_valid$/ { pin = 0 }
{ print }
