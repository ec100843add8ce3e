.. ===========================================================================
.. 22_reset_request.rst  Bank requests held at reset
.. ===========================================================================

=====================================================================
Runs 134 to 141: Bank requests held at reset
=====================================================================

A one-line fault in the top's register core passed every test of CI:
``bus_req`` resetting to all ones instead of zero. Every bank then sees a
request when it leaves reset. The top's access registers have no reset and
still hold the last register access made before the reset, so each bank
performs that access again once its initialization ends, at the same bank
offset in all eight banks. A repeated read changes nothing. In the
``core_reset`` run every reset that was followed by a read of a bank table
came after a read or a ``CONTROL`` write, so no repeated write was ever
seen. The RTL is not changed.

1 Bench
=======

The ``core_reset`` run now makes two bank writes the last access before a
five-edge core reset: root pointer 3 of bank 6 (a flop table) and the upper
word of row 7 of list SRAM 2 in bank 3 (the word that commits the row).
After each reset it reads that offset in all eight banks against the model,
which clears every table at the reset (interface datasheet, section 1.1).
``make tb-reset-request-bad`` builds the bench on a copy of the RTL with
the fault and passes only if this check fails there. CI runs it. On the
faulty copy the run ends in 16 misses, one for each bank and storage kind::

   BENCH FAIL write of e00b completed before the core reset read back at 800b as 00000509, not the cleared value (test core_reset, 6798.859 ns)
   BENCH FAIL write of e00b completed before the core reset read back at 900b as 00000509, not the cleared value (test core_reset, 6853.870 ns)
   BENCH FAIL write of e00b completed before the core reset read back at a00b as 00000509, not the cleared value (test core_reset, 6908.881 ns)

The results of the bench before and after the change are listed below.

.. table:: Bench on the RTL and on the faulty copy

   ====================================== ================ ================
   Run                                    Bench of 33d9e47 Bench of 2221939
   ====================================== ================ ================
   ``core_reset``, RTL, 889 ps            pass             pass
   ``core_reset``, RTL, 800 ps            pass             pass
   ``core_reset``, faulty copy, 889 ps    pass             16 misses
   ``core_reset``, faulty copy, 800 ps    not run          16 misses
   ``make tb-reset-request-bad``          fails            passes
   ====================================== ================ ================

The run simulates 24,147 core cycles instead of 22,319, and its CPU time
went from 1.10 to 1.22 s (best of five). Every run of ``make tb`` and the
four-state run of ``core_reset`` pass. The ECO revision's bench patch
applies to the new bench with line offsets alone.

2 Sign-off
==========

Every layout was built again from the committed files on a machine that had
built nothing of the project before, from an empty build folder between
12:45 and 13:00 UTC on 26 December 2026, by the flow of commit 33d9e47,
whose layout inputs are those of 2221939. One ``make signoff
SIGNOFF_JOBS=14`` of commit 2221939 then ran from 13:01 to 15:57 UTC (175
minutes, a CI run of the same commit beside it for its first 22 minutes)
and ended with ``make signoff: PASS``, exit status 0. All eight
configurations passed, and every figure that the command records equals
release 2.2's (runs 125 to 132), as listed below.

.. table:: Whole sign-off of 2221939

   ==== ========================== ================================== ======= ======= ======= ==========
   Run  Configuration              Verdict                            Setup   Hold    Bench s Release 2.2
   ==== ========================== ================================== ======= ======= ======= ==========
   134  ``lookup_bank``            SIGNOFF PASS, 28 passed            +30.1   +8.7    45.6    125
   135  ``lookup_bank_1250``       SIGNOFF PASS, 28 passed            +22.3   +10.8   39.9    126
   136  ``range_indexer``          SIGNOFF PASS, 29 passed            +9.5    +7.7    40.4    127
   137  ``range_indexer_1250``     SIGNOFF PASS, 29 passed            +19.5   +8.1    40.4    128
   138  ``lookup_bank_eco``        SIGNOFF PASS, 29 passed            +30.1   +6.4    46.6    129
   139  ``lookup_bank_1250_eco``   SIGNOFF PASS, 29 passed            +22.3   +10.7   63.5    130
   140  ``range_indexer_eco``      SIGNOFF PASS, 30 passed            +9.5    +7.7    59.1    131
   141  ``range_indexer_1250_eco`` SIGNOFF PASS, 30 passed            +19.5   +8.1    57.1    132
   ==== ========================== ================================== ======= ======= ======= ==========

Setup and hold are in ps, and "Bench s" is the command's
``rtl_simulation_s``. Gate-level simulation, which runs the top's bench in
every configuration, passed 20 of 20 items in the base runs and 24 of 24 in
the ECO runs. All 22 measures
passed, with the figures of release 2.2: flat timing hold +8.8 ps at
1.125 GHz, routed register skew of the 1.125 GHz top 46.2, 31.4 and
30.6 ps at SS, TT and FF, and 30 and 48 ECO cells added at the two grades.
The excerpts in ``runs/signoff/`` are now those of runs 134 to 141.

3 Not done
==========

- After these two resets the bench reads back only the offset that was
  written, in each bank, and not every table entry.
- The command noted the bench runs as over its 40 s in seven of runs 134
  to 141 (40.4 to 63.5 s, the other 39.9 s), beside the measures and, in
  runs 134 and 135, the CI run. The run that gained the check takes
  0.13 s more CPU time.
