4364d0c627157882ade35e611175846e570bb831c5eb45a2dca3eeed95c6df79  final/ceiba_tnr.def
a544ac7cb2a75757e1e06902db7b597fbf54e15e064562f34d77039cafa355d2  final/ceiba_tnr.gds
6cabba84c23b9563c029f3b5790a69cf4869e6c20d8838d71ee9ec4d9396c604  final/ceiba_tnr.v
