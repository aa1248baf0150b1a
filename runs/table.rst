Implementation runs
===================

Slack is in ns at the stage's own parasitics: placement and tree estimates, the global router's estimate (grt),
extraction on the routed block (final, slow and fast corners, 5% derates). The stage's own report times the
functional clocks with the shift clocks beside them and the mode inputs free, so it covers all three modes at once.
Rows ending in ``s`` are sign-off's figures for the run above them. Overflow is the global router's total, DRC the
detailed router's markers, area the standard cells and macros in um2. Global routes of the top up to t9g were run with
congestion allowed for 15 rounds and are judged only by their overflow; later ones give their rounds in the note. The last column names the record of the
run in this folder.

.. csv-table::
   :file: table.csv
   :header-rows: 1

The group's hold buffers are 2.39% of its cell area in g8 (609 cells, 9,945 um2). The top's were 5.1% of its cell
area in t4, 3.2% in t9 and 6.23% in t16, most of them on scan paths.
