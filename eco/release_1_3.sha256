e3f6a151f209a55ec3858b4357fc0d68e5b3095373a1b14150d0772c633dc890  pnr/tpg_partition/final.def
8cd890d5d9ce5a025e2f898670a1f7631f82ccd14fa2e9c2e1a5d0bd97e47d06  pnr/tpg_partition/final.gds
aeb95554ef76f3916149977b4cbadddcf8906720b673a0a39b31e3467e9e47bc  pnr/tpg_partition/final.odb
eddc5c53144f1e1986ec25f2f8d749e3f7061f79e150570f54f95387933dbe35  pnr/laholm_tpg/final.def
3faffe6a72c7bb300a100ed98517d2cba6edfeae9b67bd3a96c401d5aad0c3eb  pnr/laholm_tpg/final.gds
