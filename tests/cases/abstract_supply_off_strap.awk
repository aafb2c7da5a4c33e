# Deliberate fault for tests/views/run.sh: the first VDD shape moved 1.08 um to the right
/^  PIN VDD$/ { supply = 1 }
supply && !moved && $1 == "RECT" {
  $2 += 1.08
  $4 += 1.08
  moved = 1
  print "        " $0
  next
}
/^  END VDD$/ { supply = 0 }
{ print }
