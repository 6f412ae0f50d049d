..
   ============================================================================
   runs.rst
   Table of flow runs by level
   ============================================================================

Flow Runs
=========

1. Channel Partition
====================

The runs of the channel partition ``tda_chan`` are listed in the following
table. Slack is in ns, with setup at the slow corner and hold at the fast
corner. Runs 1 to 5 stop at placement and are timed with ideal clocks. From
run 10 on, the flow times the routed block with the capacitance of its
extraction rules scaled to each corner, as sign-off does. A row marked so
gives the figures of a sign-off run on that run's database, and for run 15
that run covered the timing group alone. Area is the standard-cell area in
um2, without fill and macros.

=====  ========  ==============  ========  ========  ========  ========  =====  =======  ===========================
Run    Level     Stage reached   WNS       TNS       Hold      Overflow  DRC    Area     Record
=====  ========  ==============  ========  ========  ========  ========  =====  =======  ===========================
1      tda_chan  placement       -1.788    -294.0    -0.506    n/a       n/a    125,259  Runs 1 to 9
2      tda_chan  placement       0.000     0         -0.503    n/a       n/a    202,638  Runs 1 to 9
3      tda_chan  placement       -1.312    -256.5    -0.508    n/a       n/a    207,903  Runs 1 to 9
4      tda_chan  placement       -0.041    -0.859    -0.508    n/a       n/a    207,954  Runs 1 to 9
5      tda_chan  placement       -0.041    -0.859    -0.508    n/a       n/a    207,954  Runs 1 to 9
6      tda_chan  GDS             -0.153    -0.317    -0.096    0         0      244,186  Runs 1 to 9
7      tda_chan  GDS             -0.408    -2.485    -0.012    0         0      247,259  Runs 1 to 9
8      tda_chan  GDS             -0.056    -0.071    -0.127    0         0      241,900  Runs 1 to 9
9      tda_chan  GDS             -0.111    -0.111    -0.074    0         0      244,489  Runs 1 to 9
9 so   tda_chan  sign-off        -0.283    -0.703    -0.080    0         0      244,489  Runs 1 to 9
10     tda_chan  route repair    +0.052    0         -0.075    0         n/a    n/a      Run 10
11     tda_chan  route repair    -0.051    -0.082    +0.017    0         0      n/a      Run 11
12     tda_chan  GDS             -0.198    -0.499    -0.108    0         0      254,459  Run 12
12 so  tda_chan  sign-off        -0.256    -0.976    -0.090    0         0      254,459  Run 12
13     tda_chan  GDS             -0.943    -32.211   -0.137    0         0      257,347  Run 13
14     tda_chan  GDS             -0.198    -0.499    -0.108    0         0      254,459  Run 14
14 so  tda_chan  sign-off        -0.256    -0.976    -0.090    0         0      254,459  Run 14
15a    tda_chan  global route    n/a       n/a       n/a       953       n/a    n/a      Run 15
15     tda_chan  GDS             +0.048    0         +0.051    0         0      266,307  Run 15
15 so  tda_chan  timing group    +0.029    0         +0.051    0         n/a    266,307  Run 15
16     tda_chan  GDS             +0.205    0         +0.050    0         0      265,942  Run 16
16 so  tda_chan  sign-off        +0.187    0         +0.050    0         9,838  265,942  Run 16
17     tda_chan  GDS             +0.205    0         +0.050    0         0      265,942  Run 17
17 so  tda_chan  sign-off        +0.187    0         +0.050    0         0      265,942  Run 17
18     tda_chan  GDS             +0.136    0         +0.052    0         0      266,038  Run 18
18 so  tda_chan  sign-off        +0.122    0         +0.052    0         0      266,038  Run 18
19     tda_chan  GDS             0.000     0         0.000     0         0      265,750  Clean build of top run 7
19 so  tda_chan  sign-off        +0.183    0         +0.054    0         0      265,750  Clean build of top run 7
20     tda_chan  GDS             0.000     0         0.000     0         0      265,957  Top runs 8 to 10
20 so  tda_chan  sign-off        +0.203    0         +0.043    0         0      265,957  Top runs 8 to 10
21     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top runs 15 and 16
21 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top runs 15 and 16
22     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 17
22 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 17
23     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 18
23 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 18
24     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 20
24 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 20
25     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 24
25 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 24
26     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 25
26 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 25
27     tda_chan  GDS             0.000     0         0.000     0         0      265,931  Top run 26
27 so  tda_chan  sign-off        +0.196    0         +0.052    0         0      265,931  Top run 26
=====  ========  ==============  ========  ========  ========  ========  =====  =======  ===========================

