Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) against 909 ps, hold at the fast corner. Figures
before the clock tree use ideal clocks. A record of each run is beside this
table.

========================== ======= ============ ======== ========= ======== ========= =========== =====================
Run                        Commit  Stage        WNS (ps) TNS (ps)  Hold     Overflow  DRC markers Area (um2)
========================== ======= ============ ======== ========= ======== ========= =========== =====================
01 first synthesis         bdb342e synthesis    .        .         .        .         .           15,959 (ROWS = 8)
02 trial placement, ROWS 8 b0d0b6e placement    +44      0         -16.9    1.51%     not run     17,250 (54%)
03 placement, ROWS 6       7857c76 placement    +60      0         -12.9    0.24%     not run     14,137 (53.1%)
04 clock tree, third run   d70c760 clock tree   +19.3    0         +9.1     .         not run     .
05 global route            d70c760 global route +11.0    0         +9.2     0         not run     .
06 global route, pins fix  32f3255 global route +4.0     0         +10.0    0         not run     .
06 detailed route          32f3255 detail route .        .         .        .         5 (M4)      .
07 fourth pass, final      a968e0e final        +39.0    0         +0.7     0         0 (router)  28,061 die (54.6%)
08 sign-off groups, run 07 cee55b7 sign-off     .        .         .        .         0 (deck)    .
09 whole make signoff      75aa874 final        +43.9    0         +1.3     0         0 (deck)    27,970 die (54.6%)
10 sign-off, fixed bench   c1d9d5f sign-off     +43.9    0         +1.3     0         0 (deck)    27,970 die (54.6%)
11 whole make signoff      ae632c7 final        +43.9    0         +1.3     0         0 (deck)    27,970 die (54.6%)
12 clock tree, slow corner 1f92f07 final        +46.4    0         +5.5     0         not run     .
13 whole flow, closure     c77ba4d final        +41.4    0         +5.3     0         0 (deck)    27,970 die (56.0%)
14 release candidate       42176c3 final        +41.4    0         +5.3     0         0 (deck)    27,970 die (56.0%)
15 release 1.0             8bdc8ba final        +41.4    0         +5.3     0         0 (deck)    27,970 die (56.0%)
16 eight rows, first run   d4d65c3 final        +32.2    0         +5.4     0         0 (deck)    34,260 die (56.0%)
17 release 1.1, 8 rows     7641e91 final        +29.8    0         +9.7     0         0 (deck)    34,260 die (56.0%)
18 release 1.0 rebuilt     c5a7b48 final        +41.4    0         +5.3     0         0 (deck)    27,970 die (56.0%)
19 release 1.2, 8 rows     ebb84ea final        +25.3    0         +8.7     0         0 (deck)    34,260 die (56.0%)
20 release 1.2, 6 rows     ebb84ea final        +50.5    0         +7.7     0         0 (deck)    27,970 die (56.1%)
21 release 1.1, 8 rows     c5a7b48 detail route .        .         .        .         stopped     .
22 release 1.2 clean, 8    56d2d10 own steps    +25.3    0         +8.7     0         0 (deck)    logs lost
23 release 1.2 clean, 6    56d2d10 own steps    +50.5    0         +7.7     0         0 (deck)    logs lost
24 release 1.2 clean, 8    56d2d10 ECO stage    .        .         .        0         killed      .
25 release 1.2 clean, 6    56d2d10 own steps    +50.5    0         +7.7     0         0 (deck)    27,970 die (56.1%)
26 ECO, 6 rows, on run 25  1b5c897 ECO route    .        .         .        .         0 (router)  .
27 frozen rebuild, 6 and 8 c2590c2 final (6)    +50.5    0         +7.7     0         0 (router)  27,970 die (56.1%)
28 ECO, 6 rows, on run 27  294fd2b ECO route    +52.2    0         -1.6     .         0 (router)  .
29 ECO, 6 rows, release   6601d5b ECO final    +51.3    0         +7.3     .         0 (deck)    27,970 die (56.2%)
30 ECO, 8 rows, release   6601d5b ECO final    +25.2    0         +6.5     .         0 (deck)    34,260 die (56.1%)
========================== ======= ============ ======== ========= ======== ========= =========== =====================

Overflow is the share of overflowed tiles in global placement's congestion
estimate, or global route's from run 05 on. From run 07 on, slack and hold are
the sign-off command's, with extracted parasitics, except in runs 27 and 28,
which give the ECO scripts' own mode checks, since sign-off did not run on them. In runs 29 and 30 the commit is that of the ECO scripts, and the figures are the ECO sign-off's (``8a2e6b8`` and ``a895f2a``); the ECO's global route of the changed nets reports no overflow figure in its log, so the column is empty, and their utilization is the floorplan check's on the ECO database. Area is the design area that the flow reports, macros included.
