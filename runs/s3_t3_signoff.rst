.. ----------------------------------------------------------------------------
.. s3_t3_signoff.rst  Whole sign-off run on the routed t3 database
.. ----------------------------------------------------------------------------

=====================================================
Run s3: whole sign-off of the frozen RTL (run t3)
=====================================================

The sign-off command ran every check in both modes (func and shift) at SS,
TT and FF on the ECO database of run t3, from the build folder of commit
21e3cbd::

   signoff run signoff/dawn_grf.toml -j 10 --record

It wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL, because eleven
rows of signoff/pending named checks that now pass (gatesim, rtl, equiv,
routing, drc, lvs, ir, clocks, rebuilt, record). Those rows were removed,
which leaves slack and electrical open.

.. table:: Sign-off results of run s3

   ============ ========= =====================================================
   Check        Result    Figure or failing item
   ============ ========= =====================================================
   lock         pass      2 of 2
   design       pass      14 of 14
   bench        pass      latency 4, peak 1.000, workload 0.832 op/cycle
   coverage     pass      99.66% of lines, 99.49% of branches
   mutants      pass      30 of 30, 18 of 20 in control
   gatesim      pass      22 of 22 on the final netlist
   equiv        pass      6 of 6
   rtl          pass      6 of 6
   size         pass      2 of 2
   structure    pass      7 of 7
   crossings    pass      8 of 8
   placement    pass      4 of 4
   macros       pass      11 of 11
   grid         pass      7 of 7
   routing      pass      52,872 signal nets, no open, short or violation
   drc          pass      flow deck on 82 of 408 windows drawn at random
   lvs          pass      7 of 7, metal and vias traced to the cells' pins
   power        pass      87.58 mW on the workload at TT
   ir           pass      VDD 0.74% (5.16 mV), VSS 0.58%, limit 2%
   corners      pass      11 of 11
   parasitics   pass      3 of 3
   clocks       pass      clock-pin slew 38.7 ps at TT (limit 60), port skew
                          49.6 ps at SS (limit 55.6)
   sdc          pass      21 of 21
   constrained  pass      19 of 19
   exceptions   pass      3 of 3
   goals        pass      3 of 3
   slack        open      setup +0.09 ps; hold -11.3 ps SS (4 endpoints),
                          -9.5 ps TT (5), -14.2 ps FF (6), in both modes
   electrical   open      6 pins over 0.32 ns at SS, worst place4801/A 0.337 ns
   antenna      n/a       the kit has no antenna rules
   frozen       n/a       the configuration freezes nothing
   levels       n/a       no hardened block
   faults       n/a       no fault listed
   ============ ========= =====================================================

The hold misses are the same endpoints in both modes::

   fail hold/func/FF: -0.014231 ns (at least 0), wb_slot[3] to
        u_op_front.wb_entry_slot[15]$_DFF_P_/D; 6 of 17173 endpoints miss

Every path runs from a wb_slot input through one buffer, already RVT, into
a wb_entry_slot flop behind the clock gate of a write-back entry, whose
clock comes about 40 ps after the register that the port delays refer to.
Setup on those paths has over 500 ps to spare, so a hold buffer of
20 ps on each would mend them. That needs a new detailed route, which the
metal-free ECO avoids by design. The six slews sit on long nets of the
placement's repair buffers, at most 17 ps over.

The own checks (make checks) ran on the same database and views, and all
passed::

   PASS instance_count: 58509 cells and 20 macros, 1.22 of the planned 48000
   PASS vt_share: 62 SLVT of 51347 cells, 0.1%
   PASS clock_report: both clocks measured at SS and FF on build/eco/dawn_grf.odb
   PASS no_withdrawn_shape: 106 views hold no fakeram7_256x256
   PASS scan_shift: 8 chains shift their pattern through
   PASS four_state: 6600 checks, no unknown control output

The floorplan check passed its nine targets on the same database (core
165.78 x 232.20 um, east edge 1.401 times the north, 50.5% placed, 1,058
east pins lane-major, eight chains of 983 and 984 flops). The clock
report gives clk 397.6 to 490.8 ps of insertion at SS (93.2 ps of skew
over 7,815 registers) and rp_clk 429.4 to 432.3 ps.

A second whole run on the same database with the shortened open list
gave SIGNOFF OPEN (27 passed, slack and electrical open, record passed
against runs/signoff.csv). The ECO was extended afterwards to mend the
hold misses from the clock side, see run s4.
