IDENT added by ECO
==================

Release 1.1 adds the IDENT register at 0x0009 as a functional ECO on the
routed engine of the frozen design (Specification, section 15). The patch of
``engine_registers`` adds one register, ``ident_select``, the decode of
address 0x0009 loaded every cycle like the register port's other selects,
and ORs the release number into ``reg_rdata`` after the read data register.
The ECO script (``eco/ident_eco.tcl``) copies the register's input cone from
the synthesis of the patched RTL, joins the register to the top's scan
chain, puts an AND-OR gate with a tie cell and a spare tie in front of each
of the 16 ``reg_rdata`` port buffers, places the new cells while every cell
of the start is locked, and routes only the nets it touched.

The targets were set in the sign-off configuration from the plan before the
first sign-off of the ECO: at most 90 cells added, none of the start moved,
and at most 60 nets rerouted. The first trial with the sign-off's frozen
check (I4) read 78 nets. The figure counts the nets that the ECO adds (42)
as well as the start's nets whose wiring changed (36, against 35 touched by
the script and one neighbour that the router moved), which the first
target had left out. The target now takes both from the plan (about 45 of
the start and 45 added, at most 100).

The trials were made on the engine of the release 1.1 base as it was then
built in a working copy (Table 1). Setup and hold are the flow's own
figures after the ECO, at SS and over both corners.

.. table:: Table 1. Trials of the ECO

   =====  ===============================================  ==========  ==========  ==========================================
   Trial  Change                                           Setup (ps)  Hold (ps)   Found
   =====  ===============================================  ==========  ==========  ==========================================
   I1     every new cell at the register block             -75.6       +6.0        the gates 93 um from the ports: the
                                                                                   ``reg_rdata[10]`` path runs through the
                                                                                   port buffer and back
   I2     gates and ties on the ports' drivers             -23.6       +6.0        the address buffers drive the cone
                                                                                   93 um away at the register block
   I3     register and cone on the address port            +20.5       +6.0        the nearest flop's clock was a gated
          buffers, clock of the nearest flop                                       leaf; a register must take its own
                                                                                   module's clock
   I4     clock leaf of the nearest ``u_registers``        +20.5       +6.0        ``structure`` failed: the port's old
          register                                                                 net kept the port's name, so the old
                                                                                   driver and the gate both drove the
                                                                                   port; ``equiv`` failed on every scan
                                                                                   flop, whose SE now comes from a register
   I5     the port on the gate's output, SE pins held      +11.0       +8.1        ``electrical`` failed: 16 ports meet
          at 0 in the comparison                                                   logic with no buffer
   I6     the gate in front of the port buffer, cone in    +22.8       +8.1        ``structure``, ``equiv``, ``frozen``,
          LVT                                                                      ``slack`` and ``electrical`` pass
   =====  ===============================================  ==========  ==========  ==========================================

Trials I1 to I4 ran on an engine closed against the tile of release 1.0, I5
and I6 on the re-closed tile. The flow's report of trial I6::

   cells of the start                      45149
   cells added                                59
     registers                                 1
     input cone cells                          8
     port gates, inverter, ties               50
   cells of the start moved                    0
   nets of the start rerouted                 35
   nets added                                 43
   release number                         0x0101
   hold buffers added                          1

The sign-off's frozen check counts 42 cells added, since the 16 spare ties
connect to no signal net, and it keeps the frozen items ports, pins, pin
order, outline, clock tree (the new register listed as the one new sink) and
placement. The figures of the clean sign-off are in run record *Release 1.1
sign-off*.
