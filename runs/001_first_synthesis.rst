=====================================
Run 001: first synthesis of the slice
=====================================

The first synthesis sets the sizing parameter ``rsq_pkg::SLICE_CLASSES``. The
slice was synthesised by the flow's Yosys step (corner WC, LVT RVT SLVT, empty
adder map, ``-noabc``) at each of the three allowed values, from the same RTL
(commit 65c7cd2, with the package changed in a scratch copy).

Table 1 gives the counts from each run's ``synth_stat.txt``.

.. table:: Table 1. Slice cell counts after synthesis

   ======== ======== ========= ============ ============ =========== ==========
   Classes  Contexts Cells     Flip-flops   Clock gates  SLVT share  Area (um2)
   ======== ======== ========= ============ ============ =========== ==========
   4        64       69,873    16,350       1,197        20.6 %      16,159
   3        48       59,512    13,788       971          22.6 %      14,597
   2        32       47,513    11,212       745          19.1 %      12,943
   ======== ======== ========= ============ ============ =========== ==========

The area includes the four ``fakeram7_64x256`` banks (6,070 um2). An earlier
version of the RTL, before the clock gates and the timestamp timers, gave
70,638 cells at four classes in the same flow.

Two classes come nearest the planned 22,000 cells, so ``SLICE_CLASSES`` is 2
and a slice holds 32 contexts. A cell of class 2 or 3 is dropped at the slice
and counted in DROP_CLASS. Four classes would also exceed the size bar of the
sign-off (1.5 times the specification's 44,000 cells).

The estimate missed because the context state is held in flip-flops with two
64-way (now 32-way) read ports, one for the decision and one for the append,
and each state field needs its write logic. Logic cells are about three times
the flip-flops, where the estimate assumed about one.

Table 2 sets the counts against the plan at two classes.

.. table:: Table 2. Counts against the plan

   ============================ ========== ==========
   Level                        Plan       Synthesis
   ============================ ========== ==========
   Slice                        22,000     47,513
   Top (spine logic)            12,000     28,604 (run 003)
   Total, four slices and top   104,000    218,656
   ============================ ========== ==========

Not checked here: placed counts, which add taps, repair buffers and the clock
tree.
