Crosstalk closure and clock network
===================================

Release 1.2 met sign-off with +6.8 ps of setup and +0.5 ps of hold in the
tile and +13.5 and +3.0 ps at the engine, without any crosstalk in its
timing. Read with the layout tool's crosstalk terms on the same parasitics
(run record *Crosstalk baseline*, run X2), the tile missed setup by 60.6 ps
and hold by 11.2 ps, the engine with IDENT by 134.7 and 16.5 ps, and the
four tiles flat by 112.0 and 14.7 ps. Release 1.3 closes what it can at the
causes, gives the clock nets their own routing rules and the top's tree a
planned structure. This record gives the plan, the trials and what stays
open. The release run is in run record *Release 1.3 sign-off*.

1 Causes and plan
-----------------

The worst paths of X2 lose their time on weak or slow drivers of long nets.
Table 1 gives each class that missed, what its paths show, the fix and what
the fix was to leave.

.. table:: Table 1. Classes, causes and fixes

   ======================  ================================  ================================  ===================
   Class (X2)              Cause read from the paths         Fix                               Count to leave
   ======================  ================================  ================================  ===================
   tile ports, setup and   hold repair's delay cells         repairs of every stage from the   none failing
   hold (``wr_``,          (HB1xp67) as input buffers on     tree on time with the crosstalk
   ``casc_``)              9.9 fF, 229 ps edges, one stage   terms (sharper edges, early
                           121 to 244 ps; the same lose 22   paths padded by windows);
                           ps of hold at FF                  delay cells on failing paths
                                                             give way to buffers after
                                                             routing
   tile logic (clock gate  INVx1 with 13 loads towards the   the same repairs                  none failing
   enables)                multipliers' clock gates
   engine ports, setup     two BUFx3 slew buffers on 14.7    the same repairs, and setup       none failing
   (``scan_out``, ``reg``  and 28.3 fF lose 51 and 99 ps;    repair on the extracted top in
   port)                   the register port's BUFx2 hold    the ECO stage
                           buffers on 10 to 11 fF
   engine ports, hold      input buffers of ``op_data``      hold repair with the crosstalk    none failing
   (``op_``)               into the north station lose       terms
                           22 ps at FF
   clock nets              default width and spacing; 26%    routing rules (section 2)         coupled share under
                           (tile) and 34% (top) of their                                       10%
                           capacitance coupled
   ======================  ================================  ================================  ===================

The blanket cure of every net into or over a block stays off. The reading
found no top net over a tile (the tile's abstract blocks M1 to M6 and no top
wire on M7 enters it by more than 1 um), so the class has no members.

The goals of standard-cell area rise with the plan. The tile's goal was
4,700 um2 and the engine's 5,800 um2 in release 1.2. The repairs with
crosstalk and the larger clock tree add cells at both levels, within the
targets of layout-added cells (5,969 in the tile, 12,500 at the top). The
goals were raised to 4,900 um2 and 6,300 um2 after trials Q1 to Q9 and U1 to U4 had shown
the growth (section 3), not before the first trial.

2 Clock network
---------------

Every clock net carries a routing rule (Specification, section 9.1):
``clock_trunk`` (twice width and spacing) from the port to the last buffer,
``clock_leaf`` (twice spacing) on the leaves, on M4 to M6 in the tile and M4
to M7 at the top. The rules are given as soon as the tree stands, because
they move the estimated arrivals by up to 45 ps, and every later balance
reads the nets as they will be routed (design review, G1).

The top's tree grows from a trunk down the spine, with one tap for each
station of 40 sinks or more and one beside each tile's ``clk`` pin; the
builder builds the trees behind the clock gates and then below each tap, and
buffers in front of the earlier taps bring the stations to one mean arrival.
A first version cut the spine into six rows of equal height, which split the
north station over four taps (design review, G2). Table 2 gives the tree of
the clock-tree stage on the placement of release 1.2 and on that of release
1.3, with the same netlist of the tile.

.. table:: Table 2. Top clock tree on two placements, clock-tree stage

   ======================================  ==============  ==============
   Figure                                  Placement 1.2   Placement 1.3
   ======================================  ==============  ==============
   Clock buffers, ungated part             180             182
   Clock buffers, behind clock gates       523             527
   Clock buffers, all                      703             709
   Mean register arrival, SS / FF          289.0 / 185.3   294.5 / 188.6
   Port registers against the mean, SS     -9.6 to +7.8    -10.6 to +6.3
   Port registers against the mean, FF     -9.2 to +7.1    -10.0 to +9.9
   Taps against the latest, SS             -0.4 to +5.5    -0.4 to +5.6
   ======================================  ==============  ==============

The buffer count differs by 0.9% and the spread of the port registers at SS
by 3% (17.4 against 16.9 ps), within the 10% asked for. At FF the spread
differs by 22% (16.3 against 19.9 ps). Release 1.2's single tree held 375
buffers with a leaf limit of 40, and 375 to 642 for limits of 24 to 64 on
one placement. The planned tree costs about 330 buffers more, most of them
in the 60 gated trees that the builder now builds one by one.

3 Trials
--------

Each trial was built in a scratch build folder from the placement of its
level onward, and read with the crosstalk check's sessions on the flow's own
extraction (``final.spef``), parasitics before constraints unless marked.
The sign-off extraction of the release run differs from it by a few tenths of
a picosecond. Table 3 gives the tile's trials, which ran on release 1.2's
placement of the tile, and Table 4 the top's.

