Run 13: the B1 stepping by metal-only ECO
=========================================

Both B1 changes were made on the databases that run 12 signed off: ``make b1`` applies the patches in ``eco/`` to a copy of the RTL, synthesizes the cluster and the tile from it as the reference for equivalence, and runs each level's ECO stage (``flow/eco.tcl`` with ``flow/pec_cluster.eco.tcl`` or ``flow/pec_tile.eco.tcl``) on the A0 final database, followed by A0's own final, GDS and view stages in ``build/b1/``. The B1 tile takes the B1 cluster and the A0 router.

The changes
-----------

The cluster's ECO took six spare inverters and six spare NANDs, one pair beside each PE queue's credit counter (3.5 to 7.4 um from it), and routed 32 nets again. The top's ECO took the spare scan flop 1.2 um from the three lanes' clip registers, six spare gates within 4.2 um of it and a seventh, an inverter, beside ``write_data_q[2]``, and routed 21 nets again (sign-off's frozen check counts 22 nets rerouted). The flop joined chain 41 in front of ``gen_lane[0].u_requant.clamp_valid_q``, 2.2 um away, and the ECO raised that chain's length in its chain report to 549. Neither ECO left a router violation, and each level's DEF lists the same components at the same places as A0's.

The credit-to-grant path, in the flow's own reports against the 150 ps that A0 holds for it (``set_max_delay`` of the period less 150 ps in the flow's constraints; sign-off times the path at the full period):

::

   corner  A0                                   B1
   SS      +47.2 ps (+197.2 ps at the period)   -23.3 ps (+126.7 ps at the period)
   FF      +386.0 ps (+536.0 ps)                +352.4 ps (+502.4 ps)
   worst path at SS in both: u_act_queue.gen_reader[0].credits_q[1] -> u_switch.act_address_q[4],
   through the spare inverter and NAND in B1 (70.7 ps later at the endpoint)

Sign-off
--------

Both B1 configurations include the locked limits of their level, compare the final netlist with the patched RTL's synthesis (``equiv``) and with the patched RTL (``rtl``), freeze ports, placement, base layers, clock tree, pins, pin order, outline and the V0 and M1 wiring against the A0 DEF, and hold cells added, removed and moved at zero (``goals``). The nets that the ECO routes again are listed as exceptions to the M1 comparison, because their new V1 vias carry M1 pads; the GDS comparison below shows those pads lie on the cells' pins.

::

   SIGNOFF PASS pec_cluster_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pec_tile_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pec_cluster_b1``
     - ``pec_tile_b1``
   * - setup and hold slack
     - +31.4 ps, +9.6 ps
     - +51.0 ps, +8.9 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 32
     - 22
   * - lines and branches covered
     - 100%, 99.6%
     - 99.8%, 99.3%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - IR drop, power
     - 0.37%, 17.6 mW
     - 1.07%, 92.2 mW
   * - clock skew, port skew
     - 21.6 ps, 12.0 ps
     - 18.5 ps, 13.9 ps

These runs read B1 layouts whose new cluster nets had plain brackets in their names. Flat timing of the B1 tile on these runs' parasitics then stopped as incomplete (48 loaded nets without parasitics, the cluster's new nets in four instances), because the parasitics wrote the names as bus bits. The ECO now escapes them (commit 96d0baa). The rebuilt B1 layouts keep every cell and pass the frozen check and goals again; their sign-off runs are part of the clean-checkout run that follows.

Own checks on B1
----------------

On the rebuilt B1 layouts, with the parasitics that sign-off extracts from them (``--only parasitics``):

::

   scan shift        pec_cluster: 8 chains of 882 to 883 flops, 0 wrong bits
                     pec_tile: 44 chains, chain 41 549 flops and now inverted, 0 wrong bits
   four-state        16 control outputs, 0 unknown samples after reset (B1 RTL)
   IR split          cluster 0.370%, router 0.279%, top 1.068%; totals 1.437% (VDD), 1.369% (VSS)
   flat timing       func setup +31.7 ps at SS, hold +8.4 ps at FF; shift +3,551 and +8.4 ps
   mesh timing       +251.8 ps setup at SS, +112.3 ps hold at FF over the links; with 28 ps of
                     skew between tiles +223.8 and +90.3 ps
   GDS comparison    every layer below V1 the same at both levels, M1 the same once merged (new V1
                     pads on pins); the cluster differs on V1 to V5 and M2 to M6, the tile on V1 to
                     V6 and M2 to M7; no placed instance differs

The testbench on the RTL (``make bench-a0``, ``make bench-b1``, the runs of sign-off's bench plus four B1 runs with probes inside the tile) passes 16 of 16 runs on each revision. On B1 the workload keeps 24.0 products a cycle, and a sustained run of two-entry weight words rises from 12.8 to 16.0 products a cycle (``PERF.PEAK`` 13,100 to 16,352), with up to five words outstanding at a queue against four on A0. A clear of SAT acted at two ``core_clk`` edges, and a clip at the second left the flag set.

Not checked: the two probe runs (``sat_race``, ``queue_credit``) cannot run in sign-off's bench, which may not look inside the design, so they run on the RTL only; the netlists run sign-off's twelve. The clear's first edge cannot be seen from the ports, and the cfg_clk reset run judges no SAT read, because its layers clip across the reset.
