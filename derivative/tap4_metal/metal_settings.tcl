# metal change of dpd_4tap_metal

# The flag takes the spare flop beside the read data and request registers,
# so that the clear decode and the read stay local and only the one-bit
# result of the full-scale compare crosses from the DAC port registers.
set metal_new_registers {u_regs.clip* spare_regs_0_sdfhx1_0}

# A read of CAPTURE with the flag at 1 needs about 15 input bits at chosen
# values, which the weighted patterns hit with a few percent chance, so the
# endpoints of the patch are named here and taken as changed.
set metal_changed [list {u_regs.clip*/D} {u_regs.rsp_rdata\[2\]*/D} {u_regs.rsp_rdata\[8\]*/D}]
set metal_scope {u_regs.rsp_rdata*}

# The compare takes about thirty AND3, two or three times what the groups
# in reach hold, so AO32 and OA331 also serve as AND3 and AO21 as AND2 or
# OR2, with their other inputs on the group's tie or joined.
set metal_equivalents {
  AND3x1_ASAP7_75t_R AO32x1_ASAP7_75t_R {A1 A A2 B A3 C}
  AND3x1_ASAP7_75t_R OA331x1_ASAP7_75t_R {A1 A B1 B C1 C}
  AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R {A1 A A2 B}
  OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R {A1 A A2 A B B}
}

# Each group holds one NAND2 and one NOR2, and a cone that leans on both
# draws them from groups across the die. With NAND2 left out, the cones are
# built mostly of AND3 and AND2 forms, which three cells of each group carry.
set metal_cone_exclude {NAND2*}
