Runs
====

Every run that decided something is listed in Table 1, in order. Setup slack
is at SS and hold slack at FF, both in the ``func`` mode. Runs marked *ideal*
were timed with ideal clocks and no hold repair, and their hold figure is not
meaningful. Timing through the SRAM macros rests on their typical-only views
and is an estimate. A record of each run with a cause and a fix is named in
the last column.

.. table:: Table 1. Runs

   ====  ======  ======================  ========  ========  =========  ==========  =======  ==========  =================================
   Run   Level   Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC      Cell area   Record
                                                                                             (um2)
   ====  ======  ======================  ========  ========  =========  ==========  =======  ==========  =================================
   T1    tile    detailed placement      +18.8     0         ideal      n/a         n/a      3,796 (1)   tile_utilization.rst
   T2    tile    detailed routing        n/a       n/a       n/a        1           stopped  n/a         tile_macro_pin_access.rst
   T3    tile    final, extracted        +13.9     0         +7.7       1 (M6)      0        n/a         tile_global_route_reserve.rst
   T4    tile    whole sign-off          +18.4     0         +9.6       0           0        4,841       tile_global_route_reserve.rst
   T5    tile    whole sign-off          +25.1     0         -2.0       0           0        4,820       tile_signoff_first.rst
   F1    flat    placed top, estimated   -15.2     n/a       +1.1       n/a         n/a      n/a         flat_timing_rebudget.rst
   F2    flat    both routed             +7.6      0         +6.6       0           0        n/a         flat_timing_rebudget.rst
   T6    tile    whole sign-off, PASS    +3.8      0         +15.3      0           0        4,966       tile_signoff_pass.rst
   E1    engine  global route            -81.3     -395      +11.6      2,042       n/a      n/a         engine_channel_mouth.rst
   E2    engine  sign-off slack only     +20.1     0         +6.6       0           0        n/a         engine_scan_enable_slew.rst
   E3    engine  sign-off slack only     +17.1     0         +10.4      0           0        n/a         engine_scan_enable_slew.rst
   F3    flat    both re-closed          +30.7     0         +10.4      0           0        n/a         flat_timing_rebudget.rst
   E4    engine  whole sign-off          n/a       n/a       n/a        0           n/a      n/a         engine_signoff.rst
   E5    engine  whole sign-off          +17.1     0         +10.4      0           8        6,482       engine_signoff.rst
   T7    tile    whole sign-off, PASS    +3.9      0         +3.3       0           0        4,851       engine_signoff.rst
   F4    flat    launch register, grids  +20.5     0         +8.0       0           0        n/a         doc/budget_record.rst, run D
   E6    engine  whole sign-off          +15.1     0         +8.2       0           114      6,637       engine_signoff.rst
   F5    flat    M7 at its width limit   +25.0     0         +5.2       0           0        n/a         doc/budget_record.rst, run E
   E7    engine  whole sign-off, PASS    +14.1     0         +6.1       0           0        6,656       engine_signoff.rst
   S1    both    clean make signoff      PASS      0         PASS       0           0        n/a         signoff_clean.rst
   F6    flat    run E, shares judged    +25.0     0         +5.2       0           0        n/a         engine_share_closure.rst
   E8    engine  routed, flat timing     +22.5     0         +9.7       0           n/a      n/a         engine_share_closure.rst
   E9    engine  routed, flat timing     -11.0     n/a       +7.0       0           n/a      n/a         engine_share_closure.rst
   E10   engine  routed, flat timing     -14.8     n/a       +6.9       0           n/a      n/a         engine_share_closure.rst
   E11   engine  routed, flat timing     -7.0      n/a       +4.3       0           n/a      n/a         engine_share_closure.rst
   E12   engine  routed, flat timing     -2.6      n/a       +7.9       0           n/a      n/a         engine_share_closure.rst
   E13   engine  routed ECO, flat        +6.6      0         +2.4       0           n/a      n/a         engine_share_closure.rst
   E14   engine  routed ECO, flat        +5.1      0         +7.9       0           n/a      n/a         engine_share_closure.rst
   E15   engine  whole sign-off, FAIL    +15.5     0         +7.3       0           0        6,636       engine_share_closure.rst
   E16   engine  routed ECO, flat        +11.1     0         +8.5       0           n/a      n/a         engine_share_closure.rst
   F7    flat    E16, func shares met    +11.1     0         +8.5       0           0        n/a         engine_share_closure.rst
   S2    both    clean make signoff      +20.8     0         +6.9       0           0        6,675       engine_share_closure.rst
   E17   engine  routed, flat timing     +30.2     0         +6.7       0           n/a      n/a         engine_share_closure.rst
   E18   engine  routed, flat timing     +26.7     0         +4.5       0           n/a      n/a         engine_share_closure.rst
   E19   engine  routed ECO, flat        +26.7     0         +8.2       0           n/a      n/a         engine_share_closure.rst
   S3    both    clean make signoff      +28.2     0         +6.9       0           0        6,566       signoff_release.rst
   R1    both    release sign-off        +28.2     0         +6.9       0           0        6,566       signoff_release.rst
   T8    tile    sign-off timing only    +3.9      0         +3.3       n/a         n/a      n/a         scan_enable_timing.rst
   E20   engine  sign-off timing only    +28.2     0         +6.9       n/a         n/a      n/a         scan_enable_timing.rst
   F8    flat    S3, scan_en timed       +25.5     0         +8.2       n/a         n/a      n/a         scan_enable_timing.rst
   T9    tile    sign-off timing only    +2.5      0         +4.4       n/a         n/a      n/a         scan_enable_timing.rst
   E21   engine  sign-off timing only    +24.7     0         +6.3       n/a         n/a      n/a         scan_enable_timing.rst
   F9    flat    T9 and E21              +21.4     0         +8.1       n/a         n/a      n/a         scan_enable_timing.rst
   I1    ECO     routed, flow timing     -75.6     n/a       +6.0       n/a         n/a      n/a         ident_eco.rst
   I2    ECO     routed, flow timing     -23.6     n/a       +6.0       n/a         n/a      n/a         ident_eco.rst
   I3    ECO     routed, flow timing     +20.5     0         +6.0       n/a         n/a      n/a         ident_eco.rst
   I4    ECO     routed, logic checks    +20.5     0         +6.0       n/a         n/a      n/a         ident_eco.rst
   I5    ECO     sign-off timing only    +11.0     0         +8.1       n/a         0        n/a         ident_eco.rst
   I6    ECO     sign-off timing only    +22.8     0         +8.1       n/a         0        n/a         ident_eco.rst
   S4    all     clean make signoff      +24.4     0         +6.3       0           0        6,565       signoff_release_1_1.rst
   R2    all     release sign-off        +24.4     0         +6.3       0           0        6,565       signoff_release_1_1.rst
   P1    engine  routed, flow timing     +25.8     0         +8.0       n/a         n/a      n/a         recovery.rst
   P2    tile    routed, flow timing     +0.8      0         -1.0       n/a         n/a      n/a         recovery.rst
   P3    tile    routed, flow timing     -2.7      n/a       +6.8       n/a         n/a      n/a         recovery.rst
   P4    tile    sign-off timing only    -0.2      n/a       +5.2       n/a         n/a      n/a         recovery.rst
   P5    tile    routed, flow timing     +1.9      0         +3.2       n/a         n/a      n/a         recovery.rst
   P6    tile    sign-off timing only    +7.5      0         +0.5       n/a         n/a      4,649       recovery.rst
   P7    engine  routed, flow timing     +20.0     0         +9.9       n/a         n/a      n/a         recovery.rst
   P8    engine  routed, flow timing     +21.0     0         +9.2       n/a         n/a      n/a         recovery.rst
   P9    engine  routed, flow timing     +19.1     0         +8.2       n/a         n/a      n/a         recovery.rst
   P10   engine  routed, flow timing     +10.8     0         +10.0      n/a         n/a      n/a         recovery.rst
   P11   engine  routed, flow timing     +10.3     0         +9.6       n/a         n/a      n/a         recovery.rst
   P12   engine  routed, flow timing     +17.6     0         +9.3       n/a         n/a      n/a         recovery.rst
   P13   engine  routed, flow timing     +17.7     0         +12.7      n/a         n/a      5,729       recovery.rst
   P14   engine  routed, flow timing     +22.8     0         +9.0       n/a         n/a      n/a         recovery.rst
   A1    ECO     routed, ECO failed      +30.7     0         +8.2       n/a         n/a      5,741       recovery.rst
   A2    ECO     routed, ECO failed      +22.0     0         +6.5       n/a         n/a      n/a         recovery.rst
   C40   ECO     routed, ECO failed      +11.8     0         +9.8       n/a         n/a      n/a         recovery.rst
   A3    engine  sign-off timing only    +18.1     0         +10.3      n/a         n/a      5,699       recovery.rst
   S5    all     make signoff, FAIL      +20.4     n/a       +7.9       0           n/a      5,699       recovery.rst
   S6    all     flow, ECO failed        n/a       n/a       n/a        n/a         n/a      n/a         recovery.rst
   S7    all     flow, stopped           +2.4      n/a       +6.2       n/a         n/a      5,829       recovery.rst
   S8    all     checks, out of disk     +14.4     n/a       +9.1       n/a         n/a      5,712       recovery.rst
   S9    all     make signoff, own FAIL  +13.5     0         +3.0       0           0        5,716       recovery.rst
   S10   all     clean make signoff      +13.5     0         +3.0       0           0        5,716       signoff_release_1_2.rst
   R3    all     release sign-off        +13.5     0         +3.0       0           0        5,716       signoff_release_1_2.rst
   X1    all     crosstalk reading       -46.1     -299.0    -2.2       n/a         n/a      n/a         crosstalk_baseline.rst
   X2    all     crosstalk reading       -134.7    -2126.5   -16.5      n/a         n/a      n/a         crosstalk_baseline.rst
   Q1    tile    routed, crosstalk       -9.4      n/a       -1.2       n/a         n/a      n/a         crosstalk_closure.rst
   Q2    tile    routed, crosstalk       -11.1     n/a       +4.8       n/a         n/a      n/a         crosstalk_closure.rst
   Q3    tile    routed, crosstalk       -17.4     n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   Q4    tile    routed, crosstalk       -11.1     n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   Q5    tile    routed, crosstalk       -9.1      -25.7     +4.3       n/a         n/a      n/a         crosstalk_closure.rst
   Q6    tile    routed, crosstalk       -5.4      n/a       +5.6       n/a         n/a      n/a         crosstalk_closure.rst
   Q7    tile    routed, crosstalk       -10.2     -71.1     +10.0      n/a         n/a      n/a         crosstalk_closure.rst
   Q8    tile    routed, crosstalk       -13.5     -75.3     +10.4      n/a         n/a      n/a         crosstalk_closure.rst
   Q9    tile    routed, crosstalk       -8.5      -34.7     +8.9       n/a         n/a      n/a         crosstalk_closure.rst
   U1    ECO     routed, crosstalk       -39.6     -333.9    +2.7       n/a         n/a      n/a         crosstalk_closure.rst
   U2    engine  routed, crosstalk       -37.2     -7433.2   -1.2       n/a         n/a      n/a         crosstalk_closure.rst
   U3    ECO     routed, crosstalk       -23.1     -2306.8   +8.1       n/a         n/a      n/a         crosstalk_closure.rst
   U4    ECO     routed, crosstalk       -1.3      -2.2      -0.4       n/a         n/a      n/a         crosstalk_closure.rst
   S11   all     make signoff, FAIL      +32.5     0         +11.6      0           0        6,112       crosstalk_closure.rst
   U5    ECO     routed, ECO failed      n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   U6    ECO     routed, crosstalk       +2.5      0         +8.0       n/a         n/a      n/a         crosstalk_closure.rst
   S12   all     make signoff, FAIL      +33.4     0         +12.9      0           0        6,153       crosstalk_closure.rst
   U7    ECO     routed, crosstalk       +2.5      0         +8.0       n/a         n/a      n/a         crosstalk_closure.rst
   S13   all     clean make signoff      +35.6     0         +12.9      0           0        6,153       signoff_release_1_3.rst
   R4    all     release sign-off        +35.6     0         +12.9      0           0        6,153       signoff_release_1_3.rst
   S14   all     clean make signoff      +35.6     0         +12.9      0           0        6,153       crosstalk_closure.rst
   U8a   engine  routed, ECO reading     +3.0      n/a       +11.3      n/a         n/a      n/a         crosstalk_closure.rst
   U8b   engine  routed, ECO reading     +3.4      n/a       +2.1       n/a         n/a      n/a         crosstalk_closure.rst
   U9a   engine  routed, ECO reading     +11.5     n/a       -0.0       n/a         n/a      n/a         crosstalk_closure.rst
   U9b   engine  routed, ECO reading     -0.7      n/a       +3.6       n/a         n/a      n/a         crosstalk_closure.rst
   U10   engine  routed, ECO reading     +11.5     n/a       -0.0       n/a         n/a      n/a         crosstalk_closure.rst
   U11   engine  routed, ECO reading     +11.5     n/a       +3.9       n/a         n/a      n/a         crosstalk_closure.rst
   S15   all     make signoff, FAIL      +38.2     0         +8.3       0           0        5,935       crosstalk_closure.rst
   U12   engine  routed, ECO reading     +11.5     n/a       +3.9       n/a         n/a      n/a         crosstalk_closure.rst
   U13   engine  routed, ECO reading     +11.5     n/a       +8.0       n/a         n/a      n/a         crosstalk_closure.rst
   S16   all     clean make signoff      +36.5     0         +8.3       0           0        5,935       signoff_release_1_4.rst
   R5    all     release sign-off        +36.5     0         +8.3       0           0        5,935       signoff_release_1_4.rst
   C1    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   C2    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S17   all     make signoff, stopped   n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S18   all     make signoff, stopped   n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S19   all     make signoff, stopped   n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S20   all     make signoff, FAIL      n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   C3    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   C4    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S21   all     make signoff, FAIL      +37.0     0         +7.5       0           0        5,911       crosstalk_closure.rst
   V1    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V2    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V3    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V4    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V5    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V6    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V7    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   V8    ECO     routed, final stage     +43.5     n/a       +8.1       n/a         0        n/a         crosstalk_closure.rst
   S22   all     make signoff, stopped   n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S23   all     make signoff            +34.1     0         +6.7       0           0        5,940       crosstalk_closure.rst
   W1    ECO     routed, final stage     +37.7     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   W2    ECO     routed, final stage     +27.9     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   W3    ECO     routed, final stage     +40.2     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   W4    ECO     routed, final stage     +40.2     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   W5    ECO     routed, final stage     +40.2     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   W6    ECO     routed, final stage     +40.2     n/a       +6.5       n/a         0        n/a         crosstalk_closure.rst
   S24   all     clean make signoff      +35.2     0         +6.8       0           0        5,940       signoff_release_1_5.rst
   R6    all     release sign-off        +35.2     0         +6.8       0           0        5,940       signoff_release_1_5.rst
   Y1    tile    routed, crosstalk       +2.1      n/a       -0.1       n/a         n/a      n/a         crosstalk_closure.rst
   Y2    tile    routed, crosstalk       -1.2      n/a       +0.7       n/a         n/a      n/a         crosstalk_closure.rst
   Y3    tile    routed, crosstalk       -1.2      n/a       +0.7       n/a         n/a      n/a         crosstalk_closure.rst
   S25   all     make signoff            +33.8     0         +5.0       0           0        5,896       crosstalk_closure.rst
   Z1    tile    routed, ECO reading     -6.9      n/a       +1.3       n/a         n/a      n/a         crosstalk_closure.rst
   Z2    tile    routed, ECO reading     -7.0      n/a       +1.3       n/a         n/a      n/a         crosstalk_closure.rst
   Z3    tile    routed, ECO failed      n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   Z4    tile    routed, crosstalk       +6.9      n/a       +5.9       n/a         n/a      n/a         crosstalk_closure.rst
   Z5    tile    routed, crosstalk       +2.6      n/a       -4.0       n/a         n/a      n/a         crosstalk_closure.rst
   Z6    tile    routed, crosstalk       +2.6      n/a       -4.0       n/a         n/a      n/a         crosstalk_closure.rst
   Z6b   tile    routed, crosstalk       -1.1      n/a       +3.1       n/a         n/a      n/a         crosstalk_closure.rst
   Z6c   tile    routed, crosstalk       -1.3      n/a       +3.1       n/a         n/a      n/a         crosstalk_closure.rst
   Z6d   tile    routed, crosstalk       +2.6      n/a       +3.1       n/a         n/a      n/a         crosstalk_closure.rst
   Z7    tile    routed, crosstalk       +2.6      n/a       +3.1       n/a         n/a      n/a         crosstalk_closure.rst
   Z8    tile    routed, crosstalk       +9.9      n/a       +3.7       n/a         n/a      n/a         crosstalk_closure.rst
   H1    flat    routed, crosstalk       +6.8      n/a       +0.0       n/a         n/a      n/a         crosstalk_closure.rst
   H2    flat    routed, crosstalk       +6.8      n/a       +0.0       n/a         n/a      n/a         crosstalk_closure.rst
   H3    flat    routed, crosstalk       +7.7      n/a       +0.6       n/a         n/a      n/a         crosstalk_closure.rst
   S26   all     make signoff, stopped   n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K1    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K2    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S27   all     clean make signoff      +32.4     0         +9.1       0           0        5,897       signoff_release_1_6.rst
   R7    all     release sign-off        +32.4     0         +9.1       0           0        5,897       signoff_release_1_6.rst
   K3    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K4    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K5    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K6    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K7    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K8    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K9    engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K10   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K11   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K12   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K13   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   K14   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S28   all     clean make signoff      +32.4     0         +9.1       0           0        5,897       crosstalk_closure.rst
   K15   engine  clock-tree stage        n/a       n/a       n/a        n/a         n/a      n/a         crosstalk_closure.rst
   S29   all     clean make signoff      +38.1     0         +6.9       0           0        5,842       signoff_release_1_7.rst
   ====  ======  ======================  ========  ========  =========  ==========  =======  ==========  =================================

