=============
Table of runs
=============

Each row is one run that decided something, in the order the runs were made.
Slacks are at the slow corner (SS) with 5% derates and the specification's
uncertainty, in picoseconds. Hold is the worst hold slack at the stage named.
Area is the standard-cell area of the stage's database. A dash means that the
stage does not give the figure. Records of the runs that decided something are
the other files of this folder.

===  ===============================  ==========  =========  ==========  =======  ========  =====  ==========  ========================================
No   Run                              Stage       WNS (ps)   TNS (ps)    Hold     Overflow  DRC    Area (um2)  Decided
===  ===============================  ==========  =========  ==========  =======  ========  =====  ==========  ========================================
1    Tile, SEGMENTS 32, 64, 128       synthesis   -          -           -        -         -      7,669       SEGMENTS = 128 (segments_trial)
2    Tile, first floorplan            floorplan   -54.4      -2,590      -        -         -      7,483       ncdf and log polynomial stages split
3    Tile, 179 x 90 um                placement   -22.7      -107.8      -        -         -      -           outline holds; phase-select paths noted
4    Tile, first clock tree           CTS         -91.2      -9,540      -12.0    -         -      -           grid writes through a column register
5    Tile, grown to 182 x 91 um       CTS         +0.16      0           +9.37    -         -      -           routed as is
6    Tile, global route               global rt   +0.16      0           +10.0    0         -      -           detailed routing started
7    Tile, detailed route             detail rt   +66.3      0           -20.1    0         0      -           post-route ECO needed (tile_flow)
8    Top, first placement (run1)      placement   -161.7     -4,214.8    -        -         -      -           stall inputs and port resets in RTL
9    Top, repair after buffering      placement   -61.6      -69.4       -        -         -      -           repair kept in the flow (top_flow)
10   Top, grown tile, RTL fixes       placement   -14.1      -14.1       -        0         -      -           global-route wires read -107 ps
11   Top, run6                        placement   +1.05      0           -        -         -      -           placement target met (top_flow)
12   Top, run7, current RTL           placement   +9.4       0           +12.6    -         -      -           global-route wires read -99.8 ps
13   Top, run8, fences and repair      placement   +36.9      0           +14.1    -         -      -           fences kept; scan cut withdrawn
14   Tile, current RTL, 4 threads     placement   -52.8      -1,339.2    -        -         -      8,279       fp_mul stage 2 to 3 over the target
15   Same tile run                    CTS         -5.72      -           +9.70    -         -      8,818       repair recovered setup
16   Same tile run                    global rt   -34.99     -377.5      met      0         -      -           repair stopped (RSZ-0062)
17   Tile t4, fp_mul stage 3 split    placement   -6.43      -10.39      -        -         -      8,701       multiplier paths gone (tile_route)
18   Same tile run                    CTS         -0.45      -           +9.62    -         -      -           M5 clock estimate, 2,836 hold buffers
19   Same tile run                    global rt   -2.08      -5.37       met      0         -      8,958       detailed routing started
20   Same tile run                    detail rt   -2.68      -2.73       +0.58    -         0      8,958       ECO tried, stopped on DRT-1231
21   Same tile, whole sign-off        sign-off    -2.68      -2.73       -0.72    -         0      8,905       FAIL on slack (5 items) and record
22   Top r1, final RTL                placement   +14.2      0           +13.5    -         -      -           tree built by hand (top_route)
23   Top r2, register groups          CTS         -133.4     -8,088      -48.0    -         -      -           register spread 181 to 48 ps
24   Same top run                     global rt   -136.7     -866.4      -47.8    0         -      -           detailed routing started
25   Same top run                     detail rt   -          -           -        -         0      -           GDS merged with tile t4
26   Same top, whole sign-off         sign-off    met        0           -56.0    -         548    -           FAIL, items in signoff/pending
27   Top a5/v1, reduction fix         synthesis   -          -           -        -         -      -           rtl check passes (top_rtl_check)
28   Top d6c, new grid on r2 routed   grid, ir    -          -           -        -         -      -           IR 1.81% VDD, 1.78% VSS (top_grid)
29   Tile t5, phase copies            placement   -5.24      -5.79       -        -         -      8,324       phase nets gone from worst paths (tile_t5)
30   Same tile run                    CTS         +0.48      0           +9.89    -         -      8,555       gate copies beside flops, 224.5 ps
31   Same tile run                    global rt   -0.89      -2.01       met      0         -      8,787       detailed routing started
32   Same tile run                    detail rt   +6.73      0           met      -         0      8,787       12 slew pins, FF hold +2.9 ps
33   Same tile, flavor ECO            sign-off    +6.73      0           +8.04    -         0      8,734       SIGNOFF PASS, recorded (tile_t5)
34   Top r3, tree on tile t5 views    CTS         -1.0       -1.0        +12.8    -         -      -           650 hold buffers (top_tree)
35   Same top run                     global rt   -96.9      -1,331      -24.2    0         -      -           detailed routing started
36   Same top run                     detail rt   -          -           -        -         0      8,168       no slew to repair, GDS with tile t5
37   Same top, sign-off groups        sign-off    +0.13      0           -15.6    -         -      8,168       flat 466.3 ps; slew, IR, LVS open
38   Same top, whole DRC and LVS      sign-off    -          -           -        -         37623  8,168       r3 holds t4's tile LEF; route patches lost
39   Top r4, t5 LEF, clock cells      CTS         -6.86      -12.0       +10.0    -         -      -           31 strap moves, 53 leaf drivers (top_route_r4)
40   Same top run                     global rt   -94.1      -1,134.7    -12.35   0         -      -           2,215 hold buffers; detailed routing started
41   Same top run                     detail rt   -          -           -7.6     -         0      -           hold and slew ECO route over the whole die
42   Same top, whole sign-off         sign-off    -63.3      -1,017      met      -         0      7,795       FAIL: slack, clocks, electrical (r4)
43   Top clock trees on r4's place    CTS         -          -           -        -         -      -           leaves split above 25 um: no clock pin over 60 ps on a global route (top_route_r5)
44   Top r5, leaves split at 25 um    CTS         -11.16     -           +7.02    -         -      -           120 leaves split with 420 buffers, 1,984 hold buffers
45   Same top run                     global rt   -93.6      -605.8      -2.47    0         -      -           568 hold buffers; detailed routing started
46   Same top run                     detail rt   -          -           +0.86    -         0      -           0 slew and capacitance misses after the ECO route
47   Same top, whole sign-off         sign-off    +5.2       0           +4.9     -         0      7,789       FAIL: port skew at three scan chains' ends (r5)
48   Top r6, channel groups           CTS         -1.88      -           +8.58    -         -      -           29 gate copies, 1,629 hold buffers (top_route_r6)
49   Same top run                     global rt   -68.8      -1,207.2    -53.2    0         -      -           channel feed net round the SRAM block
50   Same top run                     detail rt   -          -           -16.14   -         0      -           36 scan repeaters put back, ingress hold left
51   Channel feeds on r6's place, FF  global rt   +28.3      -           -0.2     0         -      -           V5, a buffer per channel, for the next run
52   Same top (r6), sign-off cut off  sign-off    -36.6      -1,388      -6.9     -         -      -           no verdict: IR and DRC unreported (r6)
53   Tile t5 rebuilt, clean clone     sign-off    +6.73      0           +8.04    -         0      8,734       SIGNOFF PASS, as t5 (top_route_r7)
54   Top r7, make signoff             placement   -79.17     -309.2      -        -         -      -           187 dont-touch RVT scan repeaters
55   Same top run                     CTS         -85.75     -           +8.05    -         -      -           2,751 hold buffers at the ingress
56   Same top run                     global rt   -184.53    -2,722.6    +5.14    0         -      -           scan_out[13] through six RVT repeaters
57   Same top run, extracted          detail rt   -116.9     -           -8.50    -         -      -           scan outputs 12 to 15 and 30 miss
58   Repeater trials on r7's place    CTS         -1.47      -           +7.95    -         -      -           BUFx12f SLVT repeaters, no dont-touch
59   Same trial (T2)                  global rt   -82.42     -930.8      +5.22    0         -      -           register file waddr, no scan output
60   Top r7, whole sign-off (part)    sign-off    -116.9     -291.1      met      -         -      -           scan outputs and one egress register miss
61   Top r8, from r7's global place   placement   +40.26     0           -        -         -      -           187 BUFx12f SLVT scan repeaters, no mark
62   Same top run                     CTS         -1.47      -           +7.95    -         -      -           2,736 hold buffers, as trial T2 of r7
63   Same top run                     global rt   -96.65     -839.7      +5.21    0         -      -           setup margin 10 ps; register file waddr
64   Same top run, extracted          detail rt   +14.01     -           -4.45    -         -      -           SDC read again; no scan output misses
65   Same top run, after ECO route    detail rt   +19.66     -           -0.17    -         0      -           65 cells, 945 nets routed again (top_route_r8)
66   Same top (r8), sign-off (part)   sign-off    met        0           -0.14    -         -      -           FAIL so far: hold at FF, gatesim seed 3
67   Top r8 with flavor ECO           detail rt   +19.66     0           +2.66    -         -      -           1 cell slower for hold (top_eco.mk)
68   Same top, whole sign-off (part)  sign-off    +19.66     0           +2.69    -         -      -           FAIL on levels only (tile report)
69   Tile t6, current RTL, t5's pins  placement   -27.36     -71.85      -        -         -      8,395       pins drawn LOCKED at the floorplan
70   Same tile run                    global rt   -1.55      -5.66       met      0         -      8,895       84 hold buffers; routed as is
71   Same tile, flavor ECO, sign-off  sign-off    +9.41      0           +8.11    -         0      8,842       SIGNOFF PASS (top_route_r9)
72   Top r8's route, t6's views, ECO  detail rt   +19.66     0           +2.66    -         -      -           106 slew and 1 hold flavor swaps
73   Same top (r9), whole sign-off    sign-off    +19.66     0           +2.69    -         0      7,793       SIGNOFF PASS with levels (r9)
74   Top canary of 5c26b8e, t6 views  global rt   -38.94     -162.1      +8.01    0         -      -           one-route stages run; equal to r10's
75   Top r10, make signoff, clean     global rt   -38.94     -162.1      +8.01    0         -      -           slew clean after timing repair (top_route_r10)
76   Same top run, extracted          detail rt   +0.43      -           -7.52    -         0      -           scan-input hold: ECO route again
77   Tile in r10, make signoff        sign-off    +9.41      0           +8.11    -         0      8,842       SIGNOFF PASS, t6 repeated; release PASS
78   Same top, after the ECO route    detail rt   +19.01     0           +5.38    -         0      -           47 min; flavor ECO 92 slew swaps
79   Same top (r10), sign-off (part)  sign-off    +18.58     0           +5.38    -         -      -           cut off: 23 items PASS, none failed
80   Tile t6's global route, 14 thr   detail rt   -          -           -        -         0      -           same database as on 8 threads (r11)
81   Top r11 trial A, r10's tree      global rt   -40.45     -1,126.9    +9.47    0         -      -           1,129 hold buffers on fitted wires
82   Same trial, extracted            detail rt   -29.55     -           +2.81    -         0      -           hold buffer on the tready input
83   Top r11 trial B, setup margin    global rt   -38.94     -444.6      +9.47    0         -      -           1,117 hold buffers, 70 ps on the fit
84   Same trial, extracted            detail rt   -34.68     -           +3.73    -         0      -           no ECO route (trigger now -40 ps)
85   Same trial, flavor ECO           detail rt   +17.31     0           +3.73    -         0      -           10 setup and 98 slew swaps (top_route_r11)
86   Same top (trial B), --release    sign-off    +15.78     0           +3.73    -         0      7,827       SIGNOFF PASS, 29 checks, 43 min (r11)
87   Release r12, tile t7             sign-off    +9.41      0           +8.11    -         0      8,842       SIGNOFF PASS with --release, t6 repeated
88   Release r12, top                 global rt   -38.94     -444.6      +9.47    0         -      -           1,117 hold buffers, as in trial B
89   Same top, extracted              detail rt   -34.68     -478.5      +3.73    -         0      -           no ECO route at the -40 ps trigger
90   Same top, flavor ECO             detail rt   +17.31     0           +3.73    -         0      -           10 setup and 98 slew swaps
91   Same top (r12), --release        sign-off    +15.78     0           +3.73    -         0      7,827       SIGNOFF PASS, 29 checks: release 1.0
92   Tile t8, 177.5 x 89.4 um         placement   -17.46     -61.65      -0.37    -         -      8,309       outline holds; pins frozen from it
93   Same tile                        global rt   -4.96      -4.96       +9.95    0         -      8,827       57.72%: 323 rows kept (outline_r13)
94   Top r13 on t8's placed views     floorplan   -          -           -        -         -      -           stopped, FLW-0927: channel 10.422 um
95   Same top, channel 10.422 um      placement   -22.64     -94.68      +0.80    -         -      7,483       51.39% placed; bump map from it
96   Tile t9 (r14), M6 at 0.213 um    global rt   -5.43      -7.74       +9.96    0         -      8,827       57.73%; routed as is
97   Same tile, extracted             detail rt   -19.75     -174.38     +7.30    -         0      -           flavor ECO, 26 setup and 7 hold swaps
98   Same tile, whole sign-off        sign-off    +7.57      0           +8.06    -         0      8,775       SIGNOFF PASS, 27 checks, --record
99   Top r14 on t9's views            placement   +6.40      0           -13.50   -         -      7,489       51.40%; taken to global route
100  Same top                         global rt   -83.91     -27,509     -67.63   0         -      8,221       hold in lane 4 and ingress unrepaired
101  Top r15, lane column rule        global rt   -67.36     -27,458     -74.62   0         -      8,214       lane gates on column 0; ingress hold open
102  Tile t10 (r16), new machine      sign-off    +7.57      0           +8.06    -         0      8,775       SIGNOFF PASS; t9's figures to the digit
103  t10 models, with set_load        views       -          -           -        -         -      -           byte for byte as without it (signoff_r16)
104  Trial top on t10's tree views    global rt   -381.24    -           -50.98   -         -      -           no repair; ingress 89 ps late at FF
105  Top r16 on t10's final views     CTS         -0.48      -           +9.87    -         -      -           tree balanced at SS
106  Same top                         global rt   -67.36     -27,458     -74.62   0         -      -           r15 repeated; ingress hold open
107  Top r16, extracted route         detail rt   -7.60      -           -44.68   -         0      -           625 hold buffers, routed again
108  Same top, flavor ECO             detail rt   -15.61     -488        -8.97    -         0      -           both misses on the position inputs
109  r16 flat timing, func            final       -25.8      -           -2.9     -         -      -           all-sink skew 143.6 ps SS, 99.3 FF
110  Top r17, port clock chain        global rt   -154.77    -           -54.03   0         -      -           half net to column 0: 75.5 ps FF
111  Top r18, column 0 point moved    global rt   -331.14    -           -48.09   0         -      -           inputs -2.42 ps; skid -47.03 ps
112  Top r19, column branch buffers   global rt   -73.14     -           -37.52   0         -      -           skid met; port hop 49.6 ps FF
113  Top r20, port branch buffers     global rt   -264.36    -           -15.26   0         -      -           inputs -3.08/+22.28 ps; kept
114  Top r20, global route repaired   global rt   -68.66     -27,118     -3.08    0         -      -           1,128 hold buffers; inputs squeezed
115  Top r20, extracted route         detail rt   -6.35      -           -6.96    -         0      -           ECO route stopped on DRT-1231
116  Same top, flavor ECO             detail rt   +0.79      0           -2.07    -         0      -           routing stage keeps the plain route
117  r20 sign-off, top                final       +0.00      -           -0.82    -         0      -           hold miss at 11 position inputs
118  r20 flat timing, both modes      final       +11.3      -           +1.7     -         -      -           all-sink skew 119.5 ps SS, 78.1 FF
119  Top r21, flavor ECO, clock gate  detail rt   +0.79      0           +1.21    -         0      -           ingress gate R to SL; no routing
120  r21 sign-off, top                final       +0.27      -           +1.65    -         0      -           SIGNOFF PASS, 29 checks
121  r21 flat timing, both modes      final       +10.4      -           +1.7     -         -      -           all-sink skew 119.5 ps SS, 78.1 FF
122  Tile t11, scan outputs SLVT      detail rt   +7.56      0           +8.06    -         0      -           scan_out[0] to [3] +20.7 to +29.8 ps
123  Same tile, whole sign-off       sign-off    +7.57      0           +8.06    -         0      8,775       SIGNOFF PASS, 27 checks (scan_out_t11)
124  Top r22 on t11's views          global rt   -103.98    -28,685     -81.03   -         -      -           hold repair stuck; stopped, change off
===  ===============================  ==========  =========  ==========  =======  ========  =====  ==========  ========================================
