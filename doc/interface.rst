==============================================
Sparse Weight Engine Interface Specification
==============================================

1. Engine Ports
===============

The engine has the ports in Table 1, all synchronous to ``clk``. An
edge is a rising edge of ``clk``, and a register loaded at edge n shows its new
value in cycle n, the period after that edge. A transfer completes at an edge
that samples both of its handshake signals high. The budget is the input or
output delay outside the engine in the ``func`` mode, with a minimum of 0, a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. In the ``shift`` mode all ports
have a 3 ns budget.

.. table:: Table 1. Engine ports

   ====================  =====  =====  =====  ======  ===========================
   Port                  Width  Dir.   Edge   Budget  Protocol
   ====================  =====  =====  =====  ======  ===========================
   ``clk``               1      in     north  none    clock
   ``rst_n``             1      in     north  470 ps  synchronous reset, active low
   ``op_data``           256    in     north  500 ps  operand, valid/ready
   ``op_valid``          1      in     north  500 ps
   ``op_ready``          1      out    north  500 ps
   ``casc_in_data``      384    in     north  613 ps  cascade in, valid only
   ``casc_in_valid``     1      in     north  613 ps
   ``res_data``          256    out    south  380 ps  result, valid/ready
   ``res_valid``         1      out    south  380 ps
   ``res_ready``         1      in     south  380 ps
   ``casc_out_data``     384    out    south  613 ps  cascade out, valid only
   ``casc_out_valid``    1      out    south  613 ps
   ``reg_req``           1      in     south  470 ps  register, request/acknowledge
   ``reg_we``            1      in     south  470 ps
   ``reg_addr``          16     in     south  470 ps
   ``reg_wdata``         32     in     south  470 ps
   ``reg_ack``           1      out    south  470 ps
   ``reg_rdata``         32     out    south  470 ps
   ``wl_data``           128    in     west   470 ps  weight load, credits
   ``wl_valid``          1      in     west   470 ps
   ``wl_credit``         1      out    west   470 ps
   ``scan_en``           1      in     south  470 ps  test, held low in ``func``
   ``test_mode``         1      in     south  470 ps  test, held low in ``func``
   ``scan_in``           20     in     south  470 ps  scan chains
   ``scan_out``          20     out    south  470 ps  scan chains
   ====================  =====  =====  =====  ======  ===========================

The data formats of ``op_data``, ``res_data``, ``casc_in_data``,
``casc_out_data`` and ``wl_data`` are given in the Specification, sections 2
and 3. ``res_data``, ``casc_out_data`` and ``reg_rdata`` have no meaning while
their valid or acknowledge is low, and may be unknown after reset.


2. Tile Ports
=============

The tile has the ports in Table 2, all on its west edge in its own frame,
which faces the spine in all four instances. The tile registers all
``step_``, ``wr_`` and ``rst_n`` input at the port. Each port group's budget,
the share of the period outside the tile, is given in one place, the
Integration Guide, Table 4, which the tile was closed to.

.. table:: Table 2. Tile ports

   ======================  =====  =====  ===============================================
   Port                    Width  Dir.   Function
   ======================  =====  =====  ===============================================
   ``step_valid``          1      in     a step in this cycle
   ``step_mode``           1      in     0 row, 1 column
   ``step_first``          1      in     first step of a pass, overwrites the accumulators
   ``step_last``           1      in     last step of a pass, pushes the drain queue
   ``step_addr``           8      in     super-tile address
   ``step_data``           64     in     byte i at [8i+7:8i]: x of column i (row mode)
                                         or g of row i (column mode)
   ``wr_valid``            1      in     super-tile write
   ``wr_addr``             8      in     write address
   ``wr_data``             384    in     super-tile, Specification Table 5
   ``casc_in_valid``       1      in     cascade beat in
   ``casc_in_slot``        1      in     1 marks an empty row slot
   ``casc_in_data``        384    in     eight 48-bit lanes
   ``casc_out_valid``      1      out    cascade beat out
   ``casc_out_slot``       1      out    1 marks an empty row slot
   ``casc_out_data``       384    out    eight 48-bit lanes
   ``status_overflow``     1      out    overflow event, one cycle
   ``status_nan``          1      out    NaN event, one cycle
   ``clk``                 1      in     clock
   ``rst_n``               1      in     reset, registered at the port
   ``scan_en``             1      in     scan shift enable
   ``test_mode``           1      in     holds the macro chip enables low
   ``scan_in``             4      in     scan chains
   ``scan_out``            4      out    scan chains
   ======================  =====  =====  ===============================================

