Run 23: why the router's switch nets couple
===========================================

Release 1.2 passes sign-off, which times no crosstalk, but the project's bound (``make crosstalk``: the extracted coupling doubled on the data nets for setup at SS and removed for hold at FF, the clock nets at nominal) failed the router by -151.23 ps in the base and -168.46 ps in the 1,200 MHz grade (runs 19 and 21). This run reads why, before any change. The release 1.2 router was laid out again from commit 859bf04 in a build of its own, base and grade (``make synth layout crosstalk crosstalk-cause LEVEL=pec_router``, with ``GRADE=1200`` for the grade). Both bounds came out as in runs 19 and 21 to the hundredth (base -151.23 / -1.18 ps, grade -168.46 / -9.79 ps), so the layouts are those of the release. ``make crosstalk-cause`` (``scripts/crosstalk_cause.py``) reads the bound's worst ten setup paths net by net from the DEF, the SPEF and the bound's tables, places the switch's register groups against their ports, and measures the routed use of each layer in the logic column between the SRAM columns (x 17.26 to 51.62 um).

.. image:: pec_router_cause.png
   :alt: the base router with the switch's register groups and the worst paths' nets marked

.. image:: pec_router_1200_cause.png
   :alt: the grade router with the same marks

The worst paths
---------------

In the base, all ten worst paths but one run from an input port's ``switch_ptr`` register to an output port's ``out_flit`` register (-151.2 ps: ``g_input[0].switch_ptr[1]`` to ``g_output[8].out_flit[58]``); the tenth is the fabric queue's read pointer into the output staging's bank-free flag. Their 71 nets are 2,055 um of routing, 52% of it on M5, with 213.8 fF of coupling, of which only 23% is to bits of the same bus. The nets that add the most delay at the bound:

.. list-table::
   :header-rows: 1

   * - Net (base)
     - Driver
     - Length, top layer
     - Coupling, share of the net
     - Share to the same bus
     - Added at the bound
   * - ``_12222_``
     - AO221x1
     - 56.0 um, M5
     - 9.37 fF, 69%
     - 42%
     - 68.8 ps
   * - ``_11971_``
     - AND3x1
     - 56.7 um, M5
     - 8.60 fF, 63%
     - 0%
     - 63.6 ps
   * - ``net7908``
     - INVx1
     - 60.2 um, M5
     - 8.54 fF, 67%
     - 32%
     - 62.6 ps
   * - ``_09303_``
     - OA331x1
     - 63.0 um, M5
     - 8.19 fF, 58%
     - 27%
     - 57.6 ps
   * - ``net7648``
     - AO221x2
     - 92.8 um, M5
     - 12.54 fF, 61%
     - 51%
     - 54.7 ps

In the grade the worst path is not the switch's: ``g_input[0].write_ptr[4]`` to itself, -168.5 ps, through a loop of 265 um. That register is the last flop of scan chain 6, and the placer had pulled it 102 um from its input port's other pointers to the ``scan_out[6]`` pin at the router's bottom edge; the pointer's own increment logic then spans the partition. The next nine are switch paths as in the base. The grade's 54 nets carry 151.9 fF of coupling, 14% to the same bus; the worst single net is ``net6567`` (a repair buffer's INVx1, 47.9 um, 44.0 um of it on M5, 70% coupling, +87.6 ps).

Placement against the ports
---------------------------

The north mesh port's pins sit at the top edge (y = 158.7 um), but the allocation state of output 0 (``select_q``, ``owner``, the arbiter's mask) sits at y = 34 to 48 um beside the other outputs' allocation logic, 117 to 131 um from its port, and the 174 cells of output 0's crossbar spread over y = 11 to 116 um (centroid 103 um from the port). Output 2 (south) and output 8 (the global buffer's write port) are alike in the other direction: 221 and 100 path cells whose centroids are 90 and 88 um from their ports. The input pointers sit 27 to 58 um from their own ports. Every flit bit of an output therefore crosses most of the column's height from the shared allocation logic, on long vertical wires, which the router puts on M5.

Routing use in the logic column
-------------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Base use
     - Grade use
   * - M2 (H)
     - 15%
     - 14%
   * - M3 (V)
     - 36%
     - 36%
   * - M4 (H)
     - 30%
     - 30%
   * - M5 (V)
     - 55%
     - 56%
   * - M6 (H)
     - 15%
     - 13%

In 10 um bands M5 reaches 69% (base, y = 40 to 60 um) and 70% (grade, y = 80 to 90 um). The column's vertical traffic goes to M5 rather than M3 because M3 is taken by the cells' pins and short hops.

The cause
---------

The switch's long vertical nets are driven by the smallest cells that setup repair at nominal capacitance accepts (x1 and x2 gates and inverters) and lie on the most used layer, between nets that are mostly not of their bus, so 55 to 76% of their load is coupling and each adds 50 to 90 ps at the bound. The estimates that placement and repair used have no coupling in them, so nothing in the flow sized these drivers for it; no wire length limit split them; and the placer pulled chain ends toward scan pins. The neighbours are mostly other nets, so a bus-wide spacing rule on the switch would reach only a quarter of the coupling (a list-free spacing rule was tried in the mending run and cost global-routing capacity for -109 ps). The cures that follow from this are in the flow's estimates and repair, in the scan chain ends, and (where the clock's reading shows it) in the clock tree's lower levels: run 24.

Not determined here: the tracks that pins, blockages and vias take, the neighbours' timing windows (the bound assumes every neighbour switches against the victim), and cell sizes (the report places cells by their origins).
