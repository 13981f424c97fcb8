==========================================
Sparse Weight Engine Specification
==========================================

1. Design
=========

The sparse weight engine (``sparse_engine``) holds one copy of a 2:4 sparse
FP8 weight matrix and multiplies it by a vector in either orientation. Row
mode computes W·x for the forward pass and column mode computes Wᵀ·g for the
backward pass, both from the same stored copy and both at 128 nonzero
multiply-accumulates per cycle. The engine is four identical hardened tile
partitions (``sparse_tile``) around a top-level spine, built on ASAP7 at
1.06 GHz. A training accelerator carries 1,024 engines and chains them through
the cascade ports.

The names in Table 1 are fixed, because the constraints, the sign-off
configuration and the flow scripts use them.

.. table:: Table 1. Fixed names

   ==========================================  ==============================================
   Item                                        Name
   ==========================================  ==============================================
   Top level, module and sign-off name         ``sparse_engine``
   Partition, module and sign-off name         ``sparse_tile``
   Partition instances, in cascade order       ``u_tile_nw``, ``u_tile_ne``, ``u_tile_se``,
                                               ``u_tile_sw`` (tile index t = 0 to 3)
   Clock port and SDC clock                    ``clk``
   Reset                                       ``rst_n``, active low, synchronous
   Modes                                       ``func`` (943 ps), ``shift`` (10 ns)
   Sizing parameter                            ``LANES`` in package ``engine_pkg``, 32
   Value memory                                ``fakeram_256x64`` behind ``weight_value_ram``
   Index memory                                ``fakeram7_256x32`` behind ``weight_index_ram``
   Clock gate                                  ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``
   ==========================================  ==============================================

The ports and registers are specified in the Interface Specification. The
N:M pattern notation follows *Configurable Sparse DSP Chain*, section 3
(Sparsity Patterns, Pruning, and Compression Support), and the coordinate
metadata and multiplier gating follow *Systematic Modeling and Design of
Sparse Tensor Accelerators*, in its treatment of zero-aware gating.

1.1 Units
---------

The tile contains the units in Table 2.

.. table:: Table 2. Tile units

   ======================  ==============================================================
   Unit                    Function
   ======================  ==============================================================
   ``tile_control``        reset register, port valids, stage valids, first and last
   ``tile_weight_store``   four value and four index macros, whole-super-tile access
   ``tile_decoder``        row-set and column-set decode into operand and value selects
   ``tile_operand_mux``    operand and value muxes, zero and NaN detection
   ``fp8_multiplier``      32 lanes, exact E4M3 product in fixed point, zero gating
   ``tile_adder_tree``     32 products into eight sums
   ``tile_accumulator``    eight 48-bit accumulators and the three-entry drain queue
   ``tile_cascade``        column add, row slot fill and pass-through
   ======================  ==============================================================

The top contains the units in Table 3.

.. table:: Table 3. Top units

   ==========================  ==========================================================
   Unit                        Function
   ==========================  ==========================================================
   ``reset_pipeline``          registered reset for the spine, the ports and each tile
   ``engine_registers``        register port and register file
   ``engine_sequencer``        run descriptor, step addresses, stalls, drain accounting
   ``engine_operand_stage``    step registers, row broadcast and column split
   ``engine_north_station``    operand skid buffer, cascade-in FIFO, launch register
   ``engine_spine_station``    cascade register between the tile pairs
   ``engine_south_station``    cascade out, eight ``fxp_to_fp32``, result FIFO
   ``engine_weight_load``      credits, beat FIFO, super-tile assembly, tile write
   ==========================  ==========================================================


2. Data Format and Arithmetic
=============================

2.1 E4M3 values
---------------

Weights and operands are FP8 E4M3: sign in bit 7, exponent in bits [6:3] with
a bias of 7, mantissa in bits [2:0]. An exponent of 0 gives the subnormal
0.mmm × 2^-6. There is no infinity. The codes 0x7F and 0xFF are NaN, and 0x00
and 0x80 are zero. The largest magnitude is 448 and the smallest nonzero
magnitude is 2^-9.

2.2 Blocks
----------

The matrix is pruned in 4x4 blocks so that every row and every column of a
block keeps two values, which may still be numeric zero. A block is stored as
one 64-bit value word and one 32-bit index word, laid out as in Table 4. In the
table, r is the row in the block, c the column, and j selects the lower (0) or
higher (1) of the two coordinates.

.. table:: Table 4. Block words

   ============  ==================  ===============================================
   Word          Bits                Content
   ============  ==================  ===============================================
   Value         [8k+7:8k]           value k, with k = 2r + j (row order, lower
                                     column first)
   Index, row    [2k+1:2k]           column coordinate (0 to 3) of value k,
   set                               k = 0 to 7
   Index,        [16+2m+1:16+2m]     row coordinate (0 to 3) of the j-th nonzero of
   column set                        column c, with m = 2c + j (lower row first)
   ============  ==================  ===============================================

The two sets must describe the same pattern for the two modes to compute W
and Wᵀ of one matrix. The lane rules of section 3.3 define the result for any
index word.

2.3 Super-tiles and weight beats
--------------------------------

A super-tile is 8x8, four blocks in a 2x2 arrangement. Slot s = 2·br + bc holds
the block in block row br and block column bc. Super-tile row r8 = 4·br + r
and column c8 = 4·bc + c. The top writes a whole super-tile to a tile in one
cycle, and the weight-load port delivers it in three 128-bit beats. Table 5
gives both layouts.

.. table:: Table 5. Super-tile write data and weight-load beats

   ======================  ======================  ==============================
   Field                   Bits                    Content
   ======================  ======================  ==============================
   ``wr_data``             [64s+63:64s]            value word of slot s
   ``wr_data``             [256+32s+31:256+32s]    index word of slot s
   ``wl_data``, beat 0     [63:0], [127:64]        value words of slots 0 and 1
   ``wl_data``, beat 1     [63:0], [127:64]        value words of slots 2 and 3
   ``wl_data``, beat 2     [32s+31:32s]            index word of slot s
   ======================  ======================  ==============================

Beat b of a super-tile is therefore ``wr_data[128b+127:128b]``.

2.4 Fixed point
---------------

Products, sums, accumulators, drain queues and the cascade use 48-bit two's
complement fixed point with 18 fraction bits. An E4M3 magnitude is an integer
multiple of 2^-9. A product of two is then an integer multiple of 2^-18 and is
exact with 18 fraction bits. The largest product is 448² = 200,704, below 2^18,
so a product needs 37 bits with its sign. The 48-bit format reaches 2^29 and
leaves 11 bits of headroom.

Sums wrap modulo 2^48. A signed overflow in the accumulation (the first step
of a pass loads the accumulator and does not add) or in a cascade add sets the
sticky OVERFLOW status bit. The column cascade adds in the order
((((cascade input or 0) + ``u_tile_nw``) + ``u_tile_ne``) + ``u_tile_se``) +
``u_tile_sw``. The adder tree cannot overflow. A tile's accumulation cannot
overflow either, because a pass of 256 steps sums at most 1,024 products
(about 2.06 × 10^8 < 2^29). Overflow can therefore only occur in the cascade,
where four tiles (about 8.2 × 10^8) or a large cascade input exceed 2^29.

2.5 NaN and zero
----------------

A NaN value or operand is treated as zero and sets the sticky NAN status bit.
NAN is set when, in a valid step, any of a tile's 32 lanes has a NaN in the
value or the operand it selects. With a valid pattern each operand byte of a
step is used by some lane, and a NaN anywhere in the step's eight operand bytes
sets NAN. The unused bytes of a row pass's last operand beat are not part of
any step and do not set it.

A lane whose selected value or operand is zero or NaN is gated. Its input
registers hold their last contents and its product is forced to zero. Nothing
is skipped, and gated lanes count toward the throughput of section 4.

2.6 FP32 results
----------------

The south station converts each 48-bit result to FP32 with round to nearest,
ties to even. Zero converts to +0. The smallest nonzero magnitude is 2^-18 and
the largest is 2^29, both far inside the normal FP32 range. A nonzero result
is therefore always a normal number, and no subnormal, infinity or NaN is
produced. A result with more than 24 significant bits is rounded.


3. Dataflow
===========

3.1 Storage and steps
---------------------

Each tile has four slots, and each slot is one value macro and one index
macro. Word a of the slot's macros holds that slot's block of the super-tile at
address a. A step reads one super-tile, all eight macros at one address. At one
address the four tiles hold super-tiles that share a column block and cover 32
consecutive rows, tile t holding rows 8t to 8t+7. The 256 addresses hold, for
example, a 256x256 matrix as eight row stripes of 32 column blocks.

3.2 Runs, passes and steps
--------------------------

A run is started by a write of START and is described by the registers MODE,
BASE, STRIDE, STEPS, PASSES and BASE_STEP, copied at START together with
CHAIN_IN and CHAIN_OUT. A run has PASSES+1 passes of STEPS+1 steps, all in one
mode. Step j of pass p reads address (BASE + p·BASE_STEP + j·STRIDE) mod 256.
The first step of a pass overwrites the accumulators and the last step pushes
them into the drain queue. Passes follow each other without a bubble.

