Run 2: first placement of every level, at four PEs
==================================================

Each level was taken through floorplan, power grid, scan swap, global placement, chain stitching, spare groups, repair and detailed placement (``make place``) on the netlists of P = 4, with the flow's constraints at 943 ps and the slow corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Worst setup slack (ps)
     - TNS (ps)
     - Instances
     - SLVT
     - Scan chains
   * - ``pec_cluster``
     - 103.9 x 135.0
     - +34.4
     - 0
     - 35,808
     - 14.1%
     - 8 x 1,124 to 1,125
   * - ``pec_router``
     - 68.9 x 157.7
     - +29.7
     - 0
     - 18,741
     - 10.2%
     - 8 x 750 to 751
   * - ``pec_tile``
     - 303.3 x 284.6
     - -5.4
     - -11.0
     - 18,455
     - 7.8%
     - 3 x 455 (core_clk), 1 x 313 (cfg_clk)

After global placement alone the cluster stood at -281.6 ps; repair after legalization closed it. A second repair round after legalization took the tile from -71.1 ps to -5.4 ps. The tile's worst path ran from ``scan_en`` into ``u_cluster0/scan_en``: the flow's constraints leave ``scan_en`` free so that shift paths get hold repair, which also times it at the functional clock, and 470 ps of input budget, about 200 ps of the top's wire and the cluster's enable tree do not fit. The next was the requantizer's first multiply stage (-1.8 ps with ``scan_en`` held at 0).

The cluster's eight chains of about 1,125 flops broke the target of about 1,000 a chain (``make check-floorplan``), one of the reasons P was set to 3 (run 1).