A step and a write never arrive in the same cycle. The tile pushes a pass's
sums into its drain queue exactly ``TILE_PUSH_LATENCY`` (8) edges after the
edge that samples ``step_last``, and a cascade beat in the cycle after that
edge sees the entry. The status outputs are one-cycle event flags, and the top
keeps the sticky bits.

The cascade path is combinational from the ``casc_in`` pins to the
``casc_out`` registers, and ``casc_out_valid`` follows ``casc_in_valid`` by one
cycle. A two-bit beat counter, at zero after reset, tracks row groups. A beat
is handled as follows:

* With the counter at zero and a column entry at the queue head, the beat is a
  column beat. The output is the input plus the head, lane by lane, with slot
  0, and the head is popped. The counter does not move.
* Otherwise the beat belongs to a row group and advances the counter, which
  wraps after four beats and then clears the filled mark. The first beat with
  ``casc_in_slot`` = 1 in a group, while the tile has not filled a slot in that
  group, takes the head with slot 0, and the head is popped and the group
  marked filled. Other beats pass unchanged.
* A beat that finds the queue empty passes unchanged. This does not happen in
  correct use.


3. Registers
============

The register map is given in Table 3. ``reg_addr`` is a word address. Reset
values are 0, reserved bits read 0 and ignore writes, and addresses 0x000A to
0xFFFF read 0, ignore writes and are acknowledged.

.. table:: Table 3. Register map

   ======  =================  ======  ======  ======================================================
   Addr.   Name               Access  Reset   Fields
   ======  =================  ======  ======  ======================================================
   0x0000  CONTROL            RW      0       [0] START: writing 1 starts a run, reads 0.
                                              [1] CHAIN_IN. [2] CHAIN_OUT.
   0x0001  STATUS             R/W1C   0       [0] BUSY, read only. [1] OVERFLOW, [2] NAN,
                                              [3] CASCADE_DROP: sticky, writing 1 clears.
   0x0002  MODE               RW      0       [0] 0 row, 1 column
   0x0003  BASE               RW      0       [7:0] first address of pass 0
   0x0004  STRIDE             RW      0       [7:0] address step between steps
   0x0005  STEPS              RW      0       [7:0] steps per pass minus 1 (1 to 256 steps)
   0x0006  PASSES             RW      0       [15:0] passes minus 1 (1 to 65,536 passes)
   0x0007  BASE_STEP          RW      0       [7:0] address step between passes
   0x0008  WEIGHT_TARGET      RW      0       [7:0] address, [9:8] tile (0 ``u_tile_nw``,
                                              1 ``u_tile_ne``, 2 ``u_tile_se``, 3 ``u_tile_sw``)
   0x0009  IDENT              RO      0x0107  [7:0] minor release, [15:8] major release
   ======  =================  ======  ======  ======================================================

A run copies MODE, BASE, STRIDE, STEPS, PASSES and BASE_STEP at START, and
takes CHAIN_IN and CHAIN_OUT from the same write as START. BUSY is set at
START and clears when the run's last beat group has left the south station.
BUSY reads 0 from the second cycle after ``casc_out_valid`` shows the run's
last beat, and for a run to the result FIFO from the cycle after ``res_data``
first shows its last beat, or sooner while results wait in the FIFO.
WEIGHT_TARGET advances by one after each super-tile is written: the address
counts up and carries into the tile, and 0x3FF wraps to 0. When the third
beat of a super-tile is sampled at edge n, WEIGHT_TARGET advances at edge n+2,
so a read whose data are taken at edge n+3 shows the new value and one taken
at edge n+2 does not.

IDENT gives the release of the engine and reads 0x0107 in release 1.7,
0x0106 in release 1.6, 0x0105 in release 1.5,
0x0104 in release 1.4, 0x0103 in release 1.3, 0x0102 in release 1.2 and 0x0101 in release 1.1,
from the first transfer after reset on. Writes to it
are acknowledged like any other write and change nothing. Release 1.0 has
no IDENT and reads 0 at 0x0009, so software can tell the releases apart. The release number is set in
metal (Integration Guide, section 8), so a later release can change it
without new base layers.


