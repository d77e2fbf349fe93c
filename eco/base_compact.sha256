bdba909e989fe6ad80366b3b4fbc79a802205c1121809aaef76e71dfc32539aa  build/compact/final/ceiba_tnr.def
76758aba82b45afd7365c40ce05fcafb12fa545b3c500e2794315888e34bde9e  build/compact/final/ceiba_tnr.gds
1439912903db688efcd23e7d8fe726661ba20bac1aade61a1a03a919ac76ffef  build/compact/final/ceiba_tnr.v
34fe0ef831dc248235b0a3f3998f3c74985df7bda17b821f4b4d7b3b320cb78b  build/flow/synth/ceiba_tnr.v
