IDENT ECO of release 1.3
========================

Release 1.3 reads 0x0103 at IDENT (Specification, section 15). It keeps the
frozen engine and the ECO of releases 1.1 and 1.2, and changes the ECO
script in two places: the hold mend on the new paths, and the test of the
cell that stands at each register port.

1. Changes
----------

1.1 Release number
~~~~~~~~~~~~~~~~~~

The RTL patch sets ``RELEASE`` to 16'h0103, and the testbench patch sets
``IDENT_VALUE`` to 32'h0000_0103. Nothing else in either patch changed, and
both apply (``make ident-sources``).

1.2 Hold on the new paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The new inputs are the D and SI pins of ``ident_select`` and the SI pin of
the scan flop that it shifts into. SE is held constant by the functional
constraints and is not timed. Each new input whose hold slack is under the
target at SS or FF now gets a chain of cells, where release 1.2 put exactly
one BUFx2 there and stopped when that was not enough. The chain is found
cell by cell: each candidate is put in front of the pin, timed with its
wires estimated, and taken out again. Of the candidates that leave the
setup guard at SS, the one with the least delay that covers the shortfall
at both corners is kept, or else the one with the most delay. The chains are placed beside their pins with every other
cell locked, their nets are routed, and the loop repeats on extracted
parasitics. After the last round the script stops with the name and the
slack of each pin still under 0 ps. A pin that the setup guard holds under
the target, but above 0 ps, is written to the log and the report. The
settings are listed below.

