# Names a spare inverter where the edit asks for a flip-flop.
take_spare flag SDFHx1 spare_c01_inv_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
