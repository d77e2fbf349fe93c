7ef7e9115324b63d70cb67fbc91fd8b0c0103075701ce07f4d59774255176065  final/ceiba_tnr.def
9e1d2aa62815e2bc6fcd4c011e36d3842fd75a92c09d1fdf7cfee53257e481e5  final/ceiba_tnr.gds
2931c0019e81b50cc9c75702737fbd3977742dbd2468cb290b5dd2ec74e6ed97  final/ceiba_tnr.v
bdf93c71bc131f6354053f9288d287f28ec76f0f9aee1d8c2a6b341ed2730979  synth/ceiba_tnr.v