.. table:: Table 3. Tile trials, worst slack with crosstalk at func (ps)

   =====  ==============================================  =========  =========  ===========
   Trial  Change                                          Setup SS   Hold FF    Added cells
   =====  ==============================================  =========  =========  ===========
   X2     release 1.2 as built (baseline)                 -60.6      -11.2      4,055
   Q1     repairs from the tree on with the crosstalk     -9.4 (a)   -1.2 (a)   5,654
          terms, clock routing rules
   Q2     Q1 and an ECO stage after routing: setup and    -11.1 (a)  +4.8 (a)   -
          hold repair on the extraction, double
          spacing for long nets on failing paths
   Q3     Q2 with 15 ps of skew bound in the tree         -17.4 (a)   -         -
          instead of 25
   Q4     Q2 with 15 ps setup margin at global route      -11.1 (a)   -         -
          instead of 5
   Q5     Q2 and delay cells on failing paths given way   -9.1       +4.3       5,671
          to plain buffers (release candidate until Q7)
   Q6     Q5 with the layout tool's own routed repair     -5.4 (b)   +5.6 (b)   -
          in place of the ECO stage's repair
   Q7     Q5 and the tile's late output and early input   -10.2      +10.0      5,630
          port registers moved to a leaf nearer the mean
   Q8     Q7 and the ECO picking the port delays'         -13.5      +10.4      5,659
          reference again on the routed arrivals
   Q9     Q8 and design repair in every ECO round, which  -8.5       +8.9       5,629
          mends a slew that rerouting broke (release)
   =====  ==============================================  =========  =========  ===========

(a) read with the constraints before the parasitics, which picks the port
delays' reference register on estimated arrivals. (b) the repair's own
reading on its working parasitics. Q3 and Q4 were read for setup only. Q6 is
a command of the layout tool that the flow's OpenROAD scripts cannot carry,
and it did not close either.

Q5 fixed the cascade outputs, whose HB1xp67 output buffers from hold repair
gave 121 ps edges (-7.4 to -0.3 ps). Q7 fixed ``status_nan``, whose register
was clocked 34 ps after the mean and lost 19 ps to coupling on its 72 um way
to the west edge. What is left in Q9 are the cascade adders behind
``casc_in_`` (16 stages, a hold buffer at the port for the zero minimum
delay, a capture register behind a clock gate 29 ps before the mean) and the
``scan_out`` and status ports, up to 8.5 ps short, 12 endpoints in all.
Three different fixes (the ECO's spacing and buffers, the port registers,
the reference pick) moved the worst path between classes without closing the
tile. The best figure, -8.5 ps, is Q9's.