.. table:: Table 1. Settings of the hold mend

   ===============  ==============================================================
   Setting          Value
   ===============  ==============================================================
   ``hold_target``  8 ps, at SS and FF
   ``setup_guard``  10 ps, setup slack at SS after the chain (20 ps in the
                    trials on release 1.2's base below)
   ``hold_rounds``  3
   ``chain_limit``  6 cells in front of one pin
   ``hold_cells``   BUFx2, HB1xp67, HB2xp67, HB3xp67, HB4xp67 (RVT)
   ===============  ==============================================================

The ECO report lists each new input with the number of cells in front of
it, the cells, and its hold slack at SS and FF and setup slack at SS before
and after the mend.

1.3 Port cells
~~~~~~~~~~~~~~

The cone's address inputs are taken behind the one cell that each
``reg_addr`` port feeds, and the read-data gate goes in front of the cell
that drives each ``reg_rdata`` port. Release 1.2 took that cell only if its
name began with BUF. The script now reads the cell itself: it must have one
signal input and one output, and the output's Liberty function must be that
input. Buffers and the HB delay cells pass. An inverter, a logic gate, a
port with several loads or a port with no driver stops the ECO with the
port and the cell named. Release 1.2 took the bare port wherever the cell
was not a BUF, and a cone on the bare port missed hold by 8 ps (run S6).

2. Trial on the base of release 1.2
-----------------------------------

The trial ran in a clone of commit 719d577 (commit 5a4e54b of release 1.2
with later documents only), with the three changed files and a copy of the
build folder of release run R3. ``make route-ident gds-ident views-ident
NUM_CORES=4`` synthesized the patched RTL and ran the cone extraction, the
ECO, the final stage, the GDS merge and the three views. The tile and the
frozen engine were not rebuilt. The sign-off command then ran on
``sparse_engine-ident`` with ``--only layout,slack``, with ``--only
frozen,goals`` and with ``--only structure,equiv,bench,gatesim``, each into
a folder of its own. All the checks that ran passed, and the figures below
match those of run R3.

.. table:: Table 2. Sign-off figures of the trial

   ==============================  ===============  ================================
   Figure                          Trial            Check
   ==============================  ===============  ================================
   Cells added (at most 90)        42               frozen, goals
   Cells moved (at most 0)         0                frozen, goals
   Nets rerouted (at most 100)     80               frozen, goals
   Setup slack, func SS            +13.5 ps         slack
   Hold slack, func FF             +3.0 ps          slack
   Standard-cell area              5,716.2 um2      layout
   Power                           256.28 mW        power
   ==============================  ===============  ================================

The ECO's own report reads 58 cells added, 35 nets of the start rerouted and
42 nets added, and no hold cell. The testbench's ``ident`` run expected
0x0103 and passed on the patched RTL and on both netlists, and equivalence
proved the ECO's netlist equal to the synthesis of the patched RTL. The new inputs were all
above the target, as the next table shows.

.. table:: Table 3. New inputs at the release target of 8 ps (slack in ps)

   ========================================  ======  ======  ========
   Pin                                       Hold    Hold    Setup
                                             SS      FF      SS
   ========================================  ======  ======  ========
   ``ident_select`` D                        +35.0   +9.8    +108.9
   ``ident_select`` SI                       +54.5   +17.1   +749.9
   SI of ``g_entry[9].entry_q[14]``          +46.0   +12.4   +753.4
   ========================================  ======  ======  ========

3. Trials of the hold mend
--------------------------

The mend was made to work by raising the target in a copy of the script.
At 25 ps each pin took one cell, and the flow and the sign-off checks
frozen and slack then passed with 45 cells added, 0 moved and 83 nets
rerouted. The estimate and the routed result of each pin are compared
below.

.. table:: Table 4. Hold target 25 ps (hold SS / hold FF / setup SS, ps)

   ===================  ==========  =====================  =====================  =====================
   Pin                  Chain       Before                 Estimated              Routed
   ===================  ==========  =====================  =====================  =====================
   ``ident_select`` D   HB2xp67     35.0 / 9.8 / 108.9     82.6 / 30.7 / 64.5     85.9 / 32.7 / 60.6
   ``ident_select`` SI  BUFx2       54.5 / 17.1 / 749.9    82.7 / 29.9 / 723.0    83.8 / 30.4 / 721.7
   ``entry_q[14]`` SI   BUFx2       46.0 / 12.4 / 753.4    77.1 / 26.0 / 724.4    79.0 / 26.9 / 722.1
   ===================  ==========  =====================  =====================  =====================

At 60 ps the scan input of ``entry_q[14]`` took two cells (HB4xp67 and
HB1xp67, 71.0 ps at FF) and the SI of ``ident_select`` one HB4xp67 (63.0
ps). D took one HB4xp67 and was left at 56.8 ps, because a second cell
would have taken its setup slack under the guard (21.0 ps after routing).
Frozen and slack passed with 46 cells added, 0 moved and 84 nets rerouted.

The loop was run with one cell a pin in each round at 60 ps. The second
round read 59.3 ps at FF on the extracted layout for ``entry_q[14]`` SI and
added an HB1xp67, which gave the same chains and slacks as above.

The stop was tested with the hold uncertainty raised to 100 ps ahead of the
mend. All three pins took chains of one to three cells in the first round,
D found no cell within the setup guard in the second, and the script
stopped with::

   ident_eco: hold still missed after 1 of at most 3 rounds at
   u_registers.ident_select$_DFF_P_/D (SS 43.7 ps, FF -35.2 ps)

4. Trials of the port cells
---------------------------

Copies of the frozen engine's database were changed at one port each and
given to the ECO. The results are listed in the following table.

.. table:: Table 5. Port cells

   =================  ===========================  ===========================================
   Port               Cell in the copy             Result
   =================  ===========================  ===========================================
   ``reg_rdata[3]``   INVx2 for its BUFx2          stops: driven by output6076 (INVx2), not a
                                                   buffer or delay cell
   ``reg_addr[5]``    INVx2 for its BUFx2          stops: feeds input5535 (INVx2), not a
                                                   buffer or delay cell
   ``reg_addr[6]``    AND2x2 for its BUFx3         stops: feeds input5536_gate (AND2x2), not
                                                   a buffer or delay cell
   three ports        HB2xp67, HB4xp67, HB1xp67    ECO completes, the gate in front of the
                                                   HB2xp67 and the cone behind the others
   =================  ===========================  ===========================================

The test itself was applied to 17 kit cells: the seven buffers and delay
cells passed, and the inverters, gates, flops, tie, clock gate and filler
were refused.

5. On the engine of release 1.3
-------------------------------

The ECO times with the crosstalk terms of the layout settings. On the
engine of release 1.3 it met three faults, each fixed in the script.

* On trial engine U4 the cones' new loads and routes took up to 45 ps from
  the address paths into the register block (-24.5 ps with crosstalk). The
  ECO now takes the slowest RVT stage of the worst path under zero that
  runs through a net it rerouted or added to the LVT cell of the same
  footprint, one at a time and at most five, and undoes them if hold reads
  worse anywhere. Places and wires stay as they are; sign-off counts the
  cells as resized, not moved.
* On trial engine U5 the D input missed hold by 1.9 ps at FF with 9.7 ps of
  setup, and no cell fitted under a setup guard of 10 ps, so the ECO
  stopped. The guard is 3 ps, and an LVT BUFx2, the least delay there is,
  joined the candidates.
* In run S12 sign-off counted 101 rerouted nets against the goal of 100:
  35 that the ECO touched, 45 that it added and 21 of the start that the
  router moved out of the new wires' way. The router timed under the
  crosstalk terms moves neighbours off the nets it routes. The ECO now
  routes with the terms off and times with them on again. On the same base
  it rerouted 10 nets beyond those it touched, 90 in all.

Run S13 and the release run give the figures of the release (run record
*Release 1.3 sign-off*).

6. Open points
--------------

* The estimate of a chain leaves the new wires short. Routed hold came out
  1 to 4 ps above it and routed setup up to 8 ps below it (D at 60 ps,
  29.1 ps estimated and 21.0 ps routed). The guard of these trials was
  20 ps. On the engine of release 1.3, whose ECO times with the crosstalk
  terms, the D input missed hold by 3.3 ps at FF with 35.4 ps of setup,
  and no cell fitted under a 20 ps guard, so the ECO stopped. The guard is
  10 ps since, which covers the 8 ps seen here.
* Setup is guarded at the pin at SS only, by the ECO's own timing. Sign-off
  is not part of the loop.
* At the release target the base needs no hold cell, so the mend has run
  on real shortfalls only with raised targets and a raised uncertainty. The
  engines on which the single buffer was not enough were not at hand.
* The Liberty function is compared as text with parentheses and spaces
  removed. A buffer written in another form is refused, which stops the
  ECO.
* The synthesis of the patched RTL did not follow the patches. Its content
  sum read the empty stamp of the patched sources, so a new release number
  alone left ``synth.v`` as it was. In the trial the sum was removed to
  force it. The sum now reads the patched sources' own sum.
* In a new clone over a copied build folder the date-based GDS rules see
  newer sources and start merging the tile's GDS again. The trial gave the
  clone's unchanged files the dates of run R3's checkout.
* Not run on the trial: the whole sign-off, the project's own checks and
  the hand-off.
