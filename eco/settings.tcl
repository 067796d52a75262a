# release 1.1 on the routed block of release 1.0

set eco_cell_prefix eco_
set eco_tie_low TIELOx1_ASAP7_75t_L
set eco_tie_high TIEHIx1_ASAP7_75t_L

# spare cells, one group a unit, placed at the median of the unit's registers
set spare_units {
  intake     {^u_intake\.}
  row        {^u_row\.(?!u_transposer\.)}
  transposer {^u_row\.u_transposer\.}
  column     {^u_col\.}
  secondary  {^u_sec\.}
  cost       {^u_cost\.}
  decision   {^u_dec\.}
  ring       {^u_ring(_core)?\.}
}
set spare_group {
  SDFHx1_ASAP7_75t_L  2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  INVx1_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   2
  AOI22x1_ASAP7_75t_L 1
}

# hold: sign-off was seen to read hold 1.2 ps worse than this extraction, and
# rerouting the touched nets moves a few ends by up to a picosecond, so the
# repair keeps 9 ps where sign-off must read 6
set eco_function_hold_margin 9
