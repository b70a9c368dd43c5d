# Revision B may buffer and size only, so timing repair swaps no pins, which also keeps it from building cones
# of logic anew, and clones no gates.
if {[info commands repair_timing_any] eq ""} {
  rename repair_timing repair_timing_any
  proc repair_timing {args} {
    repair_timing_any -skip_pin_swap -skip_gate_cloning {*}$args
  }
}
