.. ----------------------------------------------------------------------------
.. p2_release_inputs.rst  Allocator input timing, runs p2 and p3
.. ----------------------------------------------------------------------------

==============================================
Runs p2 and p3: allocator input timing
==============================================

1. Run p2
=========

With the dispatch and release fields registered (commit 4e87f50), placed
setup at SS improved from -184.07 to -43.40 ps. The worst path then began
at op_slot::

     500.00  500.00 ^ input external delay
       8.13  508.13 ^ op_slot[2] (in)
     ...
    1097.69 v u_alloc.state[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -43.40   slack (VIOLATED)

A release must not be accepted while an operation of its slot is in the
block, and that includes an operation entering at the edge that raises
rel_ready. The front end had folded the entering operation into its busy
vector, so op_slot passed a slot decoder and the 16-to-1 busy select
before it reached the allocator's state.

2. Run p3
=========

The front end now exports the entering operation as op_enter, and the
allocator masks its release decision with one 4-bit compare of op_slot at
the end of the path (commit d6f3234). Placed setup at SS is -7.53 ps,
within the 5% of the period (-56 ps) that placement must reach before the
clock tree. The one failing endpoint is the ce_in pin of the bank 3,
slice 3 SRAM, at the far end of the relocate stage.

.. table:: Placed timing at SS, mode func

   ====== ========== ========== ==========================================
   Run    WNS (ps)   TNS (ps)   Worst path
   ====== ========== ========== ==========================================
   p1     -184.07    -4690.07   rel_slot to the allocator state
   p2     -43.40     -227.39    op_slot to the allocator state
   p3     -7.53      -7.53      relocate stage to bank 3 SRAM ce_in
   ====== ========== ========== ==========================================

3. Open
=======

The bench did not fail when the op_enter term was removed by hand, so the
case of a release racing an operation of its slot one edge earlier is not
yet covered by a test. p3 was placed from a copy of the tree at commit
d6f3234 in a separate build folder.
