e22a7b24a63e3fe0956087c6d3e7fd1563a28c310239de0ca31edb91a3b4b8ba  final/ceiba_tnr.def
7ce6be7556f575208b2a6ac8e6adbb3853f8a0c44e3cf1b37ac7a178cc78116f  final/ceiba_tnr.gds
338006704d012ec3a124e34596d464f61881ec334341098c3d2c2724f25fd69f  final/ceiba_tnr.v
