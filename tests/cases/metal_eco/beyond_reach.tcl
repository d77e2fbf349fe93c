# Takes clock gate spares near a cell at the west edge until the nearest
# unused one lies beyond reach. Four clusters lie within reach there.
use_spare gate_1 ICGx1 {u_line_buffer.bin_beat0[0]$_DFFE_PP_}
use_spare gate_2 ICGx1 {u_line_buffer.bin_beat0[0]$_DFFE_PP_}
use_spare gate_3 ICGx1 {u_line_buffer.bin_beat0[0]$_DFFE_PP_}
use_spare gate_4 ICGx1 {u_line_buffer.bin_beat0[0]$_DFFE_PP_}
use_spare gate_5 ICGx1 {u_line_buffer.bin_beat0[0]$_DFFE_PP_}
