==========================================
Sparse Weight Engine Integration Guide
==========================================

1. Design
=========

The sparse weight engine (``sparse_engine``) is a hardened block that holds
four placements of one hardened partition, the tile (``sparse_tile``), around
a vertical spine. Two integrators use it. The engine's top level places the
tile four times and closes the spine against the tile's views. The
accelerator places engines and chains them by abutment. The port functions
are given in the Interface Specification, and the budgets are derived in the
Specification, section 11.

Each figure names the run that produced it (Runs, Table 1). Run S10 is the
clean sign-off of commit 56d52fa, release 1.2, whose changes for an
integrator section 9 lists; the other sections give release 1.1's figures
where they name run S4. Run S4 is the clean sign-off of commit b26d1cb,
release 1.1: the tile and the frozen
engine with ``scan_en`` timed in ``shift``, and the engine with IDENT added
by ECO, with the flat timing of both engines. Run S3 is the clean sign-off
of release 1.0 (commit 2a91426), and run T7 the tile of commit 617c1d1,
which S2 and S3 rebuilt to the same figures. Runs E7 and F5 are the engine
before the closure of the tile's shares at the top. The figures of the
outline, pins, grid and clock views that later runs did not change still
name those runs. Figures that
rest on the abstract model of the weight macros are estimates. These are the
timing through a macro, the macro power and the IR drop.


2. Tile Placement
=================

2.1 Instances
-------------

The engine places the tile as in Table 1, taken from the routed DEF of run
E7. The origin is the lower left corner of the placed outline, and t is the
tile index in cascade order.

.. table:: Table 1. Tile instances

   =============  ===  ===========  ====================  =====================
   Instance       t    Orientation  Origin (um)           Side of the spine
   =============  ===  ===========  ====================  =====================
   ``u_tile_nw``  0    MY           (0.540, 119.232)      west
   ``u_tile_ne``  1    R0           (210.438, 119.232)    east
   ``u_tile_se``  2    R0           (210.438, 0.576)      east
   ``u_tile_sw``  3    MY           (0.540, 0.576)        west
   =============  ===  ===========  ====================  =====================

MY mirrors the tile about its vertical axis, so the port edge, which is the
west edge in the tile's own frame, faces the spine in all four placements.
The spine lies between x = 150.012 um and x = 210.438 um. On each side the
channel between the north and the south tile is 10.116 um high.

2.2 Outline and pins
--------------------

Table 2 describes the tile's abstract, the LEF of run T7.

.. table:: Table 2. Tile abstract

   ====================  ========================================================
   Item                  Value
   ====================  ========================================================
   Outline               149.472 x 108.540 um (16,224 um2), class BLOCK
   Port edge             west in the tile's own frame, every signal pin at least
                         1.0 um from the corners
   Cascade pins          772 on M4, ``casc_in_valid``, ``casc_in_slot``,
                         ``casc_in_data`` and their ``casc_out_`` partners
   Other signal pins     483 on M6, ``clk`` among them at y = 61.824 um
   Supply pins           ``VDD`` and ``VSS``, 25 straps each on M6
   Obstructions          M1 to M6 over the whole outline
   Layers used inside    M1 rails, signals on M2 to M6, clock on M4 to M6
   ====================  ========================================================

Bit i of ``casc_in_data`` lies beside bit i of ``casc_out_data``, and likewise
the valid and slot pins. The hops from ``u_tile_nw`` to ``u_tile_ne`` and from
``u_tile_se`` to ``u_tile_sw`` therefore run straight across the spine. The
M6 pins keep 0.1 um clear of the M6 supply straps.

2.3 Keep-outs and routing layers
--------------------------------

The top keeps its standard cells, taps and end caps 1.08 um in x and 0.54 um
in y clear of every tile. The top's supply grid over the tiles uses the same
halo. The abstract obstructs M1 to M6 over the whole tile, so the top routes
nothing across a tile below M7 and reaches the tile pins from the spine and
the channels. Over the tiles M7 carries the tile grid of section 2.4, which
takes 1.44 um of every 2.7 um. M8 and M9 carry the top's supply mesh. A query
of the routed DEF of run E7 found no top signal wire over a tile apart from
the stubs that end at its pins.

2.4 Supply pins and the top's grid
----------------------------------

The tile brings its supply out as horizontal M6 straps, 0.288 um wide and
4.32 um apart for each net, from x = 1.08 um to x = 148.392 um in its own
frame. Each VSS strap has its VDD strap 0.096 um above it, and the lowest VSS
strap starts at y = 3.096 um. Inside the tile the straps feed M5 straps every
2.16 um and the M1 and M2 rails.

The top's grid must land on every strap of both nets. Over each tile it lays
the straps in Table 3, with a V6 array at each crossing of an M7 strap and an
M6 strap of the same net.

.. table:: Table 3. Top grid over a tile

   =====  ========  ==================================  ==============================
   Layer  Width     Pitch                               Connection
   =====  ========  ==================================  ==============================
   M7     0.544 um  one VDD and VSS pair every 2.7 um,  V6 arrays onto the tile's M6
                    0.352 um apart                      straps
   M8     1.8 um    one pair every 10.8 um              V7 onto M7
   M9     1.6 um    one pair every 10.8 um, over the    V8 onto M8, the engine's
                    whole engine                        supply pins
   =====  ========  ==================================  ==============================

The kit's deck sets three of these values. M7 may be no wider than 0.64 um
(M7.W.2), so the M7 straps are narrow and dense. M8 stays under its 2.0 um
limit. The stock V6 arrays place cuts 34 nm apart against the deck's 45 nm,
so the V6 arrays are laid with a cut pitch of 0.340 um by 0.080 um. Run E7
placed 1,375 V6 arrays on each net over each tile.


3. Tile Timing
==============

3.1 Reference
-------------

