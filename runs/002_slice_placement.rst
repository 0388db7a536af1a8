===================================
Run 002: first placement of a slice
===================================

The slice at two classes was taken through the project's stages: scan swap,
floorplan, bank column, pins, power grid, global placement (timing driven)
and repair with detailed placement (``make slice-place``). Timing is at the
slow corner with placement parasitics, ideal clocks, 5% OCV and 30 ps of
setup uncertainty, and includes the scan flops and the clock gates.

The outline was first drawn at the plan's 110 by 194 um, where the cells need
about 66% of the core. It was widened to 136 by 194 um, which gives the
specification's 54%. The 4-class netlist of the first RTL needed 171 um.

Table 1 gives the stage reports (``build/rsq_slice/reports``).

.. table:: Table 1. Slice stages

   ================ ========= ========= ========= ======== ============ ==========
   Stage            WNS (ps)  TNS (ps)  Hold (ps) Overflow Utilisation  Cells
   ================ ========= ========= ========= ======== ============ ==========
   Floorplan        n/a       n/a       n/a       n/a      53.5 %       47,208
   Global placement +6.1      0         -9.5 (ff) 0.0994   54.3 %       48,530
   Detailed place   -0.2      -1.0      -9.5 (ff) n/a      54.3 %       48,531
   ================ ========= ========= ========= ======== ============ ==========

Hold is not repaired before the clock tree, so the fast-corner figure is
only recorded. The SLVT share after placement is 12.0% (limit 32%), and all
11,212 flops are SDFH scan flops.

The worst paths start at the frame counter and end in the resynchronisation
fields of every context, 25 levels deep::

    slack  depth  startpoint                endpoint
     -0.2     25  frame[0]$_SDFF_PN0_/QN    u_release.g_context[17].lowest_register[15]/D
     -0.2     25  frame[0]$_SDFF_PN0_/QN    u_release.g_context[16].lowest_register[15]/D
     -0.1     25  frame[0]$_SDFF_PN0_/QN    u_release.g_context[28].lowest_register[15]/D

About 40% of these paths is buffer trees: the frame's pick-phase decode fans
out to all 32 contexts, and the decision fans back to every context's write
enable. The next change, if the clock tree costs margin, is a one-hot phase
decode registered a cycle early and duplicated per group of contexts.

Not run: clock tree, routing, extraction.
