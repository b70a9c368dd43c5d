# The six-lane top takes the spare base's kinds and ties, in clusters of its own floorplan.
source [file join [file dirname [info script]] spare_plan.tcl]

# clusters: name, kind, centre x and y in um
# The spine runs from y = 98.3 to 162.5 um. The full clusters are spread over it so that no logic cell lies more
# than the spare base's 51.9 um (Manhattan) from one, with one in the ring head's strip and one in each channel
# beside the middle lane of the north row, where the ring's wires run between the head and the spine. Logic
# clusters stand at the west input, the accumulators, the ring master and the east port.
set spare_clusters {
  s0 full 33 131
  s1 full 54 116
  s2 full 108 155
  s3 full 117 107
  s4 full 132 128
  s5 full 156 122
  s6 full 195 140
  s7 full 237 107
  s8 full 255 158
  s9 full 309 122
  s10 full 351 131
  s11 full 372 125
  r0 full 134.1 221
  r1 full 198.7 257.3
  r2 full 263.3 230
  m0 logic 54 128
  a0 logic 231 133
  m1 logic 212 160
  e0 logic 385 118
}