One functional constraint set serves all four instances in both
orientations. Each port group has a share of the 943 ps period that lies
outside the tile, applied as the input or output delay of its ports. The
delays are referenced to the tile's mean register clock arrival. That is the
mean, over the tile's rising-edge registers, of the clock latency midway
between early and late, with macros and clock gates left out. The
constraints name as reference the register clock pin that lies nearest that
mean at every corner, so the budgets move with the tile's own clock tree and
not with the top's. Every edge time in this section is counted from that
arrival.

3.2 Port budgets
----------------

For an input group the latest arrival at the tile pin must not exceed the
group's delay at SS. For an output group the top may require the data no
earlier than the period less 35 ps of setup uncertainty less the delay. The
minimum delay of every group is 0 ps. At FF an input must therefore not
change before the tile's mean register clock arrival, and an output may
change from that time on, so the top's capturing paths must meet hold from
it.

Table 4 gives the requirement of each group. The two measured columns come
from the flat timing of the release 1.7 engine with IDENT in run S29 and
give the worst of the four instances in the functional mode. At SS this is the latest arrival over every port of the
group, or for an output group the earliest required time. At FF it is the
least margin to the zero minimum delay.

.. table:: Table 4. Tile port budgets and flat figures, run S29

   ==========  ==================================  ====  =====  ======  ====================  =======================  ============
   Group       Ports                               Dir.  Share  Delay   Top delivers at SS    S29 at SS                S29 hold, FF
   ==========  ==================================  ====  =====  ======  ====================  =======================  ============
   casc_in\_   ``casc_in_valid``,                  in    44%    414 ps  arrival by 414 ps     259.1 ps, ``u_tile_nw``  29.1 ps
               ``casc_in_slot``, ``casc_in_data``
   casc_out\_  ``casc_out_valid``,                 out   70%    660 ps  required from 248 ps  432.0 ps, ``u_tile_se``  16.8 ps
               ``casc_out_slot``,
               ``casc_out_data``
   step\_      ``step_*``                          in    52%    490 ps  arrival by 490 ps     314.9 ps, ``u_tile_nw``  28.6 ps
   wr\_        ``wr_*``                            in    60%    565 ps  arrival by 565 ps     381.0 ps, ``u_tile_se``  45.8 ps
   control     ``rst_n``, ``scan_en``,             in    73%    688 ps  arrival by 688 ps     320.0 ps, ``u_tile_nw``  29.6 ps
               ``test_mode``, ``scan_in``
   status\_    ``status_overflow``,                out   73%    688 ps  required from 220 ps  639.1 ps, ``u_tile_nw``  29.8 ps
               ``status_nan``
   scan_out    ``scan_out``                        out   73%    688 ps  required from 220 ps  698.7 ps, ``u_tile_nw``  21.5 ps
   ==========  ==================================  ====  =====  ======  ====================  =======================  ============

In run S29 every group of every instance lies within its share and minimum
delay in both modes at SS and FF, the nearest by 16.8 ps (``u_tile_sw``'s
``casc_out_`` hold at FF; 16.4 ps in release 1.6, 16.6 ps in release 1.5,
8.9 ps in release 1.4),
in the engine before and after the IDENT ECO.
``make flat-timing`` fails on any group outside them (Tile Port Budget
Record, section 5). The top keeps these margins by
repairing to the shares as well as to the views (Specification, section
10.1). In the shift mode the tile's share is 3 ns on every port, as is the
engine's own budget at its ports, so no tile pin may face an engine port
there. The tile's ``scan_in`` and ``scan_out`` pins therefore face the top's
scan stage registers (section 6), their ``scan_en`` pins face the top's
scan enable register, and ``test_mode`` is held high in ``shift``, as
``func`` holds it low. The test groups then lie at least 2,267 ps inside the
tile's share in ``shift`` (run S29).

No path across a tile edge starts or ends at a weight macro, because the tile
registers its inputs at the port and drives its outputs from registers. Paths
through the macros inside the tile rest on their typical-only view with a
10% derate and are estimates.

3.3 Clock insertion delay
-------------------------

The top's clock tree takes each tile's ``clk`` pin as a sink whose delay is
the clock tree path of the tile's Liberty view, so that it reaches the tile
pin that much ahead of the top's own registers. Table 5 gives that path at
each corner from the views of run S29, for a rising clock with a 20 ps
transition at the pin. The last column is the tile's mean register arrival
with an ideal clock at its pin.

.. table:: Table 5. Tile clock insertion delay (ps), run S29

   ======  =============  =============  =====================
   Corner  Min tree path  Max tree path  Mean register arrival
   ======  =============  =============  =====================
   SS      140.8          179.2          152.1
   TT      107.6          135.7          115.1
   FF      88.2           110.3          94.3
   ======  =============  =============  =====================

The tree builder balances a tile's pin against the late end of that path,
which left the tiles' registers 14 to 24 ps before the top's at SS in run
E7. The engine therefore puts buffers in front of each tile's ``clk`` pin,
sized so that the middle of the tile's register arrival meets the top's mean
register arrival at SS. An integrator who builds another top must do the
same, because every share counts from that arrival. Table 6 gives, from the
routed engine's clock report of run S29, the arrival of the top's tree at
each tile's ``clk`` pin, early to late, and the midpoint of the tile's
registers against the top's mean register arrival. That mean is 331.0 ps at
SS and 206.2 ps at FF. The report covers SS and FF only.

.. table:: Table 6. Tile clocks in the engine (ps), run S29

   =============  ==============  =========  ==============  =========
   Instance       Pin at SS       Registers  Pin at FF       Registers
                                  vs mean                    vs mean
   =============  ==============  =========  ==============  =========
   ``u_tile_nw``  160.7 to 184.6  +0.4       101.8 to 116.4  +1.4
   ``u_tile_ne``  162.9 to 187.7  +2.8       102.6 to 117.6  +2.3
   ``u_tile_se``  161.6 to 187.3  +2.1       102.1 to 117.5  +2.0
   ``u_tile_sw``  159.6 to 184.8  -0.1       101.1 to 116.2  +0.9
   =============  ==============  =========  ==============  =========

