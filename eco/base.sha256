0f70cabcd26d27d36df1396ab6ee0a2d1103237fce508d13fa3ecd47cd0a5d04  final/ceiba_tnr.def
d1ba5e1fe37e044c9697497c6fbac87e6316d8214423658f7578ec16b01c56f4  final/ceiba_tnr.gds
6299d1421baf2230ed40c46e5bd6eae5434b5ee52f8a16b4b3707879dacbbad8  final/ceiba_tnr.v
bdf93c71bc131f6354053f9288d287f28ec76f0f9aee1d8c2a6b341ed2730979  synth/ceiba_tnr.v
