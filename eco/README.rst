.. ===========================================================================
.. README.rst  Patches of the ECO revision and their make targets
.. ===========================================================================

==============================
Lookup Bank: ECO Revision
==============================

The ECO revision bounds the wait of a register-port access to a bank's SRAMs
under sustained lookups. Each bank counts the cycles in which the waiting
update lost its SRAM to a lookup. The 16th consecutive loss sets both hold
registers for one cycle, and the update takes its SRAM in that cycle. The
specification (section 12) and the interface datasheet (section 8) describe
the revision. The base revision in ``rtl/``, ``tb/`` and ``model/`` is the
frozen design and stays unchanged.

1 Patches
=========

Every ``eco/*.patch`` is a unified diff against the base files, applied with
``patch -p1`` from the root of a copy, in name order. The patches are listed
below.

.. table:: Patches

   ===================== ====================================================
   Patch                 Contents
   ===================== ====================================================
   ``lookup_bank.patch`` Loss counter in the SRAM port logic, its force term
                         into both hold registers, and the wiring in the bank
   ``model.patch``       The counter, the forced cycle and initialization in
                         the pipeline model, and a run without the holds that
                         must fail
   ``tb.patch``          The forced-cycle bench at the bank's ports, two top
                         runs, and the base checks that expected starvation
   ===================== ====================================================

2 Make targets
==============

``make eco-rtl`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` into
``build/eco/src/`` and applies the patches. A patch must apply without fuzz.
The copy is made again whenever the content of a base file or a patch
changes, whatever the dates. The other targets work on that copy and are
listed below.

.. table:: Targets on the patched copy

   ================= =========================================================
   Target            Result
   ================= =========================================================
   ``eco-lint``      Verilator lint of the patched bank
   ``eco-tb``        Every testbench run, or those that ``ECO_TB_RUNS`` names
                     (``ECO_TB_RUNS="bank1 bank2"``)
   ``eco-tb-base``   The forced-cycle bench on the base bank, which must
                     fail its bound check
   ``eco-model``     The protocol models, in ``build/eco/model/``
   ``eco-function``  The sign-off command's function checks of
                     ``signoff/lookup_bank_eco.toml``
   ================= =========================================================

The layout of the revision is a script on the routed base bank, and
``designs/lookup_bank_eco.json`` names the patched copy for the sign-off
command.

3 Speed grades
==============

Both speed grades have the ECO revision, built from the same patches and the
same stage script (``flow/eco/bank.tcl``) on each grade's routed base bank.
The script finds every object by query and takes its SLVT swaps from the
paths of the database it is given, so the grade needs no list of its own.
The configurations of each grade are listed below.

.. table:: ECO configurations by grade

   =========== ============================ ================================
   Grade       Bank                         Top
   =========== ============================ ================================
   1.125 GHz   ``lookup_bank_eco``          ``range_indexer_eco``
   1.25 GHz    ``lookup_bank_1250_eco``     ``range_indexer_1250_eco``
   =========== ============================ ================================

``make GRADE=1250`` builds the grade's revision in ``build/grade_1250/``
with the same targets (``lookup_bank_eco-gds``, ``eco-changes``,
``lookup_bank_eco-equiv``, ``eco-measures``). The patched copy of the
sources is shared by both grades and stays in ``build/eco/src/``. The
``[frozen]`` table of each grade names the base gates that its own synthesis
gave to the old hold register inputs, which the ECO removes: six at
1.125 GHz and eleven at 1.25 GHz.
