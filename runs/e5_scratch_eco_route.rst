.. ----------------------------------------------------------------------------
.. e5_scratch_eco_route.rst  Buffer ECO route in a scratch session, run e5
.. ----------------------------------------------------------------------------

==========================================================
Run e5: the buffer ECO's route runs to its end
==========================================================

1. Change
=========

Runs e2 to e4 showed that the router, run on the routed database, loads
the whole block at the memory of a full route (25 to 27 GB) however small
its window. Commits f21ecb3 and 4e4fdfa route the touched nets in an
OpenROAD session of their own (flow/eco_route.tcl), as signoff help
closing, section ECOs, describes: the ECO writes its DEF, the touched
nets and their global-route guides; the scratch session reads the DEF and
turns every other routed net into special wires of the same shapes, so
that the router reads them as fixed metal and routes only the touched
nets; their new wires are then copied back into the ECO's database opcode
by opcode (flow/eco_splice.tcl). The ECO's database never holds another
net's rewritten wire. Two comparisons with tests/def_wire_diff.py follow in
the stage, and the stage stops if either fails: the copied nets against
the scratch route's DEF (new option --only), and every other net against
the final database's DEF (--allow the touched nets).

On a 431-cell test block (the installed flow's asap7 example) the scratch
route held 430 nets and routed 2 in 22 to 25 s with 0 violations. The
--only comparison failed there twice while the copy was written (points
written with an extension of 0; patches with wrong deltas) and passed once
both were mended. tests/def_wire_diff.sh checks --only on known cases.

2. Run
======

A checkout of commit 4e4fdfa, its build holding run c5's kit and final
database (commit 3253489, the signed build), ran the stage's own command
with the threshold lowered so that a net needs a buffer::

   THREADS=8 ECO_SLEW_LIMIT=201 openroad -no_init -exit \
       -log build/eco_buffer/eco_buffer.log flow/eco_buffer.tcl

Nothing else ran on the machine but two single-thread timing sessions.
The log::

   eco_buffer: net5581 to buffer: 218.9 ps, 199.6 ps with an SLVT driver, 2 loads, 181.8 ps of setup slack
   eco_buffer: 46 nets over 201.0 ps at SS or FF, 1 to buffer
   eco_buffer: before the buffers: SS setup -12.9 ps, hold -17.1 ps
   eco_buffer: before the buffers: FF setup 225.5 ps, hold -6.2 ps
   eco_buffer: BUFx4_ASAP7_75t_L eco_slew_buf15460 after input5582 (BUFx2_ASAP7_75t_L), 2 loads on net5581
   eco_route: 53130 nets held as special wires (1242758 shapes), 2 to route
   eco_route: window 98.61 122.55 141.36 234.27 um, 12.2% of the grid
   eco_route: detailed route 86 s
   eco_route: 0 violations, 0 touched nets without wires
   eco_buffer: scratch route 118 s
   eco_splice: eco_slew_net15451, 22 opcodes
   eco_splice: net5581, 250 opcodes
   eco_buffer: routed nets: def_wire_diff: PASS: the nets compared have the same pins and wires
   eco_buffer: other nets: def_wire_diff: PASS: every other net has the same pins and wires
   eco_buffer: after the buffers: SS setup -12.9 ps, hold -17.1 ps
   eco_buffer: after the buffers: FF setup 225.5 ps, hold -6.2 ps
   eco_buffer: 340 s

.. table:: Run e5

   ============================== ===============================================
   Figure                         Result
   ============================== ===============================================
   stage time                     341 s (scratch route 118 s, its router 86 s)
   memory                         12.9 GB at most (time's maximum RSS; the
                                  router reported a peak of 12.6 GB)
   router violations              0; 0 touched nets without wires
   nets routed, nets held         2 routed, 53,130 held unchanged
   slack before and after         equal at both corners (the worst paths are
                                  elsewhere): SS setup -12.9, hold -17.1 ps;
                                  FF setup 225.5, hold -6.2 ps
   ============================== ===============================================

The slacks are those of the final database before the swap ECO, which
mends them in the flow; they are not sign-off figures.

3. Not run
==========

The swap ECO, the views and the sign-off were not run on the buffered
database, so its DRC and sign-off slack are not known. At the default
threshold (320 ps) no net needs a buffer on the signed build, so the
signed block does not pass through this route.