4. Protocols
============

4.1 Valid/ready
---------------

``op_`` and ``res_`` are valid/ready. A transfer completes at an edge that
samples valid and ready high. Once valid is high it stays high, with the data
unchanged, until the transfer completes or reset arrives (section 6, Table 4).
``op_ready`` and ``res_valid`` are driven from registers. The operand skid
buffer holds two beats and accepts beats whether or not a run is active. Beats
are used strictly in order. A beat sent before START, or beyond what a run
takes, is used by the next run. The sender must send exactly the beats that
each run takes (Specification, sections 3.4 and 3.5).

4.2 Register request/acknowledge
--------------------------------

A register transfer completes at an edge that samples ``reg_req`` and
``reg_ack`` high. The requester holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high and ``reg_ack`` is low, and may
begin the next request in the cycle after the transfer. ``reg_ack`` is a
register and is high for one cycle per transfer. A request first sampled at
edge Y completes at edge Y+2 at the earliest, and back-to-back requests
complete at most once in three cycles. A write is stored, and the data of a
read are taken, at the edge that raises ``reg_ack``, one edge before the
transfer completes. ``reg_rdata`` is valid in the cycle in which ``reg_ack`` is
high. Only writes to CONTROL and WEIGHT_TARGET can be held longer (section
5.4).

4.3 Weight-load credits
-----------------------

The engine returns a credit by holding ``wl_credit`` high for one cycle, and
holds it high for consecutive cycles to return several. The sender counts a
credit at each edge that samples ``wl_credit`` high, may send a beat
(``wl_valid`` high for one cycle with ``wl_data``) in any later cycle, and
spends one credit per beat. The sender holds no credit after reset. The engine
owes eight credits when its logic leaves reset and one more for each beat it
takes out of its beat FIFO, and returns owed credits one per cycle. A beat
sampled at edge n is owed a credit from edge n+2, so with no credit owed
before it ``wl_credit`` is high in cycle n+3. A beat sent without a credit is
a protocol violation with an undefined outcome. Three beats make a super-tile
(Specification Table 5). The engine counts beats from reset, and the sender
must not leave a super-tile partly sent unless a reset follows.

4.4 Cascade
-----------

``casc_in`` and ``casc_out`` are valid only, with no ready. A beat is one cycle
with valid high. ``casc_out_valid`` is high only in column runs with
CHAIN_OUT = 1, one beat per pass in pass order. The cascade-in FIFO holds four
beats and accepts beats only while a chained column run is armed. A run is
armed if START is written with CHAIN_IN = 1 while MODE = 1. It is armed from
the edge at which START is stored until its last pass has taken its cascade
beat, and the FIFO is cleared at that same edge. A beat sampled at the edge at
which the last pass takes its beat still finds the run armed. It is taken if
the FIFO has room, and is discarded at the next START. A beat sampled at any
other edge, or one for which the FIFO has no room (section 5.5), is dropped and
sets CASCADE_DROP. Chained engines must keep the contract of the Specification,
section 5.


5. Requests That Meet
=====================

This section gives the outcome wherever two requests meet on one address or
resource, or states that their order is free.

5.1 Weight write and a pass reading the same address
----------------------------------------------------

The super-tile write takes one cycle in which no step is issued, and each step
reads either the old or the new super-tile at that address, whole. Which steps
see the new one depends on when the three beats arrive relative to the operand
stream, and that order is free. A checker must accept, for each step, either
super-tile. A write to another tile than the one read makes no difference to
the read.

5.2 Descriptor write during a run
---------------------------------

A write to MODE, BASE, STRIDE, STEPS, PASSES or BASE_STEP while BUSY is set is
stored and reads back at once, but the running run keeps the values it copied
at its START. The next START uses the new values.

5.3 START while busy
--------------------

A write of CONTROL with START = 1 while BUSY is set is acknowledged and starts
nothing. The running run and the cascade-in FIFO are not touched. The write
still stores CHAIN_IN and CHAIN_OUT, which read back, but the running run keeps
those of the START that began it. A run started later takes the chain bits
written with its START. START is ignored whenever BUSY is set in the cycle
before the edge that stores it, even if BUSY clears at that edge. A new run
should be started only after a read of STATUS has shown BUSY = 0. In a chain
that read may be any engine's (Specification, section 5).

