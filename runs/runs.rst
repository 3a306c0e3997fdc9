======================
Moccasin-MCB run table
======================

Each run that reached a layout stage is listed below, with its figures at the
slow corner (SS, 0.63 V, 100 C, ideal clocks before the tree). A dash means
that the figure does not exist at that stage. The records of the runs that
decided something are in this folder.

.. table:: Runs

   ====  =========  ==================  ==========  =========  ======  =========  ======  ============  =========
   Run   RTL        Stage reached       WNS (ps)    TNS (ns)   Hold    Overflow   DRC     Cell area     Record
                                                                                          (um2)
   ====  =========  ==================  ==========  =========  ======  =========  ======  ============  =========
   1     87437e4    synthesis, L = 4    -           -          -       -          -       12,991        r01
   2     (a)        synthesis, L = 3    -           -          -       -          -       10,728        r01
   3     (a)        synthesis, L = 2    -           -          -       -          -       8,844         r01
   4     ef99cf5    synthesis, L = 2    -           -          -       -          -       8,790         r03
   5     ef99cf5    global placement    -216        -259.2     -       0.099      -       13,668        r03
   6     7ee4b18    placement, failed   -66.6       -45.4      -       -          -       -             r04
   7     7ee4b18    placement           -45.1       -13.8      -78.9   -          -       23,196        r04
   8     7ee4b18    clock tree          -216.1      -186.2     -       -          -       -             r05
   9     593922f    placement           -10.8       -0.06      -79.0   -          -       23,394        r05
   10    593922f    clock tree, repair  -12.9       -0.08      -9.0    -          -       25,386        r05, r06
   11    593922f    global route        -           -          -       not clear  -       25,386        r06
   12    593922f    global route        -407.1      -91.9      -206.5  11,805     -       25,386        r06
   13    593922f    short global route  -           -          -       12,132     -       23,394        r07
   14    593922f    global placement    -           -          -       -          -       -             r07
   15    593922f    short global route  -12.7       -0.03      -79.2   6,935      -       23,449        r07
   16    593922f    short global route  -41.2       -0.40      -78.4   279        -       23,507        r07
   17    593922f    placement           -129.3      -8.9       -78.4   -          -       23,671        r07
   17    593922f    global route        -422.7      -122.7     -66.1   2,491      -       24,579        r07
   18    593922f    clock tree, repair  -114.1      -3.8       -54.7   -          -       24,551        r07
   18    593922f    global route        -404.2      -190.8     -51.7   2,519      -       24,551        r07
   19    593922f    detailed route,     -           -          -       2,519      -       24,551        r08
                    stopped
   20    d637cfd    synthesis           -           -          -       -          -       21,441        r08
   20    d637cfd    placement           -109.7      -12.7      -79.4   -          -       23,724        r08
   20    d637cfd    clock tree, repair  -110.1      -4.2       +12.8   -          -       24,577        r08
   20    d637cfd    global route        -201.9      -40.7      -34.8   249        -       24,577        r08
   20    d637cfd    detailed route,     -362.6      -154.5     -96.2   -          30,644  24,577        r08, r09
                    three passes
   21    d637cfd    detailed route,     -           -          -       -          30,341  24,577        r09
                    stopped
   22    d637cfd    ECO, stopped        -112.8      -9.0       -43.1   -          -       -             r09
   23    d637cfd    synthesis           -           -          -       -          -       21,347        r09
   23    d637cfd    placement           -236.7      -128.6     -79.0   -          -       24,464        r09
   24    d637cfd    placement           -111.0      -12.7      -78.7   -          -       23,882        r09
   24    d637cfd    clock tree, repair  -105.8      -4.9       +13.7   -          -       24,945        r09
   24    d637cfd    global route        -188.1      -35.6      -98.3   296        -       24,945        r09
   25    d637cfd    synthesis           -           -          -       -          -       21,482        r10
   25    d637cfd    placement           -33.9       -0.27      -79.4   -          -       23,711        r10
   26    ea519e8    placement           -22.0       -0.07      -79.1   6,426      -       23,735        r13
   27    e7e4cdc    placement           +0.4        0          -79.4   14         -       23,119        r13
   28    b89611b    clock tree, repair  -118.3      -2.2       +6.7    -          -       24,864        r12
   28    b89611b    global route        -180.4      -30.5      -134.5  285        -       24,864        r12
   29    275b823    clock tree, repair  +0.28       0          +13.2   -          -       24,278        r13
   29    275b823    global route        -35.3       -0.19      +2.3    0          -       24,345        r13
   30    a120897    synthesis           -           -          -       -          -       21,451        r13
   30    a120897    placement           -3.1        -0.003     -79.1   -          -       23,164        r13
   30    a120897    clock tree, repair  -0.06       -0.0001    +12.7   -          -       24,284        r13
   30    a120897    global route        -30.9       -0.13      +7.3    0          -       24,353        r13
   31    d637cfd    placement, grid     -111.0      -12.7      -78.7   -          -       23,882        r11
   32    729550a    placement           -3.1        -0.003     -79.1   -          -       23,164        r13
   32    729550a    clock tree, repair  -0.06       -0.0001    +12.7   -          -       24,284        r13
   32    729550a    global route        -17.7       -0.05      -13.7   0          -       24,347        r13
   32    4dede50    detailed route      -88.5       -3.93      -6.2    -          0       24,347        r15
   32    4dede50    ECO, sign-off       -82.8       -1.79      -45.0   -          0       24,367        r15
   33    729550a    clock tree, repair  -1.03       -0.002     +12.7   -          -       24,273        r14
   33    729550a    global route        -22.6       -0.08      +10.5   0          -       24,347        r14
   34    fc3f572    synthesis           -           -          -       -          -       21,514        -
   34    fc3f572    placement           +0.8        0.0        -79.6   -          -       23,271        -
   34    fc3f572    clock tree, repair  +0.01       0.0        -36.5   -          -       24,568        -
   34    fc3f572    global route        -30.9       -          -56.7   -          -       -             -
   35    d5b9d69    clock tree, repair  +0.23       0.0        +13.4   -          -       24,426        r16
   35    d5b9d69    global route        -2.8        -0.01      +10.4   0          -       24,584        r16
   35    29be933    detailed route      -93.4       -4.56      -6.0    -          0       24,584        r16
   35    29be933    ECO, sign-off       -37.6       -0.78      -19.5   -          0       24,612        r16
   35    c380164    trim, sign-off      -23.1       -0.37      +5.8    -          0       24,614        r17
   36    dbeaffe    trim, sign-off      -4.9        -0.02      +6.3    -          0       24,617        r18
   36    9856079    trim, sign-off      +5.17       0.0        +6.3    -          0       24,617        r18
   36    1995d8c    trim again,         +6.07       0.0        +4.1    -          0       24,618        r19
                    sign-off
   37    1995d8c    trim, sign-off      +6.07       0.0        +4.1    -          0       24,618        r19
   38    eee3474    synthesis           -           -          -       -          -       21,731        r20
   38    eee3474    placement           +1.27       0.0        -79.1   -          -       23,546        r20
   38    eee3474    clock tree, repair  -0.76       -0.001     -96.7   -          -       24,717        r20
   38    eee3474    global route        -8.10       -0.06      +12.0   0          -       24,801        r20
   38    eee3474    detailed route      -57.1       -3.50      -11.4   -          0       24,801        r20
   38    eee3474    ECO                 -57.2       -0.90      -1.4    -          0       24,816        r20
   38    eee3474    trim, sign-off      +10.31      0.0        +6.7    -          0       24,820        r20
   39    eee3474    trim, 583 left      +11.68      0.0        +6.7    -          583     -             r20
   40    eee3474    synthesis           -           -          -       -          -       21,731        r21
   40    eee3474    placement           -0.16       -0.0002    -79.4   -          -       23,469        r21
   40    eee3474    clock tree, repair  +0.72       0.0        +7.2    -          -       24,823        r21
   40    eee3474    global route        -6.50       -0.02      +3.9    0          -       24,875        r21
   40    eee3474    detailed route      -29.2       -0.55      -19.1   -          0       24,875        r21
   40    eee3474    ECO, 21,854 left    -22.5       -0.12      -10.0   -          21,854  24,892        r21
   40    eee3474    trim, sign-off      +9.29       0.0        +5.7    -          0       24,896        r21
   41    eee3474    trim, sign-off      +9.29       0.0        +5.7    -          0       24,896        r21
   42    eee3474    ECO                 -25.8       -0.16      -10.1   -          0       24,892        r22
   42    eee3474    trim, sign-off      +10.60      0.0        +5.4    -          0       24,896        r22
   43    eee3474    trim, sign-off      +10.60      0.0        +5.4    -          0       24,896        r22
   44    d96f039    synthesis           -           -          -       -          -       21,650        r23
   44    d96f039    placement           -0.18       -0.0002    -79.0   -          -       23,277        r23
   44    d96f039    clock tree, repair  -6.17       -0.02      +12.8   -          -       24,582        r23
   44    d96f039    global route        -4.87       -0.02      +3.4    0          -       24,641        r23
   44    d96f039    detailed route      -38.4       -0.36      -7.0    -          0       24,641        r23
   44    d96f039    ECO                 -14.8       -0.05      +3.8    -          0       24,674        r23
   44    d96f039    trim, timing        +7.35       0.0        +0.4    -          0       24,679        r23
   45    d1f7fba    synthesis           -           -          -       -          -       21,672        r23
   45    d1f7fba    placement           +0.67       0.0        -78.8   -          -       23,376        r23
   45    d1f7fba    clock tree, repair  +0.12       0.0        -87.7   -          -       24,643        r23
   45    d1f7fba    global route        -2.41       -0.005     +5.8    0          -       24,705        r23
   45    d1f7fba    detailed route      -32.9       -0.56      -18.9   -          0       24,705        r23
   45    d1f7fba    ECO                 -1.46       -0.004     -8.0    -          0       24,762        r23
   45    d1f7fba    trim, sign-off      +3.79       0.0        +7.0    -          0       24,767        r23
   ====  =========  ==================  ==========  =========  ======  =========  ======  ============  =========

