set metal_changed [list {u_regs.clip*/D} {u_regs.rsp_rdata[2]*/D}]
