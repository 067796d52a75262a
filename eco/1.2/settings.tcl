# release 1.2 on the routed block of release 1.1

set metal_register u_intake.err_event
set metal_cell_prefix eco12_

# spare groups, found by name; the flops serve no combinational patch
set spare_pattern {^spare_([a-z]+)_([a-z0-9]+)_(\d+)$}
set spare_logic_kinds {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L}

# hold: release 1.1 kept 9 ps in this extraction where sign-off must read 6
set metal_hold_margin 9