(1) Standard-cell area of the synthesized tile. The other areas are the
sign-off command's cell area of the routed level; the engine's counts only
its own cells. E4 was stopped at LVS and structure, and its other checks
were run again in E5.

The testbench runs are not layout runs and are recorded in
``result_fifo_depth.rst`` and ``bench_chain_pair.rst``. The engine's whole
sign-off runs are recorded in ``engine_signoff.rst``. Runs E8 to E14 and E17
to E19 give the flat timing of the routed engine in the WNS and hold columns,
since that is what each of them was judged by (F6 and F7 are those of run E
and E16). S2 and S3 give the engine's sign-off figures; the tile's were
+3.9 ps and +3.3 ps in both, as in T7. S2 passed the sign-off command at both
levels and failed flat timing in the shift mode (16 shares); S3 passed every
check, and R1, the release run of commit 233e86d with ``--release``, repeated
it.

Runs T8, E20 and F8 timed the layouts of release 1.0 with ``scan_en`` free
in ``shift``. They met the ``func`` figures above and failed in ``shift``:
hold -23.0 ps (tile), -17.7 ps (engine) and -12.2 ps (flat), and the tiles'
``scan_en`` pins up to 643.1 ps beyond their share. T9, E21 and F9 are the
re-closed levels. Runs I1 to I6 are the trials of the release 1.1 ECO, with
the flow's own figures after it. I5 and I6 were also judged by the sign-off
command's timing, logic and frozen checks. S4, the clean sign-off of release
1.1, gives the figures of the ECO's engine; its tile read +2.5 ps and
+4.4 ps, and its frozen engine +24.7 ps and +6.3 ps. R2, the release run of
commit 25c71fe with ``--release``, repeated it.