The buffers are sized on placement estimates at SS and FF together (two in
front of each tile's pin), and on the routed top the tiles' registers lie
from 0.1 ps before to 2.8 ps after the mean at SS and from 0.9 to 2.3 ps
after it at FF (run S29; from 0.2 to 2.8 ps after at SS in release 1.6,
from 1.3 ps before to 2.5 ps after in release 1.5, from 11.0 ps before to
4.7 ps after in release 1.4). Flat
timing of the routed engine judges the shares with the tiles where routing
left them.

3.4 Timing after a re-route
---------------------------

The shares bind the tile only. The top is closed against the tile's Liberty
views, and its own edge times move with every route of the top. Every
re-route of the top, including a change of its grid that moves its wires,
must therefore be timed flat again against the shares with
``make flat-timing`` before the top is handed over. The target reads the
routed tile netlist with its parasitics into each of the four instances and
the routed top with its own, and times both modes at SS and FF. It never
starts a layout stage. The TT corner is not timed flat.


4. IR Drop and Power
====================

The static drop limit of 3% of the supply per rail is shared between the
levels, 1.5% in the tile and 1.5% in the top, because the drops add. Each
level is analysed alone with ideal supplies at its own pins, and
``make own-checks`` sums the two figures of each rail against 3%. Table 7
gives the figures at TT (0.7 V) with the power of the testbench's workload.
Every figure in it rests on assumed macro power and is an estimate.

.. table:: Table 7. Static IR drop at TT, estimates

   ======  ======  ==================  ==================  ========================  =======
   Level   Share   VDD                 VSS                 Ideal supply at           Run
   ======  ======  ==================  ==================  ========================  =======
   tile    1.5%    0.174% (1.22 mV)    0.174% (1.22 mV)    25 M6 straps per net      S4
   engine  1.5%    0.890% (6.23 mV)    1.143% (8.00 mV)    33 M9 straps per net      S4
   summed  3%      1.064%              1.317%                                        S4
   ======  ======  ==================  ==================  ========================  =======

The tile's analysis loads each weight macro with the power of its abstract
Liberty view plus an assumed 3.5 mW for a value macro and 2.0 mW for an index
macro, as the tile's sign-off limits set them. That is 22 mW a tile and
88 mW an engine on top of the view's own figure. The engine's analysis loads
each tile as one instance of 62.3 mW, the tile's own workload power, in
which the macros count twice (Specification, section 12.5; run S4).
Its worst point lies over ``u_tile_nw``. The chip's grid must feed the
engine at every M9 strap. Any drop in the chip's grid up to those straps
comes on top of these figures.


5. Engine Integration
=====================

5.1 Outline and pins
--------------------

The engine's abstract, the LEF of run E7, is 360.450 x 228.420 um, with M1
to M9 obstructed over the whole outline. Its supply pins are 33 VDD and 33
VSS straps on M9, vertical, 1.6 um wide and 10.8 um apart for each net. Its
signal pins are 0.4 um deep and sit on three edges as in Table 8.

.. table:: Table 8. Engine pins, run E7

   ======  ================================================  =====  ======  ========================
   Edge    Ports                                             Pins   Layers  Span (um)
   ======  ================================================  =====  ======  ========================
   north   ``casc_in_data``, ``casc_in_valid``               385    M5, M7  x = 152.000 to 173.064
   north   ``clk`` (M7), ``rst_n``, ``op_``                  260    M5, M7  x = 173.120 to 187.360
   south   ``casc_out_data``, ``casc_out_valid``             385    M5, M7  x = 152.000 to 173.064
   south   ``res_``, ``reg_``, ``scan_en``, ``scan_in``,     383    M5, M7  x = 187.344 to 208.352
           ``scan_out``, ``test_mode``
   west    ``wl_``                                           130    M4, M6  y = 110.592 to 117.672
   ======  ================================================  =====  ======  ========================

5.2 Abutment
------------

Engines of a chain abut north to south with no space between them, the head
of the chain at the north. Each ``casc_out_`` pin on the south edge of an
engine touches the ``casc_in_`` pin of the same bit on the north edge of the
engine below, at the same x and on the same layer, so the cascade needs no
routing between engines. Every other north and south pin takes an x of its
own, so that it neither touches nor comes within the layer's spacing of a pin
of the neighbouring engine. ``make own-checks`` checks this on two copies of
the routed engine stacked north to south. On run E7 it found 1,543 pin
shapes, 385 cascade pins joined and no fault.

The cascade ports have 613 ps outside the engine on each side. At SS this
leaves 318 ps of the hop between two abutted engines for the downstream
engine's clock to run early against the upstream engine's (the
Specification, section 11.3). Both sides have a minimum delay of 0 ps, so for
hold the downstream engine's mean register clock arrival must not fall later
than the upstream engine's.

5.3 Chain contract
------------------

Cascade input has no ready, so a chain runs in delayed lockstep (the
Specification, section 5). Engine e of a chain, counted from e = 0 at the
head, must receive exactly the inputs of engine 0 delayed by 7·e cycles. That
holds for reset, register requests, operand beats, weight beats and
``res_ready``. Only the CHAIN_IN and CHAIN_OUT bits written with START
differ, as Table 9 gives. The last engine must hold ``res_ready`` high from
START until the run's last result.

.. table:: Table 9. Chain bits

   ==================  ========  =========
   Engine              CHAIN_IN  CHAIN_OUT
   ==================  ========  =========
   head (e = 0)        0         1
   middle              1         1
   last                1         0
   ==================  ========  =========

A beat takes seven cycles from ``casc_in`` to ``casc_out`` (the Specification,
section 11.1), so under the contract each beat reaches an engine one cycle
before that engine is ready to launch its pass. The engine loads it straight
from the pins, and the chain runs at full rate. The four-beat cascade-in FIFO
absorbs small departures from the contract. A beat outside an armed run, or
beyond a full FIFO, is dropped and sets CASCADE_DROP. A chain is reset
together, engine e taking the reset of engine 0 delayed by 7·e cycles, and
each operand sender withdraws at its engine's reset a beat not yet taken (the
Specification, section 5).

