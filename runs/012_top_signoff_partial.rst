===================================================
Run 012: first sign-off of the routed top (partial)
===================================================

``signoff run signoff/rsq_top.toml --only logic,layout,timing,gatesim -j 2
-D slice_views=build/rsq_slice/cts_views`` on the top of run 011, before its
GDS existed (the top's GDS merges the slice's, which was still routing).
The slice was timed by its clock-tree views, not its final ones. The
database was the one before the renaming step of ``flow/rsq_top/8_names.tcl``,
and this run is what found the naming fault. Not run: the function group
(run in CI), drc, lvs, levels, rebuilt, goals, faults and record. Verdict:
SIGNOFF FAIL, 14 checks passed, 6 failed, in 32 minutes.

.. table:: Table 1. Checks

   ============ ======= ============================================================
   Check        Verdict Figure or first miss
   ============ ======= ============================================================
   size         PASS    28,604 synthesised cells (slice cells not counted)
   structure    PASS
   equiv        PASS    final netlist equals the synthesised one
   rtl          PASS    with scan_en = 0; 1 of 26,977 points on 20,000 random cycles
   crossings    PASS
   placement    PASS
   grid         PASS
   macros       PASS    15 of 15
   routing      PASS    no marker, open or short; 762,140 um of signal wire
   gatesim      PASS    24 of 24 (bench on the final netlist)
   corners      PASS
   sdc          PASS
   constrained  PASS
   exceptions   PASS
   parasitics   FAIL    8 nets without parasitics: the chain input buffers'
                        (``scan_in[17]_buffer``), fixed by the renaming step
   power, ir    ERROR   the parasitics did not fit the layout (same cause)
   slack        FAIL    setup -47.4 ps (11 ``scan_out`` ports in func), -38.2 ps
                        (54 clock gate enables from ``egress_ready``); hold
                        -32.9 ps at FF (19 endpoints, ``scan_in[17]`` to a merge
                        flop, timed without that net's parasitics)
   clocks       FAIL    port skew 64.2 ps (limit 62.5, 60 of 1,854 port
                        registers); clock slew 180.5 ps at TT (limit 60) on 244
                        merge flops behind cloned gates
   electrical   FAIL    slew 0.49 ns (limit 0.32) on 147 ``scan_en`` pins of the
                        transmit store
   ============ ======= ============================================================

Worst setup path (func, SS), shortened; the slice's ``scan_out[3]`` arc of
655 ps includes its own clock tree::

    0.4924 ^ u_slice0/clk (rsq_slice)        after 8 trunk stages and the H
    1.1476 v u_slice0/scan_out[3] (rsq_slice)
    1.3834 v scan_out[3] (out)               3 repeaters across the die
    2.0160 ^ u_merge.decide_history[5]/CLK   reference register, 766 ps
    1.3360   data required time              650 ps output budget
   -0.0474   slack (VIOLATED)

Worst hold path (func, SS), shortened::

    0.6766 v scan_in[17] (in)                 budget 0 from the mean arrival
    0.7129 v u_merge.g_entry[5].data_q[202]/SI
    0.7157 ^ .../CLK                          behind u_icg_clone7, 23 flops
    0.7404   data required time
   -0.0276   slack (VIOLATED)

Causes and the changes they call for, none made in this run:

- The ``scan_out`` ports in mode ``func`` carry the last flop of a slice
  chain 400 um to the south edge against the function mode's 650 ps. A
  retiming flop at the top, or a lower budget in func, would close them.
- The clock gate enables from ``egress_ready`` have 650 ps of input budget
  and reach gates clocked about 60 ps before their registers.
- The merge's cloned gates each drive up to 24 flops spread over the
  spine's width; the clock slew at TT is 180 ps. Smaller groups, placed by
  the groups' spread, or a buffer below each clone are the fix.
- ``scan_en`` reaches the transmit store through buffers sized for its
  function-mode load only.
