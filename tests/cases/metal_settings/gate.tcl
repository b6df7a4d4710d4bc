set metal_new_registers {u_regs.clip* spare_regs_0_and3x1_0}
