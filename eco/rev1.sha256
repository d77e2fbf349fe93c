1205cab1c9e6755afd151eef84fc894c1700666222e763c821c5e92f5ae433fe  final/ceiba_tnr.def
e84335c60861da6e0cb7ffb1681a4d21a2345de2f5009ec0f9cf3ee4aa6ee76d  final/ceiba_tnr.gds
1dc21ee568333a7d14da3fa34911e97150e58a944258cd56589998adab377239  final/ceiba_tnr.v
