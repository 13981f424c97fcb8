Crosstalk baseline
==================

The routed layouts of release 1.1 and release 1.2 were read twice in every
session, once with plain timing and once with the crosstalk terms of the
layout tool, on the same parasitics. Run X1 read the release 1.1 layouts and
run X2 the release 1.2 layouts, each with ``make crosstalk``
(``CROSSTALK_BUILD_ROOT`` at the release's build folder). Neither release was
closed against crosstalk, so the readings are a baseline, not a verdict on
the releases.

1 Reading
---------

Each session times one level in one mode at one corner, setup at SS and hold
at FF, as sign-off does. The tile and the engine with IDENT are read from
their routed databases with sign-off's extraction of the corner
(``signoff/<config>/parasitics/{SS,FF}.spef``). The flat level links both
netlists and reads the tile's sign-off SPEF into each of the four instances
and the engine's own ``final.spef`` at the top, as the flat timing does.

The crosstalk terms delay late edges and hasten early ones by each net's
share of coupled capacitance in the extraction and by the neighbours whose
timing windows overlap its own. Slews, limits and the parasitics stay as
read. The settings of ``tools/crosstalk_terms.tcl`` that are in force are
listed in Table 1.

.. table:: Table 1. Settings of the reading

   ================================  ==========================================
   Setting                           State
   ================================  ==========================================
   coupling by timing windows        on, at the strength sign-off is fitted to
   factor on late and early data     none beyond the constraints' derates
   gates switching together          off
   resistance within cells' pins     off
   port delays growing with period   off, port delays stay budgets in ps
   fitted terms without wires        off
   layout parts of the aim           off
   noise cures (blanket buffering)   off, as set in the layout settings
   ================================  ==========================================

The reading leaves out the following:

* glitches on quiet nets, since the project has no noise report,
* coupling across a tile's edge: tile and top are extracted apart, so a top
  wire beside or over a tile and the tile's own wire below it do not see each
  other, in the flat reading too,
* the fitted terms and the growth of port delays with a missed period.

Before the crosstalk reading every session also reads with the coupling
factor set to one (quiet). The quiet slack equalled the plain slack at every
endpoint of all 24 sessions (largest difference 0.000 ps), so the loss in the
tables below is the crosstalk terms alone.

2 Results
---------

Table 2 gives the sessions of X2. Slack is in ps. The plain slack is the
layout tool's reading without the terms, and the sign-off slack is the first
slack line of sign-off's ``setup.rpt`` (SS) or ``hold.rpt`` (FF). Sign-off
has no flat reading.

.. table:: Table 2. X2 (release 1.2 layouts)

   ======  =====  ======  ==========  =======  ========  =======  ========
   Level   Mode   Corner  Crosstalk   Failing  TNS       Plain    Sign-off
   ======  =====  ======  ==========  =======  ========  =======  ========
   tile    func   SS      -60.6       141      -1865.6   6.0      6.8
   tile    func   FF      -11.2       124      -719.1    0.7      0.5
   tile    shift  SS      5521.9      0        0.0       5638.6   5639.0
   tile    shift  FF      -11.2       124      -719.1    0.7      0.5
   engine  func   SS      -134.7      176      -2126.5   12.6     13.5
   engine  func   FF      -16.5       205      -1123.2   5.1      3.0
   engine  shift  SS      6405.1      0        0.0       6487.8   6488.5
   engine  shift  FF      -16.5       205      -1123.2   5.1      3.0
   flat    func   SS      -112.0      157      -1867.7   15.3     n/a
   flat    func   FF      -14.7       225      -1054.2   7.0      n/a
   flat    shift  SS      6412.6      0        0.0       6486.3   n/a
   flat    shift  FF      -14.7       225      -1054.2   7.0      n/a
   ======  =====  ======  ==========  =======  ========  =======  ========

Table 3 gives the same for X1.

.. table:: Table 3. X1 (release 1.1 layouts)

   ======  =====  ======  ==========  =======  ========  =======  ========
   Level   Mode   Corner  Crosstalk   Failing  TNS       Plain    Sign-off
   ======  =====  ======  ==========  =======  ========  =======  ========
   tile    func   SS      -25.8       124      -1223.0   2.8      2.5
   tile    func   FF      -9.6        18       -35.8     5.5      4.4
   tile    shift  SS      5645.4      0        0.0       5769.7   5769.2
   tile    shift  FF      -9.6        18       -35.8     5.5      4.4
   engine  func   SS      -46.1       22       -299.0    24.1     24.4
   engine  func   FF      -2.2        15       -13.0     6.4      6.3
   engine  shift  SS      6440.5      0        0.0       6504.5   6504.7
   engine  shift  FF      -2.2        15       -13.0     6.4      6.3
   flat    func   SS      -38.6       20       -199.9    22.3     n/a
   flat    func   FF      -4.5        31       -56.6     8.1      n/a
   flat    shift  SS      6440.7      0        0.0       6500.9   n/a
   flat    shift  FF      -4.5        31       -56.6     8.1      n/a
   ======  =====  ======  ==========  =======  ========  =======  ========

The tile and engine sessions read the SPEF before the SDC. The port delays
refer to the register nearest the mean clock arrival, which the SDC picks as
it is read, so the pick then rests on the extracted wires, as in sign-off.
Read the other way round, the pick rests on estimates: the release 1.2 tile
then reads 6.9 ps plain and -59.7 ps with crosstalk at func SS and 5.0 ps
and -6.9 ps at FF, and on a trial tile with the clock routing rules the
pick fell on a register 30 ps before the routed mean. The plain reading
still differs from sign-off by up to 2.1 ps (engine, func FF), which was
not traced.

Every endpoint of the SS sessions lost more than 5 ps, so the endpoint lists
of the reports hold every endpoint and are cut at 1000 rows.

3 Nets that lose most
---------------------

For the 200 worst endpoints of each session, the crosstalk path and the plain
path between the same pins were compared stage by stage. The change from one
cell's input pin to the next goes to the net between them, and changes of
the launch arrival and the required time go to the clock. A net on several
of these paths counts once for each. Nets are classed as in Table 4.

.. table:: Table 4. Net classes

   ============  ==============================================================
   Class         Nets
   ============  ==============================================================
   clock         in the clock network, and the launch and capture changes
   wr_data       named ``wr_``, or reached through buffers from a tile's
                 ``wr_`` pins
   cascade       named ``casc_`` or ``station``, or through buffers from a
                 tile's ``casc_`` pins
   step          named ``step_``, ``steps``, ``base_step`` or ``operand_``, or
                 through buffers from a tile's ``step_`` pins
   over_tiles    top wires inside a tile's outline (1 um margin)
   tile_pins     on any other pin of a tile instance
   engine_ports  on or through buffers from the engine's own ports
   inside_tiles  inside a tile, in the flat reading
   port          at the tile level, on or through buffers from a tile port
   other         the rest
   ============  ==============================================================

No top net of either release runs over a tile. The tile's abstract
obstructs M1 to M6, and no top wire on M7 enters a tile's outline by more
than 1 um, so the class ``over_tiles`` is empty.

Table 5 lists the classes with the largest loss in the functional sessions,
summed over the 200 traced paths.

.. table:: Table 5. Largest class losses (ps), functional mode

   =======  ===============  =====================  =================================
   Run      Session          Class and loss         Example nets
   =======  ===============  =====================  =================================
   X2       tile SS          port 4164, other 4237  ``net4965``, ``_07266_``
   X2       tile FF          port 3557              ``net5056``, ``net5062``
   X2       engine SS        engine_ports 6077      ``net5363``, ``net7100``
   X2       engine FF        engine_ports 4595      ``net5303``, ``net5414``
   X2       flat SS          engine_ports 4273,     ``net7100``,
                             inside_tiles 3454      ``u_tile_sw/_07266_``
   X2       flat SS          wr_data 1739           ``_12365_``, ``net2342``
   X1       tile SS          other 4902             ``_25409_``, ``_07202_``
   X1       tile FF          port 1902              ``net1975``, ``net1962``
   X1       engine SS        engine_ports 4317,     ``net5366``, ``net9283``,
                             cascade 457            ``net4411``
   X1       engine FF        engine_ports 2363      ``net5344``, ``net5342``
   X1       flat FF          inside_tiles 2273      ``u_tile_nw/net1064``
   =======  ===============  =====================  =================================

4 Causes
--------

The worst paths lose their time on weak drivers that drive long nets with
slow edges. In release 1.2 the input buffers of 279 tile ports and 201
engine ports are hold buffers (``HB1xp67``, ``HB2xp67``), where release 1.1
used ``BUFx2`` and larger. The tile's worst setup path runs from
``wr_data[254]`` through such a buffer onto 9.9 fF with a 229 ps edge, and
that one stage grows from 121.0 ps to 244.4 ps::

   Fanout    Cap   Slew  Delay   Time   Description
        1    0.8   13.8    1.7  766.0 ^ wr_data[254] (in)
                   13.8    1.7  767.7 ^ input4965/A (HB1xp67_ASAP7_75t_R)
        1    9.9  228.6  244.4 1012.1 ^ input4965/Y (HB1xp67_ASAP7_75t_R)
                  229.1    6.9 1019.1 ^ hold8445/A (HB1xp67_ASAP7_75t_R)
                               -59.7   slack (VIOLATED)

The same buffers lose 21 to 22 ps of hold at FF, at ``wr_data`` in the tile
and at ``op_data`` into the north station's operand FIFO in the engine. The
engine's worst setup path, from the north station's cascade FIFO to
``scan_out[2]``, runs through two ``BUFx3`` slew buffers on 14.7 fF and
28.3 fF, which lose 50.8 ps and 98.6 ps. Inside the tile, ``_07266_`` is
driven by an ``INVx1`` with 13 loads towards the multipliers' clock gate
enables, and sits on 20 of the 200 worst paths. The loss per stage is in the
"Stages of the worst path" section of each report.

5 Not checked
-------------

* The crosstalk reading was not compared against any other timer, since
  sign-off has no crosstalk report.
* Coupling at the tiles' edges is not seen by either extraction. In
  release 1.2, 3,598 top nets come within 0.5 um of a tile's outline,
  those that end at its pins included.
* The loss of a cell's arc is given to the net it drives, although a slower
  input edge also plays a part. Stages where the plain path between the
  same pins took another route were left out (at most 5 of 200 paths a
  session, 58 ps of 9354 ps at the release 1.2 tile at func SS).
* The TT corner was not read.
