======================================
Run 01: Merge Width from Placed Counts
======================================

The bank was synthesized and placed at each merge width with the same RTL
(commit e9ebd48) and the same flow scripts, on four threads, to set
``MERGE_BYTES`` from placed cell counts. The spine figure is the placed top
level of run 03.

The counts and placed timing are listed in the following table (slow corner,
5% OCV, 22 ps uncertainty, 10% derate on the arrays).

============  ===========  =========  ===========  ============  ==========  ==============
Merge bytes   Synthesized  Registers  Placed       Cell area     Setup WNS   Four banks and
              cells                   cells        (um2)         (ps)        spine (cells)
============  ===========  =========  ===========  ============  ==========  ==============
64            30,936       10,413     35,977       6,367         +29.8       211,668
32            31,119       12,374     36,607       6,940         +5.2        214,188
16            29,650       12,194     35,145       6,745         +9.6        208,340
============  ===========  =========  ===========  ============  ==========  ==============

Growth from synthesis to placement is 16% at 64 bytes. No width comes near
the planned 290,000 placed cells: all three totals are about 26% short, and
they lie within 1.2% of each other, which is about the spread of one
placement run to the next. By count alone 32 bytes is nearest, by 2,520
cells.

``MERGE_BYTES`` stays at 64. At 32 bytes the bench's single-bank column run
fell to 28.8 GB/s against the 43.2 GB/s that the specification states for a
bank (design review DR-12), because a full line holds its bank for two merge
cycles. 64 bytes also has the smallest cell area and the most placed slack.
The shortfall against 290,000 cells stays listed in the run table: the
hold buffer and the side queues of the spine, and the bank's registers,
were sized from the function, and no logic is added to reach a size.

Not run: routing at 32 and 16 bytes.