2. Top Level
============

The runs of the top ``tda_top`` are listed in the following table, with the
same columns. Runs 1 to 3 are timed with ideal clocks and the partition's
views from its placed database, and later runs with the views of the
partition's final database (partition run 14). Run 6 is timed on extracted
parasitics at GDS, and its last row gives the sign-off run. Area is the
standard-cell area of the top's own logic in um2. A row marked e is the
repair after routing tried on that run's routed database. Run 8 is timed
with the functional SDC of its time, which still checked the setup of
``scan_in``, and at global route every run reads about 0.1 to 0.7 ns worse
than on its extraction. Rows 12a to 12g and 13a to 13c are placement
experiments judged at global route, and row 13r3 is run 13's route with the
third repair round that was then taken out. Rows 13d and 13e are the sizing
round tried on run 13's route in a copy of its folder, row 14 is the
build from an empty folder, stopped in its repair rounds, and row 14s its
first repair run again with sizing alone. Row 17et gives the last trial of
the route ECO stage on run 17's route, with the figure that the stage
claimed before its route, and rows 17e the committed stage on run 17's
route in a copy of run 17's folder. Run 18 is the build of every level from
an empty folder with the route ECO stage. Run 19r is run 19q's folder
carried to GDS and signed off without ``--record``, and run 20 the build of
every level from an empty folder on the revised tracker RTL, whose final
DEF is run 19r's. Run 21 is run 20's folder, copied, with the top built
again from its floorplan on a resized west region, a top tree moved
earlier and a route ECO bounded by the skew limit. Run 22 is run 21's
folder, copied, with the top built again from its synthesis on retimed
configuration paths; it was stopped in its first repair round. Rows 22b to
22d are trials of the correlator's path, each from the synthesis in a
folder of its own, and row 22g a trial of a full global route after the
repairs on run 22's tree. Run 23 is trial 22d's folder with the top built
from its global route on; its placement and clock tree are row 22d's. Run
24 is the build of this RTL (``c67fca9``) in a folder that started empty:
the partition levels were built and signed off there first, at
``7bb463f``, whose partition files are the same, and the top was then built
from its synthesis. Run 25 is the build of every level from an empty folder
at ``b9be04c``; its route ECO stage, final stage and top sign-offs were run
again in the same folder at ``b0fe155``, which changed that stage alone, and
its rows give the second pass where the two differ. Run 26 is ``make
signoff SIGNOFF_RECORD=--record`` at ``9535b13`` from an empty folder,
every level at one commit; its final DEF and netlist are those of run 25's
second pass.

