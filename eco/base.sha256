36c09cdfb9eba71c523f51f978074cc4c7168cbf2d39b19b349b30981a1b1b4f  final/ceiba_tnr.def
eb1c37cfb2b3c0bc41224473034cfc251654c25f0e6fd5a6c2910b56c423e89c  final/ceiba_tnr.gds
f4cc74cc8dc572295b3ab015a344e83bbd96b19a5b6faf7268a9e3903301cca5  final/ceiba_tnr.v
739d726df66be7a4b64d59be8675ba88e9cbb895a6239eb37a5211ce3bb0aa03  synth/ceiba_tnr.v
