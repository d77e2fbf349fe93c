# Names a spare flip-flop about 80 um from the read data register.
take_spare far SDFHx1 spare_c00_sdfh_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
