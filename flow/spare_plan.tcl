# Spare cells of the top, for changes made in metal alone after the base layers are fixed. A full cluster holds
# every kind, two scan flops among them; a logic cluster leaves out the flops and the hold cells. NAND2, NOR2 and
# inverters come three to a cluster, since a change mapped for the pool is made mostly of them. All are LVT: a
# change mapped onto single-drive spares runs through several of them on wires between clusters, and RVT spares
# missed setup there by 100 ps and more at the slow corner.
# ASAP7 has no MUX2 cell, so AO22x1 with an inverter on the select stands in for one.

# kinds: master and count
set spare_full {
  INVx1_ASAP7_75t_L 3
  INVx3_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_L 1
  HB3xp67_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 3
  NAND3x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 3
  NOR3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}
set spare_logic {
  INVx1_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 3
  NAND3x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 3
  NOR3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}

# the input ties: one TIELO for every eight spare cells
set spare_tie_group 8

# clusters: name, kind, centre x and y in um, or at:PATTERN,... and a north offset in um for a centre on the cells
# of those names as placed
# The spine runs from y = 99.4 to 144.7 um. Full clusters alternate between its lower and upper halves every 35
# to 40 um along it, two stand in the ring head's region (its channel and the strip at the ring pins), and logic
# clusters are added at the ring master and the top registers (three), the merge's output registers, the
# accumulators and the east port. Three more logic clusters sit on the registers that a late change must reach
# within a few gates of its start: the ring master's return word, the merge's read pointer and entry flags, and
# the output clock gate. Clusters a few tens of um away left such a change 30 to 100 ps short at SS.
set spare_clusters {
  w0 full 20 108
  w1 full 60 135
  w2 full 100 108
  w3 full 140 135
  c0 full 180 108
  c1 full 215 135
  c2 full 245 108
  c3 logic 250 135
  c5 logic 270 118
  r0 full 263 175
  r1 full 263 238
  c4 logic 280 135
  a0 full 300 108
  m0 logic 320 104
  a2 full 335 135
  a3 logic 345 108
  e0 full 375 108
  e1 full 410 135
  e2 full 445 108
  e3 full 480 135
  e4 logic 490 108
  e5 full 515 120
  g0 logic at:u_ring_master.word??0??$*,u_ring_master.word??1??$* 0
  g1 logic at:u_quote_merge.read_pointer*,u_quote_merge.entry_valid*,u_quote_merge.gw_valid* 0
  g2 logic at:u_quote_merge.u_out_gate.u_icg 0
}
