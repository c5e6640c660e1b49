..
   ==========================================================================
   07_clean_checkout_signoff.rst    Sign-off from a fresh clone
   ==========================================================================

07 Sign-off from a Fresh Clone
==============================

A fresh clone of commit ``a3aa3b7``, with an empty build folder, was built
and judged by ``make signoff`` alone. It rebuilt the block from synthesis
to GDS and views, ran the whole sign-off and then the project's own
checks, and exited 0. The sign-off report closed as follows.

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS xre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that followed printed these lines.

::

   block segments on reserved M7 tracks                        0
   clock-trunk segments below M6 outside pin access            0
   instances without padding                                   0
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASSED
   CLOCK TREE CHECK PASSED: slow func  (and slow shift, fast, typical)
   ok    SLVT 1.1% of 46116 cells, limit 35%
   PASS four-state check

The figures equal those of run 09 in the table, so the build repeats from
committed files. The checks ``antenna`` (ASAP7 has no antenna rules),
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

The same was done again on commit ``5d9c205``, which adds the two planted
design faults to the configuration. It gave the same figures and

::

   PASS  faults       2 of 2 items passed
   SIGNOFF PASS xre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every own check passing after it.
