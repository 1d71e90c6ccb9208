.. ----------------------------------------------------------------------------
.. p4_head_placement.rst  Placement of the frozen RTL from a clean clone
.. ----------------------------------------------------------------------------

=================================================
Run p4: placement of the frozen RTL, clean clone
=================================================

Run p4 placed commit 987451c from a fresh clone with an empty build
folder (``make place THREADS=4``, 15 min 56 s). Its RTL includes the
op_ready fix for operations accepted at their slot's grant edge (commit
79d88a4), which added one 4-bit compare ahead of op_ready.

Placed setup at SS in mode func is met, and the worst endpoints are the
address pins of the bank 0, slice 0 SRAM at the end of the relocate
stage::

   wns max 0.00
   tns max 0.00
   worst slack max 17.96
   g_bank[0].u_bank.g_slice[0].u_sram.u_macro/addr_in[3] (fakeram_256x64) 1028.00 1010.04 17.96 (MET)

.. table:: Placed figures

   ============================== =====================================
   Figure                         Value
   ============================== =====================================
   Die                            167.994 x 234.360 um
   Core                           165.834 x 232.200 um (east/north 1.40)
   Starting utilization           46.0%
   Placed utilization             48%
   Design area                    18,512 um2
   Instances without fill         49,169
   SLVT cells                     0
   ============================== =====================================

The scan chains of p4 were stitched by location alone; the stitching by
clock gate and snake bands came in the next commit.
