.. ===========================================================================
.. 01_fifo_depth.rst  First bank synthesis and the hit FIFO depth
.. ===========================================================================

=====================================
Run 1 to 3: Bank Size and FIFO Depth
=====================================

1 Cause
=======

The first synthesis of the full bank, with the planned 16-entry hit FIFO,
gave 15,415 cells against the planned 23,000. The requirements set the FIFO
depth within 8 to 32 after trial synthesis, and the depth is the parameter
that moves the bank's size most. Two more syntheses at 24 and 32 entries were
run with the same script and constraints (SS libraries, LVT, RVT and SLVT).

2 Results
=========

The three syntheses are listed below.

.. table:: Bank synthesis by FIFO depth

   ===== ====== ========= ========== =========== ========== ======
   Depth Cells  Registers Cell area  Est. WNS    Est. TNS   SLVT
   ===== ====== ========= ========== =========== ========== ======
   16    15,415 5,503     2,726 um2  -42.1 ps    -163 ps    2.6%
   24    16,763 6,063     3,018 um2  -59.0 ps    -5,625 ps  1.8%
   32    18,577 6,624     3,336 um2  -24.6 ps    -1,445 ps  2.4%
   ===== ====== ========= ========== =========== ========== ======

From the synthesis report of the 32-entry run::

   cells 18577
   registers 6624
   area 7359.613
   worst slack -24.5941

The area figure includes the five macros (4,024 um2).

3 Decision
==========

The FIFO depth is set to 32, the value within the accepted range nearest the
planned cell count. The bank still has about 4,400 fewer cells than planned,
because the plan's estimate is higher than what the logic needs. Nothing was
added to reach the planned size. The estimated slacks rest on wires by
fan-out and were all recovered in placement (runs 4 and 5).
