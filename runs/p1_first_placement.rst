.. ----------------------------------------------------------------------------
.. p1_first_placement.rst  First full-size placement
.. ----------------------------------------------------------------------------

==================================
Run p1: first full-size placement
==================================

1. Result
=========

The first synthesis of the full RTL with four collectors gave 43,673
cells, of them 7,846 flops, 152 clock gates, 4 reset-synchronizer cells,
5,777 ABC buffers and the 20 macros. The floorplan derived a core of
165.83 x 232.20 um from the specification's 46% starting utilization
(cells 6,126 um2, macros 11,587 um2). Placement swapped 7,844 flops to
SDFH and stitched eight chains of 980 and 981 flops, with one lockup latch
ahead of the register-port tail of chain 7. The placed design holds
49,329 instances without fill, 7,162 of them tap and end cells, at 48.1%
utilization. The floorplan check passed 9 of 9 items.

Placed setup at SS missed by 184 ps. These lines are from
``build/place/place.log`` and ``worst_paths.rpt``::

   tns max -4690.14
   worst slack max -183.06
     610.00  610.00 ^ input external delay
       8.15  618.15 ^ rel_slot[0] (in)
     ...
    1238.21 v table_write_slot[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -184.07   slack (VIOLATED)

2. Diagnosis
============

All 31 failing endpoints start at rel_slot. The release input selected the
slot's busy bit, and that decision steered the allocator's next state and
the thread-table write in the same cycle: 17 cells behind the 610 ps input
budget, which leaves 468 ps. The best register-to-register path had
+62.8 ps, into the address pins of the slice 0 SRAMs.

3. Fix
======

The allocator registers every dispatch and release field before any
decision (run p2). The cost is one cycle on each dispatch and release,
inside the 40 cycles that the interface allows for a dispatch decision.

4. Not checked
==============

Shift mode, the fast corner and hold with a built clock tree were not
reported at this stage.