5.4 CONTROL or WEIGHT_TARGET write after the last beat of a super-tile
----------------------------------------------------------------------

Let Y be the edge that first samples the register request. Each super-tile
whose third beat is sampled on ``wl_`` before edge Y is written to the macros
before the register write is stored. The acknowledge waits for those writes,
which take at least one cycle each. A super-tile whose third beat is sampled at
edge Y or later is written after the register write is stored. For
WEIGHT_TARGET this means that the earlier super-tiles go to the old target and
the later ones, including one that was partly sent at Y, go to the new target.
For CONTROL with START it means that a run sees all super-tiles completed
before edge Y. A later super-tile may be written during the run, with the
outcome of section 5.1. A read of WEIGHT_TARGET is not held and shows the
target at that time.

5.5 Cascade beat outside an armed run or into a full FIFO
---------------------------------------------------------

A beat sampled before the edge that stores the START of a chained column run,
during a row run, during a column run with CHAIN_IN = 0, while idle, or after
the run's last pass has taken its beat, is dropped and sets CASCADE_DROP. So is
a beat sampled at edge m while the FIFO holds four beats after edge m, counting
a beat that left it at edge m. When a launch takes the head of a full FIFO at
edge L, a beat sampled at edge L is therefore dropped and one sampled at edge
L+1 is taken. A beat sampled at edge m and dropped sets CASCADE_DROP at edge
m+2, so a read of STATUS whose data are taken at edge m+3 shows it and one
taken at edge m+2 does not. A beat that is launched straight from the pins
never enters the FIFO and is never dropped for room. A dropped beat changes
nothing else. The run then waits for the beats it still needs, and later
results of the run may take later beats in place of the lost one. Beats left in
the FIFO when a run ends are discarded at the next START. Beats sampled while
the engine is in reset are ignored without setting a status bit (section 6).

5.6 Status clear and a new event
--------------------------------

When a write of 1 to a STATUS bit and a new event for that bit meet at the
same edge, the bit stays set and the event is not lost. Seen from the ports, an
event of a step or pass that is still in flight when the clearing write is
stored may leave the bit either set or clear. A read of STATUS at the same
time as an event may show the bit either way, and the next read shows it.

5.7 Result port held
--------------------

While ``res_ready`` is low, ``res_valid`` and ``res_data`` hold. The result
FIFO fills, groups wait for room before they are launched, the drain queues
fill, the sequencer holds each pass's last step, the operand skid buffer fills
and ``op_ready`` falls. No result is lost or reordered, and the engine resumes
when ``res_ready`` rises. Column runs with CHAIN_OUT = 1 do not use the result
FIFO and do not wait for ``res_ready``. In the last engine of a chain,
``res_ready`` low during a chained column run breaks the contract. The engines
upstream keep sending, the cascade-in FIFO fills and beats are dropped with
CASCADE_DROP.

5.8 Row passes of a length that is not a multiple of four
---------------------------------------------------------

Each row pass starts on a new operand beat (Design Review, C5). A pass of
STEPS+1 steps takes ceil((STEPS+1)/4) beats, and the bytes of its last beat
that no step uses are discarded and do not set NAN. For example a pass of 9,
10 or 11 steps takes three beats and uses 8, 16 or 24 bytes of the third. The
next pass starts with byte 0 of the following beat.

5.9 Weight writes during a run
------------------------------

Weight beats may arrive at any time. Each super-tile write stalls the step
stream for one cycle, and a run with weight writes therefore runs below full
rate. Results are as in section 5.1.


6. Reset at the Ports
=====================

Let edge A be the first edge that samples ``rst_n`` low and edge E the first
edge that samples it high again. The handshake outputs (``op_ready``,
``res_valid``, ``reg_ack``, ``wl_credit``, ``casc_out_valid``) are low from
cycle A through cycle E. The top's logic ignores its inputs at edges A+1
through E and works normally from edge E+1. The tiles follow one cycle later,
in reset at edges A+2 through E+1. No transfer completes at edges A+1 through
E+1. Table 4 gives each port on entry to and exit from reset.

