# Names the same spare for two functions of one change.
take_spare first SDFHx1 spare_c01_sdfh_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
take_spare second SDFHx1 spare_c01_sdfh_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
