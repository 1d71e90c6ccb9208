.. ----------------------------------------------------------------------------
.. s1_partial_signoff_t2.rst  Sign-off checks on the t2 global-route database
.. ----------------------------------------------------------------------------

==================================================
Run s1: sign-off checks on the t2 global route
==================================================

1. Run
======

Before any detailed route of the frozen RTL existed, the checks that need
no routed wires were run on the database of run t2 after global routing
(a scratch copy of the configuration pointed files.odb at
build/groute/dawn_grf.odb)::

   signoff run signoff/dawn_grf.toml --only size,structure,crossings,placement,macros,grid,equiv,sdc,constrained,exceptions -j 4

2. Results and fixes
====================

The first pass gave the results below. sdc, constrained and exceptions
could not run, because the timing checks extract parasitics and a global
route has no wires, so they count as failed and were not judged.

.. table:: Sign-off checks on the t2 global route

   ============ ================ =========================================== ==================
   Check        First pass       Cause                                       After the fix
   ============ ================ =========================================== ==================
   size         pass             37,707 logic cells of the 96,000 ceiling    -
   placement    pass 4/4         -                                           -
   macros       pass 11/11       -                                           -
   equiv        pass 6/6         compared with scan_en = 0                   -
   structure    fail 4/6         lockup latch and rp_wdata[31:10] unlisted   pass 7/7
   crossings    fail 3/9         entries named hierarchical registers        pass 8/8
   grid         fail 6/7         15,324 supply pins of late buffers on no    not rerun
                                 net
   sdc          error            no routed net to extract                    not judged
   constrained  error            no routed net to extract                    not judged
   exceptions   error            no routed net to extract                    not judged
   ============ ================ =========================================== ==================

The flat netlist keeps the port nets of the register-port units as the
flops' names (regs_ack_level, rp_request_level, rp_request_addr and so on),
so the crossing entries now use those names, with the qualified entries
bound to their destination registers. The lockup latch of chain 7 and the
ignored bits 31 to 10 of rp_wdata are listed under [[allow]] with their
reasons. Clock and repair buffers added by the clock tree and repair had
no supply connection until final.tcl ran global_connect; cts.tcl and
groute.tcl now connect them before writing. The second pass of structure
and crossings passed::

   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    8 of 8 items passed, 62 s

The project's own checks on the same database: four_state passed 6,600
checks with no unknown control output, instance_count found 56,841 cells
and 20 macros (1.18 of the planned 48,000), and vt_share found 60 SLVT
cells of 49,679 (0.1%).
