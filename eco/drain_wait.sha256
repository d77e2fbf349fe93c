4a374f9b8de065cf7b8e7863b0ad990c1c26ab55fcca301f4d476483a919c7b9  final/ceiba_tnr.def
c2e5be9dbfa3220b7d9e0c719371abc979e53b8e3a8cb9a572ad5d1c47593d5b  final/ceiba_tnr.gds
25264e188d7614f95be983f3370107e2bc67e846a919d3dae130fe1afd5e0761  final/ceiba_tnr.v
