.. ===========================================================================
.. index.rst  Table of flow runs
.. ===========================================================================

==================
Range Indexer Runs
==================

1 Runs
======

Every run that decided something is listed below with the stage it reached.
Slacks are at the SS corner (setup) and the worse of SS and FF (hold), with
OCV and uncertainty in. Area is standard-cell area without macros. Each run
has a record of its own in this folder.

.. table:: Runs

   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============
   No. Level         Change                     Stage        WNS ps  TNS ps   Hold ps  Overflow DRC   Cells     Area um2
   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============
   1   lookup_bank   first synthesis, FIFO 16   synthesis    -42.1   -162.6   n/a      n/a      n/a   15,415    2,726
   2   lookup_bank   FIFO 24                    synthesis    -59.0   -5,625   n/a      n/a      n/a   16,763    3,018
   3   lookup_bank   FIFO 32                    synthesis    -24.6   -1,445   n/a      n/a      n/a   18,577    3,336
   4   lookup_bank   FIFO 16, first layout      placement    +57.9   0        n/a      0        n/a   n/a       n/a
   5   lookup_bank   FIFO 32                    placement    +68.1   0        -10.1    0        n/a   20,548    4,109
   6   lookup_bank   FIFO 32                    clock tree   +41.1   0        +3.8     0        n/a   21,630    4,276
   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============

Synthesis slacks are the synthesis tool's estimate with ideal clocks and
wires by fan-out, before any repair. Placement hold is before hold repair.
No run has been routed yet, so the DRC column is empty.

Later runs are listed below.

