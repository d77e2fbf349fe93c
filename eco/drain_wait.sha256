fc14fe835ddbaec08711f7d3c265510930eaa903e7e88c210c036fa28f61994e  final/ceiba_tnr.def
2c1dd65f7ad89bbb62f0e9b68489f0b1c6952bbcb2c5f052be54e64199aa2075  final/ceiba_tnr.gds
3500a543e720c8daba7f1178e8baeff0eb0437630659e6b6cf8749a190a5d4ec  final/ceiba_tnr.v