The step stream stalls for a missing operand beat, for one cycle per weight
write, and when the drain-queue accounting of section 3.6 holds a pass's last
step. A chained column pass whose cascade beat is late stalls it through the
same accounting.

3.3 Lane mapping
----------------

Each tile computes 32 products per step in fixed lanes. In Table 6, colidx_s[k]
is the row-set entry k and rowidx_s[m] the column-set entry m of slot s, x[i]
and g[i] are operand byte i of the step, and value_s[k] is byte k of the value
word.

.. table:: Table 6. Lane mapping

   ========  ============  =========================================  =========================  ===============
   Mode      Lane          Value                                      Operand                    Sum
   ========  ============  =========================================  =========================  ===============
   row       (s, k)        value_s[k]                                 x[4·bc + colidx_s[k]]      row 4·br + k/2
   column    (s, m),       value_s[2·rr + h], rr = rowidx_s[m],       g[4·br + rr]               column 4·bc + c
             m = 2c + j    h = 0 if colidx_s[2·rr] = c, else 1
   ========  ============  =========================================  =========================  ===============

Each of the eight sums collects four products per step, and accumulator i
collects sum i over the pass.

3.4 Row mode
------------

All four tiles need the same eight x values in a step, and the operand is
broadcast. A 256-bit operand beat carries 32 x values and serves four
consecutive steps. Step j of a pass uses beat j/4 of the pass, bytes 8·(j mod 4)
to 8·(j mod 4)+7, and byte 8·(j mod 4) + c8 is x for super-tile column c8.
Each row pass starts on a new operand beat and takes ceil((STEPS+1)/4)
beats, and the unused bytes of its last beat are discarded. A row run takes
(PASSES+1)·ceil((STEPS+1)/4) operand beats.

A row pass gives four result beats in tile order. Lane i of beat t
(``res_data[32i+31:32i]``) is y of row 8t+i of the 32-row stripe. Row results
always go to the result FIFO, and CHAIN_IN and CHAIN_OUT have no effect in row
mode.

3.5 Column mode
---------------

Each tile needs the eight g values of its rows, and a step takes one whole
operand beat. Tile t takes bytes 8t to 8t+7, and byte 8t + r8 is g for row r8
of that tile's super-tile. A column run takes (PASSES+1)·(STEPS+1) operand
beats.

At the end of a pass the four tiles' column partials are summed along the
cascade in the order of section 2.4. One beat leaves per pass, and its lane i
is column i of the super-tile column block. With CHAIN_OUT = 0 the beat is
converted and written to the result FIFO. With CHAIN_OUT = 1 it leaves
unconverted on ``casc_out_data``, lane i at bits [48i+47:48i].

3.6 Drain queues and launch
---------------------------

Each tile pushes a pass's eight sums and its mode into a three-entry drain
queue exactly ``TILE_PUSH_LATENCY`` (8) cycles after it samples the pass's
last step at its port. All four tiles sample each step in the same cycle. The
north station launches a pass's beat group into ``u_tile_nw`` once all four
tiles have pushed the pass, in pass order, and the group then runs through
``u_tile_nw``, ``u_tile_ne``, the spine station, ``u_tile_se``, ``u_tile_sw``
and the south station.

A group is launched only when the result FIFO has room reserved for all of its
result beats: four for a row pass, one for a column pass with CHAIN_OUT = 0 and
none with CHAIN_OUT = 1. A chained column pass also needs its cascade beat,
which is taken from the cascade-in FIFO or, when that is empty, straight from
the ``casc_in`` pins into the launch register. The launch register drives
``u_tile_nw``'s cascade inputs with no logic between them, so the tile's
``casc_in_`` budget holds in that instance too. The decision to launch is made
from registered state and ``casc_in_valid`` in the cycle before. The drain
queues absorb the wait.

The groups are formed as in Table 7.

.. table:: Table 7. Beat groups

   ========  =====================  ============================================
   Mode      Launched beats         What each tile does
   ========  =====================  ============================================
   row       four consecutive       fills the first empty slot of the group with
             beats, zero data,      its queue head, clears the slot bit and pops
             ``casc_in_slot`` = 1
   column    one beat, cascade      adds its queue head to the beat and pops
             beat or zero,
             ``casc_in_slot`` = 0
   ========  =====================  ============================================

Because each tile fills the first empty slot, rows leave in tile order
whatever the skew between the tiles. A tile tells the beats apart with a
two-bit beat counter. A beat that arrives with the counter at zero and a
column entry at the queue head is a column beat, and any other beat belongs to
a row group (Interface Specification, section 2).

The sequencer holds a pass's last step while three passes have issued their
last step and have not yet been launched. The count ends at the launch and not
at the last pop. This is safe because ``u_tile_sw`` pops a launched group at
most seven cycles after the launch, while the next pass that the count admits
is pushed twelve cycles after the launch at the earliest.

3.7 Result order
----------------

Results leave in pass order. A row pass gives beats t = 0 to 3, and a column
pass gives one beat. A run ends (BUSY clears) when its last beat group has
left the south station, written to the result FIFO or sent on ``casc_out``.
Results may still wait in the result FIFO after BUSY has cleared. The
Interface Specification, section 3, gives the cycle from which BUSY reads 0.


4. Throughput
=============

4.1 Peak rate
-------------

A step performs 32 products in each tile and 128 in the engine, counting gated
lanes. At 2:4 sparsity this is 256 dense-equivalent multiply-accumulates per
cycle, or 135.7 G nonzero (271.5 G dense-equivalent) per second at 943 ps.
Column mode needs one operand beat per cycle to sustain it and row mode one
beat per four steps. The testbench reports the rates as
``row_macs_per_cycle`` and ``col_macs_per_cycle``.

4.2 Minimum full-rate pass lengths
----------------------------------

At full rate a step issues in each cycle, and the last steps of consecutive
passes of S steps issue S cycles apart. Three limits apply, with the latencies
of Table 8.

.. table:: Table 8. Latencies that set the minimum pass length

   ======  =====  ==============================================================
   Symbol  Value  Meaning
   ======  =====  ==============================================================
   Q       3      drain-queue entries
   P       8      ``TILE_PUSH_LATENCY``, port sample of the last step to push
   A       10     issue of a last step to its launch (step register, port
                  register, P)
   W       11     cycles a pass counts against the queues (A + 1, the count
                  is updated from a registered launch)
   F       11     result FIFO entries (ten plus the output register)
   R       12     launch of a beat to the return of its FIFO room (6 to the
                  south station, 3 conversion, 1 output register, 1 transfer,
                  1 count)
   ======  =====  ==============================================================

Drain queues. When a last step issues, floor(W/S) earlier passes still count,
and the step is held if that reaches Q. Full rate therefore needs

.. math::

   \lfloor W/S \rfloor \le Q - 1, \quad\text{that is}\quad S \ge \lfloor W/Q \rfloor + 1 = 4 .

Chain. A row pass puts four beats on the chain, which carries one beat per
cycle. A row pass therefore needs S ≥ 4.

Result FIFO. Beat b of the group launched m passes earlier still holds its room
when m·S < b + R. A row group launches at full rate when

.. math::

   4 + \sum_{m \ge 1} \#\{\, b \in 0..3 : mS < b + R \,\} \le F .

S = 6 gives 4 + 4 + 3 = 11 and S = 5 gives 4 + 4 + 4 = 12. A column pass to the
FIFO needs 1 + #{m ≥ 1 : m·S < R} ≤ F, which holds from S = 2.

Table 9 gives the result, with ``res_ready`` held high.

.. table:: Table 9. Minimum full-rate pass lengths

   =================================  ========  ==========================
   Pass                               Steps     Set by
   =================================  ========  ==========================
   row                                6         result FIFO
   column, CHAIN_OUT = 0              4         drain queues
   column, CHAIN_OUT = 1              4         drain queues
   =================================  ========  ==========================

Shorter passes run correctly at a lower rate. The figures change with any of
the latencies in Table 8.


5. Chaining Engines
===================

Cascade input has no ready, so a chain of engines runs in delayed lockstep
(Design Review, C1). Engine e of a chain (e = 0 at the head) must receive
exactly the inputs of engine 0 delayed by 7·e cycles: reset, register
requests, operand beats, weight beats and ``res_ready``. Only the CHAIN_IN and
CHAIN_OUT bits written with START differ. The head has CHAIN_IN = 0 and the
others CHAIN_IN = 1. All engines but the last have CHAIN_OUT = 1. The
last engine has CHAIN_OUT = 0 and must hold ``res_ready`` high from START
until the run's last result. Software may decide on any engine's STATUS read,
the head's included. Under the contract, a START written after one engine has
read BUSY = 0 finds BUSY clear at every engine.

Under this contract the cascade beat of pass k reaches the ``casc_in`` pins of
engine e one cycle before engine e is ready to launch pass k, because a beat
takes seven cycles from ``casc_in`` to ``casc_out`` (Table 13). The beat is
then loaded straight from the pins into the launch register, the cascade-in FIFO stays
empty, and the chain runs at full rate. The FIFO (four beats) absorbs small
departures from the contract. Beats outside an armed run, or beyond a full
FIFO, are dropped and set CASCADE_DROP, as the Interface Specification
describes.