.. table:: Later runs

   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============
   No. Level         Change                     Stage        WNS ps  TNS ps   Hold ps  Overflow DRC   Cells     Area um2
   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============
   7   range_indexer first layout               placement    -12.2   -23.7    -8.3     0        n/a   16,171    2,973
   8   range_indexer first layout               legal        -32.3   -90.2    -8.3     0        n/a   16,171    2,973
   9   lookup_bank   scan budgets 700 ps        clock tree   +7.0    0        +4.7     0        n/a   n/a       n/a
   10  lookup_bank   first routing              final        +13.5   0        +1.4     0        222   22,246    4,317
   11  lookup_bank   SRAMs one row pitch apart  sign-off     +7.6    0        +4.7     0        0     22,087    4,306
   12  range_indexer first global route         global route stopped n/a      n/a      152%     n/a   n/a       n/a
   13  range_indexer routability-driven place   final        -74.4   n/a      -13.2    0        20    n/a       n/a
   14  range_indexer pins four tracks apart     final        +5.9    0        +5.2     0        4     n/a       n/a
   15  range_indexer M7 closed at the edges     final        +5.8    n/a      n/a      0        97    n/a       n/a
   16  range_indexer M5 straps 3 um in          sign-off     -472.4  -16,924  -3.5     0        0     32,539    4,475
   17  range_indexer ECO, feed pads, fixes      sign-off     -79.0   -2,697   -3.5     0        1707  32,137    4,439
   18  lookup_bank   GDS streamed again         sign-off     +7.6    0        +4.7     0        0     22,087    4,306
   19  lookup_bank   frozen side 126.63 um      final        +3.2    0        +5.3     0        0     n/a       n/a
   20  range_indexer leaf balance, M8 6 um      final        n/a     n/a      n/a      0        4,095 n/a       n/a
   21  range_indexer M8 10 um                   final        n/a     n/a      n/a      0        3,307 n/a       n/a
   22  lookup_bank   rows inside the die        final        +13.7   0        -0.3     0        0     n/a       n/a
   23  lookup_bank   hold margin 15 ps          sign-off     +10.1   0        +3.9     0        0     n/a       4,393
   24  range_indexer balance on global routes   global route stopped n/a      n/a      150%     n/a   n/a       n/a
   25  range_indexer balance at placement only  sign-off     +12.8   n/a      +3.8     0        n/a   30,921    4,398
   26  lookup_bank   SRAM clock buffers         final        +12.3   0        +1.8     0        0     n/a       n/a
   27  range_indexer on run 26's bank           global route stopped n/a      n/a      149%     n/a   n/a       n/a
   28  range_indexer spine 23 um                final        -106.8  -512     +5.4     0        18    30,055    4,141
   29  range_indexer pins 0.27 um, reset east   final        -66.3   -864     +2.6     0        0     31,392    4,248
   30  range_indexer scan port gates            final        +13.1   0        +5.2     0        0     30,411    4,146
   31  lookup_bank   chain ends half a period   sign-off     +66.9   0        +9.0     0        0     22,962    4,410
   32  lookup_bank   ECO revision, 30 cells     sign-off     +62.2   0        +9.2     0        0     22,986    4,414
   33  range_indexer on run 31's bank           sign-off     -20.6   n/a      n/a      0        n/a   31,761    4,329
   34  range_indexer balance sizes, scan hold   sign-off     +5.2    0        +6.3     0        0     32,281    4,338
   35  range_indexer ECO revision               sign-off     +5.2    0        +6.3     0        0     32,281    4,338
   36  lookup_bank   release 1.0 rebuilt        final        +62.2   0        +10.0    0        0     22,962    4,410
   37  range_indexer release 1.0 rebuilt        final        +11.0   0        +5.3     0        0     32,281    4,338
   38  range_indexer noise cures off            global route -3.3    n/a      n/a      0        n/a   25,924    3,884
   39  range_indexer estimates from the rules   global route +12.2   n/a      n/a      0        n/a   25,098    3,704
   40  lookup_bank   rules, delay cells, 8 ps   final        +57.2   0        +7.6     0        0     21,664    4,252
   41  range_indexer rules, delay cells, 8 ps   final        -3.8    n/a      +2.6     0        0     23,823    3,467
   42  range_indexer hold on fresh routes       final        +2.2    n/a      +6.1     0        0     20,090    3,340
   43  lookup_bank   density 0.45               final        +14.7   0        +12.0    0        0     n/a       4,314
   44  range_indexer swap judged at data pins   final        +5.2    0        +6.1     0        0     n/a       n/a
   45  range_indexer clock rule 2W2S            final        +7.5    0        +9.6     0        0     20,610    3,377
   46  range_indexer input buffers, hold 6 ps   partial      -6.9    n/a      +6.7     0        n/a   19,990    3,335
   47  lookup_bank   sign-off of run 40         sign-off     +30.5   0        +6.9     0        0     21,664    4,252
   48  range_indexer two-corner balance         final        +15.1   0        +10.0    0        0     20,195    3,310
   49  range_indexer swap keeps 30 ps           partial      +17.0   n/a      +9.6     0        n/a   20,195    3,310
   50  range_indexer untimed cells keep flavour partial      +17.0   n/a      +9.6     0        n/a   20,195    3,310
   51  lookup_bank   release 1.1                sign-off     +30.5   0        +6.9     0        0     21,664    4,252
   52  range_indexer release 1.1                sign-off     +17.0   0        +9.6     0        0     20,195    3,310
   53  lookup_bank   release 1.1, ECO revision  sign-off     +30.5   0        +6.7     0        0     21,688    4,256
   54  range_indexer release 1.1, ECO revision  sign-off     +17.0   0        +9.6     0        0     20,195    3,310
   55  lookup_bank   run 51's layout at 800 ps  timing       -69.0   -2,236.1 +5.8     n/a      n/a   21,664    4,252
   56  range_indexer run 52's layout at 800 ps  timing       -58.9   -14,206  +10.0    n/a      n/a   20,195    3,310
   57  lookup_bank   1.25 GHz, chains by gate   partial      +22.3   0        +10.8    0        n/a   20,759    4,198
   58  range_indexer 1.25 GHz, first layout     partial      -10.3   -14.6    +7.9     0        n/a   19,603    3,233
   59  range_indexer port buffers at their pins final        -14.1   -19.6    +7.6     0        n/a   19,603    3,233
   60  range_indexer buffers kept in fences     partial      +7.7    0        +8.8     0        n/a   19,990    3,405
   61  lookup_bank   1.25 GHz, strip order      final        +20.2   0        +8.9     0        n/a   21,748    4,265
   62  range_indexer 1.125 GHz on run 60's flow partial      +20.9   0        +9.1     0        n/a   20,154    3,279
   63  lookup_bank   release 2.0, first try     sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   64  range_indexer release 2.0, first try     sign-off     +10.3   0        +4.2     0        0     20,154    3,278
   65  lookup_bank   ECO revision, first try    sign-off     -8.6    -8.6     +7.0     0        0     20,836    4,198
   66  lookup_bank   release 2.0, 1.125 GHz     sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   67  lookup_bank   release 2.0, 1.25 GHz      sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   68  range_indexer release 2.0, 1.125 GHz     sign-off     +10.3   0        +4.2     0        0     20,154    3,278
   69  range_indexer release 2.0, 1.25 GHz      sign-off     +7.7    0        +8.8     0        0     19,990    3,405
   70  lookup_bank   release 2.0, ECO revision  sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   71  range_indexer release 2.0, ECO revision  sign-off     +10.3   0        +4.2     0        0     20,154    3,278
   72  lookup_bank   1.25 GHz, workload 800 ps  power only   n/a     n/a      n/a      n/a      n/a   20,759    4,198
   73  range_indexer ECO frozen start on DEF    frozen only  n/a     n/a      n/a      n/a      n/a   20,154    3,278
   74  lookup_bank   1.25 GHz, rows pending     sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   75  both levels   power stand-in, 1.125 GHz  power        n/a     n/a      n/a      n/a      n/a   n/a       n/a
   76  both levels   power stand-in, 1.25 GHz   power        n/a     n/a      n/a      n/a      n/a   n/a       n/a
   77  lookup_bank   release 2.0 run 2, 1.125   sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   78  lookup_bank   release 2.0 run 2, 1.25    sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   79  range_indexer release 2.0 run 2, 1.125   sign-off     +10.3   0        +4.2     0        0     20,154    3,278
   80  range_indexer release 2.0 run 2, 1.25    sign-off     +7.7    0        +8.8     0        0     19,990    3,405
   81  lookup_bank   release 2.0 run 2, ECO     sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   82  range_indexer release 2.0 run 2, ECO     sign-off     +10.3   0        +4.2     0        0     20,154    3,278
   83  lookup_bank   2.1, 1.25, rows pending    sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   84  lookup_bank   2.1, 1.25 ECO revision     sign-off     +22.3   0        +10.7    0        0     20,796    4,203
   85  lookup_bank   2.1, 1.25 GHz              sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   86  range_indexer 2.1, 1.25 GHz, mended      sign-off     +20.8   0        +8.9     0        0     19,818    3,395
   87  range_indexer 2.1, 1.25 ECO revision     sign-off     +20.8   0        +8.9     0        0     19,818    3,395
   88  lookup_bank   2.1, 1.125 GHz             sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   89  range_indexer 2.1, 1.125 GHz, mended     sign-off     +11.1   0        +9.6     0        0     20,094    3,275
   90  lookup_bank   2.1, 1.125 ECO revision    sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   91  range_indexer 2.1, 1.125 ECO revision    sign-off     +11.1   0        +9.6     0        0     20,094    3,275
   92  range_indexer ECO frozen start, again    frozen only  n/a     n/a      n/a      n/a      n/a   20,094    3,275
   93  lookup_bank   2.1 release run, 1.125     sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   94  lookup_bank   2.1 release run, 1.25      sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   95  range_indexer 2.1 release run, 1.125     sign-off     +11.1   0        +9.6     0        0     20,094    3,275
   96  range_indexer 2.1 release run, 1.25      sign-off     +20.8   0        +8.9     0        0     19,818    3,395
   97  lookup_bank   2.1 release run, 1.125 ECO sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   98  lookup_bank   2.1 release run, 1.25 ECO  sign-off     +22.3   0        +10.7    0        0     20,796    4,203
   99  lookup_bank   2.1 whole run, 1.125       sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   100 lookup_bank   2.1 whole run, 1.25        sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   101 range_indexer 2.1 whole run, 1.125       sign-off     +11.1   0        +9.6     0        0     20,094    3,275
   102 range_indexer 2.1 whole run, 1.25        sign-off     +20.8   0        +8.9     0        0     19,818    3,395
   103 lookup_bank   2.1 whole run, 1.125 ECO   sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   104 lookup_bank   2.1 whole run, 1.25 ECO    sign-off     +22.3   0        +10.7    0        0     20,796    4,203
   105 range_indexer 2.1 whole run, 1.125 ECO   sign-off     +11.1   0        +9.6     0        0     20,094    3,275
   106 range_indexer 2.1 whole run, 1.25 ECO    sign-off     +20.8   0        +8.9     0        0     19,818    3,395
   107 range_indexer ECO frozen start, third    frozen only  n/a     n/a      n/a      n/a      n/a   20,094    3,275
   108 range_indexer reset pins at mean arrival route        -115.9  n/a      n/a      0        n/a   n/a       n/a
   109 range_indexer reset pins at ideal edge   partial      +14.6   n/a      +4.9     0        n/a   n/a       n/a
   110 range_indexer reset pins, 1.25 GHz       partial      -21.3   n/a      -4.8     0        n/a   n/a       n/a
   111 range_indexer tree cells 100 um apart    partial      +4.0    n/a      +7.2     0        n/a   n/a       n/a
   112 range_indexer tree 100 um, 1.25 GHz      partial      +10.9   n/a      -26.2    0        n/a   n/a       n/a
   113 range_indexer tree kept in place         partial      +9.5    n/a      +7.7     0        n/a   19,894    3,296
   114 range_indexer tree kept, 1.25 GHz        partial      -2.2    n/a      -23.2    0        n/a   n/a       n/a
   115 range_indexer root out of region, 1.25   partial      +19.5   n/a      +8.1     0        n/a   19,260    3,332
   116 range_indexer reset entry, 1.125         sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   117 lookup_bank   reset entry, 1.125         sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   118 lookup_bank   a1fb3a3 run, 1.125         sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   119 lookup_bank   a1fb3a3 run, 1.25          sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   120 range_indexer a1fb3a3 run, 1.125         sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   121 range_indexer a1fb3a3 run, 1.25          sign-off     +19.5   0        +8.1     0        0     19,260    3,332
   122 lookup_bank   a1fb3a3 run, 1.125 ECO     sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   123 lookup_bank   a1fb3a3 run, 1.25 ECO      stopped      n/a     n/a      n/a      n/a      n/a   20,796    4,203
   124 range_indexer bench start, 1.25 GHz      gatesim only n/a     n/a      n/a      n/a      n/a   19,260    3,332
   125 lookup_bank   2.2 whole run, 1.125       sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   126 lookup_bank   2.2 whole run, 1.25        sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   127 range_indexer 2.2 whole run, 1.125       sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   128 range_indexer 2.2 whole run, 1.25        sign-off     +19.5   0        +8.1     0        0     19,260    3,332
   129 lookup_bank   2.2 whole run, 1.125 ECO   sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   130 lookup_bank   2.2 whole run, 1.25 ECO    sign-off     +22.3   0        +10.7    0        0     20,796    4,203
   131 range_indexer 2.2 whole run, 1.125 ECO   sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   132 range_indexer 2.2 whole run, 1.25 ECO    sign-off     +19.5   0        +8.1     0        0     19,260    3,332
   133 range_indexer ECO frozen start, fourth   frozen only  n/a     n/a      n/a      n/a      n/a   19,894    3,296
   134 lookup_bank   bench check, 1.125         sign-off     +30.1   0        +8.7     0        0     20,812    4,194
   135 lookup_bank   bench check, 1.25          sign-off     +22.3   0        +10.8    0        0     20,759    4,198
   136 range_indexer bench check, 1.125         sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   137 range_indexer bench check, 1.25          sign-off     +19.5   0        +8.1     0        0     19,260    3,332
   138 lookup_bank   bench check, 1.125 ECO     sign-off     +30.1   0        +6.4     0        0     20,836    4,198
   139 lookup_bank   bench check, 1.25 ECO      sign-off     +22.3   0        +10.7    0        0     20,796    4,203
   140 range_indexer bench check, 1.125 ECO     sign-off     +9.5    0        +7.7     0        0     19,894    3,296
   141 range_indexer bench check, 1.25 ECO      sign-off     +19.5   0        +8.1     0        0     19,260    3,332
   === ============= ========================== ============ ======= ======== ======== ======== ===== ========= ============

