drt-01: detailed route of grt-01, stopped
=========================================

The first pass of detailed routing took 49 minutes on eight threads (5 h 10 min of CPU, 18.7 GB) while
the machine carried other runs, and left 14,929 router markers::

   Viol/Layer   M1    M2   V2    M3   V3   M4   V4   M5  V5  M6  V6
   CutSpcTbl     0     0    0     0  120    0  164    0   5   0   2
   EOL           0   434    0   193    0   44    0    5   0   1   0
   Metal Spacing 21  313    0  1062    0  145    0  151   0   6   0
   Recheck      20  3496    0  2142    0  452    0   55   0   1   0
   Short         0  1217   53   484   20   86   22  112   0   9   0
   eolKeepOut    0  3258    0   569    0  228    0   36   0   3   0

Most markers are end-of-line keep-outs, rechecks and shorts on M2 and M3, where the cell pins and the
densest routing meet. The second pass ran at about 10% in 8 minutes and was stopped, because the run
used the RTL of place-01 and the machine was needed for the flow of the current RTL (main-01). Nothing
after the first pass (DRC count, GDS, sign-off) came from this run.