A chain is reset together. Each engine's operand sender withdraws any beat
not yet taken at its engine's edge A (Interface Specification, section 6),
because in the seven cycles before its reset an engine behind the head
receives no cascade beats and can take fewer beats than the head. Resetting
one engine alone breaks the lockstep.


6. Weight Load
==============

The sender sends 128-bit beats on ``wl_`` against credits. It holds no credit
after reset (Design Review, C4). After reset the engine returns eight credits,
one per cycle, and after that one for each beat taken out of its eight-entry
beat FIFO. A beat sent without a credit is a violation of the protocol, and
the outcome is undefined.

The top assembles three beats into a super-tile (Table 5) and writes it in one
cycle to tile WEIGHT_TARGET.tile at WEIGHT_TARGET.address, driving
``wr_valid`` of that tile only. WEIGHT_TARGET then advances by one super-tile.
The whole step stream stalls for the write cycle so that the four tiles stay
in step, and a step never meets a write at a tile port. A step therefore reads
either the old or the new super-tile, never a mix. A reset discards a partly
assembled super-tile.

A write to CONTROL or WEIGHT_TARGET waits for its acknowledge until every
super-tile completed before the request has been written (Design Review, C3).
The Interface Specification gives the exact rule.

Such a write waits for a completed super-tile for one cycle, never more, so
the register port's branch that counts down the super-tiles still to be
written while a write waits is never taken, and coverage lists it as not
reached. Let the third beat of a super-tile be sampled on ``wl_`` at edge n.
It is in the port register in cycle n, and at edge n+1 it is pushed into the
weight FIFO and counted as pending. The beat before it left the FIFO at edge
n+1 at the latest, so in cycle n+1 the third beat is the FIFO's only entry
and its head. The FIFO pops its head in every cycle in which it holds a beat,
so the super-tile is taken for its write in cycle n+1 and the pending count
is zero again at edge n+2. At most one beat arrives per edge, with or without
credits, so the FIFO never holds more than one beat and the pending count is
never more than one, and in the only cycle in which it is one the super-tile
is also being taken for its write. A write that starts to wait in cycle n+1
therefore finds no super-tile remaining. It is served in cycle n+2 and stored
and acknowledged at edge n+3. The hold that keeps a third beat in the FIFO
while a WEIGHT_TARGET write is stored is raised in cycle n+2, when the
assembly is back at the first beat of a super-tile, so it holds nothing back.


7. Reset
========

The engine has one clock domain and one synchronous, active-low reset. The top
registers ``rst_n`` once, in one register for the spine logic and one for each
tile, and each tile registers its copy again at its port. The top's logic
therefore follows ``rst_n`` by one cycle and each tile follows the top by one
more. The tile's lag never loses a step or a write, because the top drives
``step_valid`` and ``wr_valid`` from registers that leave reset a cycle before
the tile does. After a reset sampled low at one edge only, the tiles' outputs
of the cycle before still hold a beat when the top would leave reset, so the
top's reset is held one edge longer for such a reset. The top keeps the two
previous samples of ``rst_n`` for this.

Reset clears the control registers only. It ends the run, empties the drain
queues, the operand skid buffer, the cascade-in FIFO, the weight-load FIFO and
the result FIFO, discards a partly assembled super-tile and returns the
registers to their reset values. Datapath registers are not reset and the macros
keep their contents. The accumulators need no reset, because the first step of
a pass overwrites them.

While the logic behind a port is in reset the port accepts no transfer:
``op_ready``, ``res_valid``, ``casc_out_valid``, ``reg_ack`` and ``wl_credit``
are low, and ``casc_in`` is ignored without setting a status bit. These
handshake outputs are reset from ``rst_n`` directly as well as from the
registered reset. They are therefore already low in the first cycle in which the
top's logic ignores its inputs. The Interface Specification gives the cycle
of each port on entry to and exit from reset.


8. Scan and Clock Gating
========================

Scan is full, with mux-D scan flops stitched by location at each level. A tile
has four chains and the top four, giving the engine 20 chains split as in
Table 10. The scan ports exist in the RTL of both levels, and the flow
stitches the chains. The tile ties ``scan_out`` low in its RTL. A tile's chain
enters and leaves through one scan stage register of the top at each end, so
that every tile scan pin faces a register of the top and the engine's shift
budget never adds to the tile's. For the same reason the top registers
``scan_en`` once (``scan_enable_q``) and drives its own scan flops, its
clock gates and the tiles' ``scan_en`` pins from that register. A change of
``scan_en`` therefore reaches the scan flops one edge later: the first shift
edge is the second edge after ``scan_en`` rises, and the first capture edge
the second after it falls. The register is a plain flop and is on no chain.

.. table:: Table 10. Scan chains

   ===========================  =================
   Chains                       Owner
   ===========================  =================
   ``scan_in/out[3:0]``         top
   ``scan_in/out[7:4]``         ``u_tile_nw``
   ``scan_in/out[11:8]``        ``u_tile_ne``
   ``scan_in/out[15:12]``       ``u_tile_se``
   ``scan_in/out[19:16]``       ``u_tile_sw``
   ===========================  =================

Each clock gate is a ``clock_gate`` (ICGx1 with ``SE`` on the scan enable),
enabled by the valid of the stage it clocks and held open in shift. The wide
port data registers of the tile are gated by their valid pins.
``test_mode`` holds the macros' chip enables low. Note that the macro model
drives unknown read data while its chip enable is low. The SRAM output
registers therefore load only in the cycle after a read.


9. Clocking
===========

There is one clock, ``clk``, entering on the north edge. Table 11 gives the
timing environment of both modes.

.. table:: Table 11. Clocks and corners

   ================================  ================================================
   Item                              Value
   ================================  ================================================
   ``func`` period                   943 ps (1.06 GHz)
   ``shift`` period                  10 ns (100 MHz)
   Setup uncertainty                 35 ps, both modes
   Hold uncertainty                  8 ps, both modes
   Derate                            ±5% on cells and nets (0.95 early, 1.05 late)
   Macro derate                      ±10% on the typical-only macro view
   Slow corner                       SS, 0.63 V, 100 °C, maximum RC
   Fast corner                       FF, minimum RC
   Checks                            setup and hold in both modes at both corners
   ================================  ================================================

The macros have one typical Liberty view (218 ps clock to output, 50 ps setup
and hold), which is used at both corners with a ±10% derate. Any
timing figure on a path through a macro rests on this abstract view and is an
estimate. In ``func`` the SDC holds ``test_mode`` at 0 and the scan enable
at 0 by case analysis. At the top the case is set on the output of
``scan_enable_q``, since a case analysis does not pass a register, and
``scan_en`` itself is timed into that register like any input. In ``shift``
the SDC holds ``test_mode`` at 1, since it is static through a test, and
times ``scan_en`` as a data input with the 3 ns budget of every other port,
so that every scan flop's ``SE`` pin and every clock gate's test enable is
checked at 100 MHz at SS and for hold at FF.

9.1 Clock network
-----------------

Every clock net carries a non-default routing rule of twice the layer's
spacing at the layer's width: ``clock_trunk`` on the nets from the clock port
to the last buffer, including every net that feeds a buffer or a clock gate,
and ``clock_leaf`` on the nets from the last buffer or clock gate to the
registers, the macros and the tiles' ``clk`` pins. The clock switches every
cycle next to every data net, and both levels' hold rests on its skew, so
the spacing keeps the neighbours' coupling off it. Until release 1.4 the
trunk rule also doubled the width, but the router kept none of it on M2 to
M7, whose width tables list only the least width and five times it and
more, and wrote every trunk wire at the least width and default spacing.
Clock nets are routed on M4 to M6 in the tile and on M4 to M7 at the top,
above the rows' pin access. The rules are given once the tree stands, before
the arrivals that place the macro buffers, the port registers and the taps'
delay are read, because they move those arrivals. On sign-off's extraction
the clock nets carry 23.2% of their capacitance as coupling in the tile and
27.7% at the top in release 1.7 (run S29, ``make clock-nets``), 23.2% and
27.9% in release 1.6 (run S27), and 22.7%
and 27.6% in release 1.5 with the rule kept (run S24), against 24.8% and
30.7% with the trunk rule dropped in release 1.4.

The top's tree follows the spine. A root buffer (BUFx24) beside ``clk`` on
the north edge drives a trunk of two levels down the middle of the spine: one
buffer (BUFx16f) at the middle of the taps' height range, which drives one
buffer (BUFx16f) at the middle height of the northern taps and one at that
of the southern taps. These feed one tap (BUFx16f) for each module of the
spine that clocks 40 sinks or more, at the height of its sinks, and one tap
(BUFx12f) in the spine beside each tile's ``clk`` pin. In this design the
stations are the north station, the south station, the sequencer, the
register block and the weight load. Registers of the top level and of
smaller modules hang on the nearest station's tap. Every tap thus lies
behind the same three cells and about the same length of trunk wire. The
tree builder first builds the tree behind each clock gate and then the tree
below each station's tap, with at most 40 sinks a leaf and 25 ps of skew.

