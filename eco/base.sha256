7ef7e9115324b63d70cb67fbc91fd8b0c0103075701ce07f4d59774255176065  final/ceiba_tnr.def
00628a58d291d04ea4be50d27bf6f43859f42424aba9ca6cdce031ab80de6184  final/ceiba_tnr.gds
2931c0019e81b50cc9c75702737fbd3977742dbd2468cb290b5dd2ec74e6ed97  final/ceiba_tnr.v
bdf93c71bc131f6354053f9288d287f28ec76f0f9aee1d8c2a6b341ed2730979  synth/ceiba_tnr.v
