1332b90ad35ccd1e6a70ced8058e3b30ca6688fe69212d2d723cb28731181ecd  build/compact/final/ceiba_tnr.def
d65ac88421d356cf798cdc4fae78b9c5a419294f59c5fd90c652147d96fc293b  build/compact/final/ceiba_tnr.gds
ba53890aeac16a9ab99e67f87e1058100a9c5c4d19e9f03758355507dd4e38ea  build/compact/final/ceiba_tnr.v
739d726df66be7a4b64d59be8675ba88e9cbb895a6239eb37a5211ce3bb0aa03  build/flow/synth/ceiba_tnr.v
