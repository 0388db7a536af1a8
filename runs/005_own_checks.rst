==========================================
Run 005: own checks seen to fail
==========================================

Each check that the project writes was run once on a bad input, and each
failed as it should. Table 1 lists the inputs and what the checks printed.

.. table:: Table 1. Own checks on bad inputs

   =================================== ============================================== ===========================================
   Check                               Bad input                                      Outcome
   =================================== ============================================== ===========================================
   ``scripts/check_slice_floorplan``   a receive pin moved to the north edge; the     fail on pin edge and plane 0 receive pins;
                                       slice at 171 um wide                           fail on utilisation (43%)
   ``scripts/check_top_floorplan``     a partition in the wrong orientation, pins off fail with 7 errors, exit code 1
                                       the spine edge, a 13.98 um channel, clk 150 um
                                       from the corner, a store SRAM flipped and not
                                       fixed, top routing layer M8
   ``flow/common/gpl_checks.tcl``      an SDC port name that matches nothing; 258     fail (STA-0366); fail on unconstrained
                                       unconstrained endpoints; supply pins left      endpoints; fail on unconnected supplies
                                       unconnected by the timing-driven placer        (a real flow fault, then fixed)
   ``make model`` (rsq_messages)       TIMEOUT counting while the bank is full        caught, 8,238 states
   ``make model`` (rsq_release)        slot freed after its row 0 read                caught, 240 states
   ``make cases``                      the design as it stands                        5 of 7 cases fail (listed open)
   top bench, workload rate            16 fewer cells skipped at the start            fail at 499 cells per kcycle
   =================================== ============================================== ===========================================

The bad inputs were made in scratch copies under build/ and are not kept.