The tree is then brought onto the top's mean register arrival at SS and FF
together, in four steps. Buffers in front of the earlier taps bring each
station's mean to the latest station's: whole buffers while at least one
more fits into what is missing at SS, then the tap buffer and the last two
delay buffers, slow cells among them, sized in turn to what leaves the least
distance at the worse corner. Buffers in front of each tile's ``clk`` pin
put the middle of the tile's register arrival on the top's mean in the same
way. Each clock gate whose registers' mean lies more than 5 ps from the
top's mean is sized together with the buffers that it drives directly; one
still late at both corners is fed from the input of the buffer that drives
it, sized again there, bare or behind a sized delay buffer, whichever
leaves it nearer; one still early gets a sized delay buffer. Each step is
kept only where it brings the gate nearer. Last, each leaf buffer whose
registers lie more than 5 ps from the mean is sized; a leaf still early at
both corners gets a delay buffer in front, and one still late is fed from
its parent's input through a delay buffer, beside the parent or beside the
leaf, whichever leaves it nearer, where no other register below that net
ends later than the window or than it stood (the registers that the move
makes earlier are trimmed in the next pass). No register changes leaf
and no leaf leaves its tap's or its clock gate's tree. A clock buffer that
these moves leave without a load is taken out with its net. Routed, the
port registers of release 1.7 lie from -6.8 to +12.2 ps of the mean at SS
and from -4.1 to +8.2 ps at FF (run S29; release 1.6 -7.5 to +13.4 and
-5.7 to +9.4 ps, run S27; release 1.5 -4.7 to +6.5 and -6.1 to +5.7 ps,
run S24), against -14.6 to +18.9 ps and -20.0 to +20.6 ps in
release 1.4; the window of 5 ps is the tree's target, not a limit after
routing.

Releases 1.3 and 1.4 were built with an earlier form of this tree. Its trunk was one
net from the root to every tap, 150 um long,
whose wire gave the southern taps about 26 ps more than the northern ones.
The northern stations made that up with buffers, whose delay at FF is about
0.63 of that at SS, so stations balanced at SS stood up to 9.8 ps apart at
FF. Between the placements of releases 1.2 and 1.3 the port registers'
spread at the clock-tree stage then changed by 14% at SS and 26% at FF.
With the tree of releases 1.5 and 1.6 it changed by 2.9% and 9.6%, the
spread of all registers by 15% and 9.6%, and the clock buffers by 1.8%
(run record *Crosstalk closure and clock network*, section 8, Table 7).
With the gate and leaf steps of release 1.7 described above, the spread of
all registers, from the earliest to the latest register of the top, is
14.6 and 15.9 ps at SS (8.9%) and 14.0 and 13.1 ps at FF (6.4%), with 696
and 681 clock buffers (2.2%); the port registers' spread is 10.4 and 9.7 ps
at SS (6.7%) and 8.5 and 9.6 ps at FF (13%) (runs K13 and K14, section
12, Table 16). On release 1.7's own placement, which is release 1.6's, the spread of all registers
is 11.2 ps at SS and 9.3 ps at FF with 656 clock buffers (run K15, and
the clock-tree stage of run S29 figure for figure; 12.5 and 10.5 ps with
652 buffers in release 1.6, run S28). The mean register arrival
at the clock-tree stage rose from 292 to 323 ps at SS. A tree grown from the
port alone held 375 to 642 buffers on one placement for leaf limits of 24 to
64, with no steady trend.

In the tile, a register on the ungated tree that launches an output port and
is clocked more than 10 ps after the mean, or that captures an input port
and is clocked more than 10 ps before it, moves to the nearest leaf within
25 um whose arrival lies nearer the mean, since the port shares count from
the mean arrival. Each arrival is taken midway between its early and late
arrival, as the mean is; releases 1.3 to 1.5 set the late arrival against
the mean, which shifted that window by about 10 ps. The eight cascade
lanes' clock gates and the leaf buffers below them are then sized so that
each lane's registers stand 5 ps after the mean at SS. Those registers
capture ``casc_in`` through the 48-bit add, the tile's longest input paths,
which lost 17 to 20 ps of their time to the crosstalk terms in run S25,
and launch ``casc_out``, whose paths kept 34 ps with the terms: the later
clock moves 5 ps from ``casc_out`` to the add (run record *Crosstalk
closure and clock network*, section 11).

9.2 Crosstalk
-------------

Sign-off times without crosstalk. The project reads it with the layout
tool's crosstalk terms, which delay late edges and hasten early ones by each
net's share of coupled capacitance in the extraction and by the neighbours
whose timing windows meet it, on the same SDC, corners, derates and
parasitics as sign-off, with no other terms. ``make crosstalk`` reads the
tile, the engine with IDENT and the four tile instances flat, in both modes,
setup at SS and hold at FF, and fails on any failing endpoint. Every layout
stage from the clock tree on times and repairs with the same terms, so that
repairs sharpen the edges and pad the early paths that coupled wires need,
by their timing windows. The layout tool's blanket buffering of every net
into or over a block stays off. Glitches on quiet nets are not analysed, and
coupling across a tile's edge is not seen, because tile and top are
extracted apart.

Hold repair at the top mends misses rather than margins, from release 1.4 on.
Under the crosstalk terms an endpoint's hold slack already holds what its
switching neighbours take from the early edge, so a margin set against
coupling would be paid twice: the repair stage after the tree keeps 3 ps, the
repair on global routes a margin just under zero, and the routed ECO stage
mends each register input that its own extraction reads under 8 ps, with a
buffer where the path's setup allows and otherwise with slower cells of the
same footprint. The tile keeps its margins of release 1.3.


10. Floorplan
=============

10.1 Engine
-----------

The engine is a rectangle with a vertical spine. ``u_tile_ne`` and
``u_tile_se`` are placed R0 east of the spine, and ``u_tile_nw`` and
``u_tile_sw`` MY west of it, which turns the port edge of each tile to the
spine.
The plain channel between the north and south tile on each side is at most
12 um. The west channel carries the weight-load path from the ``wl_`` pins on
the west edge to the spine. The top's logic lies in the spine in three
stations: north, middle (spine station) and south.

Table 12 places the engine pins.

.. table:: Table 12. Engine pins by edge

   ==========  ===========================================  ======  ==============
   Edge        Ports                                        Pins    Layers
   ==========  ===========================================  ======  ==============
   north       ``clk``, ``rst_n``, ``op_``, ``casc_in_``    645     M5, M7
   south       ``res_``, ``casc_out_``, ``reg_``, test      768     M5, M7
   west        ``wl_``                                      130     M4, M6
   ==========  ===========================================  ======  ==============

North pins sit at the spine's north end and south pins at its south end.
Engines abut north to south in a chain. ``casc_in_data[i]`` on the north
edge and ``casc_out_data[i]`` on the south edge sit at the same x on the same
layer, and likewise the two cascade valids (Design Review, C2). The other
north and south pins take separate positions, to avoid touching an
unrelated pin of the neighbouring engine.

The spine station's registers stand in a column in the east channel, each
beside the ``u_tile_se`` pin that it drives, because that tile's
``casc_in_`` share is the tightest of the tile and the station's inputs
from ``u_tile_ne`` have most of the period to spare. The registers are
locked there through global placement. Buffers in front of each tile's
``clk`` pin put the middle of the tile's register clock arrival on the
top's mean at SS, since the tile's port shares count from that arrival.

The top is closed against the tiles' Liberty views, which see only the
tiles' own paths. Its repair therefore also works to the tiles' shares:
each tile pin whose share leaves less slack than its view gets a path delay
exception in the flow alone, sized so that the pin keeps 5 ps inside its
share or zero minimum delay beyond the repair margins. After detailed
routing an ECO stage takes the RVT logic of setup-critical paths to LVT and
removes hold buffers that the routed top does not need, wherever 15 ps of
hold stay (Tile Port Budget Record, section 5).

10.2 Tile
---------

In its own frame the tile has all of its ports on the west edge. Bit i of
``casc_in_data`` and bit i of ``casc_out_data`` lie side by side, so the hop
between mirrored partners runs straight across the spine. The eight macros sit
in two rows on the east side with their pins facing west, each value macro
beside the index macro of the same slot. The logic lies between the macros and
the port edge in data-flow order: SRAM output registers, decoders and
multipliers, adder trees and accumulators, and the cascade adders next to the
pins. The outer macro column reaches the logic over the inner one on M5 and M6.

10.3 Layers and power
---------------------

Tiles route signals on M1 to M6 and have their supply pins on M6. The top
routes signals on M1 to M7 and carries power on M8 and M9, which reach the
tiles' M6 pins through M7 and its vias. The connection from M6 to M7 needs an
explicit cut pitch for the V6 array.


11. Timing Budgets
==================

11.1 Cascade latency
--------------------

A beat passes from ``casc_in`` to ``casc_out`` through the registers in Table
13, seven cycles against the limit of eight. The testbench reports the figure
as ``cascade_latency_cycles``.

.. table:: Table 13. Cascade path

   =====  ======================================================
   Cycle  Register
   =====  ======================================================
   1      north station, launch register
   2      ``u_tile_nw`` output register
   3      ``u_tile_ne`` output register, after the cross-spine hop and add
   4      spine station
   5      ``u_tile_se`` output register
   6      ``u_tile_sw`` output register, after the cross-spine hop and add
   7      south station, ``casc_out`` register
   =====  ======================================================

