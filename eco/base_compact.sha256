02ab8d258707965023822fb4991895a27d036c1831dae163749f77a1e685a4da  build/compact/final/ceiba_tnr.def
00bb522ca88eef81726e3925878032dad0bbb5ab0f1aca59f6ede0f9a2af450c  build/compact/final/ceiba_tnr.gds
44e9dfdfdeda8fa7709eeb9bfdeb15c0f6ef75990bc50a784360f1ad1349ca7d  build/compact/final/ceiba_tnr.v
34fe0ef831dc248235b0a3f3998f3c74985df7bda17b821f4b4d7b3b320cb78b  build/flow/synth/ceiba_tnr.v
