# Names on the layout of change rev2 a spare flip-flop that rev2 made the
# synchronizer's first stage.
take_spare again spare_c29_sdfh_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
