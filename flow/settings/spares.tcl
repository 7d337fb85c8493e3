# ISLANDS
# A 7 by 5 grid keeps only tenths of a um under the bound where centres move out of the halos, and the
# fill decides whether it holds, so the grid takes a sixth row.
set spare_grid {7 6}                ;# columns and rows of islands over the core
set spare_clearance 3.0             ;# um outside an SRAM halo or the keep-out, for a centre that falls inside
set spare_bound 32.0                ;# um from any standard-cell site to the nearest spare of each function
set spare_reach 10.8                ;# um from its centre that an island may spread over fill
set spare_tie_fanout 12             ;# inputs on one tie cell at most

# MIX
# Cell, function and count in each island, in the order that the planner places them.
set spare_mix {
  SDFHx2_ASAP7_75t_SL  flop_fast 1
  SDFHx1_ASAP7_75t_L   flop      2
  BUFx4f_ASAP7_75t_L   buf4      1
  BUFx2_ASAP7_75t_L    buf2      1
  NAND3x2_ASAP7_75t_L  nand3     1
  NOR3x2_ASAP7_75t_L   nor3      1
  XOR2x2_ASAP7_75t_L   xor2      1
  XNOR2x2_ASAP7_75t_L  xnor2     1
  AO22x2_ASAP7_75t_L   ao22      1
  AOI22x1_ASAP7_75t_L  aoi22     1
  NAND2x2_ASAP7_75t_L  nand2     1
  NOR2x2_ASAP7_75t_L   nor2      1
  MAJx2_ASAP7_75t_L    maj       1
  AOI21x1_ASAP7_75t_L  aoi21     1
  OAI21x1_ASAP7_75t_L  oai21     1
  AND2x2_ASAP7_75t_L   and2      1
  OR2x2_ASAP7_75t_L    or2       1
  INVx3_ASAP7_75t_L    inv3      1
  INVx1_ASAP7_75t_L    inv1      1
  TIELOx1_ASAP7_75t_L  tie_low   5
  TIEHIx1_ASAP7_75t_L  tie_high  1
}
