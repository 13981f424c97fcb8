==========================================
Sparse Weight Engine Design Review
==========================================

1. Findings
===========

The architecture was checked before design work by working concrete cases
through it: areas and pin counts against the floorplan, budgets across the
tile boundary and the corners, the clock and power plans, and the design's
hazards. Both decoders recover all eight products of a block, 18 fraction bits
hold every product exactly, and the tile area, the macro rows, the pin
capacity of the tile edge and the spine ends, the west channel, the engine I/O
budgets, the SRAM read path, the scan split and the tile's reset lag were
found sound. Table 1 lists the cases that failed, R1 to R7 from the first
pass, C1 to C5 from a second, and D1 to D5 from a review of the changes that
closed the tile's shares at the top (the spine station's placement, the delay
in front of the tiles' clock pins, the engine's test port budgets and the
flow's share targets). D6 to D10 come from a review of the scan stages at
the ends of the tiles' chains and of ``test_mode`` held high in ``shift``.
D11 to D15 come from a review of the plan of release 1.1, the IDENT
register added by ECO, which worked the reads in the first cycle after
reset, reads of 0x0009 beside writes to it, the acknowledge order with
weight beats and the read path's timing through it. Those cases passed, and
the rows list what failed. G1 to G4 come from a review of the clocking plan
of release 1.3, which gives the clock nets routing rules of their own at both
levels and replaces the top's single tree with a trunk and taps. It was
worked on the clock-tree stage of the first form of the new tree, six taps
at fixed rows, on the placements of releases 1.2 and 1.3, on a trial routing
of both levels with the rules, and on the clock-tree stage of release 1.2.
The cross-spine hops passed, with the two tiles of each pair within 2.8 ps
of each other, and both orientations passed. The south station's hold behind
``u_tile_sw`` passed (+10.3 ps at FF before repair, +11.2 ps with the tree
of release 1.2), because the station's registers hang on early taps.
``scan_enable_q`` is clocked within 9.3 ps of the mean, and the clock gates'
test enables keep at least 121.7 ps of hold at FF in ``shift``. The gates'
enable setup passed, with fewer gates short before repair than with the
tree of release 1.2 (5 against 13). The trial routing with the rules ended
without DRC errors at both levels, with global routing overflow close to that
of release 1.2. The fixes of G1 and G2 changed the tree to one tap for each
station, whose figures are in the run record *Crosstalk closure and clock
network*. G5 to G10 come from a review of the top's tree after release 1.4
(released as 1.5), the
trunk in two levels with the taps balanced at both corners and the port
registers' leaves trimmed, worked on the clock-tree stage of both
placements and on the first routed build (run S17). The tiles' clock pins
lay within 4.6 ps of the mean at the clock-tree stage and within 2.0 ps
routed, hold behind ``u_tile_sw`` kept +39.0 ps with crosstalk, the scan
enable register +14.9 ps, the clock gates' enables +42.4 ps of setup and
+61.9 ps of hold, and no trim took a register or leaf out of its gate's
tree. The gate balance and the trim of every register leaf came after the
review, from a failure of the leaf trim found on release 1.3's placement
(run record, section 8).
All fixes are part of the Specification. Bench runs are
named by their ``+test`` argument.

