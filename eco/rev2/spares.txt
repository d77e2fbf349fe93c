# Spares that change rev2 uses, with the function that each carries in the
# patched RTL. The own scan-shift and floorplan checks read this list.

# spare instance      function
spare_c03_sdfh_0      u_config_cdc.poor_collect
spare_c03_sdfh_1      u_config_cdc.poor_seen
spare_c29_sdfh_0      u_config_cdc.poor_meta_n
spare_c29_sdfh_1      u_config_cdc.poor_sync
spare_c04_nor2_0      poor_update: valid_0 and poor_0 of lane 0
spare_c04_nand2_0     poor_update: complement of the beat term
spare_c03_nand2_1     poor_collect: complement of the frame start
spare_c03_nand2_0     poor_collect: clear term (core reset or frame start)
spare_c03_aoi21_0     poor_collect: next state
spare_c03_ao22_0      poor_seen: complement of the held or copied value
spare_c03_nor2_0      poor_seen: next state
spare_c29_nor2_1      STATUS bit 5: status address with the flag set
spare_c29_ao22_0      STATUS bit 5: next state of read_data[5]
