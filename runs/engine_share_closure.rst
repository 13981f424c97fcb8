Closing the tile's shares at the top
====================================

Flat timing of run E (F5) met every path, but the flat check printed the edge
times without judging them. Judged against the tile's shares and zero minimum
delays (run F6, the same routed layouts timed by the new check), 26 items
failed::

   func   SS     u_tile_ne  casc_out_  hold       0.0    -40.6    -40.6  FAIL
   func   SS     u_tile_se  casc_in_   setup    414.9    418.2     -3.3  FAIL
   func   SS     u_tile_sw  casc_out_  hold       0.0    -34.0    -34.0  FAIL
   func   SS     u_tile_sw  scan_out   setup    688.4    701.0    -12.6  FAIL
   shift  SS     u_tile_nw  control    setup   3000.0   3552.4   -552.4  FAIL

``u_tile_se``'s cascade inputs came from the spine station, which the placer
had gathered at the north end of that tile's pin column. The path to the
lowest pins ran 280 ps through five BUFx2 repeaters, while the station's own
inputs from ``u_tile_ne`` had 518 ps of slack. The stations behind
``u_tile_ne`` and ``u_tile_sw`` captured those tiles' cascade outputs with
short wires and clocks 25 ps later than the tiles' registers, which asked
more hold of the tiles than their zero minimum delay grants. The engine's
test ports pass straight to the tiles' pins, and the engine's own budget on
them (3 ns in ``shift``, 470 ps in ``func``) plus its wiring exceeded the
tile's share.

Changes, in the order they were run (Table 1):

* E8. The station's registers are locked beside the ``u_tile_se`` pins they
  drive. Buffers in front of each tile's clk pin put the middle of its
  register arrival on the top's mean (the tree had balanced the pins against
  the late end of the view's clock tree delay, 14 to 24 ps early), with
  ``u_tile_sw`` 30 ps later for the south station's hold. The engine's test
  ports got 2 ns in ``shift`` and ``scan_in``/``scan_out`` 400 ps in
  ``func``. Every share was met, but by 3.1 ps (``u_tile_ne`` ``control``),
  3.6 ps (``wr_``) and 4.5 ps (``u_tile_se`` ``step_``). The top is closed on
  the tiles' views, which see only the tiles' real paths, so repair left the
  top's side of fast tile paths slow.
* E9. Repair works to the shares: each tile pin whose share leaves less
  slack than its view gets a flow-only path delay exception, 5 ps inside the
  share. ``scan_in``/``scan_out`` went to 350 ps. Every share then had 18.6 ps
  or more, but the engine's own cascade input paths (``casc_in_data`` to the
  north station) missed setup by 11.0 ps flat. They carried two or three
  hold buffers.
* E10 and E11. A larger setup margin in repair (20 and 15 ps) made it worse
  (-14.8 ps), and a smaller hold margin (8 and 5 ps) recovered part
  (-7.0 ps).
* E12. The review of these changes (Design Review, D1) showed that the
  30 ps offset of ``u_tile_sw`` moves the south station's hold shortfall
  onto the tile's inputs by composition. The offset was removed, and the
  share targets now ask hold buffers of the top at those pins instead. Flat
  setup -2.6 ps.
* E13. A routed ECO stage removes hold buffers from setup-critical paths.
  Hold was repaired on estimated wires, and on the routed top the cascade
  input paths had 28 to 47 ps of hold with their buffers in place::

     hold18094/Y hold slack 35.286026 setup -2.532836
     hold7072/Y  hold slack 40.026917 setup -2.532836

  319 buffers came off. Setup rose to +6.6 ps, but hold fell to 2.4 ps flat.
* E14. The ECO first takes the RVT logic on paths under 20 ps to LVT of the
  same footprint, which needs no routing, then removes at most one hold
  buffer a path, each only where 15 ps of hold stay after its delay and a
  5 ps guard come off. 923 cells went to LVT and 51 buffers came off.

.. table:: Table 1. Flat timing of each run (ps); shares: least margin to a
   share or minimum delay over every group and instance

   ====  ===============================  ==========  =========  ==========  ==========
   Run   Change                           Setup, SS   Hold, FF   Shares, SS  Shares, FF
   ====  ===============================  ==========  =========  ==========  ==========
   F6    run E, judged                    +25.0       +5.2       -40.6       -18.5
   E8    station, tile clocks, budgets    +22.5       +9.7       +3.1        +4.7
   E9    share targets in repair          -11.0       +7.0       +41.1       +18.6
   E10   setup margins 20 and 15          -14.8       +6.9       +39.4       +18.7
   E11   hold margins 8 and 5             -7.0        +4.3       +25.7       +15.2
   E12   no tile off the mean             -2.6        +7.9       +38.4       +25.7
   E13   ECO, hold buffers                +6.6        +2.4       +38.4       +25.7
   E14   ECO, LVT and hold buffers        +5.1        +7.9       +36.9       +25.7
   ====  ===============================  ==========  =========  ==========  ==========

Every group of every instance now lies at least 25.7 ps inside its share or
minimum delay, in both modes at SS and FF. The least setup margin to a share
is 36.9 ps (``u_tile_ne`` ``scan_out``), and ``u_tile_se``'s ``casc_in_``
arrives at 185.1 ps against 414.9 ps. Between global routing and the routed
top these margins moved by up to 15 ps, so 25 ps is kept. The engine's own
setup slack came down from the 14.1 ps of E7 to 5.1 ps flat, on its cascade
input paths, whose window between the 613 ps budget and the zero minimum
delay is about 50 ps narrower at SS than the period suggests, because the
reference register and the capture registers see 5% derate on 300 ps of
clock tree each. Changes that only moved that window were tried and dropped:
the tree builder's useful-skew and input-latency options left the tree as it
was, and delaying the capture registers' leaves found them within 4 ps of
the mean at the clock tree stage, where the 10 ps seen after routing does not
show.