Runs P1 to P14 are the probes and A1 to A3 and C40 the trials of release
1.2's recovery of layout-added cells (``recovery.rst``), in working copies;
their figures are the flow's own after the final stage unless the stage
column names the sign-off command's timing check. The engine probes placed
the engine against the tile of P4, the trials against that of P6 (A2 and
C40: A2's tile). A3's figures are those of the engine; its tile is P6's.
S5 to S10 are ``make signoff`` runs of release 1.2 candidates on clean
clones; S5 failed equivalence, S6 stopped at the ECO, S7 was stopped after
its layout, S8 ran out of disk space in its checks and S9 passed the
sign-off command at all three configurations but failed the project's scan
shift check on a cell that its tracer did not know (``recovery.rst``,
sections 4 and 5). S5 to S8 give the flow's own figures of the engine, S9
and S10 the sign-off command's figures of the engine with IDENT. R3, the
release run of commit 5a4e54b with ``--release``, repeated S10.

Runs X1 and X2 are the crosstalk readings of the layouts of releases 1.1 and
1.2 (``crosstalk_baseline.rst``); their row gives the engine with IDENT, and
the tile and flat figures are in the record. Q1 to Q9 are the trials of the
tile and U1 to U6 those of the top for release 1.3 (``crosstalk_closure.rst``),
built in working copies; their rows give the crosstalk reading's worst setup
and hold, not the sign-off command's. S11 to S13 are ``make signoff`` runs
of release 1.3 candidates on clean clones. S11 failed the electrical check at
both levels (one slew each, 328.5 ps and 325.3 ps against 320 ps), with
every other check of the sign-off command passed, and was stopped in the
project's own checks; its figures are those of the engine. S12 passed
``sparse_tile`` and ``sparse_engine`` and failed the IDENT ECO's goal of
rerouted nets (101 against 100); its figures are those of the engine with
IDENT. S13 passed the sign-off command at all three configurations and
every project check but the crosstalk reading of the tile. R4, the release
run of commit 45579a8 with ``--release``, repeated S13.

S14 is ``make signoff`` of commit 69c1fcb, whose design is release 1.3's,
on a new build folder of another machine of the same kind with sign-off
command 1.6d (30 min 34 s on 8 threads): SIGNOFF PASS at all three
configurations (29, 30 and 31 checks passed; IDENT's configuration counts one
check more than in S13), with the same slack, areas, flat timing and
crosstalk reading as S13, the tile's crosstalk reading failing at func SS by
9.9 ps as before. U8a to U9b are trials of the engine's hold margins from
S14's placement, in working copies; their figures are the engine ECO
stage's own timing with the crosstalk terms after its last pass, not the
crosstalk check's, and none of them went through the IDENT ECO or the
sign-off command.

U10 to U13 are trials of the top's hold repair for release 1.4, in a
working copy from the top's placement of release 1.3's design; their figures
are the engine ECO stage's own timing with the crosstalk terms. S15 is
``make signoff`` of commit f1bed4f on a clean clone outside the project's
folder, so the sign-off command found no locked limits to compare (its lock
check not applicable): the tile passed, and the engine and the engine with
IDENT failed the electrical check on ``test_mode``'s slew (378.5 ps against
320 ps); its figures are those of the engine with IDENT. S16 is ``make signoff`` of commit ba5cb8a on a clean clone: SIGNOFF
PASS at all three configurations and every project check but the crosstalk
reading of the tile, as in S13. R5, the release run of commit 78e1c2c with
``--release``, repeated S16.