11.2 Tile port budgets
----------------------

One tile constraint set holds in all four instances and both orientations. A
port budget is the share of the 943 ps period that lies outside the tile, and
it is applied as the port's input or output delay. Table 14 gives the first
budgets, and section 11.4 those in force.

.. table:: Table 14. Tile port budgets

   ==========================================  =====  ==========  ===================
   Ports                                       Share  Delay       Path inside tile
   ==========================================  =====  ==========  ===================
   ``casc_in_``                                40%    377 ps      pin to 48-bit add
                                                                  to output register
   ``casc_out_``                               70%    660 ps      register to pin
   ``step_``, ``wr_``                          35%    330 ps      pin to port register
   ``rst_n``, ``scan_en``, ``test_mode``,      35%    330 ps      register to register
   ``scan_in``, ``status_``, ``scan_out``
   ==========================================  =====  ==========  ===================

The cross-spine hop (``u_tile_nw`` to ``u_tile_ne``, and ``u_tile_se`` to
``u_tile_sw``) is timed by two tile budgets at once, and the two shares outside
must add to more than 100%. With 35 ps of setup uncertainty the path has 908 ps.
The driving tile keeps 943 − 660 − 35 = 248 ps from its clock to its pin, and
the receiving tile 943 − 377 − 35 = 531 ps for its input wire, its add and
setup. The remaining 908 − 248 − 531 = 129 ps cover the spine crossing (about
7 ps) and the skew between the two tiles' clock trees (about 25 ps with
derate). A 55% share for ``casc_out_`` would give the driver 389 ps, and
389 + 531 = 920 ps exceeds 908 ps before the wire and skew, which fails flat by
about 45 ps while each tile passes alone (Design Review, R1).

11.3 Engine port budgets
------------------------

The engine budgets are listed with the ports in the Interface Specification.
The cascade ports have 613 ps (65%) outside on each side, because abutted
engines have no station between them. Two abutted engines therefore leave
0.30 × 943 + 35 = 318 ps between the south station's ``casc_out`` register and
the next engine's launch register.

11.4 Budget record
------------------

The tile budgets were rebudgeted once, after the first flat timing with
extracted parasitics across both levels (run B of the Tile Port Budget
Record). Table 15 records them. Table 14 gives the budgets before the move,
and the After column the budgets in force. Each reason is the edge time of
the worst path in the worst instance at SS, counted from that tile's mean
clock arrival.

.. table:: Table 15. Budget record

   ==========================  ===============  ===============  ===============================
   Ports                       Before           After            Reason (flat, run B)
   ==========================  ===============  ===============  ===============================
   ``casc_in_``                40% (377 ps)     44% (414 ps)     ``u_tile_nw`` arrival 403 ps
   ``casc_out_``               70% (660 ps)     70% (660 ps)     589 ps used outside, no move
   ``step_``                   35% (330 ps)     52% (490 ps)     ``u_tile_se`` arrival 472 ps
   ``wr_``                     35% (330 ps)     60% (565 ps)     ``u_tile_ne`` arrival 542 ps
   ``rst_n``, test, status     35% (330 ps)     73% (688 ps)     ``scan_in`` arrival 676 ps,
                                                                 ``scan_out`` 620 ps outside
   ==========================  ===============  ===============  ===============================

With 70% and 44% the two shares of a cross-spine hop add to 114%, which
leaves 167 ps of the 908 ps for the spine crossing and the skew between the
two tiles. The hops kept 129.6 ps (``u_tile_nw`` to ``u_tile_ne``) and
161.5 ps (``u_tile_se`` to ``u_tile_sw``) of setup slack at SS before the
move, and 198.6 ps and 196.3 ps after it.

Flat timing judges every group of every instance against these budgets and
the zero minimum delays, in both modes at SS and FF, and fails on any group
outside them. In the routed engine of run S3 every group lies at least
17.5 ps inside its limit in both modes, and in both engines of run S4, the
frozen one and that of release 1.1, at least 19.1 ps (Tile Port Budget
Record, section 5).


12. Measured Performance
========================

The figures of this section come from the testbench on the RTL and from the
sign-off power analysis. The testbench figures were printed by a run of the
testbench on commit b69a344 (``signoff run signoff/sparse_engine.toml --only
lock,design,bench``), and the sign-off runs E7, S1, S3 and S4 gave the same.
The power figures of both levels come from the clean sign-off S4 of commit
b26d1cb, with the macros counted once (section 12.5). Table 16 gives the
figures.

.. table:: Table 16. Measured figures

   ===================  ==================================  ====================  =========================
   Figure               Case                                Measured              Run
   ===================  ==================================  ====================  =========================
   Cascade latency      ``chain``, eight beats              7 cycles              testbench, commit b69a344
   Row throughput       ``workload``, row passes of 32      128 nonzero MACs per  testbench, commit b69a344
                        steps                               cycle
   Column throughput    ``workload``, column passes of 8    128 nonzero MACs per  testbench, commit b69a344
                        steps                               cycle
   Tile power, TT       ``workload`` activity, assumed      38.3 mW, estimate     S4, commit b26d1cb
                        macro power
   Engine power, TT     ``workload`` activity, assumed      162.6 mW, estimate    S4, commit b26d1cb
                        macro power
   ===================  ==================================  ====================  =========================

12.1 Cascade latency
--------------------

The cascade latency is the number of edges from the edge that samples a beat
on ``casc_in`` to the edge that samples its sum on ``casc_out``. The
testbench records both edges of every beat it sends, reports the largest
difference as ``cascade_latency_cycles`` and fails the run on any beat that
takes other than seven cycles. The ``chain`` run measures eight beats. Four
arrive late at a middle engine and are launched straight from the pins, and
four (passes 0, 5, 11 and 23) come from a run in delayed lockstep as engine 1
of a chain of four. Every beat took 7 cycles, one for each register of Table
13, against the limit of 8.

12.2 Throughput
---------------

The ``workload`` run loads a 256x256 matrix as 1,024 super-tiles, holds
``res_ready`` high, and runs 16 row passes of 32 steps and then 64 column
passes of 8 steps. The rate is the number of steps issued between two
result beats, times 128, divided by the cycles between those beats. The row
window runs from the first beat of pass 4 to that of pass 12 and the column
window from the beat of pass 16 to that of pass 48, 256 steps each. Each
window took 256 cycles, so both modes ran at 128 nonzero (256
dense-equivalent) MACs per cycle.

12.3 Pass lengths
-----------------

Section 4.2 derives the pass lengths below which the rate falls. The
``back_to_back`` run measures the rate in the same way over six passes, from
pass 3 to pass 9, at the lengths of Table 17, and fails below 128. Every one
of them gave 128 nonzero MACs per cycle.

.. table:: Table 17. Pass lengths

   ======================  ========  ============================  ===========================
   Pass                    Derived   Measured at full rate         Run for results only
                           minimum
   ======================  ========  ============================  ===========================
   row                     6         6, 7 and 8 steps, and 32 in   1 to 5 and 9 to 11 steps
                                     ``workload``
   column, CHAIN_OUT = 0   4         4 to 8 steps                  1 to 3 steps
   column, CHAIN_OUT = 1   4         4 steps, and 8 in ``chain``   3 and 9 steps
   ======================  ========  ============================  ===========================

The rate below the minimum lengths was not measured. The testbench runs those
passes and checks their results with no rate window, so the fall in rate
below each minimum is derived and not observed. Rates were measured only at
the lengths of Table 17 with ``res_ready`` held high and no weight writes
during the run.

12.4 Chained engines
--------------------

In the ``chain`` run the testbench drives one engine's ``casc_in`` with the
beats of the upstream engines at the times the contract of section 5 gives,
as engine 1 and as engine 3 of a chain of four, with column passes of 8
steps. Both ran at 128 nonzero MACs per cycle over 16 passes.

The ``chain_pair`` run simulates two engines, the second driven by the
first's ``casc_out`` pins and given the first's inputs seven edges later
with weights and operands of its own. It loads 48 addresses into every tile
of both engines and runs 12 column passes of 8 steps with the second engine
in the middle of a chain and 32 with it last. The second engine ran 128 steps
in 128 cycles over passes 8 to 24, 128 nonzero MACs per cycle, every cascade
beat took 7 cycles from its ``casc_in`` to its ``casc_out``, and no result,
beat, register read or lockstep handshake differed from the model (1,643
cycles). ``chain_pair_pulse`` resets the first engine alone for one edge in
mid-run. The second engine's run waits for the beats it still needs and
takes the first engine's next chained run in their place, as section 5
states. Both runs are built with two engines, which the sign-off's bench
cannot hold, and run from ``make -C tb`` (figures of commit 634b56a).

12.5 Power
----------