A reset sampled low at edge A alone (E = A+1) puts the tiles in reset at
edge A+2 only, while their outputs of cycle A+1 still hold a beat from before
the reset. The top's logic therefore stays in reset one edge longer, at edges
A+1 and A+2, and works normally from edge A+3. For such a reset every edge and
cycle E+n of this section and of Table 4 reads E+n+1: the handshake outputs
are low from cycle A through cycle E+1, ``op_ready`` rises in cycle E+2,
``wl_credit`` is high in cycles E+2 to E+9, and no transfer completes at
edges A+1 through E+2. A reset of two edges or more is unchanged.

.. table:: Table 4. Ports at reset

   =============  ==================================  ================================================
   Port           Transfer at edge A                  After reset
   =============  ==================================  ================================================
   ``op_``        completes, the beat is discarded    ``op_ready`` rises in cycle E+1, so the first
                                                      beat is taken at edge E+2. A beat not yet taken
                                                      may be withdrawn from cycle A on. One that is
                                                      still offered is taken at edge E+2 as the first
                                                      beat of the next run
   ``res_``       completes, the beat is delivered    ``res_valid`` stays low until a run gives a
                                                      result
   ``reg_``       completes, a write stored one       a request held through reset or first sampled
                  edge earlier is undone by reset     at E+1 completes at edge E+3 at the earliest
   ``wl_``        a beat or credit is discarded,      ``wl_credit`` is high in cycles E+1 to E+8
                  and the sender holds no credit      (eight credits). The first credit is sampled at
                  after reset                         edge E+2, so a beat sampled before edge E+3 is
                                                      a violation
   ``casc_in_``   the beat is discarded               a beat sampled at E+1 or later is dropped and
                                                      sets CASCADE_DROP, because no run is armed
   ``casc_out_``  completes, the beat is delivered    ``casc_out_valid`` stays low until a chained
                                                      column run sends a beat
   test ports     not affected by reset               not affected by reset
   =============  ==================================  ================================================

Reset ends any run and clears BUSY, the status bits and all registers,
including WEIGHT_TARGET. A super-tile with fewer than three beats is
discarded. A complete super-tile that is not yet written when reset arrives is
either written whole or not at all, and the sender must send again each
super-tile whose write it has not seen (WEIGHT_TARGET advances when a
super-tile is written). The macros keep their contents. Beats sampled on
``casc_in`` at edges A through E are ignored without a status bit.

A chain is reset together, with engine e receiving the reset of engine 0
delayed by 7·e cycles like its other inputs (Specification, section 5).


7. Test Ports
=============

``test_mode`` is static. It must rise while ``scan_en`` is low, at least one
cycle before the first shift, and stay high through every shift and capture
of a test. It may fall only after ``rst_n`` has been sampled low at three
edges, which clears the tiles' read and write valid registers, and ``rst_n``
must stay low until it has fallen. While ``test_mode`` is high the macros'
chip enables are held low, so the macros neither read nor write. Neither
mode times a change of ``test_mode``, since ``func`` holds it low and
``shift`` holds it high.

A sequence that breaks the rule can change the stored weights, and a reset
followed by a reload of the weights is then needed. A shift or capture edge
while ``test_mode`` is low lets the tiles' read and write valid registers,
loaded from the chains, read or write a macro at an address and with data
taken from the chains. ``test_mode`` falling before those registers have
been cleared by reset has the same effect at the first edge after it falls.
``test_mode`` rising during a run drops every macro access while it is
high: a super-tile written in that time is lost, and the results of the
run have no meaning.

``scan_en`` selects shift when high. The engine registers it once before it
reaches the scan flops and the tiles, so the chains shift from the second
edge after ``scan_en`` rises and capture from the second edge after it
falls, and ``test_mode`` must stay high for one edge after ``scan_en`` has
fallen. A tile on its own takes ``scan_en`` at its pin.

Each of the engine's chains 4 to 19 passes one register of the top between
``scan_in`` and the tile's chain and one between the tile's chain and
``scan_out``, so the chain seen at the engine's ports is two flops longer
than the tile's own. These two registers shift and capture like every other
scan flop. In a capture cycle the first
loads ``scan_in`` and the second the tile's ``scan_out``.