E15, the engine's whole sign-off on E14, passed every check but ``sdc``::

   FAIL  sdc   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more:
               [0, 0.35] ns against the mean clock arrival at SS (min at most 0, max at least 0.47)
               fail input_delay/shift: scan_in[0], ... [0, 2] ns ... (max at least 3)

The specification's limits fix the engine's test ports at 470 ps in ``func``
and 3 ns in ``shift``, so both budgets went back (E16). In ``func`` the top's
share targets now reach ``scan_out`` as well: an exception on a path to an
output port drops the port's reference clock latency, so its value is found
by trial, an exception at the period being read back and moved by the slack
still to be taken. E16 re-synthesized the top and met every functional share
with 19.5 ps in hand at least, setup 11.1 ps and hold 8.5 ps flat. In
``shift`` the test groups stay beyond the tile's 3 ns share in every
instance (16 items, up to 546.1 ps, ``u_tile_nw`` ``control``), because the
engine's own 3 ns outside fills the tile's share before any wiring. This is
the item left open.

.. table:: Table 2. Runs E15 and E16

   ====  ==========================================  ==========  =========  ==============  ==============
   Run   Change                                      Setup, SS   Hold, FF   Func shares     Shift shares
   ====  ==========================================  ==========  =========  ==============  ==============
   E15   sign-off of E14                             +15.5       +7.3       sdc check fail  n/a
   E16   470 ps and 3 ns again, scan_out targets     +11.1       +8.5       +19.5           -546.1
   ====  ==========================================  ==========  =========  ==============  ==============

The setup and hold of E15 are the sign-off command's, those of E16 flat.
The TT corner was not timed flat.


Shift mode: scan stages at the tiles' chains
============================================

The clean run S2 of commit 09822ee rebuilt both levels and passed the sign-off
command at each. Its flat timing failed in the shift mode alone, in the same
16 items as E16, up to 579.6 ps over the tile's 3 ns share::

   shift  SS     u_tile_nw  control    setup   3000.0   3579.6   -579.6  FAIL
   shift  SS     u_tile_sw  scan_out   setup   3000.0   3186.2   -186.2  FAIL
   shift  FF     u_tile_se  scan_out   setup   3000.0   3056.3    -56.3  FAIL

Both earlier attempts worked on budgets (the engine's test ports at 2 ns, and
repair to the shares), and neither can take the engine's own 3 ns off a wire
that runs from an engine port to a tile pin. The third changes the structure
so that no tile scan pin faces an engine port.

* ``test_mode`` is static through a test, so the shift SDC of both levels
  now holds it at 1, as ``func`` holds it at 0. On the layouts of S2 this
  alone took ``control`` from −579.6 to −197.4 ps, where ``scan_in`` was
  left.
* E17. Each tile chain passes one register of the top on the way in and one
  on the way out (``scan_in_stage`` and ``scan_out_stage``, 32 flops in the
  RTL, left out of the top's stitch so that they shift with the tile's
  chain). Every shift group then met its share by 2.68 ns or more. The
  ``scan_out`` stage, however, captured ``u_tile_se``'s pins over a short
  wire, and the repair still left the hold of ``scan_out`` to flat timing,
  as it had when those pins ran to the engine's ports::

     func   SS     u_tile_se  scan_out   hold       0.0    -28.2    -28.2  FAIL
     func   FF     u_tile_sw  scan_out   hold       0.0     -3.1     -3.1  FAIL

* E18. The repair's share targets take ``scan_out`` like every other output
  that ends at a register, hold included. Every share then kept 17.9 ps, but
  the new order of the top's chains left one scan path at 4.5 ps of hold at
  FF (``u_south_station.casc_out_data[296]`` QN into the next flop's SI).
* E19. The routed ECO stage gives a register input under 8 ps of hold and
  over 100 ps of setup a buffer in front of it, placed with every other cell
  held. One buffer was added, and hold rose to 8.2 ps.

.. table:: Table 3. Flat timing of the third attempt (ps); shares as in Table 1

   ========  =================================  ==========  =========  ===========  ===========
   Run       Change                             Setup, SS   Hold, FF   Func shares  Shift shares
   ========  =================================  ==========  =========  ===========  ===========
   S2        clean run of 09822ee               +17.5       +8.0       +19.9        −579.6
   S2        the same, ``test_mode`` held       +18.1       +8.0       +21.0        −197.4
   E17       scan stages                        +30.2       +6.7       −28.2        −28.2
   E18       ``scan_out`` hold as a target      +26.7       +4.5       +17.9        +17.9
   E19       ECO hold buffers                   +26.7       +8.2       +17.9        +17.9
   S3        clean run of 2a91426               +25.5       +8.2       +17.5        +17.5
   ========  =================================  ==========  =========  ===========  ===========

The second S2 row times S2's layouts with the new shift SDC. S3 rebuilt the
layouts of E19 exactly (the same DEF at both levels) from a clean checkout.
E17 to E19 read the flow's own extraction of the tile, S2 and S3 the
sign-off's, which moves the flat figures by up to 1.2 ps. The nearest share is now the hold of
``u_tile_sw``'s ``step_`` at FF, 17.5 ps in S3, in both modes, since hold
does not depend on the period. In the shift mode every setup margin is 2.43 ns or
more, and that of the test groups (``control``, ``scan_out``) 2.69 ns. From
global routing to the routed top the margins moved by up to 15 ps, which
17.5 ps still covers. The engine's own sign-off in S3 gave setup +28.2 ps and
hold +6.9 ps, against +14.1 ps and +6.1 ps in E7.
