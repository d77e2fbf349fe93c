0925d0aafd3ffadb9351ff93615aa19584464a0a5d1c2b616627fb89b7815563  final/ceiba_tnr.def
7627f0929f2012d3379ef54f18061a6190855676b05bf7952d8f5b13e19fb89c  final/ceiba_tnr.gds
22a89e311a382ea762a68de02dbc1d6770fb06959a0bad156e73e5827a1a2e3a  final/ceiba_tnr.v