The sign-off command analysed power at TT with the extracted TT parasitics
of the routed layout, the standard cells' typical Liberty files and the
macros' one typical view, in run S4 (release 1.1, commit b26d1cb), run
S10 (release 1.2, commit 56d52fa), run S13 (release 1.3, commit
b5e740b), run S16 (release 1.4, commit ba5cb8a), run S24 (release 1.5,
commit 1127ba1), run S27 (release 1.6, commit 8e11171) and run S29 (release 1.7,
commit 4eb231f). The activity is that of the ``workload``
run between 2,908 ns and 3,987 ns, which covers its row and column passes,
with ``clk`` at 0.944 ns. It comes from a simulation without cell delays, so
glitch power is left out. Every pin of both levels was annotated. The run's
activity log names ``u_tile_nw`` as the first of the four tile instances,
and the tile's figure is taken with that instance's activity. The engine's
figures are those of the engine before its IDENT ECO, whose cells add
0.01 mW.

The command sorts every instance into one group. Registers are sequential,
and cells with a clock on an output (clock tree buffers, the tiles' clock
delay buffers and the clock gates) form the clock tree. The weight macros
form the macro group, and everything else is combinational. The macro group
holds the power of the macros' Liberty view and, on top of it, the 3.5 mW per
value macro and 2.0 mW per index macro that the tile's sign-off configuration
adds to each instance. The command's tile figure (62.3 mW in S4, 62.0 mW in
S10) therefore counts the macros twice, once from the view (24.0 mW) and
once as assumed (22.0 mW). The engine's analysis counts each tile instance
at that figure as a macro and adds the top's own cells, so its figure
(258.7 and 256.3 mW) counts all 32 weight macros twice as well.

The view's figure is almost all clock pin energy (1.345 pJ a clock edge on
every macro, value and index alike) and leakage (128.9 uW a macro), so it
does not follow the reads and writes of the workload. Neither macro figure is
measured, and Table 18 gives both and adds only one of them to the standard
cells. The standard cells are the part that the design can change. Their
split for the engine is its top's own groups plus four times the tile's.
All figures are estimates.

.. table:: Table 18. Power at TT with the workload's activity, runs S4 (release 1.1), S10 (release 1.2), S13 (release 1.3), S16 (release 1.4), S24 (release 1.5), S27 (release 1.6) and S29 (release 1.7, whose tile is release 1.6's), estimates

   ==================================  ========  ========  ========  ========  ========  =========  =========  =========  =========  =========  =========  =========
   Part                                Tile      Tile      Tile      Tile      Tile      Engine     Engine     Engine     Engine     Engine     Engine     Engine
                                       1.1       1.2       1.3       1.5       1.6       1.1        1.2        1.3        1.4        1.5        1.6        1.7
   ==================================  ========  ========  ========  ========  ========  =========  =========  =========  =========  =========  =========  =========
   Sequential cells (mW)               7.97      8.02      8.00      7.99      7.99      35.67      35.97      35.87      35.87      35.83      35.86      35.86
   Combinational cells (mW)            5.19      4.92      4.96      5.04      5.01      24.56      22.28      23.02      22.78      23.09      23.03      22.75
   Clock tree (mW)                     3.10      3.00      3.07      3.06      3.06      14.39      13.95      14.88      14.87      14.89      14.91      14.90
   Standard cells (mW)                 16.27     15.94     16.03     16.09     16.07     74.61      72.20      73.76      73.52      73.81      73.80      73.51
   Weight macros, Liberty view (mW)    24.02     24.02     24.01     24.02     24.01     96.07      96.07      96.06      96.06      96.07      96.05      96.05
   Weight macros, assumed (mW)         22.00     22.00     22.00     22.00     22.00     88.00      88.00      88.00      88.00      88.00      88.00      88.00
   Total, macros from the view (mW)    40.29     39.96     40.05     40.11     40.08     170.69     168.27     169.82     169.58     169.88     169.86     169.56
   Total, macros as assumed (mW)       38.27     37.94     38.03     38.09     38.07     162.61     160.20     161.76     161.52     161.81     161.80     161.51
   ==================================  ========  ========  ========  ========  ========  =========  =========  =========  =========  =========  =========  =========

The standard cells are the sum of the three rows above them, the macros'
view row the macro group less the assumed power, and the assumed row
3.5 mW per value and 2.0 mW per index macro. The engine's standard cells
are the top's own (9.54 mW in release 1.1: 3.79 mW sequential, 3.78 mW
combinational, 1.97 mW clock tree; 8.42 mW in release 1.2: 3.87, 2.62 and
1.93 mW; 9.63 mW in release 1.3: 3.87, 3.17 and 2.59 mW) and four times the
tile's. Release 1.2 takes 2.41 mW (3.2%) off the engine's standard cells:
the buffers that layout no longer adds take combinational and clock tree
power, while the tile's sequential power rose by 0.05 mW. Release 1.3 adds
1.56 mW (2.2%) back, below release 1.1: the top's planned clock tree takes
0.66 mW more, its crosstalk repairs 0.55 mW of combinational power, and the
four tiles 0.36 mW. Release 1.4, whose tile is release 1.3's, takes
0.24 mW off the engine: the top's own cells draw 9.39 mW (3.88, 2.92 and
2.59 mW), with 2,984 hold buffers fewer. Release 1.5 adds 0.29 mW: its tile
draws 0.06 mW more (0.08 mW combinational, 0.01 mW less sequential and
clock tree), and the top's own cells draw 9.45 mW (3.88, 2.92 and 2.65 mW),
0.06 mW more in its clock tree, which holds 687 buffers in the tree's own
stages (641). Release 1.6 takes 0.01 mW off: its tile draws 0.02 mW less
(0.03 mW less combinational), and the top's own cells draw 9.52 mW (3.89,
2.98 and 2.66 mW). Release 1.7 takes 0.29 mW off the engine with the
same tile: the top's own cells draw 9.23 mW (3.88, 2.70 and 2.65 mW), with
600 hold buffers and 69 gates rebuilt by setup repair fewer than in
release 1.6. The command's own figures remain the values that the sign-off
record compares between runs, and must not be read as the power of the
design. Run S3 of release 1.0 gave the figures of release 1.1 to within
0.2 mW in every row.


13. Sizes and Margins
=====================

13.1 Estimates
--------------

Table 19 gives the first estimates. They are estimates and will be replaced by
the counts of the first synthesis.

.. table:: Table 19. Size estimates

   ================================  ===============================================
   Item                              Estimate
   ================================  ===============================================
   Tile standard cells               26,000 cells, about 3,400 um2 after the clock
                                     tree and repair
   Top standard cells                15,000 cells, to be recounted with the FIFOs
   Tile macros                       4,213 um2
   Tile core at 54% utilization      about 14,100 um2, about 140 x 101 um
   Engine outline                    about 330 x 215 um
   ================================  ===============================================

13.2 Derivations
----------------

Macros. A tile holds four 16.72 x 42.0 um value macros (702.2 um2 each) and
four 8.36 x 42.0 um index macros (351.1 um2 each), 4,213 um2 in all. Two rows
of four macros take 2 x (16.72 + 8.36) = 50.2 um of width and 84 um of height.

Tile. Utilization counts macros and standard cells over the core, and is
measured on the placed tile with its scan flops and before the clock tree,
because that is what the floorplan sizes. The tile needs
(4,213 + 3,400) / 0.54 ≈ 14,100 um2. A port edge of 101 um (374 rows of
0.27 um) with a depth of 140 um gives 14,140 um2.

Tile port edge. The tile has 1,255 ports. On alternate tracks of M4 (0.048 um
pitch) and M6 (0.064 um pitch) a 101 um edge offers 1,052 + 789 = 1,841 pin
positions, of which the ports take 68%. The 130 ``wl_`` pins sit on the west
edge in front of the west channel, where alternate M4 and M6 tracks offer
about 200 positions in 11 um.

Spine. The cascade pairs share 385 positions, and the other 260 north and 383
south pins need 643 more, 1,028 in all. Alternate tracks of M5 (0.048 um) and
M7 (0.064 um) give 18.2 positions per um. The pins alone need about 56 um
plus margins, wider than the 45 um first planned. The spine width is not
capped, and the floorplan sets it from the pin count and the top's cell area.

Outline. Two tiles and the spine give 2 x 140 + 45 = 325 um of width and two
tiles and a channel 2 x 101 + 12 = 214 um of height, hence about 330 x 215 um
with edge margins. A spine sized for the cascade pin rule makes the outline
about 340 um wide. The top's FIFOs hold about 5,900 bits (result 11 x 256,
weight load 8 x 128, cascade in 4 x 384, operand skid 2 x 256), which is the
main uncertainty in the top's cell count.

IR drop. The static drop limit of 3% per rail is shared between the levels,
1.5% in the tile and 1.5% in the top, because the drops add. A tile dissipates
at least 22 mW in its macros (4 x 3.5 mW and 4 x 2.0 mW, assumed), the engine
88 mW. These powers rest on the abstract macro model and are estimates.

Threshold voltage. SLVT cells are at most 25% of the cells at each level.

13.3 First synthesis
--------------------

Table 20 gives the counts of the first synthesis at full size (32 lanes, four
tiles, 32 macros), which replace the estimates of Table 19. The planned sizes
are corrected to them. Both levels lie under the planned ceilings of 52,000
and 30,000 cells.