5.4 Weight load after reset
---------------------------

The sender holds no weight-load credit after reset. The engine returns its
eight credits in the cycles that the Interface Specification, section 6,
gives for the length of the reset, and the sender counts each credit as it
arrives and sends a beat only on a credit it holds (section 4.3 there). After
that the engine returns one credit for each beat that leaves its eight-entry
beat FIFO. Three beats make a super-tile, and the sender must not leave a
super-tile partly sent unless a reset follows. After a reset the sender sends
again each super-tile whose write it has not seen, since reset discards a
partial super-tile and clears WEIGHT_TARGET (the Interface Specification,
sections 4.3 and 6).

5.5 Register writes and weight beats
------------------------------------

Let Y be the edge that first samples a register request. A write to CONTROL
or WEIGHT_TARGET is acknowledged only after every super-tile whose third beat
was sampled before edge Y has been written to the macros. A super-tile whose
third beat is sampled at edge Y or later is written after the register write
is stored. A super-tile meant for the current target, or for a run about to
start, must therefore have its third beat sampled before the edge that first
samples ``reg_req``. Writes to the other registers and reads are not held
(the Interface Specification, section 5.4). A super-tile written during a run
stalls the step stream for one cycle.

5.6 Port budgets
----------------

The engine's functional constraints reference its port delays to the
engine's mean register clock arrival in the same way as the tile's. Each
budget of Table 10 lies outside the engine. An input may arrive up to its
budget after that arrival. An output is valid at the pin by the period less
35 ps of setup uncertainty less its budget. Every port has a minimum delay of
0 ps, a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. In the shift mode every
port has 3 ns.

.. table:: Table 10. Engine port budgets, functional mode

   ===========  ===============================================  ======  =======================
   Group        Ports                                            Budget  Output at the pin by
   ===========  ===============================================  ======  =======================
   operand      ``op_data``, ``op_valid`` in, ``op_ready`` out   500 ps  408 ps
   result       ``res_data``, ``res_valid`` out, ``res_ready``   380 ps  528 ps
                in
   weight load  ``wl_data``, ``wl_valid`` in, ``wl_credit`` out  470 ps  438 ps
   register     ``reg_req``, ``reg_we``, ``reg_addr``,           470 ps  438 ps
                ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``
                out
   cascade in   ``casc_in_data``, ``casc_in_valid``              613 ps  input only
   cascade out  ``casc_out_data``, ``casc_out_valid``            613 ps  295 ps
   other        ``rst_n``, ``scan_en``, ``test_mode``,           470 ps  438 ps
                ``scan_in`` in, ``scan_out`` out
   ===========  ===============================================  ======  =======================

5.7 Clock
---------

The engine's clock enters at ``clk`` on the north edge and runs down a trunk
of two levels in the spine (a middle buffer, and one buffer each for the
northern and the southern taps), with a tap for each station and one beside
each tile's ``clk`` pin (Specification, section 9.1).
Table 11 gives its insertion delay from the views of run S29, for a rising
clock with a 20 ps transition at the pin, and the engine's mean register
arrival with an ideal clock at its pin.

.. table:: Table 11. Engine clock insertion delay (ps), run S29

   ======  =============  =============  =====================
   Corner  Min tree path  Max tree path  Mean register arrival
   ======  =============  =============  =====================
   SS      303.8          351.3          320.7
   TT      233.2          268.1          244.3
   FF      192.7          220.4          201.5
   ======  =============  =============  =====================


6. Scan
=======

Scan is full, with mux-D scan flops stitched by location at each level. The
chains shift at 100 MHz in the shift mode with ``scan_en`` high, and
``test_mode`` holds the macro chip enables low. The tile stitches four chains
of its own. The top stitches four chains of its own after global placement,
and each tile chain reaches the engine's ports through one scan stage
register of the top at each end, so that it is two flops longer at the
engine's ports than in the tile. The top registers ``scan_en`` once before
its tree, so a pattern must raise ``scan_en`` one edge before the first
shift edge and lower it one edge before the capture edge. Table 12 gives the
chains of release 1.1 as the scan shift check of run S4 traced and shifted
them. Release 1.1 adds its IDENT register to chain 0, which is one flop
longer than in release 1.0 and now inverts. ``test_mode`` must stay high
through a test and fall only while ``rst_n`` is held low (Interface
Specification, section 7).

.. table:: Table 12. Scan chains

   =================================  =============  ======================  ==========================
   Engine ports ``scan_in``,          Owner          Tile ports              Flops
   ``scan_out``
   =================================  =============  ======================  ==========================
   [0]                                top            none                    2,497
   [3:1]                              top            none                    2,496 each
   [7:4]                              ``u_tile_nw``  [3:0]                   1,520, 1,520, 1,520, 1,521
   [11:8]                             ``u_tile_ne``  [3:0]                   as ``u_tile_nw``
   [15:12]                            ``u_tile_se``  [3:0]                   as ``u_tile_nw``
   [19:16]                            ``u_tile_sw``  [3:0]                   as ``u_tile_nw``
   =================================  =============  ======================  ==========================

Bit k of a tile's chain ports is engine bit 4 + 4t + k. The top's chain 0
and the tile's chain 3 invert, so the data on engine ports 0, 7, 11, 15 and
19 leave inverted against what entered, and patterns must allow for it. A
shift of 2,497 cycles passes through the longest chain.


7. Hand-off Files
=================

