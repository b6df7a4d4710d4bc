set ::metal_scope {u_capture.u_ram_tx.u_macro/wd_in*}
