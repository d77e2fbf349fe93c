40e3db6ce3cb07e77f86e77305371b352aab6d428d7c5bf7c8f06040538580d1  final/ceiba_tnr.def
48b83dfdc832c3367882caba8660d3aacb0c0bf633779714c924ca164f7ba11b  final/ceiba_tnr.gds
f7a3273f5c9ad8799882f48d554311445ce72f8258e796c5a9a57406823deff7  final/ceiba_tnr.v
172b2bc0d1bdbba6ca5a0cd30df5d1085a5007debfc9c35a51531dfea2bacd3d  synth/ceiba_tnr.v