======  ========  ==============  ========  ========  ========  ========  =====  =========  ===========================
Run     Level     Stage reached   WNS       TNS       Hold      Overflow  DRC    Area       Record
======  ========  ==============  ========  ========  ========  ========  =====  =========  ===========================
1       tda_top   placement       -2.822    -123.9    -0.167    n/a       n/a    1,486,438  Top runs 1 to 3
2       tda_top   placement       -1.75     n/a       n/a       n/a       n/a    n/a        Top runs 1 to 3
3       tda_top   placement       -0.315    -10.0     -0.236    n/a       n/a    1,254,487  Top runs 1 to 3
4       tda_top   global route    -0.236    -2.169    0.000     n/a       n/a    1,291,836  Top runs 4 to 6
5       tda_top   clock tree      -0.732    -120.1    n/a       n/a       n/a    n/a        Top runs 4 to 6
6       tda_top   GDS             -0.578    -117.0    -0.024    0         0      1,313,733  Top runs 4 to 6
6 so    tda_top   sign-off        -0.578    -117.0    -0.022    0         0      1,313,733  Top runs 4 to 6
7       tda_top   GDS             -1.497    -98.13    -0.019    0         0      1,025,216  README, synthesis record 6
7 so    tda_top   sign-off        -1.497    -98.18    -0.010    0         0      1,025,216  README, synthesis record 6
8       tda_top   GDS             -1.160    -11.14    -0.011    0         0      1,030,316  Top runs 8 to 10
8e      tda_top   route repair    -0.710    -6.974    0.000     n/a       0      n/a        Top runs 8 to 10
9       tda_top   global route    -1.062    -11.51    0.000     0         n/a    1,014,498  Top runs 8 to 10
10      tda_top   GDS             -0.634    -16.90    -0.037    0         0      1,021,883  Top runs 8 to 10
10 so   tda_top   sign-off        -0.634    -16.89    -0.037    0         0      1,021,883  Top runs 8 to 10
10e     tda_top   route repair    -0.607    -12.36    0.000     n/a       0      n/a        Top runs 8 to 10
11      tda_top   GDS             -0.519    -9.939    0.000     0         0      n/a        Top runs 8 to 10
12a     tda_top   global place.   n/a       n/a       n/a       n/a       n/a    n/a        Top runs 12 and 13
12b     tda_top   global route    -0.609    -11.0     n/a       n/a       n/a    n/a        Top runs 12 and 13
12c     tda_top   global place.   n/a       n/a       n/a       n/a       n/a    n/a        Top runs 12 and 13
12d     tda_top   global route    -0.793    -30.3     n/a       n/a       n/a    n/a        Top runs 12 and 13
12e     tda_top   global route    -0.623    -8.37     n/a       n/a       n/a    n/a        Top runs 12 and 13
12f     tda_top   global route    -0.623    -7.83     n/a       n/a       n/a    n/a        Top runs 12 and 13
12g     tda_top   route repair    -0.101    -0.130    n/a       n/a       0      n/a        Top runs 12 and 13
13a     tda_top   placement       -4.594    -5724     -0.131    n/a       n/a    n/a        Top runs 12 and 13
13b     tda_top   global route    -0.914    -17.21    0.000     0         n/a    n/a        Top runs 12 and 13
13c     tda_top   global route    -0.749    -3.947    0.000     0         n/a    n/a        Top runs 12 and 13
13r3    tda_top   GDS             -0.397    -1.304    0.000     0         0      n/a        Top runs 12 and 13
13      tda_top   GDS             -0.078    -0.153    0.000     0         0      1,034,600  Top runs 12 and 13
13 so   tda_top   sign-off        -0.078    -0.153    +0.037    0         0      1,034,600  Top runs 12 and 13
13d     tda_top   route repair    -0.340    -0.817    0.000     n/a       0      n/a        Top runs 13d, 13e and 14
13e     tda_top   GDS             +0.032    0.000     0.000     0         0      1,034,683  Top runs 13d, 13e and 14
13e so  tda_top   sign-off        +0.032    0.000     +0.037    0         0      1,034,683  Top runs 13d, 13e and 14
14      tda_top   route repair    -1.791    -131.9    0.000     0         n/a    n/a        Top runs 13d, 13e and 14
14s     tda_top   route repair    -0.426    -6.903    0.000     n/a       0      n/a        Top runs 13d, 13e and 14
15a     tda_top   placement       -0.246    -29.6     -0.104    n/a       n/a    n/a        Top runs 15 and 16
15b     tda_top   placement       -0.734    -53.4     -0.088    n/a       n/a    n/a        Top runs 15 and 16
15c     tda_top   placement       -0.232    -0.309    -0.095    n/a       n/a    n/a        Top runs 15 and 16
15d     tda_top   placement       -0.459    -4.057    -0.048    n/a       n/a    n/a        Top runs 15 and 16
15e     tda_top   global route    -1.071    -10.43    0.000     0         n/a    n/a        Top runs 15 and 16
16r     tda_top   route repair    -0.978    -10.43    0.000     n/a       0      n/a        Top runs 15 and 16
16      tda_top   GDS             -0.664    -2.871    0.000     0         0      1,089,790  Top runs 15 and 16
16 so   tda_top   sign-off        -0.663    -2.870    +0.046    0         0      1,089,790  Top runs 15 and 16
17t     tda_top   global route    -0.582    -3.961    0.000     0         n/a    n/a        Top run 17
17      tda_top   GDS             -0.323    -0.409    0.000     0         0      1,069,400  Top run 17
17 so   tda_top   sign-off        -0.323    -0.408    +0.050    0         0      1,069,400  Top run 17
17x     tda_top   route repair    -0.264    -0.286    0.000     n/a       0      n/a        Top run 17
17et    tda_top   route ECO       +0.054    0.000     0.000     n/a       n/a    n/a        Top run 17e
17e     tda_top   GDS             +0.038    0.000     0.000     0         0      1,069,473  Top run 17e
17e so  tda_top   sign-off        +0.038    0.000     +0.050    0         0      1,069,473  Top run 17e
18      tda_top   GDS             0.000     0.000     0.000     0         0      1,069,473  Top run 18
18 so   tda_top   sign-off        +0.038    0.000     +0.050    0         0      1,069,473  Top run 18
19p     tda_top   global route    -0.918    -14.72    0.000     0         n/a    n/a        Top run 19p
19p     tda_top   route           -2.846    -46.99    -0.057    0         0      n/a        Top run 19p
19q     tda_top   global route    -0.655    -2.565    0.000     0         n/a    n/a        Top run 19p
19r     tda_top   route repair    -0.553    -0.741    0.000     n/a       0      n/a        Top run 20
19r     tda_top   GDS             0.000     0.000     0.000     0         0      1,040,789  Top run 20
19r so  tda_top   sign-off        +0.093    0.000     +0.034    0         0      1,040,789  Top run 20
20      tda_top   GDS             0.000     0.000     0.000     0         0      1,040,789  Top run 20
20 so   tda_top   sign-off        +0.093    0.000     +0.034    0         0      1,040,789  Top run 20
21      tda_top   placement       -0.245    -2.160    -0.138    n/a       n/a    n/a        Top run 21
21      tda_top   global route    -0.503    -4.678    0.000     0         n/a    n/a        Top run 21
21      tda_top   route repair    -0.739    -4.278    0.000     n/a       0      n/a        Top run 21
21      tda_top   GDS             -0.351    -1.364    0.000     0         0      1,062,099  Top run 21
22      tda_top   placement       -0.441    -9.789    -0.235    n/a       n/a    n/a        Top run 22
22      tda_top   clock tree      -0.042    -0.075    0.000     n/a       n/a    n/a        Top run 22
22      tda_top   global route    -2.742    -34.31    0.000     0         n/a    n/a        Top run 22
22      tda_top   route           -5.813    -119.2    -0.008    n/a       0      n/a        Top run 22
22b     tda_top   placement       -0.623    -7.683    -0.183    n/a       n/a    n/a        Top run 22
22b     tda_top   clock tree      -1.587    -27.27    0.000     n/a       n/a    n/a        Top run 22
22c     tda_top   placement       -0.551    -3.723    n/a       n/a       n/a    n/a        Top run 22
22d     tda_top   placement       0.000     0.000     -0.209    n/a       n/a    n/a        Top run 22
22d     tda_top   clock tree      0.000     0.000     0.000     n/a       n/a    n/a        Top run 22
22g     tda_top   global route    -2.698    -29.54    0.000     0         n/a    n/a        Top run 22
23      tda_top   global route    -0.763    -4.783    0.000     0         n/a    n/a        Top run 23
23      tda_top   route           -0.435    -1.409    0.000     n/a       0      n/a        Top run 23
23      tda_top   route repair    -0.109    -0.109    0.000     n/a       0      n/a        Top run 23
23      tda_top   GDS             +0.050    0.000     +0.037    0         0      1,039,065  Top run 23
24      tda_top   placement       -0.216    -1.673    -0.179    n/a       n/a    982,011    Top run 24
24      tda_top   clock tree      0.000     0.000     0.000     n/a       n/a    1,034,295  Top run 24
24      tda_top   global route    -0.827    -2.925    0.000     0         n/a    1,049,598  Top run 24
24      tda_top   route           -0.401    -3.687    0.000     n/a       0      n/a        Top run 24
24      tda_top   route repair    +0.176    0.000     +0.038    n/a       0      n/a        Top run 24
24      tda_top   GDS             +0.180    0.000     +0.038    0         0      1,050,148  Top run 24
25      tda_top   placement       -0.019    -0.019    -0.210    n/a       n/a    976,176    Top run 25
25      tda_top   clock tree      +0.060    0.000     +0.047    n/a       n/a    1,032,121  Top run 25
25      tda_top   global route    -0.555    -1.600    +0.100    0         n/a    1,050,648  Top run 25
25      tda_top   route           -0.254    -1.510    0.000     n/a       0      n/a        Top run 25
25      tda_top   route repair    -0.878    -643.6    0.000     n/a       0      n/a        Top run 25
25      tda_top   route ECO       +0.250    0.000     +0.032    n/a       0      n/a        Top run 25
25      tda_top   GDS             +0.250    0.000     +0.032    0         0      1,051,229  Top run 25
25 so   tda_top   sign-off        +0.250    0.000     +0.032    0         0      1,051,229  Top run 25
26      tda_top   placement       -0.019    -0.019    -0.210    n/a       n/a    976,176    Top run 26
26      tda_top   clock tree      +0.060    0.000     +0.047    n/a       n/a    1,032,121  Top run 26
26      tda_top   global route    -0.555    -1.600    +0.100    0         n/a    1,050,648  Top run 26
26      tda_top   route           -0.254    -1.510    0.000     n/a       0      n/a        Top run 26
26      tda_top   route repair    -0.878    -643.6    0.000     n/a       0      n/a        Top run 26
26      tda_top   route ECO       +0.250    0.000     +0.032    n/a       0      n/a        Top run 26
26      tda_top   GDS             +0.250    0.000     +0.032    0         0      1,051,229  Top run 26
26 so   tda_top   sign-off        +0.250    0.000     +0.032    0         0      1,051,229  Top run 26
======  ========  ==============  ========  ========  ========  ========  =====  =========  ===========================

3. Channel Partition ECO
========================

The ECO runs of the channel partition start from the signed-off database of
run 18 and are listed in the following table, with the same columns. Area
is the standard-cell area without fill and macros, spare cells included.

=====  ============  ==============  ========  ========  ========  ========  =====  =======  ===========================
Run    Level         Stage reached   WNS       TNS       Hold      Overflow  DRC    Area     Record
=====  ============  ==============  ========  ========  ========  ========  =====  =======  ===========================
1      tda_chan_eco  GDS             +0.099    0         +0.047    n/a       0      265,949  ECO run 1
1 so   tda_chan_eco  sign-off        +0.086    0         +0.047    n/a       0      265,949  ECO run 1
=====  ============  ==============  ========  ========  ========  ========  =====  =======  ===========================

