.. ----------------------------------------------------------------------------
.. s2_t1_signoff.rst  First sign-off run on a routed database (t1)
.. ----------------------------------------------------------------------------

===================================================
Run s2: sign-off on the routed t1 database
===================================================

Run t1 (RTL d6f3234, stitching by location) finished detailed routing with
no violation (``droute: 0 violations``, 7,972 s, 26 GB), was filled
(92,287 fill cells) and streamed to GDS. The sign-off command then ran
every layout, decks and timing check in two parts on it, in the t1 build
folder (gatesim, rtl, equiv and the function checks were not run on t1)::

   signoff run signoff/dawn_grf.toml -j 12 --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,routing,antenna,placement,macros,grid,structure,crossings
   signoff run signoff/dawn_grf.toml -j 12 --only drc,lvs,power,ir

.. table:: Sign-off results of run s2

   ============ ========= =====================================================
   Check        Result    Figure or failing item
   ============ ========= =====================================================
   routing      pass      559,640 um of signal wire, no open or short
   drc          pass      flow deck, no marker beyond a stock block's
   lvs          pass      7 of 7
   power        pass      87.4 mW on the workload (74.7 mW macros)
   ir           pass      0.78% of VDD (5.5 mV), limit 2%
   corners      pass      11 of 11
   parasitics   pass      3 of 3
   sdc          pass      21 of 21
   constrained  pass      19 of 19
   exceptions   pass      3 of 3
   grid         pass      7 of 7
   placement    pass      4 of 4
   macros       pass      11 of 11
   structure    pass      7 of 7
   crossings    pass      8 of 8
   slack        fail      setup met (+8.4 ps); hold -3.6 ps func SS (1 endpoint),
                          -5.3 ps func FF (43, wb_data into entry_data),
                          -33.3 ps shift SS (9, regs_read_data to rp_rdata)
   clocks       fail      clock-pin slew 106.4 ps at TT on 4 collector flops
                          (limit 60)
   electrical   fail      56 to 68 pins over the 0.32 ns slew limit
                          (worst _65867_/A1 0.376 ns at SS)
   antenna      n/a       ASAP7 has no antenna rules
   ============ ========= =====================================================

The misses are small and local: a few hold endpoints, one clock leaf and
a few dozen slews. They are the work of the scripted ECO stage, which
has not converged yet (its detailed route stalled at 1,030 violations
after three passes and was stopped). The shift-mode hold misses sit on
the clk to rp_clk capture of the read data, which in shift mode is timed
as a synchronous path. t1 carries the RTL before freeze and the old
stitching; the frozen RTL (run t2) still has to be routed.
