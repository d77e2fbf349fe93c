e8a6da2586a1c76f9a3d23f3e73ed6d64430f911f16a86ecefef802f34e468bb  build/compact/final/ceiba_tnr.def
f5ea1782ffb5ae8209cf791c1c0f7194f6d6ab63268b5bc437bb79bb36c5c25c  build/compact/final/ceiba_tnr.gds
8c35efb05f90a7e4a1e816c72ea5adb1bd353c48c19cd5fe776af6ad3b4e3a45  build/compact/final/ceiba_tnr.v
34fe0ef831dc248235b0a3f3998f3c74985df7bda17b821f4b4d7b3b320cb78b  build/flow/synth/ceiba_tnr.v
