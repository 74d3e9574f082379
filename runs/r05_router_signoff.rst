Run 5: whole sign-off of the router
===================================

``signoff run signoff/pec_router.toml`` was run on the routed router of run 3 (the layout of commit 5871584, judged with the configuration of 71927b9), with the tile's testbench driving the router where it stands. Timing, electrical rules, clocks, equivalence, the RTL comparison, crossings, gate simulation, the bench, coverage and power passed. Two checks failed:

::

   FAIL  lvs          6 of 7 items passed
           fail wells: 200 n-wells reach no tap (fill every row): 34.452,127.17 um, 34.452,127.71 um,
           34.452,128.79 um, 34.452,125.01 um, 34.452,130.41 um and 195 more
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.44114 % (at most 0.4), 3.09 mV at hold5067 (19.845, 22.95)

The well faults lie in one column at x = 34.45 um, in the middle of the 34 um logic strip between the two columns of global buffer SRAMs (y 125 to 131 um), where the rows are not filled through to a tap. The router's grid drops 0.44% at the bottom left, beside the output staging SRAM and the fabric pins, against its 0.4% share. Both are layout faults of the router's floorplan and grid, not yet mended: a fill and tap arrangement that covers the rows between the columns, and denser straps over the bottom edge. They stand in ``signoff/pending``, with the ``record`` check, which has no router figures to compare yet.

Figures of the run: setup +17.7 ps, hold +17.2 ps, 19.9 mW on the workload (16.1 mW in the SRAMs), lines 99.5% and branches 99.4%, 23,289 placed cells.

::

   SIGNOFF FAIL pec_router (not signed off): 25 passed; failed: ir, lvs, record