``make handoff`` assembles the hand-off of each level into
``build/handoff/sparse_tile/`` and ``build/handoff/sparse_engine/`` and
builds any view that is out of date. The engine is handed off as release
1.1, from the ECO's database (section 8). Each folder holds the files in
Table 13 and a manifest that names the commit, the release number that
IDENT reads and the layout databases they come from.

.. table:: Table 13. Hand-off files of a level

   ==========  ===================================================  ==========================
   File        Content                                              Source target
   ==========  ===================================================  ==========================
   GDS         the merged layout                                    ``make gds-tile``,
                                                                    ``make gds-ident``
   LEF         the abstract                                         ``make views-tile``,
                                                                    ``make views-ident``
   Liberty     the timing model at SS, TT and FF                    ``make views-tile``,
                                                                    ``make views-ident``
   Netlist     the routed netlist                                   ``make route-tile``,
                                                                    ``make route-ident``
   SPEF        the parasitics of each corner                        ``make handoff``
   SDC         one file per mode and corner (``func`` and           ``make handoff``
               ``shift``, SS, TT and FF)
   Manifest    the commit and the run                               ``make handoff``
   ==========  ===================================================  ==========================

The hand-off SDC is generated and is not edited by hand. It is
self-contained, with every port delay resolved to its reference register's
clock pin, so it stands without the sign-off command's procedures. The
register nearest the mean arrival differs from corner to corner, so there is
one file for each corner, each to be read in a timing session of that corner
alone. ``make handoff-sdc-check`` times the routed tile with the source SDC
and with the hand-off SDC, one corner a session, and fails on any port group
whose worst setup or hold slack differs by more than 0.1 ps. On the tile of
run S3 the two agreed to 0.000 ps in all 48 figures of each mode (every
group, setup and hold, at SS, TT and FF), and so they did on the tile of
release 1.1 in the build of run R2 (commit 25c71fe), whose ``make handoff``
took the engine from the ECO's database. ``make handoff-sdc-cases`` shows
the comparison failing on altered inputs.


8. Release Number
=================

Release 1.1 is the frozen engine, which is release 1.0 with ``scan_en``
timed in ``shift`` and registered at the top, with the IDENT register
(Interface Specification, section 3) added by a functional ECO on its routed
database. The tile of release 1.1 is the one that the frozen engine holds,
and the ECO leaves it as it is. IDENT reads 0x0101 in
release 1.1, and a release 1.0 engine reads 0 at its address. The ECO adds
one register of the register port (``u_registers.ident_select``), which
decodes address 0x0009 and joins the top's scan chain 0, and one AND-OR
gate in front of each of the 16 port buffers of ``reg_rdata[15:0]``, so that bit i
of the read data is its old value OR (``ident_select`` AND bit i of the
release number). No cell of release 1.0 moves.

Each bit of the release number comes from its own tie cell,
``eco_ident_tie_<i>``, on net ``eco_ident_bit_<i>`` into pin A2 of
``eco_ident_or_<i>``. A tie cell of the other value, ``eco_ident_spare_<i>``,
is placed beside it with its output unconnected. Both lie beside the port
buffer of ``reg_rdata[i]`` on the south edge, and the ECO's report
(``build/sparse_engine_ident/reports/ident_eco.rpt``) gives their places
and distances. In run S4 the ties lie between x = 198.4 and 204.0 um and
y = 4.6 and 13.3 um, each spare within 0.9 um of its tie. A later release number is set by a metal-only change: for
each bit that changes, the wire and vias from the tie's output to A2 are
removed and A2 is joined to the spare's output instead. The cells, their
places and every base layer stay as they are, and the change is made with
the same incremental routing as the ECO itself.

The hand-off of release 1.1 (section 7) takes the engine from the ECO's
database. Its netlist, SPEF, Liberty views and GDS hold the new register,
the gates and the tie cells, and its Liberty views hold the gate's delay on
the arcs from ``clk`` to ``reg_rdata``. The engine's LEF, pins and outline
are those of release 1.0, which the sign-off's frozen check holds.


9. Release 1.2
==============

Release 1.2 is release 1.1 with the cells that layout added without need
taken out of both levels (Specification, section 13.4). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the pins, pin order, outlines, keep-outs, routing layers and
  power grids of the tile and the engine. The LEFs of release 1.1 place as
  before, and the chain contract, the abutment and the register map are the
  same, but IDENT reads 0x0102.
- New views. Both levels are routed again, so their netlists, GDS, SPEF and
  Liberty views are new. The tile's mean register arrival with an ideal
  clock at its pin is 156.9 ps at SS, 118.1 ps at TT and 96.4 ps at FF
  (153.9, 116.5 and 95.6 ps in release 1.1), and the engine's 288.1, 218.2
  and 179.6 ps (293.1, 224.2 and 185.7 ps), from the views' reports of run
  S10. Tables 5, 6 and 11 give the figures of the runs they name; the views
  of the release carry their own.
- Flat timing of the release 1.2 engine (run S10): setup +15.3 ps and
  hold +7.0 ps in both modes, every port group of every tile instance
  within its share and minimum delay, the nearest by 25.6 ps.
- Static IR drop at TT summed over the levels (run S10, estimates): VDD
  1.068%, VSS 1.343%, against 3%.
- Scan: the chains hold the same registers, ends, lengths and inversions
  as in release 1.1 (Table 12), but the order inside each chain now follows
  the clock tree's leaves, so patterns must be made from the netlist of
  release 1.2.
- Cells: the tile holds 29,562 standard cells (32,139 in release 1.1) and
  the engine's top 32,375 before the ECO's 59 (42,411); the standard-cell
  area is 4,638.03 um2 a tile and 5,712.08 um2 at the top (4,877.42
  and 6,561.28 um2). The engine's standard-cell power at the workload is
  72.20 mW (74.61 mW in release 1.1), estimates (Specification,
  Table 18).
- The hand-off (section 7) takes the engine from the ECO's database of
  release 1.2, as ``make handoff`` does on a build of it.


10. Release 1.3
===============

