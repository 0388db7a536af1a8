==================================================
Run 003: first synthesis and placement of the top
==================================================

The top was synthesised with the slice as a black box read from its ports,
timed by the slice's Liberty views of run 002, and placed with the four
partitions in their places (``make top-place``). Timing is at the slow corner
with placement parasitics and ideal clocks.

The die is 362 by 420 um: two partitions of 136 um, two 5 um gaps and the
80 um spine across, and 8 + 2 x 194 + 10 + 14 um up. The middle channel is
9.9 um and the south channel 8 um.

Table 1 gives the counts and the stage results.

.. table:: Table 1. Top level

   ================================ ============
   Figure                           Value
   ================================ ============
   Cells at synthesis               28,604
   Flip-flops (all SDFH)            7,556
   Cells after placement            31,219
   Placement overflow               0.0985
   Setup WNS, slow corner           +32.9 ps
   Setup TNS                        0
   Hold WNS, fast corner            -15.9 ps (not repaired)
   SLVT share after placement       4.0 %
   Utilisation of the core          74.7 %
   ================================ ============

The top is more than twice the plan's 12,000 synthesised cells. The merge
holds its four-cell buffer (2,048 flops) with its read selects, and the
sprayer, configuration unit and transmit store each come to 2,700 to 2,900
generic cells. All four slices and the top give 4 x 48,531 + 31,219 =
225,343 placed cells, against the plan's 104,000.

The worst setup paths run from ``rst_n`` to ``tx*_valid`` and
``rx*_credit`` across the die (depth 7), since the raw reset gates those
outputs. The next worst is ``egress_ready`` into the merge data registers::

    slack  depth  startpoint  endpoint
     32.9      7  rst_n       tx0_valid
     33.2      7  rst_n       rx0_credit[1]
     33.5      7  rst_n       rx0_credit[3]

Hold misses at the fast corner are at the transmit store SRAMs'
``wdata_in`` and wait for the clock tree and hold repair. Not run: clock tree,
routing, extraction, flat timing.
