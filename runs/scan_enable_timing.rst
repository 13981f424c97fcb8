Scan enable timed in shift
==========================

Release 1.0 held ``scan_en`` by case analysis in both sign-off modes, so no
mode timed the enable's trees, the scan flops' ``SE`` pins or the clock
gates' test enables (Design Review, D10). The ``shift`` SDC of both levels
now leaves ``scan_en`` free, with the 3 ns budget that every other port has
in that mode, and ``func`` keeps the scan enable at 0. No share or budget
value moved.

Timed on the layouts of release 1.0 (tile of run T7, engine of run S3), the
new ``shift`` SDC failed at both levels and in flat timing (runs T8, E20 and
F8)::

   tile    fail hold/shift/FF: -0.022951 ns, scan_en to u_control.reset_n$_DFF_P_/SE
   tile    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   engine  fail hold/shift/FF: -0.01773 ns, scan_en to u_spine_station.south_valid$_SDFF_PP0_/SE
   flat    shift  SS  u_tile_nw  control  setup  3000.0  3643.1  -643.1  FAIL

The tile had never buffered ``scan_en`` or repaired hold on its paths,
because its flow reads the ``func`` SDC, which holds it low. The top drove
the tiles' ``scan_en`` pins from the engine's port through its enable tree,
so the engine's 3 ns budget and the tree's 450 to 640 ps arrived at pins
whose own share is 3 ns. It is the shortfall that the scan stages of release
1.0 removed for ``scan_in`` and ``scan_out``.

Fixes (commit of the release 1.1 base, Runs, Table 1):

* T9. The tile's repair gives ``scan_en`` a port buffer by hand, as for
  ``test_mode``, and repairs hold on the enable's paths in a pass of its
  own, with the case lifted and setup from ``scan_en`` set aside for the
  pass, since the ``func`` budget on ``scan_en`` would misstate it (17 hold
  buffers behind the tree, 16 more on routed wires). A first version of the
  pass allowed setup to be lost on every path, and the tile's cascade
  inputs then missed setup by 21.2 ps at SS. Restricting it to the enable
  kept setup at +2.5 ps.
* E21. The top registers ``scan_en`` once (``scan_enable_q``, a plain flop
  on no chain) and drives its scan flops, clock gates and the tiles'
  ``scan_en`` pins from that register, so the enable reaches the scan flops
  one edge after the port (Interface Specification, section 7). The
  ``func`` SDC holds the register's output at 0, since a case analysis does
  not pass a register. The scan swap takes ``SE`` from the net on the clock
  gates' test enables, which is ``scan_en`` in the tile and the register's
  output at the top. The tree from the register has 12 levels and 575
  buffers to 10,080 sinks. The scan shift check failed on the first such
  netlist (``1 registers have no scan input (first \scan_enable_q$_DFF_P_)``)
  and now takes the register as one that stays off the chains by design,
  named on its command line.

.. table:: Table 1. Before and after, sign-off timing (ps)

   ============================  ==============  ==============
   Figure                        Before          After
   ============================  ==============  ==============
   Tile setup, func SS           +3.9 (T7)       +2.5 (T9)
   Tile hold, shift FF           -23.0 (T8)      +4.4 (T9)
   Tile ``port_buffers``         fail (T8)       pass (T9)
   Engine setup, func SS         +28.2 (S3)      +24.7 (E21)
   Engine hold, shift FF         -17.7 (E20)     +6.3 (E21)
   Flat hold, shift FF           -12.2 (F8)      +8.1 (F9)
   Latest ``scan_en`` at a tile  3,643.1 (F8)    586.0 (F9)
   Worst ``control`` share,      -643.1 (F8)     +2,414.0 (F9)
   ``shift`` SS
   ============================  ==============  ==============

Runs T9, E21 and F9 were made from the working tree that became the release
1.1 base, on 6 threads. The clean sign-off of that commit is run S4 (run
record *Release 1.1 sign-off*). Not checked by any run: the change of
``scan_en`` between shift and capture at a tester, which the registered
enable moves by one edge. The scan shift check raises ``scan_en`` two edges
before its first bit.