Release 1.3 (commit 45579a8) is release 1.2 closed against crosstalk where
the reading allows, with clock nets on routing rules and a planned clock tree at the top
(Specification, sections 9.1 and 9.2). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the pins, pin order, outlines, keep-outs, signal routing
  layers and power grids of both levels. The LEFs of releases 1.1 and 1.2
  place as before, and the chain contract, the abutment and the register
  map are the same, but IDENT reads 0x0103.
- Clock. The clock nets inside the tile and at the top are routed on M4 and
  above. Their leaf nets keep twice the spacing away from pins; the trunk
  nets, given twice the width and spacing, were routed at the default width
  and spacing in releases 1.3 and 1.4, since the layers' width tables allow
  no double width (run record *Crosstalk closure and clock network*,
  section 8).
  A chip-level tree that feeds the engine's ``clk`` should keep the same
  rule on its last net, since the engine's hold rests on the skew at its
  pin. The tile's mean register arrival with an ideal clock at its pin is 152.2, 115.1 and 94.3 ps at SS, TT and FF (156.9, 118.1 and 96.4 ps in release 1.2), and the engine's 304.4, 240.2 and 205.0 ps (288.1, 218.2 and 179.6 ps), from the views of run S13.
- New views. Both levels are routed again, so their netlists, GDS, SPEF
  and Liberty views are new. Tables 4, 5, 6 and 11 give the figures of run
  S13, made by ``make integration-tables``.
- Crosstalk. ``make crosstalk`` reads the engine with the layout tool's
  crosstalk terms on sign-off's parasitics. In run S13 the engine with IDENT met it (setup +3.7 ps at SS, hold +8.1 ps at FF), and so did the four tiles flat (+1.9 and +3.3 ps); the tile alone missed setup by 9.9 ps on four endpoints. Glitches on quiet nets
  and coupling between a top wire and a tile's own wire across the tile's
  edge are not analysed. A chip-level route beside or over the engine is not
  in either reading.
- Flat timing of the release 1.3 engine (run S13): setup +39.2 ps and hold +12.6 ps in both modes, every port group of every tile instance within its share and minimum delay, the nearest by 23.2 ps.
- Cells: the tile holds 31,136 standard cells (29,562 in release 1.2) and the engine's top 36,521 before the ECO's 61 (32,375); the standard-cell area is 4,747.39 um2 a tile and 6,149.01 um2 at the top (4,638.03 and 5,712.08 um2). The engine's standard-cell power at the workload is 73.76 mW (72.20 mW in release 1.2, 74.61 mW in release 1.1), estimates (Specification, Table 18). Static IR drop at TT summed over the levels is 1.061% on VDD and 1.356% on VSS (estimates).
- Scan: the chains hold the same registers, ends, lengths and inversions
  as before, but the order inside each chain follows the new clock tree's
  leaves, so patterns must be made from the netlist of release 1.3.
- The hand-off (section 7) was built on the builds of runs S13 and R4 with
  ``make handoff`` and checked with ``make handoff-sdc-check`` at every
  corner. ``make handoff`` took 33 s on that build, and the hand-off SDC matched the source SDC to 0.0000 ps in 48 figures of each mode at SS, TT and FF.


11. Release 1.4
===============