.. table:: Table 20. First synthesis at SS

   ======================  ==============  ==============
   Item                    Tile            Top (spine)
   ======================  ==============  ==============
   Cells                   25,536          22,429
   Flip-flops              6,073           9,595
   Clock gates             116             60
   Standard-cell area      3,796 um2       4,022 um2
   Macros                  8, 4,213 um2    4 tiles
   ======================  ==============  ==============

The top exceeds its estimate of 15,000 cells by half, mostly in storage: the
11-beat result FIFO, the cascade-in register and FIFO, the cascade-out and
converter registers, the weight-load FIFO and assembly registers, the operand
skid buffer and one set of step registers per tile. The placed tile core is
147.2 x 106.4 um (die 149.5 x 108.5 um) at 54.9% utilization with scan in,
and the engine outline is 360.5 x 228.4 um, with a spine 60.4 um wide and
channels of 10.1 um between the north and south tiles.

13.4 Routed levels
------------------

Table 21 gives the standard cells of each routed level against its
synthesized netlist, for release 1.1 (run S4, commit b26d1cb), release 1.2
(run S10, commit 56d52fa), release 1.3 (run S13, commit b5e740b) and the
top of release 1.4 (run S16, commit ba5cb8a; its tile is release 1.3's),
release 1.5 (run S24, commit 1127ba1), release 1.6 (run S27, commit
8e11171) and the top of release 1.7 (run S29, commit 4eb231f; its tile is
release 1.6's), sorted
by the names and masters that the flow
gives them (``make cell-breakdown``, ``flow/common/cell_breakdown.py``). The
tap and end cap cells (1,459 in the tile, 2,734 at the top) and the fill
cells are not counted. The top's figures are those of the engine before the
IDENT ECO, which adds 59 cells in releases 1.1 and 1.2, 61 in
releases 1.3 and 1.4, 62 in release 1.5 and 63 in release 1.6. The top of each release is synthesized against the tile of
that release, whose view differs, so the synthesized counts differ a
little.

.. table:: Table 21. Cells of the routed levels, releases 1.1 (run S4), 1.2 (run S10), 1.3 (run S13), 1.4 (run S16), 1.5 (run S24), 1.6 (run S27) and 1.7 (run S29; its tile is release 1.6's)

   ==================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Cells                               Tile    Tile    Tile    Tile    Tile    Top     Top     Top     Top     Top     Top     Top
                                       1.1     1.2     1.3     1.5     1.6     1.1     1.2     1.3     1.4     1.5     1.6     1.7
   ==================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Synthesized                         25,507  25,507  25,507  25,507  25,507  23,633  23,646  23,637  23,637  23,631  23,632  23,632
   Taken out by repair                 -380    -121    -106    -106    -213    -66     -106    -95     -100    -85     -152    -113
   Hold buffers, repair and ECO        3,597   1,693   2,506   2,889   3,047   7,122   2,753   5,891   2,907   2,796   3,575   2,975
   Delay cells at ``u_tile_sw``'s      0       0       0       0       0       0       386     1       1       1       1       1
   cascade outputs
   Slew and load buffers               2       386     388     390     387     6,530   11      96      96      59      11      13
   Setup rebuffers                     1,343   392     1,097   889     524     3,277   3,735   4,721   4,756   4,577   3,709   3,796
   Input port buffers                  860     860     859     848     860     786     778     796     796     791     783     781
   Output port buffers                 392     392     392     392     392     681     681     681     681     681     681     681
   Clock tree buffers                  272     255     268     268     268     359     375     641     641     687     615     619
   Gates rebuilt by setup repair       536     188     215     219     414     74      106     103     103     116     233     164
   Other (macro, tile and tap clock    10      10      10      10      10      15      10      49      49      97      42      42
   buffers, long wires, ``scan_en``)
   Routed                              32,139  29,562  31,136  31,306  31,196  42,411  32,375  36,521  33,567  33,351  33,130  32,591
   Added by layout                     6,632   4,055   5,629   5,799   5,902   18,778  8,729   12,884  9,930   9,720   9,650   9,072
   ==================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

In release 1.1 the top's hold buffers had three main causes (``make
buffer-sources``): QN to SI connections of the scan chains (2,600), the
cascade outputs of ``u_tile_sw`` into the south station's registers
(2,050) and the input ports, whose minimum delay is zero at the top's mean
register arrival (2,023). Its slew and load buffers came almost all from the
layout tool's buffering of nets into and over the tiles against crosstalk
(6,524 on 6,167 nets on global routes), which no limit asks for. The tile's
hold buffers lay on QN to SI connections (1,507), behind its input ports
(984) and in front of the macros' write ports and registers (969).

Release 1.2 takes these out at their causes (run record *Recovery of
layout-added cells, release 1.2*). The crosstalk buffering is off. Each
scan chain is put in the order of the clock tree's leaves once the tree
stands, so that a QN to SI connection joins registers of one leaf, with the
same chain ends, lengths and inversions (scan-path hold buffers: 138 at the
top, 82 in the tile). Hold repair may use the kit's delay cells HB1xp67 to
HB4xp67, which give two to three times the delay of a BUFx2 or BUFx4 of the
same area, except on the tile's cascade inputs and the engine's register
port. One HB4xp67 stands at each of ``u_tile_sw``'s 386 cascade outputs
ahead of the fork to two station registers, which are clocked later than the
tile's registers (262 hold buffers remain there). The tile's placement keeps
no buffers of its own repair (392 setup rebuffers where there were 1,343,
and 386 slew and load buffers from design repair), while the top keeps its
setup rebuffers, which serve slew, load and fanout. The top's clock tree
holds at most 40 sinks a leaf.

Release 1.3 repairs with crosstalk (section 9.2), which adds hold buffers
where coupled neighbours hasten early edges (2,506 in the tile, 5,891 at the
top) and setup rebuffers where they delay late ones, and builds the top's
planned tree (641 buffers in the tree's own stages and 33 trunk, tap and
balance buffers among the other cells). With the station taps, the south
station needs a delay cell at one of ``u_tile_sw``'s cascade outputs only.
The tile stays within its target of 5,969 added cells (5,629). The top adds
12,884 cells, 384 over its target of 12,500, which the record of the run
lists (run record *Crosstalk closure and clock network*).

Release 1.4 changes only the top's hold repair (section 9.2). Its repair
stage keeps 3 ps of hold instead of 8, and its repair on global routes mends
only endpoints that miss hold, since with a margin of zero or more the
layout tool pads every endpoint that meets hold narrowly, while the
crosstalk terms already charge the early edges that coupling causes. The
routed ECO stage then mends register inputs under 8 ps of hold on its own
extraction, in up to three rounds: a buffer where the input or an earlier
input on the path keeps 60 ps of setup (69 in run S16), else an LVT cell on
the path taken to its RVT twin (11). The top's hold buffers fall from 5,891
to 2,907 and its added cells to 9,930, within the target of 12,500 (run
record *Crosstalk closure and clock network*, section 7).

Release 1.5 builds both levels again with the clock network of section 9.1
and the tile's port nets kept from repair after global routing. The tile
adds 5,799 cells (target 5,969), with 2,889 hold buffers (2,506) and 889
setup rebuffers (1,097); the split between the two moved with the clock rule
and the port nets' protection, and was not traced further. The top adds
9,720 cells (target 12,500), with 687 clock tree buffers in the tree's own
stages (641) and 2,796 hold buffers (2,907).


14. Sign-off
============

The RTL was frozen at commit 67d822b. Every later RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
One change followed. A reset sampled low at a single edge let a beat that a
tile showed before the reset pass the spine station into tiles that had just
been reset, which the two-engine run ``chain_pair_pulse`` found (run record
*Two engines on the cascade*). The spine now stays in reset one edge longer
after such a reset (Interface Specification, section 6). A second change
added the top's scan stage registers at both ends of each tile chain
(section 8), because flat timing found the tiles' scan pins beyond the tile's
share in ``shift`` with the engine's scan ports wired straight to them (run
record *Closing the tile's shares at the top*). A third added the scan enable
register at the top (section 8). Once ``shift`` timed ``scan_en`` as data,
flat timing found the tiles' ``scan_en`` pins up to 643 ps beyond the tile's
3 ns share, since the engine's own 3 ns budget reached them through the
enable's tree (run record *Scan enable timed in shift*).

Each level has a sign-off configuration, which includes the locked
limits and defines the ``func`` and ``shift`` modes. The sign-off command
measures the items in the first part of Table 22, and the project's scripts
in ``signoff/checks/`` and the flow measure the rest.

.. table:: Table 22. Sign-off measurements

   ================================  ===============================================
   Measured by                       Items
   ================================  ===============================================
   sign-off command                  testbench on RTL and netlists, coverage,
                                     mutants, equivalence, structure, clock-domain
                                     crossings, setup and hold in both modes at the
                                     slow and fast corners with extracted parasitics
                                     and 5% OCV, engine port budgets, clocks,
                                     slew, capacitance and fanout, placement,
                                     routing, antennas, power grid, static IR drop
                                     per level, DRC, LVS, and the throughput and
                                     cascade-latency goals from the testbench
   project scripts                   tile port budgets, utilization, the 12 um
                                     channels, the SLVT share, IR drop summed over
                                     the levels, flat timing across the four tile
                                     instances at both corners, the budget record,
                                     scan shift through every chain, the four-state
                                     reset simulation, the floorplan and scan
                                     targets (pin edges, macro orientation, keep-
                                     outs, chains, routing layers) and the
                                     alignment of the cascade pins of two abutted
                                     engines, and the crosstalk reading of the
                                     tile, the engine with IDENT and the four
                                     tile instances flat (section 9.2)
   ================================  ===============================================

The sign-off command times the top with the tile's Liberty model, which leaves
out paths inside the tile. The cross-spine hops are judged only by the
project's flat timing run.

No item of the sign-off command is open. Release 1.0 passed in the clean sign-off S3 of commit
2a91426 (run record *Release sign-off*). For release 1.1 the clean sign-off
S4 of commit b26d1cb passed the sign-off command for ``sparse_tile``,
``sparse_engine`` and ``sparse_engine-ident`` and every project check above
on both engines, and flat timing found every port group of every tile
instance within its share and minimum delay in both modes at SS and FF, the
nearest by 19.1 ps (run record *Release 1.1 sign-off*).
For release 1.2 the clean sign-off S10 of commit 56d52fa passed the
sign-off command for the three configurations and every project check on
both engines, with the nearest port group 25.6 ps inside its share or
minimum delay (run record *Release 1.2 sign-off*).
For release 1.3 the clean sign-off S13 of commit b5e740b passed the
sign-off command for the three configurations and every project check on
both engines but the crosstalk reading of the tile alone, which missed
setup at func SS by 9.9 ps on four endpoints. The nearest port group lay
23.2 ps inside its share or minimum delay. The release run R4 of commit
45579a8 repeated it with ``--release`` (run record *Release 1.3
sign-off*).
For release 1.4 the clean sign-off S16 of commit ba5cb8a passed the
sign-off command for the three configurations and every project check on
both engines but the crosstalk reading of the tile alone, as in release
1.3. The nearest port group lay 8.9 ps inside its minimum delay.
The release run R5 of commit 78e1c2c repeated it with ``--release`` (run
record *Release 1.4 sign-off*).
For release 1.5 the clean sign-off S24 of commit 1127ba1 passed the
sign-off command for the three configurations and every project check on
both engines but the crosstalk reading of the tile alone, which missed
setup at func SS by 13.1 ps on 11 endpoints. The nearest port group lay
16.6 ps inside its minimum delay. The release run R6 of commit e91b6f0
repeated it with ``--release`` (run record *Release 1.5 sign-off*).

For release 1.6 the clean sign-off S27 of commit 8e11171 passed the
sign-off command for the three configurations and every project check on
both engines, the crosstalk reading of the tile, the engine with IDENT and
the four tiles flat included, and ended with exit status 0. The nearest
port group lay 16.4 ps inside its minimum delay. The release run R7 of
commit 280812c repeated it with ``--release`` (run record *Release 1.6
sign-off*).

For release 1.7 the clean sign-off S29 of commit 4eb231f passed the
sign-off command for the three configurations and every project check on
both engines, the crosstalk reading included, and ended with exit status 0
(run record *Release 1.7 sign-off*). The nearest port group lay 16.8 ps
inside its minimum delay. The release run with
``--release`` of the release commit has not been made yet.


15. Releases
============

Releases are named by their commit. The repository carries no tags. Table 23
lists them.

.. table:: Table 23. Releases

   =======  =========================================  ==================================
   Release  Content                                    IDENT (0x0009)
   =======  =========================================  ==================================
   1.0      the frozen design, commit 233e86d          reads 0, as every unmapped address
   1.1      1.0 with ``scan_en`` timed in ``shift``    reads 0x0101
            and registered at the top, and IDENT
            added by ECO on the routed engine,
            commit 25c71fe
   1.2      1.1 with the cells that layout added       reads 0x0102
            without need taken out at both levels,
            IDENT by the same ECO, commit 5a4e54b
   1.3      1.2 with crosstalk read and repaired,      reads 0x0103
            clock nets on routing rules, the top's
            tree on a trunk with station taps, and
            the ECO's hold mend and port test
            reworked, commit 45579a8
   1.4      1.3 with the top's hold repair mending     reads 0x0104
            misses instead of margins and the
            engine's ECO mending hold on the routed
            top, commit 78e1c2c
   1.5      1.4 with the top's clock tree on a         reads 0x0105
            trunk of two levels and balanced at SS
            and FF together, the clock rule at the
            layer's width, the tile's port nets kept
            from repair after global routing, and
            the IDENT ECO's placement and routing
            reworked, commit e91b6f0
   1.6      1.5 with the scan chains' ends at their    reads 0x0106
            ports, the tile's cascade lanes clocked
            5 ps after its mean, and hold mended by
            both levels' routed ECOs where their
            repairs left it short; the crosstalk
            reading met at every level, commit
            280812c
   1.7      1.6 with the top's clock gates sized       reads 0x0107
            and fed one level up bare where that
            brings them nearer the mean, and late
            leaves fed one level up from beside
            their parent; the tree's buffers and
            skew within 10% across two placements,
            commit 48feef4
   =======  =========================================  ==================================

Release 1.1 is made as a functional ECO on the routed engine, so that the
frozen design's RTL and scripts rebuild the engine's database unchanged and
the change is a script on that database. The RTL change (the IDENT register
in ``engine_registers``) and the testbench change are patches under
``eco/``, which the build applies to copies in ``build/sparse_engine_ident/``.
The ECO compares the synthesis of the patched copy with the frozen one, takes
the register that only the patched netlist has, and copies its input cone,
whose ends are found by register and port name. It places the new cells in
free sites while every cell of the start is locked, joins the register to
the top's scan chain, routes only the nets it touched, and mends hold on the
new paths. The sign-off configuration ``sparse_engine-ident`` judges the
result with the engine's limits, proves it equal to the synthesis of the
patched RTL, and holds the ports, pins, pin order, outline, clock tree and
placement of the frozen engine's routed database. The Integration Guide,
section 8, gives the release number's tie cells and the metal-only change
of it.

Release 1.2 keeps the RTL, the testbench, the constraints, the pins, the
outlines and the grids of release 1.1 and builds both levels again with the
layout changes of section 13.4. The ECO of release 1.1 runs unchanged on the
routed engine of release 1.2 but for the release number, which the RTL and
testbench patches under ``eco/`` carry.

Release 1.3 keeps the RTL, the testbench, the constraints, the limits, the
pins, pin order, outlines and grids of release 1.2. Both levels are built
again with the crosstalk terms in every layout stage from the clock tree on,
a timing ECO stage after the tile's routing, setup repair in the engine's
ECO stage, the clock network of section 9.1 and the tile's port registers
moved towards the mean. The ECO of IDENT sizes its hold chains by query,
judges the cell at each register port by its function and takes the RVT
cells of the paths it slowed to LVT (run record *IDENT ECO of release 1.3*).

Release 1.4 keeps the RTL, the testbench, the constraints, the limits, the
pins, pin order, outlines and grids, the tile and the top's placement and
clock-tree stage of release 1.3. Only the top's hold repair after the tree changes
(section 13.4), with the engine's ECO stage, and IDENT reads 0x0104 by the
same ECO.

Release 1.5 keeps the RTL, the testbench, the constraints, the limits, the
pins, pin order, outlines and grids of release 1.4. Both levels are built
again. The top's clock tree runs on a trunk of two levels and is brought
onto the top's mean arrival at SS and FF together, and both levels' clock
rule gives twice the spacing at the layer's width (section 9.1). The tile's
port nets are kept from repair from global routing on, so that each input
port keeps its one buffer. The IDENT ECO places its cells two sites clear
of their neighbours, reads a net of the start whose driver stands far from
its cones through a tap at that driver, and routes its own nets first
without the router's timing, and IDENT reads 0x0105 (run record
*Crosstalk closure and clock network*, sections 8 and 9).

Release 1.6 keeps the RTL, the testbench, the constraints, the limits, the
pins, pin order, outlines, grids and clock rules of release 1.5. Both levels
are built again. Each scan chain starts at its register nearest its
``scan_in`` port and ends at its register nearest its ``scan_out`` port's
buffer. The tile judges its port registers at the middle of their clock
arrival and clocks its cascade lanes 5 ps after its mean (section 9.1). The
tile's routed ECO gives a register input that hold repair leaves under zero
a buffer beside it and a stronger driver to the long net that it cuts, and
the top's routed ECO gives the long nets of short paths double spacing and
takes to RVT the cell that gains most hold, tried by query. IDENT reads
0x0106 by the same ECO (run record *Crosstalk closure and clock network*,
sections 10 and 11).

Release 1.7 keeps the RTL, the testbench, the constraints, the limits, the
pins, pin order, outlines, grids and clock rules and the tile of release
1.6. The top is built again: its clock-tree stage sizes each clock gate
outside the window with the buffers it drives, feeds a late gate one level
up bare or behind a delay buffer, whichever leaves it nearer, and places
the delay buffer of a late leaf fed one level up beside its parent or
beside the leaf (section 9.1). IDENT reads 0x0107 by the same ECO (run
record *Crosstalk closure and clock network*, section 12).
