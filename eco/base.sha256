62887891ecd9736b227ca50c48a5524483ff8340b49aee4a568284617ce8aa69  final/ceiba_tnr.def
c5704816467ae8c3ab87707d50a17c9e2c9c806b9f797822a2f624eacea41644  final/ceiba_tnr.gds
f5190f402e42caf5d084786baaa56f875a55a6a837c505ccee5efdd38a35b71b  final/ceiba_tnr.v
34fe0ef831dc248235b0a3f3998f3c74985df7bda17b821f4b4d7b3b320cb78b  synth/ceiba_tnr.v