.. table:: Table 4. Top trials, worst slack with crosstalk at func (ps)

   =====  ==============================================  ==========  ========  ===========
   Trial  Change                                          Setup SS    Hold FF   Added cells
   =====  ==============================================  ==========  ========  ===========
   X2     release 1.2 as built (baseline, with IDENT)     -134.7      -16.5     8,729
   U1     release 1.2's tree with the clock rules,        -39.6 (a)   +2.7 (a)  9,962
          repairs with the crosstalk terms
   U2     trunk with six rows at fixed heights, balanced  -37.2       -1.2      -
          before the rules were given (review G1, G2)
   U3     one tap for each station, rules before the      -23.1       +8.1      11,834
          balance
   U4     U3 and setup repair on the extracted top in     -1.3        -0.5      12,526
          the ECO stage (engine before IDENT)
   U4     the same with IDENT (address paths slowed by    -24.5       -0.4      -
          the IDENT ECO's loads and routes)
   U4     IDENT ECO taking the RVT cells of those paths   -1.3        -0.4      -
          to LVT; run S11 built this and failed sign-off
          on one slew at each level
   U5     U4, a delay cell at ``u_tile_sw``'s cascade     -           -         12,884
          outputs only where hold is short (1 of 386);
          the IDENT ECO stopped, its D input 1.9 ps
          short of hold with 9.7 ps of setup
   U6     U5, design repair in the ECO stages of both     +2.5        +8.0      12,884
          levels, the IDENT ECO's hold chains with an
          LVT BUFx2 and 3 ps of setup kept; run S12
          built this and failed the ECO's goal of 100
          rerouted nets (101)
   U7     U6, the IDENT ECO routing without the           +2.5        +8.0      12,884
          crosstalk terms and swapping one stage at a
          time (90 nets; release, run S13)
   =====  ==============================================  ==========  ========  ===========

Flat across the four tiles, U4 with IDENT read -5.6 ps of setup (the
multipliers' ``significand_q`` inside each tile, with the top's clock to the
tile's pin) and -2.7 ps of hold, and U7 -3.9 ps and +3.9 ps on the flow's
extraction (+1.9 and +3.3 ps on sign-off's, run S13).

Without the delay cells at ``u_tile_sw``'s outputs the top held 919 more
hold buffers (5,891 against 4,972), more than the 385 cells saved, and the
top added 12,884 cells against 12,526 in U4. The count of hold buffers moved
by several hundred between trials whose placements differed, so the
difference is not taken as the cells' effect alone.

4 Result
--------

Run S13, the clean sign-off of commit b5e740b (U7's flow), read the
crosstalk check on sign-off's extraction (run record *Release 1.3
sign-off*, Table 2). The engine with IDENT met it at SS and FF in both
modes (setup +3.7 ps, hold +8.1 ps), and so did the four tiles flat
(+1.9 and +3.3 ps). The tile alone met hold (+9.0 ps) and missed setup at
func SS by 9.9 ps on four endpoints, the classes that Q9 left. Its plain
sign-off slack is +17.0 ps of setup and +12.8 ps of hold (+6.8 and +0.5 ps
in release 1.2), and the engine's +35.6 and +12.9 ps (+13.5 and +3.0 ps).

On sign-off's extraction the clock nets' coupled share fell from 26.4% to
24.8% in the tile and from 33.5% to 30.8% at the top. The flow's own
extraction read 5.9% on trial tile Q2 against 26.4% for release 1.2, and the
difference between the two extractions was not traced, so the rules' effect
on coupling is the sign-off figure.

5 Open
------

* The tile's crosstalk reading misses setup at func SS by 9.9 ps (cascade
  adders behind ``casc_in_``, ``scan_out`` and status ports). Three fixes
  moved the worst path between these classes without closing it (Table 3).
  What limits it is the skew of the port registers against the port delays'
  reference and the zero minimum delay at ``casc_in_``, which puts a hold
  buffer at the start of the longest input paths.
* The top adds 12,884 cells, 384 over the target of 12,500: 5,891 hold
  buffers (2,753 in release 1.2) and 641 clock tree buffers (375).
* The clock nets' coupled share stays at 24.8% in the tile and 30.8% at the
  top on sign-off's extraction, against the 10% that the plan aimed at.
* The spread of the port registers at FF changed by 22% between the two
  placements (Table 2), against the 10% asked for.
* Glitches on quiet nets, coupling across a tile's edge and the TT corner
  are not read.
* The trials read the flow's extraction, which differs from sign-off's by a
  few picoseconds of slack and by much more in coupled capacitance.

6 After release 1.3
-------------------

This section records work on the open items above that has not been
released. Release 1.3's design and figures stay as in section 4.

Reproduction. Run S14, ``make signoff`` of commit 69c1fcb (release 1.3's
design) in a new build folder on another machine of the same kind with
sign-off command 1.6d, took 30 min 34 s on 8 threads and gave the figures of
S13: SIGNOFF PASS at all three configurations, sign-off slack +17.0/+12.8 ps
(tile) and +35.6/+12.9 ps (engine with IDENT), area 4,747.39 and
6,153.36 um2, and the crosstalk reading tile func SS -9.9 ps on 4 endpoints
(FAIL), engine with IDENT +3.7/+8.1 ps and flat +1.9/+3.3 ps.

The flow's coupled capacitance. The flow's extraction writes its SPEF
without the list of coupling pairs over all layers, which the extraction
keeps only when asked for. On S14's routed tile the clock nets' coupled
share read 6.0% in the flow's SPEF as written, 13.7% with the pairs written
(leaf 11.6%, trunk 20.0%) and 24.8% on sign-off's extraction. Written with
the pairs, the tile's ECO stage gave the same slack in every round (-9.6 ps
of setup and +9.5 ps of hold after its first round, trial of the tile from
S14's routed database), so the timing that the flow's repairs see does not
change with the option, and the flow keeps its SPEF as it was. The rest of
the difference to sign-off's extraction, 13.7% against 24.8%, was not traced.

Hold buffers at the top. Of the 5,891 hold buffers of release 1.3's top,
2,653 come from the repair stage after the tree and 3,279 from the repair on
global routes, where 2,845 were inserted in one call with 32 endpoints under
the margin of 5 ps, 30 of which met hold and missed only the margin; the
call ended with every endpoint at +7.9 ps or more. The layout tool's repair
pads endpoints that meet hold narrowly, against coupling and variation,
whenever the margin is zero or more, and the crosstalk terms already charge
the early edges that coupling causes. Table 5 gives four trials of the two
margins from S14's placement.

.. table:: Table 5. Top hold margins, engine before IDENT, ECO stage's timing with crosstalk (ps)

   =====  ========================================  =========  =========  ============  ===========
   Trial  Hold margin, repair / global route        Setup SS   Hold       Hold buffers  Added cells
   =====  ========================================  =========  =========  ============  ===========
   S14    8 / 5 (release 1.3)                       +1.6       +8.0       5,891         12,884
   U8a    3 / 2                                     +3.0       +11.3      about 5,950   about 12,950
   U8b    3 / 0                                     +3.4       +2.1       about 5,950   about 12,950
   U9a    3 / just under zero (-0.01)               +11.5      -0.0       2,838 + 58    9,918
   U9b    8 / just under zero (-0.01)               -0.7       +3.6       3,823 + 37    10,971
   =====  ========================================  =========  =========  ============  ===========

Hold buffers are the repair's, plus those of the routed ECO where it added
any; U8a and U8b are counted from the stage logs (2,631 at the repair stage
and 3,320 and 3,315 at global route) and their added cells from the
instance count of the routed netlist (65 more than S14's), the others by
``make cell-breakdown``'s script. A margin of zero still pads (U8b: one endpoint under the margin at
global route, 2,909 buffers inserted). Just under zero, the global-route
repair inserted 202 buffers in U9a and 1,178 in U9b. U9a is the first trial
whose top stays under the target of 12,500 added cells with setup met in the
ECO stage; its hold after the ECO's hold pass is 0.0 ps rounded down, on the
flow's own extraction and with the crosstalk terms, so it would not yet pass
the crosstalk check, and it has not been through the IDENT ECO, sign-off's
extraction or the sign-off command. These trials changed nothing in the
repository; the next step is U9a with a hold pass in the ECO stage that
keeps a few picoseconds, then the IDENT ECO, the crosstalk check and a clean
``make signoff``.

7 Release 1.4
-------------

Release 1.4 takes the top's hold repair from U9a and closes what U9a left
open. The tile, the top's placement and its clock tree are those of
release 1.3; each trial below was built from the top's placement of run
S14's design on this machine, which gave the same clock-tree stage. Table 6
gives the trials and the runs, with the ECO stage's own timing on the flow's
extraction with the crosstalk terms (setup at SS, hold over SS and FF).

.. table:: Table 6. Top hold repair for release 1.4, engine before IDENT (ps)

   =====  ================================================  =========  =========  ==========  ===========
   Trial  Change                                            Setup SS   Hold       ECO cells   Added cells
   =====  ================================================  =========  =========  ==========  ===========
   U10    U9a's margins, ECO hold pass as in release 1.3    +11.5      -0.0       58          n/a
   U11    ECO hold pass in up to three rounds, setup        +11.5      +3.9       68          9,928
          floor 60 ps (was 100); commits b45f627, f1bed4f
          (run S15)
   U12    design repair lifts the cases on ``test_mode``    +11.5      +3.9       68          n/a
          and the scan enable; a hold buffer may go in
          front of an earlier input on the path
   U13    an LVT cell on the hold path may take its RVT     +11.5      +8.0       69 + 11     9,930
          twin where no input keeps 60 ps of setup;
          commit ba5cb8a (run S16)
   =====  ================================================  =========  =========  ==========  ===========

ECO cells are the routed ECO's hold buffers, and in U13 the cells taken
to RVT; added cells are counted by ``make cell-breakdown``'s script on
the engine before IDENT. U10 repeats U9a, with the same ECO report. After its single round of 58 buffers the address
decode from ``reg_addr[12]`` to ``u_registers.select[8]`` read +0.2 ps of
hold at FF, of which the crosstalk terms took 22 ps (22.4 ps without them),
although no endpoint of that decode had been under the target before the
round: the round's new wires changed the coupling around it. The decode's
registers ``select[0]`` to ``select[8]`` keep only 50 to 66 ps of setup at
SS, since the address arrives at its 470 ps budget, so the pass, which took
only inputs with 100 ps of setup, left them. A BUFx2 in front of a register
input took 30 to 46 ps at SS on the extracted top (twelve buffers read), so
U11 lowered that floor to 60 ps and repeats the pass while endpoints are
under the target.

Run S15 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clone of
commit f1bed4f (U11 with IDENT 0x0104) in a folder beside which no locked
limits lie, so the sign-off command's lock check had nothing to compare
(not applicable, with that reason). It took 49 min 38 s, partly beside
other runs. ``sparse_tile`` passed (27 checks). ``sparse_engine`` and
``sparse_engine-ident`` failed the electrical check: the slew at SS on
``test_mode``'s net from its port buffer (one BUFx2, 40 fF of wire) to
``u_tile_se``, ``u_tile_sw`` and a slew buffer read 378.5 ps at the slew
buffer and 347.3 ps at ``u_tile_sw/test_mode``, against 320 and 319.9 ps.
The functional SDC holds ``test_mode`` at 0, so the flow's repair did not
see the net (167.4 ps in the flow's timing with the case set). The engine
with IDENT had +38.2 ps of setup and +8.3 ps of hold at sign-off and
5,934.99 um2 of cell area. Its crosstalk reading passed at the engine with
IDENT (+3.1 ps setup, +5.3 ps hold) and failed flat at FF in both modes on
one endpoint, ``u_registers.select[4]``, at -0.6 ps (21.6 ps under its
plain slack of 21.0 ps); the tile failed at func SS as before (-9.9 ps,
4 endpoints).

U12 lifts the case analysis on ``test_mode`` and on the scan enable
register's output while the ECO's design repair runs, as the repair stage
already did for the scan enable, and lets the hold buffer go in front of the
latest input on the hold path whose worst setup path keeps 60 ps. No input
of the decode's hold paths kept 60 ps, so hold stayed at +3.9 ps. U13 takes
the latest LVT cell on such a path whose worst setup path keeps 30 ps to its
RVT twin, one cell a path in a round, which slows both edges and moves no
wire: 11 cells in three rounds (six NOR2x1, three OR4x1, an AND2x2 and a
BUFx3), hold +8.0 ps with setup unchanged. On U13's build the flat crosstalk
reading at func FF, on the flow's extraction of the top, read +1.6 ps at
``select[0]`` and ``select[2]``, and the sign-off command's electrical
check of ``sparse_engine`` passed (13 of 13 items).

Run S16 is the same command on a clone of commit ba5cb8a (U13 with IDENT
0x0104) beside the locked limits (49 min 6 s, partly beside other runs):
SIGNOFF PASS for ``sparse_tile`` (28 checks), ``sparse_engine`` (29) and
``sparse_engine-ident`` (30), the engine with IDENT at +36.5 ps of setup
and +8.3 ps of hold, and every project check but the tile's crosstalk
reading, as in release 1.3. Its crosstalk reading gives the engine with
IDENT +11.2 ps of setup and +5.3 ps of hold, and the four tiles flat +7.1
and +1.6 ps; the flat hold is again ``select[0]`` and ``select[2]``. The
top adds 9,930 cells (``make cell-breakdown``: 2,838 hold buffers of the
repair stage and 69 of the routed ECO, against 5,891 in release 1.3),
within the target of 12,500, and flat timing keeps the nearest port group
8.9 ps inside its minimum delay (23.2 ps in release 1.3). S16 is release
1.4's sign-off (run record *Release 1.4 sign-off*).

What stays open after release 1.4:

* The tile's crosstalk reading misses setup at func SS by 9.9 ps, as in
  section 5.
* The top keeps less hold in hand than in release 1.3 (+8.3 ps at sign-off,
  +1.6 ps flat with crosstalk, 8.9 ps to the nearest minimum delay), since
  its repair now mends misses only.
* The spread of the port registers at FF across the two placements (22%),
  the clock nets' coupled share (24.8% and 30.7%), glitches on quiet nets,
  coupling across a tile's edge and the TT corner, as in section 5.

8 After release 1.4
-------------------

This section takes up the top tree's spread across placements, the one part
of the clock network that release 1.4 left outside its target, and the clock
routing rule that a review of the new tree found dropped by the router. The
top's repairs, its ECO stage and the IDENT ECO are those of release 1.4. The
work is built by commit 02e8599 and its run S21, which missed the IDENT
ECO's goal of rerouted nets by two, so it has not been released; release
1.4 stays the release.

Cause. Release 1.4's trunk was one net from the root beside ``clk`` to all
nine taps, about 150 um long with 60 fF on it. On release 1.4's clock-tree
stage its wire gave the south station's tap 66.3 ps at SS and 53.9 ps at FF
from the root's output, while the north station's first delay buffer, near
the root, saw 40.0 and 29.9 ps. The north station made up the difference
with three delay buffers, whose delay at FF is about 0.63 of that at SS, so
stations balanced at SS stood apart at FF. The north station's registers
were clocked 0.4 ps before the south station's at SS and 9.8 ps before them
at FF. The port registers' spread then followed whichever station or leaf
came out furthest, and it changed by 14% at SS and 26% at FF between the
placements of releases 1.2 and 1.3 (C1 and C2 in Table 7).

Fix. The root now drives one buffer at the middle of the taps' height range,
which drives one buffer for the northern taps and one for the southern
(commit 274e5b9), so every tap lies behind the same three cells and about
the same trunk wire, and the delay buffers in front of the earlier taps
balance cells against cells. Taps and the tiles' clock chains are balanced
at SS and FF together, with slow buffers among the sizes. Each clock gate
whose registers' mean lies more than 5 ps from the top's mean is fed one
level up if late and given a delay buffer, and each register leaf outside
that window is sized, given a delay buffer if early, or fed one level up if
late and no neighbour suffers (commit 9695da0, Specification, section 9.1).

The first version trimmed only the leaves of port registers and fed every
late leaf one level up. On release 1.3's placement with the tile of commit 9695da0
this moved all 14 leaves of ``u_leave_gate``'s tree, which stood 4 to 29 ps
late as a whole, onto their common net, whose load then left them 16 to
28 ps late. The gate is now moved as a whole before the leaves.

Clock routing rule. A review of the new tree found every wire of every
``clock_trunk`` net written as TAPER in the routed DEF of both levels, in
release 1.4 as well, so the trunk nets had neither the rule's double width
nor its double spacing. The router's log gives the reason: the layers' width
tables of M2 to M7 list only the least width and five times it and more
(0.12 um on M4 and M5), and the cuts under a wide wire must be as wide as the
metal. ``clock_trunk`` now gives double spacing at the layer's width (commit
890860b). In run S19 the tile's router then wrote 799 um of ruled wire as
TAPER, near pins, against 3,239 um before, and no longer warned about wide
rules. The trunk's resistance is not halved, and the estimates, which had
priced the trunk at double width, now price it as routed.

Table 7 gives the tree at the clock-tree stage on both placements. C1 and C2
ran release 1.4's flow with its tile, C3 and C4 the flow of commit a359a9e
with the tile of run S21. C2 is the clock-tree stage of run S16. C1 and C3 ran on release 1.2's
placement, rebuilt from commit 5a4e54b, and C4 on release 1.3's, which is
also release 1.4's. C3 takes out eight clock buffers that its trims had left
without a load; C4 had none. Changes are taken against release 1.2's placement.
Table 2's second column came from a trial build of release 1.3's placement;
the released flow on the released placement gives C2.

.. table:: Table 7. Top clock tree on two placements, clock-tree stage

   ====================================  ===========  ===========  ===========  ===========
   Figure                                C1           C2           C3           C4
   ====================================  ===========  ===========  ===========  ===========
   Flow and tile                         1.4          1.4          new          new
   Placement                             1.2          1.3          1.2          1.3
   Clock buffers                         703          674 (4.1%)   704          691 (1.8%)
   Mean register arrival, SS (ps)        289.0        291.8        324.2        328.5
   Mean register arrival, FF (ps)        185.3        186.7        203.1        205.7
   Port registers from the mean, SS      -9.6..+7.8   -9.3..+10.5  -5.0..+5.5   -4.9..+5.9
   Port registers' spread, SS (ps)       17.4         19.8 (14%)   10.5         10.8 (2.9%)
   Port registers from the mean, FF      -9.2..+7.1   -9.0..+11.5  -4.9..+3.4   -4.5..+4.6
   Port registers' spread, FF (ps)       16.3         20.5 (26%)   8.3          9.1 (9.6%)
   All registers' spread, SS (ps)        20.6         20.8 (1.0%)  17.9         15.2 (15%)
   All registers' spread, FF (ps)        20.4         21.3 (4.4%)  13.5         14.8 (9.6%)
   Tiles from the mean, SS (ps)          -0.9..+6.7   -2.1..+4.2   -1.9..+0.1   -2.5..+1.2
   Tiles from the mean, FF (ps)          -1.8..+5.1   -0.7..+2.7   -0.5..+0.7   -1.0..+0.8
   Gate and leaf changes                 n/a          n/a          10 + 158     10 + 178
   ====================================  ===========  ===========  ===========  ===========

Spreads run from the earliest to the latest register's (early + late) / 2
clock arrival. With the new flow the buffer count and the port
registers' spread hold within 10% at both corners, and so does the spread of
all registers at FF. The spread of all registers at SS changes by 15%. Its
late end is a single leaf that the trim leaves outside the window on each
placement: on release 1.3's a leaf of a result FIFO entry's gated tree at
+9.7 ps at SS and +9.8 ps at FF, which no size brings nearer and whose move
one level up would push its neighbours out, and on release 1.2's the single
buffer of a converter lane's gated tree at +11.2 ps at SS and +2.8 ps at FF,
which no size brings within the window at both corners.

Runs. Each run below is ``make signoff NUM_CORES=8`` on a clean clone of
its commit beside the locked limits, S19 to S21 with ``SIGNOFF_ARGS=--record``
(the record written in the clone, not committed).

* S17 (commit 4e2f4d5): the tile passed (29 checks). The three trunk
  buffers bore the names of the nets they drive, so the sign-off command's
  netlist reader refused the top's netlist. Stopped; commit c961e15 renamed
  them.
* S18 (commit c961e15): stopped during the tile's sign-off when the review
  found the trunk rule dropped by the router (G6 in the design review).
* S19 (commit 890860b, the rule at the layer's width): stopped before
  sign-off once a run of its clock-tree script on release 1.3's placement
  showed the leaf trim's failure described above.
* S20 (commit 9695da0): the tile failed the ``port_buffers`` check, since
  setup repair at global route had taken the buffers behind 14
  ``casc_in_data`` ports out and left logic on the port nets, and every
  timing check of both engine configurations stopped on a syntax error in
  sign-off's extraction, at a net named after a clock gate, whose name
  holds escaped brackets. Commit 02e8599 keeps the tile's port nets from
  repair from global route on and gives the gates' delay buffers plain
  names.
* S21 (commit 02e8599, 53 min 3 s, exit status 2): SIGNOFF PASS for
  ``sparse_tile`` (28 checks) and ``sparse_engine`` (29), SIGNOFF FAIL for
  ``sparse_engine-ident`` on one goal, 102 rerouted nets against at most
  100; every other check of that configuration passed. After the run,
  ``make clock-nets`` stopped on the top, on a leaf buffer that a gate's
  move one level up had left without a load and its empty net. Commit
  a359a9e takes such buffers out (one on S21's placement, eight on release
  1.2's); it has had no full run.

The sign-off figures of S21 against release 1.4's run S16::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL sparse_engine-ident (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
           fail nets_rerouted: 102 (at most 100)
   func   SS         41.5     32.2    131.4     27.6  PASS
   func   FF        155.1      6.2     53.6     17.7  PASS
   crosstalk tile func SS: worst -13.1 ps, 11 failing  FAIL

.. table:: Table 8. Run S21 against release 1.4 (run S16)

   ========================================  ================  ================
   Figure                                    S21               S16
   ========================================  ================  ================
   Tile setup / hold at sign-off (ps)        +22.5 / +7.0      +17.0 / +12.8
   Engine setup / hold at sign-off (ps)      +37.9 / +7.2      +39.0 / +8.3
   Engine with IDENT, setup / hold (ps)      +37.0 / +7.5      +36.5 / +8.3
   Tile cell area (um2)                      4,785.3           4,747.39
   Engine cell area (um2)                    5,906.5           5,930.79
   Flat timing, setup / hold (ps)            +41.5 / +6.2      +42.5 / +6.8
   Nearest port group (ps)                   17.7              8.9
   Crosstalk, tile setup (ps)                -13.1, 11 ends    -9.9, 4 ends
   Crosstalk, engine setup / hold (ps)       +0.7 / +3.1       +11.2 / +5.3
   Crosstalk, flat setup / hold (ps)         +7.3 / +1.5       +7.1 / +1.6
   Port registers, routed, SS (ps)           -5.0..+6.0        -14.6..+18.9
   Port registers, routed, FF (ps)           -6.0..+5.3        -20.0..+20.6
   Ruled clock wire as TAPER, tile           788 um            all trunk wire
   Ruled clock wire as TAPER, top            1,334 um          all trunk wire
   IDENT ECO, nets rerouted                  102               88
   ========================================  ================  ================

The crosstalk reading is the project's check on sign-off's extraction
(engine rows for the engine with IDENT, flat rows for the four tiles flat);
the routed port registers are those of the engine before IDENT
(``final_clock.rpt``). Every other project check passed on both engines.

The IDENT ECO. It rerouted 35 nets of the start and added 44, as in earlier
releases, but the router moved 24 more wires of the start beside the new
cells near the register port's buffers, three of them clock leaves, against
about 10 in release 1.4. All 24 moved in the ECO's first routing, not in its
hold round (a trial without the hold round read the same 24). A second
trial held every other net with the dont_touch flag during that routing and
moved the same 24, so the flag does not hold wires here. Routing the ECO's
own nets first moved 29, and ending the router after one or three
iterations moved 34, each without violations. The goal stays at 100.

What stays open after S21:

* ``sparse_engine-ident`` misses its goal of rerouted nets by two, so the
  flow after release 1.4 is not released.
* The tile's crosstalk reading misses setup at func SS by 13.1 ps on 11
  endpoints (9.9 ps on 4 in release 1.4), with the clock rule that the
  router now keeps. The engine with IDENT meets it with 0.7 ps of setup.
* Hold at the north station's ``casc_in_`` capture registers stays thin in
  the flow's reading with crosstalk (+2.3 ps after the routed ECO; design
  review G5).
* The spread of all registers at SS changes by 15% between the two
  placements (Table 7), and the window of 5 ps holds at the clock-tree stage
  only (G7).
* The trunk nets are not wider than the leaves: the kit's width tables do
  not allow double width.

The ECO's routing after S21. The router loads the wires already in the
design and moves them only to make way, but with timing on it also gives
the nets that it routes layers and spacing by slack. Its first iteration
left 36 violations, and the wires moved lie mostly around the new
register's cone cells (the cone at (201.5, 14.2) um, among the register
port's address buffers), which the legalizer had packed against the cells
of the start; V7's first iteration left 12. Table 9 gives the trials, each
the ECO and the final stage on S21's engine with four threads, one change at
a time. The counts are of nets
whose routing differs between S21's routed DEF of the engine and the
trial's, by a comparison script of these trials (on S21's own ECO it
counts 59 changed and 44 new nets, where sign-off counted 102 rerouted in
all).

.. table:: Table 9. IDENT ECO routing trials on run S21's engine

   =====  ============================================  =======  =======  ===========  ============
   Trial  ECO routing and placement                     Start    Start    ECO setup    Final stage
                                                        nets     wires    at SS after  setup / hold
                                                        changed  moved    (ps)         (ps)
   =====  ============================================  =======  =======  ===========  ============
   V1     as in S21 (commit 02e8599)                    59       24       +0.1         +43.5 / +8.1
   V2     router without timing                         53       18       +0.6         +43.5 / +8.1
   V3     V2, the ECO's nets routed first               50       15       +7.9         +43.5 / +8.1
   V4     V2, new cells one site clear on each side     50       15       +9.6         +43.5 / +8.1
   V5     V3 and V4                                     48       13       +15.6        +43.5 / +8.1
   V6     V3, new cells two sites clear on each side    44       9        +13.7        +43.5 / +8.1
   V7     commit e992b0d (V6 as committed)              44       9        +13.7        +43.5 / +8.1
   V8     V7 without the tools' routing options         47       12       +15.0        +43.5 / +8.1
   =====  ============================================  =======  =======  ===========  ============

Every trial added 44 nets and two hold cells in one hold round, and left no
router, antenna or placement violation. "Start wires moved" are the changed
nets of the start that the ECO did not touch itself (it touches 35). V1
repeats S21's ECO exactly, so the four threads did not change the route.
Commit e992b0d takes V6: the ECO places its cells two sites clear of their
neighbours and routes with its own nets first and without timing (the
tools' routing options, ``tools/eco_route.tcl``), and times the result on
its own extraction as before. With 88 nets on S21's engine it leaves 12 of
the goal's 100; how many it leaves on another engine is for that engine's
run to show.

Run S22, ``make signoff`` of commit 26210ef (with a359a9e), was stopped at
the engine's repair stage for S23, which adds e992b0d to it. Run S23,
``make signoff`` of e992b0d on a clean clone (59 min 9 s on 8 threads, exit
status 2), gave SIGNOFF PASS for ``sparse_tile`` (28 checks),
``sparse_engine`` (29) and ``sparse_engine-ident`` (30), with 92 nets
rerouted (at most 100), 44 cells added, none moved or resized. Its tile is
S21's, figure for figure. Every project check passed but the crosstalk
reading, which failed at the tile as in S21 and, for the first time, at the
engine with IDENT: setup -0.1 ps at func SS at ``u_registers.select[5]``,
whose address decode from ``reg_addr[2]`` loses 89.6 ps to the crosstalk
terms, with 89.5 ps of plain slack. The same reading of S23's engine before
the ECO (sign-off's extraction of ``sparse_engine``, outside the check) met
setup by +12.4 ps, and no ``select`` register was among its endpoints under
5 ps, so the ECO made the loss. S21's engine with IDENT had read +0.7 ps at
the same endpoint, with 90.9 ps lost.

The cause. The top's hold repair put hold buffers as the first cells of
``reg_addr[0]`` to ``reg_addr[3]``, 49 to 67 um from their ports, beside the
register block, while the other address bits keep their port buffers at the
ports. The ECO reads each address bit behind its port's first cell and put
its cones at the mean place of those cells, 14.1 um above the ports, so each
of the four nets ran a branch of some 35 um down to the cones, beside the
other address bits and in their timing window. The net behind
``reg_addr[2]``'s buffer grew from a stub (0.03 fF) to 6.4 fF, 4.1 fF of it
coupled to 23 neighbours, and the decode behind it lost 31.2 ps on that net
and 36.8 ps on the next (its load's slew). The ECO's own timing, on the
flow's extraction with the same terms, read +10.2 ps at the same endpoint.

Table 10 gives the trials on S23's engine, each the ECO and the final stage
with four threads from e992b0d, counted as in Table 9; the crosstalk
reading of W5 ran on sign-off's extraction of the trial's routed DEF (the
sign-off command's parasitics check alone, in its own output folder).

.. table:: Table 10. IDENT ECO placement trials on run S23's engine

   =====  ============================================  =======  ======  ===========  ==================
   Trial  Placement of the ECO's cells                  Start    Nets    ECO setup    Crosstalk reading,
                                                        nets     added   at SS after  engine with IDENT
                                                        changed          (ps)         setup / hold (ps)
   =====  ============================================  =======  ======  ===========  ==================
   S23    as in e992b0d: cones and register at the      48       44      +7.2         -0.1 / +3.9
          mean of the cones' sources
   W1     every cone cell and the register at the       41       42      -68.7        not read
          mean of their inputs' drivers
   W2     W1, the register at the mean of the cones'    40       43      -95.8        not read
          sources
   W3     S23, a buffer at the driver of every net      55       60      +14.7        not read
          read farther than 10 um from the cones
   W4     W3 at 20 um (four buffers)                    52       48      +13.0        not read
   W5     W4, the cone's own inverter as the tap where  49       46      +13.6        +13.0 / +4.2
          it is the net's only reader (two inverters,
          two buffers)
   W6     commit 1127ba1 (W5 as committed)              49       46      +13.6        W5's DEF
   =====  ============================================  =======  ======  ===========  ==================

W1 and W2 stretched the cones' own paths: the cone from the address to the
new register, and in W1 the register some 50 um from the read data gates,
missed setup in the ECO's timing with the crosstalk terms (the final stage's
plain timing read +37.7 and +27.9 ps; W3 to W6 +40.2 ps, as S23). W3 tapped all 16 address bits, since the
port buffers at the ports stand some 13 um from the mean, and took the
rerouted nets to 115; W4 reached 100, the goal's limit. W5 keeps the address
nets of the start to stubs with two new cells and two new nets, reads the
crosstalk of the engine with IDENT at +13.0 ps setup and +4.2 ps hold, and
leaves 95 rerouted nets by the trials' count. Its worst setup endpoints are
the north station's ``launch_data`` registers behind ``casc_in_data``, as
before the ECO. Commit 1127ba1 takes W5; W6 repeats it exactly.

9 Release 1.5
-------------

Run S24, ``make signoff`` of commit 1127ba1 on a clean clone (53 min 42 s on
8 threads, exit status 2), gave SIGNOFF PASS for ``sparse_tile`` (28
checks), ``sparse_engine`` (29) and ``sparse_engine-ident`` (30), and every
project check passed but the crosstalk reading of the tile. Its tile and its
engine before the IDENT ECO are S23's, with the same routed DEFs, and its
ECO repeats W6. Release 1.5 is the commit that records S24 (run record
*Release 1.5 sign-off*). Table 11 sets it beside release 1.4.

.. table:: Table 11. Release 1.5 (run S24) against release 1.4 (run S16)

   ========================================  ================  ================
   Figure                                    S24               S16
   ========================================  ================  ================
   Tile setup / hold at sign-off (ps)        +22.5 / +7.0      +17.0 / +12.8
   Engine setup / hold at sign-off (ps)      +34.9 / +7.2      +39.0 / +8.3
   Engine with IDENT, setup / hold (ps)      +35.2 / +6.8      +36.5 / +8.3
   Tile cell area (um2)                      4,785.29          4,747.39
   Engine cell area, with IDENT (um2)        5,939.92          5,935.14
   Cells added by layout, tile / top         5,799 / 9,720     5,629 / 9,930
   Flat timing, setup / hold (ps)            +36.2 / +4.0      +42.5 / +6.8
   Nearest port group (ps)                   16.6              8.9
   Crosstalk, tile setup (ps)                -13.1, 11 ends    -9.9, 4 ends
   Crosstalk, engine setup / hold (ps)       +13.0 / +4.2      +11.2 / +5.3
   Crosstalk, flat setup / hold (ps)         +8.2 / +0.8       +7.1 / +1.6
   Port registers, routed, SS (ps)           -4.7..+6.5        -14.6..+18.9
   Port registers, routed, FF (ps)           -6.1..+5.7        -20.0..+20.6
   Clock coupled share, tile / top           22.7% / 27.6%     24.8% / 30.7%
   IDENT ECO, cells added / nets rerouted    46 / 95           45 / 88
   ========================================  ================  ================

What stays open after release 1.5:

* The tile's crosstalk reading misses setup at func SS by 13.1 ps on 11
  endpoints: ``scan_out[3]``, whose launching register, the last of scan
  chain 3, stands some 56 um east and 41 um north of the port and is clocked
  33 ps after the port delays' reference register, and ten cascade adders
  behind ``casc_in_data``. The tile's routed ECO stage stopped at -12.2 ps
  in its own reading.
* The four tiles flat meet the crosstalk reading's hold at FF with 0.8 ps.
* Hold at the top stays thin in the flow's reading with crosstalk (+3.6 ps
  after the routed ECO stage; design review G5).
* The spread of all registers at SS changes by 15% between the two
  placements (Table 7), and the window of 5 ps holds at the clock-tree stage
  only (G7).
* The trunk nets are not wider than the leaves: the kit's width tables do
  not allow double width.
* The IDENT ECO's rerouted nets (95) stand 5 under the goal of 100.