Run 9's setup figure is the flow's, with the scan enable left free so that
shift paths are timed at the functional period. Run 10's DRC count is the
router's own markers, all metal spacing. From run 11 on, a sign-off row gives
the sign-off command's worst slack over every mode and corner and its DRC
count, and the flow's TNS at SS. Rows 13 to 15 are the flow's figures at
the end of detailed routing, whose markers kept them from extraction and
sign-off; run 12's overflow is the demand in the worst gcells. Run 16's
worst setup slack is a shift-mode reset path whose constraint was wrong;
its worst functional path missed by 79.7 ps. Runs 19 to 35 lay both levels
out at the frozen outlines; a "final" row gives the flow's figures, and run
25's and 33's are partial or stopped sign-off runs, whose DRC was not run.
Records: run 11 in `11_bank_signoff.rst`, runs 12 to 15 in
`12_top_route.rst`, runs 16 to 18 in `13_top_signoff.rst`, runs 19 to 35 in
`14_closure.rst`, runs 36 and 37, which account for the cells of release
1.0, in `15_cell_account.rst`, runs 38 to 54 of release 1.1 in
`16_release_1_1.rst`, and runs 55 and 56, which time the layouts of release
1.1 at the 1.25 GHz grade's 800 ps, in `17_grade_timing_record.rst`, and
runs 57 to 65, which close the grade, and the release runs 66 to 71 in
`18_grade_1250.rst`. Runs 67 and 69 failed only the power and IR checks
(and, at the top, the levels check that reads the bank's verdict), which
cannot run at the grade's period. Runs 72 to 76 (power and IR drop of the
grade, on layouts rebuilt from 306b7f9) and the second release run of
release 2.0, runs 77 to 82 of commit 397b832, are in `19_grade_power.rst`.
Runs 75 and 76 are the project's power stand-in, whose figures are in that
record. Runs 83 to 91 of release 2.1, one whole sign-off of each
configuration, are in `20_release_2_1.rst`; run 83 failed only on the
pending rows of the checks that it passed. Run 92 tried the ECO top's
``[frozen]`` start on the base top's final DEF again, with the same command
1.6d, and was refused as run 73 was (same record). Runs 93 to 98 are the
first six configurations of a first release run of 2.1, which the end of its
working session cut off before the ECO tops. Runs 99 to 106 are the whole
release run of 2.1, one ``make signoff`` of commit 015d143 that passed, and
run 107 tried the ``[frozen]`` start once more on its layouts, with the
same command 1.6d and the same refusal (same record, section 6). Run 62's
setup and hold are the flow's, and its partial sign-off passed slack. A
"timing" row gives the flow's own extraction at SS and its hold at FF. A "partial" row gives the sign-off command's slack
from ``--only slack,electrical,clocks`` and the flow's hold at FF. Runs 108 to 133, the reset entry
at a clock edge and release 2.2, are in `21_reset_entry.rst`. Run 108's
setup is the flow's own extraction after routing, where it was stopped;
rows 109 to 115 give the sign-off command's setup and hold from ``--only
slack,electrical``. Runs 116 and 117 failed (crossings and levels; gate-level
simulation), runs 118 to 123 were a whole ``make signoff`` of commit a1fb3a3
that passed all but the 1.25 GHz top (run 121, gate-level simulation) and was
stopped in run 123, run 124 ran gate-level simulation alone, and runs 125 to
132 are the whole ``make signoff`` of commit 330e1bd that releases 2.2. Run
133 tried the ``[frozen]`` start on the base top's DEF once more. Runs 134
to 141 are the whole ``make signoff`` of commit 2221939, whose bench checks
that a bank write completed before a core reset is lost in every bank, in
`22_reset_request.rst`.