Release 1.4 (commit 78e1c2c) is release 1.3 with the top's hold repair
reworked, so that layout adds 9,930 cells to the top instead of 12,884
(Specification, sections 9.2 and 13.4). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the pins, pin order, outlines, keep-outs, routing layers,
  clock routing rules and power grids of both levels, the tile (its GDS,
  LEF, Liberty views and netlist are release 1.3's), and the top's placement
  and clock-tree stage, before repair and routing. The LEFs of releases 1.1 to 1.3 place
  as before, and the chain contract, the abutment and the register map are
  the same, but IDENT reads 0x0104.
- New engine views. The top is repaired and routed again from its clock
  tree on, so the engine's netlist, GDS, SPEF and Liberty views are new. Its
  mean register arrival with an ideal clock at its pin is 301.0, 237.1 and
  202.0 ps at SS, TT and FF (304.4, 240.2 and 205.0 ps in release 1.3),
  from the views of run S16. Tables 4, 5, 6 and 11 give the figures of run
  S16, made by ``make integration-tables``.
- Hold at the engine's edges. The top's hold repair mends misses instead of
  margins, so the engine keeps less hold in hand: +8.3 ps at FF at sign-off
  (+12.9 ps in release 1.3), and flat timing of the four tiles puts the
  nearest port group 8.9 ps inside its minimum delay (``u_tile_ne``'s
  ``status_``, 23.2 ps in release 1.3). Port budgets and the zero minimum
  delays are unchanged.
- Crosstalk (run S16, ``make crosstalk`` on sign-off's parasitics): the
  engine with IDENT reads +11.2 ps of setup at SS and +5.3 ps of hold at FF,
  the four tiles flat +7.1 and +1.6 ps; the tile alone still misses setup
  by 9.9 ps on four endpoints, as in release 1.3.
- Flat timing of the release 1.4 engine (run S16): setup +42.5 ps and hold
  +6.8 ps in both modes, every port group of every tile instance within its
  share and minimum delay, the nearest by 8.9 ps.
- Cells: the engine's top holds 33,567 standard cells before the ECO's 61
  (36,521 in release 1.3); its standard-cell area is 5,930.79 um2
  (6,149.01 um2), 5,935.14 um2 with IDENT. The engine's standard-cell power
  at the workload is 73.52 mW (73.76 mW in release 1.3), estimates
  (Specification, Table 18). Static IR drop at TT summed over the levels is
  1.061% on VDD and 1.356% on VSS (estimates), as in release 1.3.
- Scan: the chains hold the same registers in the same order as in
  release 1.3, since the order is set in the clock-tree stage, which is
  unchanged; hold buffers on the chains differ, so patterns must be made
  from the netlist of release 1.4.
- The hand-off (section 7) was built on the builds of runs S16 and R5 with
  ``make handoff`` and checked with ``make handoff-sdc-check`` at every corner;
  the hand-off SDC matched the source SDC to 0.0000 ps in 48 figures of
  each mode at SS, TT and FF.


12. Release 1.5
===============

Release 1.5 (commit e91b6f0) is release 1.4 with the top's clock tree on a trunk of two
levels, brought onto the top's mean arrival at SS and FF together, the
clock routing rule at the layer's width, the tile's port nets kept from
repair after global routing, and the IDENT ECO's placement and routing
reworked (Specification, sections 9.1 and 15). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the pins, pin order, outlines, keep-outs, routing layers
  and power grids of both levels. The LEFs of releases 1.1 to 1.4 place as
  before, and the chain contract, the abutment and the register map are the
  same, but IDENT reads 0x0105.
- Clock routing rules: every clock net of both levels has twice the layer's
  spacing at the layer's width. In releases 1.3 and 1.4 the trunk rule asked
  for twice the width as well, which the router did not keep, so those
  trunks were routed at the default width and spacing; the leaf rule is as
  before. A chip-level net that feeds the engine's ``clk`` should keep the
  same spacing.
- New views at both levels. The tile is routed again, so its netlist, GDS,
  SPEF and Liberty views are new; its mean register arrival with an ideal
  clock at its pin is 152.0, 115.1 and 94.4 ps at SS, TT and FF (152.2,
  115.1 and 94.3 ps in releases 1.3 and 1.4). The engine's is 310.6, 236.7
  and 195.3 ps (301.0, 237.1 and 202.0 ps in release 1.4), from the views
  of run S24. Tables 4, 5, 6 and 11 give the figures of run S24, made by
  ``make integration-tables``.
- Tile clocks in the engine: the tiles' registers lie from 1.3 ps before
  to 2.5 ps after the top's mean at SS and within 1.8 ps of it at FF on the
  routed top (11.0 ps before to 4.7 ps after in release 1.4), and the top's
  port registers from -4.7 to +6.5 ps at SS and -6.1 to +5.7 ps at FF.
- Hold at the engine's edges: +6.8 ps at FF at sign-off (+8.3 ps in release
  1.4), and flat timing of the four tiles puts the nearest port group
  16.6 ps inside its minimum delay (``u_tile_sw``'s ``casc_out_``; 8.9 ps in
  release 1.4). Port budgets and the zero minimum delays are unchanged.
- Crosstalk (run S24, ``make crosstalk`` on sign-off's parasitics): the
  engine with IDENT reads +13.0 ps of setup at SS and +4.2 ps of hold at FF,
  the four tiles flat +8.2 and +0.8 ps; the tile alone misses setup by
  13.1 ps on 11 endpoints (9.9 ps on 4 in release 1.4).
- Flat timing of the release 1.5 engine (run S24): setup +36.2 ps and hold
  +4.0 ps in both modes, every port group of every tile instance within its
  share and minimum delay, the nearest by 16.6 ps.
- Cells: the tile holds 31,306 standard cells (31,136 in release 1.4) and
  the engine's top 33,351 before the ECO's 62 (33,567); the standard-cell
  area is 4,785.29 um2 a tile and 5,935.50 um2 at the top, 5,939.92 um2 with
  IDENT. The engine's standard-cell power at the workload is 73.81 mW
  (73.52 mW in release 1.4), estimates (Specification, Table 18). Static IR
  drop at TT summed over the levels is 1.061% on VDD and 1.327% on VSS
  (estimates).
- IDENT: the ECO reads the four address bits whose port buffers stand 49 to
  67 um from their ports through taps at those buffers (two of its own
  inverters and two buffers), and its release number's tie cells stand as
  in section 8.
- Scan: the chains hold the same registers, ends, lengths and inversions
  as before; the order inside each chain follows the clock tree's leaves,
  which were not compared with release 1.4's, so patterns must be made from
  the netlist of release 1.5.
- The hand-off (section 7) was built on the builds of runs S24 and R6 with ``make
  handoff`` and checked with ``make handoff-sdc-check`` at every corner; the
  hand-off SDC matched the source SDC to 0.0000 ps in 48 figures of each
  mode at SS, TT and FF.


13. Release 1.6
===============

Release 1.6 (commit 280812c) is release 1.5 with the tile's cascade lanes clocked 5 ps after
the tile's mean, the tile's port registers judged at the middle of their
clock arrival, and the routed ECOs of both levels mending hold where their
earlier steps could not (Specification, sections 9.1 and 15; run record
*Crosstalk closure and clock network*, section 11). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the pins, pin order, outlines, keep-outs, routing layers
  and power grids of both levels, and the clock routing rules. The LEFs of
  releases 1.1 to 1.5 place as before, and the chain contract, the abutment
  and the register map are the same, but IDENT reads 0x0106.
- The tile's cascade lanes: each lane's registers, which capture
  ``casc_in`` through the 48-bit add and launch ``casc_out``, stand 5 ps
  after the tile's mean register arrival at SS, so the tile's Liberty views
  give ``casc_out`` a later clock-to-output and ``casc_in`` a smaller
  setup requirement than a register at the mean would. The shares and
  minimum delays of Table 4 are unchanged, and flat timing judges them in
  every instance.
- New views at both levels. The tile's mean register arrival with an ideal
  clock at its pin is 152.1, 115.1 and 94.3 ps at SS, TT and FF (152.0,
  115.1 and 94.4 ps in release 1.5), the engine's 320.0, 243.6 and
  200.9 ps (310.6, 236.7 and 195.3 ps), from the views of run S27. Tables 4,
  5, 6 and 11 gave the figures of run S27 in release 1.6, made by ``make
  integration-tables``.
- Tile clocks in the engine: the tiles' registers lie from 0.2 to 2.8 ps
  after the top's mean at SS and from 1.3 to 2.8 ps after it at FF on the
  routed top; the top's port registers lie from -7.5 to +13.4 ps at SS and
  -5.7 to +9.4 ps at FF (-4.7 to +6.5 and -6.1 to +5.7 ps in release 1.5).
- Hold at the engine's edges: +9.1 ps at FF at sign-off with IDENT (+6.8 ps
  in release 1.5), and flat timing of the four tiles puts the nearest port
  group 16.4 ps inside its minimum delay (``u_tile_sw``'s ``casc_out_``;
  16.6 ps in release 1.5). Port budgets and the zero minimum delays are
  unchanged.
- Crosstalk (run S27, ``make crosstalk`` on sign-off's parasitics): every
  session meets setup at SS and hold at FF: the tile +9.9 and +3.7 ps
  (-13.1 ps setup on 11 endpoints in release 1.5), the engine with IDENT
  +4.5 and +3.9 ps (+13.0, +4.2), the four tiles flat +10.4 and +3.2 ps
  (+8.2, +0.8). The nearest endpoints of the engine at both corners are the
  north station's ``launch_data`` registers behind ``casc_in_data``.
- Flat timing of the release 1.6 engine (run S27): setup +29.8 ps and hold
  +9.1 ps in both modes, every port group of every tile instance within its
  share and minimum delay, the nearest by 16.4 ps.
- Cells: the tile holds 31,196 standard cells (31,306 in release 1.5) and
  the engine's top 33,130 before the ECO's 63 (33,351); the standard-cell
  area is 4,783.46 um2 a tile and 5,892.17 um2 at the top, 5,896.66 um2 with
  IDENT. The engine's standard-cell power at the workload is 73.80 mW
  (73.81 mW in release 1.5), estimates (Specification, Table 18). Static IR drop at TT
  summed over the levels is 1.061% on VDD and 1.330% on VSS (estimates).
- Scan: the chains hold the same registers, lengths and inversions as
  before; since commit 53f7ecf each chain starts at its register nearest
  the ``scan_in`` port and ends at its register nearest the ``scan_out``
  port's buffer, and the order between follows the clock tree's leaves, so
  patterns must be made from the netlist of release 1.6.
- The hand-off (section 7) was built on the builds of runs S27 and R7 with
  ``make handoff`` and checked with ``make handoff-sdc-check`` at every corner; the
  hand-off SDC matched the source SDC to 0.0000 ps in 48 figures of each
  mode at SS, TT and FF.


14. Release 1.7
===============

Release 1.7 (commit 48feef4) is release 1.6 with the top's clock tree
built again: each clock gate outside the tree's 5 ps window is sized with
the buffers that it drives and, where still late, fed one level up bare or
behind a delay buffer, and a late leaf fed one level up gets its delay
buffer beside its parent where that leaves it nearer (Specification,
sections 9.1 and 15; run record *Crosstalk closure and clock network*,
section 12). For an integrator:

- Unchanged: the RTL, the ports and their functions, the constraints and
  port budgets, the tile (its layout, LEF and views are release 1.6's), the
  pins, pin order, outline, keep-outs, routing layers, power grid and clock
  routing rules of the engine. The LEFs of releases 1.1 to 1.6 place as
  before, and the chain contract, the abutment and the register map are the
  same, but IDENT reads 0x0107.
- The engine's views are new. The engine's mean register arrival with an
  ideal clock at its pin is 320.7, 244.3 and 201.5 ps at SS, TT and FF
  (320.0, 243.6 and 200.9 ps in release 1.6), from the views of run S29.
  Tables 4, 5, 6 and 11 give the figures of run S29, made by ``make
  integration-tables``.
- Tile clocks in the engine: on the routed top the tiles' registers lie
  from 0.1 ps before to 2.8 ps after the top's mean at SS and from 0.9 to
  2.3 ps after it at FF; the top's port registers lie from -6.8 to
  +12.2 ps at SS and -4.1 to +8.2 ps at FF (-7.5 to +13.4 and -5.7 to
  +9.4 ps in release 1.6).
- Hold at the engine's edges: +6.9 ps at FF at sign-off with IDENT
  (+9.1 ps in release 1.6), and flat timing of the four tiles puts the
  nearest port group 16.8 ps inside its minimum delay (``u_tile_sw``'s
  ``casc_out_``; 16.4 ps in release 1.6). Setup at SS: +38.1 ps with IDENT
  (+32.4 ps).
- Crosstalk (run S29, ``make crosstalk`` on sign-off's parasitics): every
  session meets setup at SS and hold at FF: the tile +9.9 and +3.7 ps (as
  in release 1.6), the engine with IDENT +14.7 and +3.3 ps (+4.5, +3.9),
  the four tiles flat +14.3 and +2.0 ps (+10.4, +3.2).
- Flat timing of the release 1.7 engine (run S29): setup +39.5 ps and hold
  +5.8 ps in both modes, every port group of every tile instance within its
  share and minimum delay, the nearest by 16.8 ps.
- Cells: the engine's top holds 32,591 standard cells before the ECO's 63
  (33,130 in release 1.6); the standard-cell area is 5,837.29 um2 at the top
  and 5,841.78 um2 with IDENT (5,892.17 and 5,896.66 um2). The engine's
  standard-cell power at the workload is 73.51 mW (73.80 mW), estimates
  (Specification, Table 18). Static IR drop at TT summed over the levels is
  1.061% on VDD and 1.330% on VSS (estimates), as in release 1.6.
- Scan: the chains hold the same registers, lengths and inversions as
  before; the order inside the top's chains follows the clock tree's
  leaves, so patterns must be made from the netlist of release 1.7.
- The hand-off (section 7) was built on the build of run S29 with ``make
  handoff`` and checked with ``make handoff-sdc-check`` at every corner; the
  hand-off SDC matched the source SDC to 0.0000 ps in 48 figures of each
  mode at SS, TT and FF.
