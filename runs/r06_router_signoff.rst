Run 6: the router's wells and grid mended, and signed off
=========================================================

Run 5 left two layout faults in the router. Both were traced in the routed database before anything was changed.

Wells. The partial keep-outs in front of the SRAM pin faces (5.4 um wide, 60% density) steer placement only, but the filler placement treated them as hard blockages. Every row under them stayed empty, so each n-well between a keep-out and the middle of the logic strip was cut off from the endcap taps, and in rows without a tap in the middle the well had none at all. The detailed routing stage now removes the placement blockages before it places the fillers, so that every row is filled from endcap to endcap. This applies to every level, and the cluster's GDS changes with it.

IR drop. The drop peaked at 3.09 mV in one row beside the top corner of each output staging SRAM, where the SRAM clock buffers and the hold and rebuffer cells of the SRAM pins gather. The M5 straps stood at 1.93 + 5.4k um, so the nearest strap to that row lay 4 um inside the pin face, and the one before it was over the SRAM's halo. The M5 pairs now stand symmetric about the middle column, which puts one pair 1.3 um inside each pin face on both sides.

::

   before (run 5)   fail drop/VDD: 0.44114 % (at most 0.4), 3.09 mV at hold5067 (19.845, 22.95)
   after  (run 6)   VDD 1.70 mV at clkbuf_4_2__f_core_clk (35.15, 7.83), VSS 1.63 mV

The three rows of ``signoff/pending`` for the router were removed, and the whole run was made with ``--record``:

::

   SIGNOFF PASS pec_router: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - setup slack, worst mode and corner
     - +17.7 ps
     - +23.6 ps
   * - hold slack, worst mode and corner
     - +17.2 ps
     - +16.0 ps
   * - static IR drop, worst rail
     - 0.441%
     - 0.243%
   * - n-wells without a tap
     - 200
     - 0
   * - placed cells
     - 23,289
     - 23,500
   * - power on the workload
     - 19.9 mW
     - 20.0 mW (16.1 mW in the SRAMs)
   * - lines / branches covered
     - 99.5% / 99.4%
     - 99.5% / 99.4%
   * - mutants caught (all / control)
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

Clock skew is 22.3 ps, port skew 12.3 ps and clock insertion 204 ps at SS. The DRC deck ran on 36 of the die's 112 windows, as sign-off samples them. The IR figure rests on the SRAMs' stated power (3.0 and 2.0 mW), since their views have no power of their own, and is an estimate for that reason. The full output is in ``runs/signoff/pec_router_run6.txt``.
