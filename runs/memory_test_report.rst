Memory test of bbv_top
======================

Written by tb/gls/memory_report.tcl from the bench log of mbist_n4.txt.
Values are the BIST result registers as the bench read them through the register
port after the first run, next to the values that the case file's model expects.
Accesses are counted at each macro's BIST pins, and cycles run from the start
write to the instance's last BIST access.

==========================  ===============================  ================  ========  ========  ========  ====  ======  =============  ======
instance                    macro                            accesses by port  register  value     model     done  result  first failure  cycles
==========================  ===============================  ================  ========  ========  ========  ====  ======  =============  ======
u_snapshot.u_snap0.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  A 2560            0x022     00000001  00000001  yes   pass    -              2582
u_snapshot.u_snap1.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist  A 2560            0x023     00000001  00000001  yes   pass    -              2582
u_sector0.u_bank0.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x201     00000001  00000001  yes   pass    -              5148
u_sector0.u_bank1.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x202     00000001  00000001  yes   pass    -              5148
u_sector0.u_bank2.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x203     00000001  00000001  yes   pass    -              5148
u_sector0.u_lookup.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  A 2560            0x204     00000001  00000001  yes   pass    -              2584
u_sector1.u_bank0.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x401     00000001  00000001  yes   pass    -              5148
u_sector1.u_bank1.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x402     00000001  00000001  yes   pass    -              5148
u_sector1.u_bank2.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x403     00000001  00000001  yes   pass    -              5148
u_sector1.u_lookup.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  A 2560            0x404     00000001  00000001  yes   pass    -              2584
u_sector2.u_bank0.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x601     00000001  00000001  yes   pass    -              5148
u_sector2.u_bank1.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x602     00000001  00000001  yes   pass    -              5148
u_sector2.u_bank2.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x603     00000001  00000001  yes   pass    -              5148
u_sector2.u_lookup.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  A 2560            0x604     00000001  00000001  yes   pass    -              2584
u_sector3.u_bank0.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x801     00000001  00000001  yes   pass    -              5148
u_sector3.u_bank1.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x802     00000001  00000001  yes   pass    -              5148
u_sector3.u_bank2.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist  A 2560, B 2560    0x803     00000001  00000001  yes   pass    -              5148
u_sector3.u_lookup.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  A 2560            0x804     00000001  00000001  yes   pass    -              2584
==========================  ===============================  ================  ========  ========  ========  ====  ======  =============  ======

bist_done rose 5154 cycles after the start (limit 6000), and BIST_STATUS then read 00000002 (busy 0, done 1, fail 0).
Bench: BENCH PASS.

Result: PASS
