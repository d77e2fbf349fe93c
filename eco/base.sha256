7e05ede866723ab32f5cdbb56dee43fe3281094c7b7f979ca1a5ddb5dc08ec92  final/ceiba_tnr.def
31fa2e1beb6796f762b14cbd69dc1bd629059d4a587aa9b8d6ce6b68e6eb3305  final/ceiba_tnr.gds
4b351b4be58e8f7f487667ff668edb2f43d058f9642e30b6338baaf761072b54  final/ceiba_tnr.v
efb86ffe34cba5729d9873338dfd481c76574a55ce9e2a93418c40c145c8d04e  synth/ceiba_tnr.v
