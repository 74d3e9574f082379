Run 4: whole sign-off of the cluster
====================================

``signoff run signoff/pec_cluster.toml`` was run on the routed cluster of run 3 (commit 67904f9), with the tile's testbench driving the cluster where it stands. The first run failed two checks:

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input":
           fill_flit[64], fill_flit[65], fill_flit[66], fill_flit[67], fill_flit[68] and 2 more
   SIGNOFF FAIL pec_cluster (not signed off): 26 passed; failed: structure, record

The seven bits are the destination fields of a fill flit (dst_x, dst_y, dst_port). The router has used them to reach the cluster, and the cluster reads only data, kind and last, so they are listed under ``[[allow]]`` with that reason. ``record`` failed because ``runs/signoff.csv`` did not exist yet. The second run, with ``--record``, passed:

::

   SIGNOFF PASS pec_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +27.1 ps
   * - hold slack, worst mode and corner
     - +16.6 ps
   * - clock skew / port skew
     - 16.3 / 9.6 ps
   * - power on the workload (SRAMs counted at 3.0 and 2.0 mW)
     - 17.7 mW, of which 10.1 mW in the SRAMs
   * - static IR drop (limit 0.4%)
     - 0.33%
   * - line / branch coverage
     - 100% / 99.6%
   * - mutants caught
     - 27 of 30, 18 of 20 in control logic
   * - placed cells, cell area, utilisation (cells, taps and macros over the core)
     - 29,953, 5,043 um2, 81.4%

The ASAP7 kit has no antenna rules and no LVS deck, so ``antenna`` does not apply and ``lvs`` traced the GDS's metal and vias to the cells' pins without extracting devices. Paths that touch the SRAMs are estimates, because their timing views are typical only. The router and the tile have not had a whole sign-off run.
