29117f6435cafba7057aabcf0f02ba0130b8f61969abf3f6605a2d2418287494  pnr/tpg_partition/final.def
40fc8c2a6a7a630f3adb9b3f5b12abd82bcefc8186e97ed0dffcb2fd47b8ff65  pnr/tpg_partition/final.gds
cff1f5f63851aa568557eec34952e407d8c40f12ffaadfb8bf3add1f50fac7fc  pnr/laholm_tpg/final.def
a3c0ceee436dbc1519678259dbc866ce2dcd103a0e13cd596bdc6f704aacbcc1  pnr/laholm_tpg/final.gds