The cell area of a synthesis run is the standard cells alone. The area at
global placement is the placer's own figure after scan, port buffers and its
timing-driven resizing. (a) is the working RTL of the write side just before
commit df50897, with the accounting unchanged from it. Run 5 read its slack with the functional case
analysis and the offsets +60, +120 and +80 ps. From run 6 on the offsets are
0, +120 and +120 ps. Run 6 failed legalization (163 cells). The area of runs
7 and 9 is the design area that OpenROAD reports after placement, with scan,
repair buffers, taps and the port buffers. The slack of a placement run is
after the placement stage's setup repair, with ideal clocks. Run 8 gives the
figures after the tree and before repair, and its repair was stopped. Run 10
gives the figures after setup and hold repair on the tree, at placement
estimates. Run 11 was stopped in global routing with overflow left. Run 12 gives
the slack on global-route parasitics and the router's total overflow. Runs 13,
15 and 16 are short global routes (three extra iterations, overflow allowed)
of a legal placement before the tree, whose overflow is summed from the
router's congestion report and whose slack is the placement's: run 13 of run
9's placement, runs 15 and 16 with the macros under a north band of 16 and
24 um. Run 14 turned on the placer's routability mode and was stopped after
global placement. Run 17 is the flow of commit d39306f and later, with the
24 um band, to global route; its scan-order stage broke a functional
connection, and its detailed route was stopped. Run 18 redid the stages from
the group branches on, with the flow of commit 3063d31, from run 17's tree. Run 19 is the
detailed route of run 18's global route, stopped twice in its first passes
(r08). Run 20 is the flow from synthesis with the RTL of d637cfd and the
flow of 725d8df and later. The slack of its detailed route is the ECO
stage's extracted report with ``ECO=0`` (hold at FF). Run 21 continued run
20's detailed route in a second session and was stopped in its second pass,
with the violations that its first pass found. Run 22 is the ECO stage on
run 20's routed database, stopped in its incremental global route; its slack
is the resizer's own after setup and hold repair, before any extraction.
Run 23 is the flow of the next run with the register arrays mapped before
synthesis, to placement. Run 24 is the same flow from run 20's synthesized
netlist and floorplan. Run 25 is run 24's flow from synthesis to placement,
with only the 15 register arrays that synthesis packs into wide words
mapped before it. Run 26 widens the pin channels and deepens the north band,
and run 27 puts the cell-store pairs at the edges of the core, both on run
20's netlist and to placement, with the overflow of a short global route
(three extra passes) of the placement before the tree. Run 28 is the clock
tree in regions of record r12 on run 24's placement, which the flow did not
take. Run 29 takes run 27's placement through the tree and the global route
with two rounds of repair on its parasitics. Run 30 is the flow of a120897
from synthesis, with the closure RTL (rows D7 to D10), the edge floorplan and
the route stage of run 29, to global route. Run 31 is run 24's placement, repeated on run 20's
netlist, with its grid replaced by the grid of record r11 and its static
drop read by the project's own analysis. Its figures are that placement's. Run 32 is run 30 from
the power grid on, with the grid of record r11 (commit 729550a), to global
route, and then (flow of 4dede50) through the detailed route, the timing
ECO and a sign-off run at a01bbb8. Its detailed route gives the ECO stage's
extraction before repair, with hold at FF, and its last row sign-off's
setup at SS (TNS of the failing endpoints) and its worst hold, which is in
``shift`` at FF (``func`` hold passes at every corner); the DRC column
counts the router's violations. Run 33 is tree trial C of record r14: run
32's placement taken from the clock tree on, with the tree built by the
flow itself, to global route. Run 34 is the flow of commit fc3f572
from synthesis, with the RTL of row D11, the tree of record r14 and the
flow fixes of record r15, stopped at the end of the session. Its tree
stage clocked the latest register outside the groups at 386.6 ps at
placement estimates: one branch, which holds a pair's write registers and
369 others, ended at 382.6 ps before balance, and every other branch was
delayed to it by 56 balance stages in all. Its hold repair stopped at
-36.5 ps (RSZ-0064) on the first stage of the core reset synchronizer,
after 1,286 buffers (run 32: 10,303 buffers, +15.0 ps). Its route stage
read -59.9 ps setup and -56.7 ps hold on global-route parasitics before
repair and -30.9 ps setup after the first round (the hold figure is the
one before repair), and was stopped in its second round at the end of the
session. Run 35 is run 34's placement taken from the clock tree on with the
tree of commit d5b9d69, whose clock gates stand where the way from the
clock pin through the gate to its farthest register is shortest, and whose
cell-store bank gates have feeds of their own. Its tree stage clocked the
latest register outside the groups at 318.1 ps, skew 60.3 ps, and the
groups at +14.7, +119.1 and +118.0 ps (clock report at placement estimates,
slow corner). The write port's head gate, moved 153.5 um onto the way from
the pin, missed its enable's setup by 152 ps; the repair after the tree
mended it (+0.23 ps). Hold repair after the tree added 3,622 buffers
(+2.5% of area) to reach +13.4 ps. Its route stage read -42.6 ps before
repair, -20.4 ps after the first round and -2.8 ps after the second, with
no overflow. Its detailed route (six passes, 41 minutes) gives the ECO stage's
extraction before repair, with hold at FF; its last row is sign-off's run
at commit 29be933 (setup at SS with the TNS of the failing endpoints, and
the worst hold, at FF in ``func``), with the flow of that commit. Run 36 is the committed flow from synthesis
in an empty build folder; it repeats run 35 exactly through the ECO stage,
and its rows are the trim stage's sign-off runs (record r18). The second,
at commit 9856079, gave SIGNOFF PASS. Its third row is the trim stage of
commit 1995d8c, which adds a repeater on the late routed clock branch, run
on run 36's ECO database, with a sign-off run that was not recorded
(record r19). Run 37 is ``make signoff`` at commit 1995d8c from a clean
checkout with an empty build folder, the release run of 1.0. It repeats
run 36 exactly through the ECO stage (its ECO database is the same file,
byte for byte), and its final database is byte for byte the one of run
36's third row; it gave SIGNOFF PASS and passes the clock report (record
r19).
Run 38 is the committed flow from synthesis in an empty build folder on the
RTL of design review row D13 (commit eee3474, flow of 4b38370). Its clock
tree row gives the hold repair's own figure after 465 buffers, where the
repair stopped short of its margin (RSZ-0064); the route stage's repair on
global-route parasitics took hold to +12.0 ps. Its detailed route row is
the ECO stage's extraction before repair (hold at FF), and its ECO row the
ECO's own timing at its end. Its last row is ``make signoff``, which gave
SIGNOFF FAIL on slew at FF alone (record r20).
Run 39 redid run 38's trim stage on its ECO database with far-load buffers
at FF (commit a832319) and a retry of the route around a pin without access
point (4ec763c, 94a2f8a); its route ended with 583 violations, its slack is
the stage's own on its extraction, and sign-off was not run (record r20).
Run 40 is ``make signoff`` in an empty build folder on the same RTL with
the flow of commit afd7935 (the floorplan removes the mapper's buffers, slew
margins in the route and trim stages). Its ECO route stopped on a pin
without access point; commit d07c1c7 mended the stage's retry, and the same
``make signoff`` was started again, redoing the ECO stage and all after it
on the unchanged earlier databases. Its detailed route row is the ECO
stage's extraction before repair (hold at FF); its ECO row is the ECO's
own timing, whose route ended with 21,854 violations left after 30 passes,
which the trim stage's route took to none. Its last row is sign-off's,
which gave SIGNOFF PASS (record r21).
Run 41 is ``make signoff`` at commit d07c1c7 from a clean checkout with an
empty build folder. Its ECO and final databases are byte for byte those of
run 40, and it gave SIGNOFF PASS with the same recorded figures (record
r21).
Run 42 is ``make signoff`` at e782451 (each ECO route attempt in a session
of its own, fewer neighbour nets) in a copy of run 41's build folder, so
that the ECO stage and every stage after it ran again. Its ECO row is the
ECO's own timing at its end, after a route that ended with no violation.
Its last row is sign-off's, which gave SIGNOFF PASS (record r22).
Run 43 is ``make signoff`` at e782451 from a clean checkout with an empty
build folder. Its ECO and final databases are byte for byte those of run
42, and it gave SIGNOFF PASS with the same figures (record r22).
Run 44 is the RTL of rows D14 to D16 with ``LIMIT`` at 80 (d96f039) and the
flow of 512c2b3 (the bank sinks with the nominal sinks) through the ECO
stage, and the trim stage of 3a587e9. Its detailed route row is the ECO
stage's extraction before repair (hold at FF), and its last row the slack
of ``signoff run --only parasitics,clocks,slack`` on its final database. It
was not taken further, since ``LIMIT`` moved to 96 (record r23).
Run 45 is the RTL with ``LIMIT`` at 96 (d1f7fba): ``make eco`` in an empty
build folder, then ``make signoff`` at b13903b in the same folder, which
redid the trim stage and everything after it. Its clock tree row is the
hold stage's own reading, which stopped short of its margin (RSZ-0064) at
-87.7 ps on the ``rst_core_n`` input into the first stage of its
synchronizer; the route stage's repair took hold to +5.8 ps. Its detailed
route row is the ECO stage's extraction before repair, its ECO row the
ECO's own timing at its end, and its last row sign-off's, which gave
SIGNOFF PASS (record r23).