C1 to C4 are the top's clock-tree stage on the placements of releases 1.2
and 1.3 with release 1.4's flow and with the flow after it (run record
*Crosstalk closure and clock network*, section 8, Table 7). S17 to S21 are
``make signoff`` of the commits after release 1.4 on clean clones: S17, S18
and S19 were stopped, S20 failed the tile's ``port_buffers`` check and
stopped the engine's timing checks on a net name, and S21 (commit 02e8599)
passed the sign-off command for the tile and the engine and failed the
IDENT configuration's goal of at most 100 rerouted nets (102). Its figures
are those of the engine with IDENT. V1 to V8 are trials of the IDENT ECO's
routing on S21's engine, in a working copy; their figures are the final
stage's own timing of the engine with IDENT (section 8, Table 9). S22, of
commit 26210ef, was stopped at the engine's repair stage for S23, which adds
the ECO's new routing to it. S23 (commit e992b0d) passed the sign-off
command at all three configurations, and the crosstalk reading failed at
the tile and, by 0.1 ps, at the engine with IDENT; its figures are those of
the engine with IDENT. W1 to W6 are trials of the IDENT ECO's placement on
S23's engine, in a working copy, with the final stage's own plain timing
(section 8, Table 10). S24 is ``make signoff`` of commit 1127ba1 on a clean
clone: SIGNOFF PASS at all three configurations and every project check but
the crosstalk reading of the tile; its figures are those of the engine with
IDENT. R6, the release run of commit e91b6f0 with ``--release``, repeated
S24. Y1 to Y3 are trials of the tile's scan order after release 1.5, in
working copies from S24's tile placement; their rows give the crosstalk
reading's worst setup and hold on sign-off's extraction (section 10,
Table 12). S25 is ``make signoff`` of commit f7edd0b (the scan order change)
on a clean clone: SIGNOFF PASS at all three configurations, the crosstalk
reading failing at the tile by 1.2 ps and flat by 0.8 ps of hold; its
figures are those of the engine with IDENT. Z1 to Z8 are trials of the
tile's clock tree and routed ECO after S25, each from S25's tile placement
in a working copy; Z1 and Z2 give the ECO stage's own reading, Z3 stopped
in the ECO stage's extraction, and the others give the crosstalk reading on
sign-off's extraction (section 11, Table 13). H1 to H3 are trials of the
top's routed ECO on S25's engine with S25's tile, read flat with the
crosstalk terms on sign-off's extraction (section 11, Table 14). S26, of
commit 647677f, was stopped in the tile's layout when the release number
moved to 0x0106 for S27. K1 and K2 are the top's clock-tree stage with the
flow of commit 8e11171 and S27's tile on the placements of releases 1.2
and 1.3 (section 11). S27 is ``make signoff`` of commit 8e11171 on a clean
clone: SIGNOFF PASS at all three configurations and every project check,
the crosstalk reading included; its figures are those of the engine with
IDENT. R7, the release run of commit 280812c with ``--release``, repeated
S27. K3 and K4 repeat K1 and K2 with a trial change of the gate balancing
that was not kept (section 11). K5 to K14 are the top's clock-tree stage on the
placements of releases 1.2 and 1.3 on a new machine, with S28's tile and
the gate balancing and leaf trim of each trial; K15 is K13's flow on
release 1.6's placement (section 12). S28 is ``make signoff`` of commit
ee613d6, the code of release 1.6, on a clean clone on that machine: the
same record as S27, byte for byte; its figures are those of the engine
with IDENT. S29 is ``make signoff`` of commit 4eb231f (release 1.7's code)
on a clean clone: SIGNOFF PASS at all three configurations and every
project check, the crosstalk reading included; its figures are those of the
engine with IDENT.
