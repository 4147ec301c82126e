=========================
Chaffinch-RXDSP Run Table
=========================

1 Runs
======

Every flow run that decided something is listed below. Timing before the
clock tree is at the slow corner (SS, 0.63 V, 100 C) in func mode with ideal
clocks. For routed runs, WNS is the worst setup slack and Hold the worst hold
slack of the sign-off run over both modes and all three corners, with
extracted parasitics and 5% OCV. DRC counts the router's markers. Area is
standard-cell area without the SRAMs.

===  ==========  ===============  ========  ========  =========  ========  ======  ======  ===============
Run  Commit      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cells   Cell area (um2)
===  ==========  ===============  ========  ========  =========  ========  ======  ======  ===============
1    c3bcccb     detailed place   -20.1     -805.3    not run    not run   n/a     47,097  6,337.5 (synth)
2    see below   clock tree       not kept  not kept  failed     not run   n/a     n/a     not kept
3    see below   GDS, sign-off    +5.6      0         -33.1      0         0       51,173  7,239.6
4    see below   GDS, sign-off    +8.0      0         -12.7      0         0       50,155  7,091.6
5    37f320c     GDS, sign-off    +13.1     0         +3.7       0         19,359  50,425  7,125.7
6    adcc3c3     GDS, sign-off    +13.1     0         +3.7       0         0       50,425  7,125.7
7    see below   clock tree       not kept  not kept  not run    not run   n/a     n/a     not kept
8    51ab13b     GDS, sign-off    +4.2      0         -0.4       0         0       50,286  7,106.3
9    a5e38f4     GDS, sign-off    +4.2      0         +2.3       0         0       50,286  7,106.3
10   d03470b     GDS, sign-off    +15.9     0         +0.35      0         0       50,450  7,136.7
11   2f0450e     GDS, sign-off    +11.1     0         +0.36      0         0       49,925  7,084.9
12   923e643     GDS, sign-off    +15.6     0         +0.16      0         0       49,932  7,082.3
13   b0098d9     clock tree       not run   not run   not run    not run   n/a     n/a     not kept
14   c91c4c6     GDS, sign-off    +18.0     0         +2.46      0         0       49,870  7,075.0
15   21df5ca     GDS, sign-off    +18.0     0         +2.46      0         0       49,870  7,075.0
16   21df5ca     GDS, sign-off    +18.0     0         +2.46      0         0       49,870  7,075.0
17   f537bb3     ECO, sign-off    +17.5     0         +1.94      n/a       0       49,959  7,085.8
18   f537bb3     ECO, sign-off    +17.5     0         +1.94      n/a       0       49,959  7,085.8
19   80d7ebd     GDS, sign-off    +9.1      0         +2.97      0         0       49,229  7,018.3
20   2e9e1eb     GDS, sign-off    +7.1      0         +2.17      0         0       49,005  6,996.6
21   018cf5c     GDS, sign-off    +8.4      0         +5.67      0         0       49,219  7,017.4
22   d117567     GDS, sign-off    +7.3      0         +2.92      0         0       49,270  7,019.9
23   f5ee0f5     ECO, sign-off    +8.4      0         +5.64      n/a       0       49,245  7,019.6
24   aaea02b     ECO, sign-off    +8.4      0         +5.64      n/a       0       49,245  7,019.6
===  ==========  ===============  ========  ========  =========  ========  ======  ======  ===============

Runs 2 to 4 ran while the back-end flow was being written, so none of them
was built from a commit. Run 7 was a clock-tree trial on the placed
database of run 6 with a hook that was not committed. Runs 8 and 9 were
built in a clean clone with an empty build folder; run 9 is run 8 with the
last ECO stage, and is release 1.0. Run 10 was built in a clean clone as
well, with the build folder of its tree trials copied in up to global
routing; its figures are those of the second pass. Run 11 was built the
same way, with one pass. Run 12 rebuilt run 11's flow in a fresh clone
with an empty build folder. Run 13 built commit b0098d9 in two fresh
clones through the tree stage to find where two builds part, and run 14
built the fixed flow in a fresh clone, whose views were committed. Both
are recorded in "Runs 13 and 14: Where Two Builds Part, and the Fix".
Runs 15 and 16 are the two release builds of release 1.1, each a fresh
clone with an empty build folder and one ``make signoff``; they gave the
same database as run 14 at every stage ("Release 1.1 of Chaffinch-RXDSP"). The
DRC column of run 5 counts the markers of the
sign-off routing check, most of them from router patches missing from its
database. Run 3 used the flow of commit 6945f0a without the
state-encoding, cluster-size, leaf-delay, grid, port-buffer and ECO changes.
Run 4 added the first three of those, and had no ECO. Each record gives what
its run contained.

Runs 17 and 18 are the release 1.2 ECO on the routed database of release
1.1 ("Release 1.2 of Chaffinch-RXDSP: Write-Back ECO"). Run 17 ran it in
the working checkout on a copy of run 15's build folder, and run 18 in a
fresh clone that first rebuilt release 1.1, equal to run 15 at every stage.
Their global route was incremental and reports no overflow, and their DRC
column counts the router's markers after the ECO's detailed route.

Run 19 is the first build of release 1.3, the release 1.2 RTL with the
hold buffers cut at their causes, made in the working checkout on the
placement of its own synthesis. Its tree-stage trials and the three ECO
passes that led to the committed flow are in "Run 19: Hold Buffers at
Their Causes, Release 1.2 RTL", and its figures are those of the last
pass.

Run 20 is the build of release 1.4, which mends three RTL faults of
release 1.3, from synthesis in the working checkout. Its first pass failed
one clock transition at sign-off, and its ECO stage was changed twice; the
figures are those of the third pass ("Run 20: Release 1.4, Three RTL Faults
Mended").

Run 21 rebuilds release 1.4 from synthesis in the working checkout after
the eye dwell change, with a new ECO stage that repairs the misses left on
the routed wires at SS and FF and routes only the changed nets. Its first
two passes failed sign-off (one shift hold miss in the flow, then setup,
shift hold at SS and TT and one transition), and the figures are those of
the third pass ("Run 21: Release 1.4, Eye Dwell and ECO on Routed
Wires").

Run 22 built the statistics length mend from synthesis in the working
checkout with the flow of run 21. Its first pass gave SIGNOFF PASS, but it
fell below run 21 on the signed crossing targets and the hold buffers, so
release 1.5 is the ECO of run 23 instead ("Run 22: Release 1.5, Statistics
Length of Long Bursts").

Run 23 is release 1.5 as an ECO on the routed release 1.4 database, which
it rebuilt from the committed sources of commit cddbae9 (in the working
checkout from a copy of run 21's stages up to the Vt swap, and in a fresh
clone from synthesis, both equal to run 21). Like runs 17 and 18, its
global route was incremental, and its DRC column counts the router's
markers after the ECO's detailed route ("Run 23: Release 1.5, Statistics
Length ECO on the Release 1.4 Database").

Run 24 is release 1.5 built again with the long-dwell eye test in the
bench, in the working checkout from an empty build folder, with one
``make eco2-final`` and one ``make signoff``. Every recorded figure equals
run 23's ("Run 24: Release 1.5 Sign-off with the Long-Dwell Eye Test").

The run records are in this folder, one per run.
