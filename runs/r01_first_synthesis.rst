Run 1: first synthesis and the choice of PES_PER_CLUSTER
=========================================================

The whole RTL was synthesized at full size at both 4 and 3 PEs per cluster, with the flow's constraints at 943 ps and the slow-corner libraries (``make synth``). The cell counts below are synthesis's own, before scan, clock trees, spares and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - P = 4 cells
     - P = 4 registers
     - P = 4 area (um2)
     - P = 3 cells
     - P = 3 registers
     - P = 3 area (um2)
   * - ``pec_cluster``
     - 29,744
     - 8,970
     - 7,003
     - 22,886
     - 7,057
     - 5,895
   * - ``pec_router``
     - 14,526
     - 6,149
     - 6,103
     - 14,526
     - 6,149
     - 6,103
   * - ``pec_tile`` (own logic)
     - 11,042
     - 2,018
     - 1,585
     - 8,988
     - 1,681
     -
   * - tile, four clusters counted
     - 144,544
     -
     -
     - 115,058
     -
     -

Both columns come from one RTL, the commit that fixed the DONE clear, synthesized again after the third review found that an earlier P = 4 count of the top (1,678 registers) had been taken from an older RTL. Areas are synthesis's, with the partitions' SRAMs included and flip-flops as plain flops; the top's P = 3 area was taken with the partitions' placed views loaded and is not comparable, so it is left out. The router does not depend on P.

The first placement at P = 4 (run 2) added 14% to the cluster, 17% to the router and 44% to the top's own count (taps, spare groups, buffers on the long top wires). With the same growth the tile would place about 169,000 cells at P = 4 and about 135,000 at P = 3. The target is about 112,000, so P = 3 comes nearest, and ``PES_PER_CLUSTER`` is set to 3. Peak throughput is then 24 products a cycle. The cluster's estimate of 20,000 cells was low because its flip-flops alone (psum files, queues and PE windows) come to 7,057 at P = 3.

At P = 3 two PEs keep their weight lists in one SRAM and one in the other, so the two weight SRAMs supply 10 entries a cycle against 6 needed. The supply bound on sizes above 4 does not apply.

The eight scan chains of a cluster carry about 1,125 flops each at P = 4, over the target of about 1,000. At P = 3 they carry about 880.
