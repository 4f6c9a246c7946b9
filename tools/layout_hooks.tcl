# Layout tool hooks

# Opens and dangling wires by metal, counted by laypnr's own check
proc wiring_faults {} {
  return [check_wiring]
}