.. list-table:: Table 1. Failing cases
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``u_tile_nw`` cascade-out register to ``u_tile_ne`` cascade-out
       register with 55% outside for ``casc_out_`` and 40% for ``casc_in_``.
       The driver may take 389 ps and the receiver 531 ps, 920 ps against
       908 ps before the spine wire (about 7 ps) and the skew between two
       clock trees (about 25 ps). The hop fails flat by about 45 ps while each
       tile passes alone.
     - serious
     - ``casc_out_`` 70% and ``casc_in_`` 40% outside. The driver keeps
       248 ps and the receiver 531 ps, and 129 ps remain for the crossing and
       the skew (Specification, section 11.2).
     - flat timing across the four instances, setup and hold at SS and FF,
       with each hop's slack in the budget record
   * - R2
     - Back-to-back four-step row passes with one drain register per tile.
       ``u_tile_sw`` fills its slot about eight cycles after its register is
       loaded, but the next pass reloads it after four. The stream either
       stalls (57 MACs per cycle) or rows of one pass are lost. Column passes
       of one to four steps overwrite the register the same way.
     - serious
     - Three-entry drain queue per tile, groups launched in pass order once
       all four tiles have pushed, last step held while three passes wait for
       launch, minimum full-rate pass lengths derived (Specification,
       section 4.2).
     - ``+test=workload`` (both rates at 128), ``+test=back_to_back`` (passes
       at and below the minimum lengths, row by row against the model)
   * - R3
     - Row mode with ``res_ready`` low from cycle 0. A result FIFO that
       stalls only when full has about 18 beats in flight on a chain without
       ready, and they arrive at a full FIFO and are lost.
     - serious
     - A group is launched only when the FIFO has room reserved for all of
       its beats. The drain queues absorb the wait.
     - ``+test=stalls`` (long and random ``res_ready`` low periods in both
       modes, nothing lost or reordered)
   * - R4
     - Engines A and B chained in column mode, B alone stalls (result port
       held for 300 cycles, a later start, or weight writes). A keeps sending
       a beat per pass, B's cascade input overflows, and each later result
       is shifted by one pass without an error. A late beat also pushes the
       cascade latency past eight cycles.
     - serious
     - Chain contract in the Specification. Four-beat cascade-in FIFO that
       accepts only while a chained run is armed and is cleared at START.
       A dropped beat sets CASCADE_DROP. Beats pass in seven cycles.
     - ``+test=chain`` (second engine modelled on ``casc_in_``,
       ``cascade_latency_cycles``, a run that breaks the contract and checks
       CASCADE_DROP)
   * - R5
     - B is reset during pass 5 of a chained run while A runs on. A's later
       beats enter B after reset, and B's next chained run adds A's pass 6
       partial to its pass 0.
     - moderate
     - Beats accepted only while a chained run is armed, FIFO cleared at
       START, and a chain is reset together.
     - ``+test=reset`` (cascade beats during and after reset)
   * - R6
     - A step reads address a after the value words of slots 0 and 1 are
       written as one beat and before the index words, and multiplies new
       values with old coordinates. Each beat also stalls the step stream.
     - moderate
     - The top assembles three beats and writes the whole super-tile in one
       cycle. Reset discards a partial super-tile.
     - ``+test=weights`` (loads into the addresses being read, each result
       checked against the old or the new matrix), ``+test=reset`` (reset
       between beats)
   * - R7
     - The result FIFO (about 10 x 256 bits), the 8 x 128-bit weight-load
       FIFO, the operand skid buffer and the cascade-in FIFO add several
       thousand cells to the top's estimate of 15,000.
     - moderate
     - The first synthesis counts the top and the planned size is corrected
       from that count. Nothing is padded or cut to meet the estimate.
     - first synthesis of each level, counts recorded in the Specification,
       section 12
   * - C1
     - Four engines chained in column mode and fed in the same cycle. Each
       engine's cascade beat arrives seven cycles later per position in the
       chain, so its passes wait longer in the drain queues. With eight-step
       passes the third and fourth engines stall while the ones before them
       do not, fall behind, and overflow their cascade-in FIFO.
     - serious
     - Delayed lockstep: engine e receives the inputs of engine 0 delayed by
       7·e cycles, so each beat arrives as its engine is ready to launch
       (Specification, section 5).
     - ``+test=chain`` (four engines, eight-step column passes, upstream
       engines emulated, full rate)
   * - C2
     - Two engines abutted north to south. With pins placed freely on each
       edge, ``casc_out_data[i]`` of the upper engine does not meet
       ``casc_in_data[i]`` of the lower one, and other pins can touch
       unrelated neighbours. The 613 ps budgets on both sides leave no time
       for routing between the engines.
     - serious
     - ``casc_in_data[i]`` on the north edge and ``casc_out_data[i]`` on the
       south edge at the same x and layer, and every other north and south
       pin on a separate position.
     - ``signoff/checks/check_abutment.py`` (two abutted outlines)
   * - C3
     - A super-tile's third beat is accepted and a write to WEIGHT_TARGET or
       START follows at once. If the register write is acknowledged while the
       beats still wait in the weight-load FIFO, the super-tile goes to the
       new target, or the run starts before its weights are written.
     - moderate
     - CONTROL and WEIGHT_TARGET writes are acknowledged only after every
       super-tile completed before the request is written. A partial
       super-tile goes to the target that stands when it completes.
     - ``+test=weights``
   * - C4
     - The sender holds eight credits after reset and sends a weight beat in
       the first cycle after ``rst_n`` rises, while the registered reset
       still holds the weight path. The beat is lost and every later
       super-tile is assembled from the wrong beats.
     - moderate
     - The sender holds no credit after reset. The engine returns eight
       credits once its logic has left reset.
     - ``+test=reset`` (access on every port in the first cycles after
       reset)
   * - C5
     - Row passes of 9 steps. One operand beat serves four steps, but
       nothing says where the next pass starts, so the RTL and the model
       can disagree on the operands of every later pass.
     - moderate
     - Every row pass starts on a new operand beat, and the unused bytes of
       its last beat are discarded.
     - ``+test=back_to_back`` (row passes of 9, 10 and 11 steps)
   * - D1
     - ``u_tile_sw`` clocked 30 ps after the top's mean at SS (20 ps at FF)
       to give the south station's registers the hold they need from its
       ``casc_out_`` pins. The hop from ``u_tile_se`` and the scan inputs
       then reach ``u_tile_sw`` sooner than its zero minimum input delay
       allows, by about 16 ps at SS where the wire is short, so the shortfall
       moves onto the tile's inputs.
     - serious
     - No tile runs off the mean. The south station's hold is met on the
       top's side by hold buffers, which the flow's share targets now ask
       for at each ``casc_out_`` pin (Specification, section 10.1).
     - ``make flat-timing``: every input's earliest arrival against its
       instance's mean at SS and FF, in both modes
   * - D2
     - The engine's test ports at 2 ns in ``shift`` depart from the plan's
       3 ns, so the integrator's budget changes on 42 ports.
     - moderate
     - Withdrawn: the specification's limits fix 3 ns at the engine's ports,
       and the sign-off ``sdc`` check refused 2 ns. In ``shift`` the engine's
       3 ns and its wiring to a tile then exceeded the tile's 3 ns share on
       every test port. Closed later by the top's scan stages and
       ``test_mode`` held high in ``shift`` (D6 to D10), with no second
       rebudget of the tile.
     - ``make flat-timing``, ``shift`` sessions at SS and FF
   * - D3
     - ``scan_in`` and ``scan_out`` at 350 ps in ``func`` ask the chip's
       scan network to meet 1.06 GHz in a mode where it carries no data.
     - moderate
     - Withdrawn: the specification's limits fix 470 ps. The top's repair
       now keeps the wiring from those ports to the tiles within the tile's
       share instead. False paths would leave the tile's ``control`` and
       ``scan_out`` groups untimed in ``func``, where the tile's own
       constraints time them.
     - ``make flat-timing``, ``func`` sessions
   * - D4
     - A path delay exception holds one value at every corner, so a hold
       floor set for FF over- or under-asks at SS, and no sign-off check
       sees the flow's exceptions.
     - moderate
     - Each exception is sized per pin, setup from SS and hold from FF, and
       they serve repair alone. Flat timing judges every pin group against
       its own instance's mean at SS and at FF.
     - ``make flat-timing``; run E's tables fail it in CI
   * - D5
     - In flat timing the engine's port reference counts the tiles'
       registers too, so a tile clocked off the mean moves it.
     - minor
     - Every tile is balanced to the top's mean, which leaves the reference
       within a few ps. The clock relation between chained engines is
       stated in the Integration Guide.
     - clock report of the routed engine (tile registers against the mean)
   * - D6
     - The ``scan_out`` stage stands a short wire from ``u_tile_se``'s
       ``scan_out`` pins and captures them with its leaf clock, so the top
       asks 28.2 ps of hold beyond the tile's zero minimum delay at SS
       (14.8 ps at FF), in both modes, while the path itself meets.
     - serious
     - The top's repair holds the tiles' ``scan_out`` pins to the zero
       minimum delay like every other output that ends at a register.
     - ``make flat-timing``, both modes at SS and FF
   * - D7
     - An integrator who sets up the tester from the tile chain lengths
       (1,518 and 1,519) compares every bit of chains 4 to 19 two shifts
       early.
     - serious
     - The chain tables give the lengths at the engine's ports, two flops
       longer than the tile's own.
     - scan shift check of the routed engine (chain lengths printed)
   * - D8
     - ``test_mode`` falls after the last capture while the tile's write
       valid register holds a one shifted in. The chip enable rises at an
       untimed moment, and the next edge writes scan data into the weight
       macros.
     - moderate
     - ``test_mode`` may fall only after ``rst_n`` has been low for three
       edges, which clears the write and read valid registers, and must stay
       high until then (Interface Specification, section 7).
     - ``+test=test_mode``, which follows the rule, shows that no macro is
       accessed while ``test_mode`` is high and checks the first run after
       the reset against the model; what a sequence that breaks the rule
       does is stated in the Interface Specification, section 7
   * - D9
     - A mutant that holds a bit of ``scan_out_stage`` at 1 changes only
       ``scan_out``, which the testbench cannot check against zero, since
       the same runs read the stitched chains on the final netlist.
     - minor
     - None. The stages' function is shown by the scan shift check on the
       routed netlist, which fails on a cut or swapped chain.
     - scan shift check; listed as a mutant that the testbench cannot catch
   * - D10
     - ``scan_en`` is held in both modes, so the edge from shift to capture
       and back is not timed, although it switches in every pattern.
     - minor
     - ``shift`` times ``scan_en`` as data. That found hold misses at both
       levels and the tiles' ``scan_en`` pins 643 ps beyond their share. The
       tile repairs the enable's hold, and the top registers ``scan_en``
       once before its tree (Specification, section 8).
     - sign-off ``slack`` in ``shift`` at both levels; ``make flat-timing``,
       ``shift`` sessions (run record *Scan enable timed in shift*)
   * - D11
     - Release 1.1: the base testbench and its model read 0 at 0x0009, so
       the ``registers`` run fails on the patched RTL (``read of 0009:
       expected 00000000 seen 00000101``).
     - major
     - The testbench patch of release 1.1 expects IDENT there and adds the
       run ``ident``. The Interface Specification's register map gives
       IDENT, and unmapped addresses start at 0x000A.
     - ``+test=registers`` and ``+test=ident`` on the patched copy, in the
       ``sparse_engine-ident`` sign-off and in CI
   * - D12
     - The sign-off ``rtl`` check of the ECO's netlist against the frozen
       RTL fails in the acknowledge cycle of every read of 0x0009.
     - moderate
     - Release 1.1 has its own design file, which lists the patched copy,
       and its ``files.synth`` is the synthesis of that copy.
     - ``equiv`` and ``rtl`` of the ``sparse_engine-ident`` sign-off
   * - D13
     - The planned two new registers stand on no scan chain, against full
       scan, and while scan runs their state makes ``reg_rdata`` unknown.
     - major
     - One register only: in the acknowledge cycle ``ident_select`` still
       holds the decode of the served request's address, which the
       requester must hold, so the read enable's cone is not needed. The
       register is the scan twin of its flop and joins the top's chain
       ahead of the stitched flop nearest it.
     - scan shift check of the ECO's netlist; ``+test=ident``
   * - D14
     - The routed database is filled, so new cells can only be placed where
       fill is taken out, which the frozen placement check might count.
     - moderate
     - The ECO takes the fill out and puts it back after routing. The
       frozen ``placement`` item counts no fill cell, and every other cell
       of the start is locked and compared by the ECO itself.
     - ``frozen`` of the ``sparse_engine-ident`` sign-off; the ECO stops on
       any moved cell
   * - D15
     - The hand-off still takes the engine from release 1.0's database,
       whose netlist reads 0 at 0x0009 and whose Liberty lacks the gate on
       the ``reg_rdata`` arcs.
     - moderate
     - ``make handoff`` takes the engine's files from the ECO's database and
       views.
     - ``make handoff`` (manifest names the ECO's database)
   * - G1
     - The rules are given to the clock nets after the taps are balanced
       and the tiles' clock pins are trimmed, and they change the estimated
       delay of every clock net. On release 1.2's placement they lower the
       top's mean register arrival at SS from 354.6 to 320.3 ps and move
       the taps' inputs by 8 to 45 ps. Rows balanced to within 12.8 ps of
       each other end 49.0 ps apart (38.4 ps on the new placement), and the
       446 registers of the northern row lie up to 38.8 ps after the mean.
       ``u_tile_nw`` and ``u_tile_ne``, trimmed to within 3.1 ps, lie 16.4
       to 18.8 ps after the mean at SS and 7.8 to 9.5 ps at FF.
     - serious
     - The rules are given right after the builder's calls, and each net
       that the tap and tile buffers create gets its rule as it is made, so
       that every balance reads the nets as they will be routed. The stage
       stops when a tap's mean lies more than 10 ps from the latest tap's or
       a tile's register middle more than 10 ps from the top's mean at SS
       (seen stopping with a 1 ps bound).
     - clock reports of the clock-tree stage and of the routed engine;
       ``make flat-timing`` and ``make crosstalk``, both modes at SS and
       FF; sign-off ``clocks``
   * - G2
     - The rows are cut at fixed sixths of the core height, so the north
       station's 824 ungated registers hang on four taps, with 18, 41, 319
       and 446 of them in rows 2 to 5. Paths inside the station cross from
       tap to tap with the rows' residue as skew, and the common clock path
       ends at the trunk, which lowers the pessimism removed between taps to
       5.7 ps at SS. Before repair 58 scan inputs miss hold in ``shift`` at
       FF (16 with release 1.2's tree), down to -17.0 ps, and the worst hold
       at ``casc_in_`` falls from -61.0 to -108.6 ps at SS.
     - moderate
     - One tap for each station that clocks 40 sinks or more, found from
       its registers' module names, at the height of its sinks. Registers
       of the top level and of smaller modules hang on the nearest
       station's tap, so no path inside a station crosses taps.
     - scan shift check; sign-off ``slack`` in ``shift``; clock report per
       tap
   * - G3
     - The first builder call builds each of the 60 gated trees alone and
       adds 512 buffers, the second 173 and the balancing 38. The top then
       holds 734 clock buffers on release 1.2's placement and 764 on the new
       one, against 380 in release 1.2 (190.7 against 103.4 um2), more than
       the 642 that release 1.2's search of leaf limits gave at most. The
       mean register arrival at the clock-tree stage rises from 309.2 to
       320.3 ps at SS. The plan states neither this growth nor its clock
       power.
     - moderate
     - Accepted with the structure. Both builder calls keep release 1.2's
       leaf limit of 40, which gave 703 and 709 buffers. The Specification,
       section 12.5, and the run record give the clock buffers, insertion
       delay and clock tree power of the routed top against release 1.2.
     - sign-off power (clock tree group); ``make cell-breakdown``; ``make
       clock-nets``
   * - G4
     - The two placements give 734 and 764 clock buffers, 4.1% apart, but
       the spread of the top's registers is 56.6 and 43.7 ps at SS (30%
       apart) and 24.2 and 16.0 ps at FF (51%).
     - minor
     - Follows from G1. With G1 and G2 fixed, the port registers spread
       17.4 and 16.9 ps at SS (3% apart) and 16.3 and 19.9 ps at FF (22%),
       with 703 and 709 buffers (0.9%). The FF spread stays outside the 10%
       asked for.
     - clock reports of the clock-tree stage on both placements (run
       record *Crosstalk closure and clock network*, Table 2)
   * - G5
     - Hold at the north station's registers that capture ``casc_in_``. On
       the first routed build of the tree (run S17) the worst hold of the
       engine is ``u_north_station.launch_data[292]`` from
       ``casc_in_data[292]`` at FF, +1.6 ps with the crosstalk terms and
       +4.1 ps without, against +8.2 and +12.0 ps in release 1.4. The
       capture clock arrives 31.2 ps after the early clock of the port
       delays' reference register (16.3 ps in release 1.4). Part of it is
       intended, since the north station no longer stands 9.8 ps early at
       FF, and the rest came with routing. The routed ECO stage stopped at
       +1.6 ps, because these paths keep too little setup for a buffer and
       their cells are RVT already.
     - serious
     - Accepted for now. The paths keep too little setup for a buffer at
       their inputs, and a capture leaf held before the mean would take the
       same time from setup, where the engine with IDENT kept 0.7 ps in the
       crosstalk reading of run S21. That flow read +2.3 ps after the routed
       ECO, sign-off +7.2 ps of hold at the engine (run S21). In release 1.5
       the routed ECO stage reads +3.6 ps of hold, sign-off +7.2 ps at the
       engine and +6.8 ps with IDENT, and the crosstalk reading of the engine
       with IDENT +4.2 ps of hold and +13.0 ps of setup (run S24). Since
       release 1.6 the routed ECO's hold rounds give the long nets of such
       paths double spacing and take to RVT the cell that gains most while
       its setup keeps 15 ps (commit 647677f); in run S27 the crosstalk
       reading of the engine with IDENT reads +3.9 ps of hold and +4.5 ps of
       setup on these registers, flat +3.2 and +10.4 ps, and sign-off +9.1
       ps of hold with IDENT. In run S29 (release 1.7, whose top tree
       changed) the reading gives +3.3 ps of hold and +14.7 ps of setup with
       IDENT, flat +2.0 and +14.3 ps, and sign-off +6.9 ps of hold. The
       window stays narrow, and the row stays open.
     - the routed ECO report; ``make crosstalk``; sign-off ``slack``
   * - G6
     - Every wire of every net with ``clock_trunk`` is written as TAPER in
       the routed DEF of both levels, in release 1.4 as in S17, so the trunk
       nets carry neither the rule's width nor its spacing. Their extracted
       resistance per micron equals that of unruled signal nets on the same
       layer.
     - moderate
     - The router keeps no wide rule on M2 to M7, because the layers' width
       tables list only the least width and five times it and more, and
       says so in its log. ``clock_trunk`` now gives twice the spacing at
       the layer's width, as ``clock_leaf`` does, and the router keeps it
       away from pins. The trunk's resistance is not halved.
     - routed DEF and router log of both levels; ``make clock-nets``
   * - G7
     - The window of 5 ps around the mean holds at the clock-tree stage
       only. Routed on the same placement, S17's port registers lie from
       -5.8 to +6.2 ps at SS and from -7.9 to +6.5 ps at FF, and no stage
       checks the window after the tree.
     - moderate
     - Accepted. Routing changes every clock wire's length and coupling, so
       the window is a target of the tree, not a limit. The routed spread is
       given beside the clock-tree figures, and the sign-off ``skew`` check
       and the flat check judge the routed tree against the limits.
     - clock report of the routed top; sign-off ``slack`` and ``clocks``
   * - G8
     - The port registers' spread is what the leaf trim drives into the
       window, so its 8.5% difference between the two placements is 0.8 ps,
       while underneath the tree differs more (5 leaf changes on one
       placement, 37 on the other).
     - minor
     - The record gives the spread of all registers, the clock buffers, the
       tile offsets and the number of changes for both placements, beside
       the port registers' spread. The trim now judges every register leaf.
       With release 1.7's gate and leaf steps the spread of all registers
       holds within 10% (8.9% at SS, 6.4% at FF), and the port registers'
       spread is 8.5 and 9.6 ps at FF, 13% or 1.1 ps apart (runs K13, K14).
     - clock reports of the clock-tree stage on both placements
       (``clock_spread.rpt``, ``clock_tree.rpt``)
   * - G9
     - The tiles' clock chains are sized at SS alone, before the leaf trim,
       and on release 1.2's placement ``u_tile_ne`` overshoots to +7.3 ps of
       the mean at SS and +6.9 ps at FF while ``u_tile_nw`` lies at +2.2 and
       +3.3 ps.
     - minor
     - The chain stops before a whole buffer overshoots, and its last two
       buffers are sized, slow cells among them, at the worse of SS and FF.
     - tile clock report of the clock-tree stage
   * - G10
     - Section 9.1 cites a section of the run record that did not exist.
     - minor
     - Written as section 8 of the run record, with the runs that followed.
     - the run record
