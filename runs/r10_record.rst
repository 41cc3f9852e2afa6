r10: recorded sign-off
======================

The layout of r09 (commit 808323f, flow unchanged since) was signed off once more with ``--record``,
which wrote the main figures to ``runs/signoff.csv`` for later runs to be held to. The verdict lines,
as the command printed them:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 689 s
   PASS  crossings    14 of 14 items passed, 713 s
   PASS  bench        21 of 21 items passed, 854 s
   PASS  routing      6 of 6 items passed, 967 s
   FAIL  ir           0 of 2 items passed, 1416 s
           fail drop/VDD: 4.792 % (at most 3), 33.5 mV at rebuffer3589 (85.05, 65.61)
           fail drop/VSS: 4.5013 % (at most 3), 31.5 mV at clkbuf_4_3__f__14533_ (59.4, 167.4)
   PASS  clocks       49 of 49 items passed, 1747 s
   PASS  gatesim      20 of 20 items passed, 1752 s
   FAIL  drc          3 of 4 items passed, 1940 s
           fail rule/M6.W.2: 161 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cmux (not signed off): 26 passed; failed: ir, drc

The figures equal those of r09: setup slack +32.6 ps (shift, SS), hold +4.5 ps (FF), 42,661
placed cells, 8,049 um2 of cell area, 76.8 mW. The run started before the two failing items were
entered in ``signoff/pending``, so it printed FAIL; with those rows a run ends SIGNOFF OPEN. The
pending rows give the causes and the next fixes.
