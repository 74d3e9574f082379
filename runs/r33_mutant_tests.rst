Run 33: tests for surviving mutants
===================================

Sign-off's ``mutants`` check left survivors at every level on run 31's layouts: cluster 8, 23, 25, 30, 91 and 106, router 1, 6, 12, 22 and 99, top 23 and 95, and in B1 and the grade the top's 97 as well. Each was traced to the input sequence that reaches it. The testbench and its twelve cases are locked, and twelve runs are the most that sign-off takes, so the runs that catch three of them stand in an extra bench of every configuration. ``tb/pec_tile_extra_tb.sv`` instantiates the locked bench, judges ``mesh_*_out_data`` while valid is low (0 from reset, then the last flit, as the interface says), and drives ``test_mode`` on a keyed write to the spare register. Its runs are ``end_marker``, ``sram_test_mode`` and ``core_reset`` (commit 51d1c1b). Sign-off counts an extra bench in ``coverage`` and ``mutants`` except at a release, where the locked bench alone binds.

Then ``signoff run -j 8`` ran whole, one configuration after the other, on run 31's layouts in its working build, with the commit that adds the extra bench. No layout, netlist or view changed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants caught of 30 / of 20 in control, all benches (run 31)
     - Locked testbench alone
     - Lines / branches
   * - ``pec_cluster``
     - SIGNOFF PASS, 28 passed
     - 27 / 18 (26 / 18)
     - 26 / 18
     - 100% / 99.55%
   * - ``pec_router``
     - SIGNOFF PASS, 28 passed
     - 27 / 19 (26 / 19)
     - 26 / 19
     - 99.51% / 99.43%
   * - ``pec_tile``
     - SIGNOFF PASS, 30 passed
     - 30 / 19 (29 / 19)
     - 28 / 18
     - 99.86% / 99.47%
   * - ``pec_cluster_b1``
     - SIGNOFF PASS, 30 passed
     - 28 / 18 (27 / 18)
     - 27 / 18
     - 100% / 99.55%
   * - ``pec_tile_b1``
     - SIGNOFF PASS, 31 passed
     - 30 / 18 (29 / 18)
     - 28 / 18
     - 99.79% / 99.29%
   * - ``pec_cluster_1200``
     - SIGNOFF PASS, 28 passed
     - 28 / 18 (27 / 18)
     - 27 / 18
     - 100% / 99.55%
   * - ``pec_router_1200``
     - SIGNOFF PASS, 28 passed
     - 27 / 19 (26 / 19)
     - 26 / 19
     - 99.27% / 98.86%
   * - ``pec_tile_1200``
     - SIGNOFF PASS, 30 passed
     - 30 / 18 (29 / 18)
     - 28 / 18
     - 99.79% / 99.29%

The whole runs took 548, 419 and 939 s for the base's cluster, router and tile, 553 and 891 s for B1's, and 498, 429 and 898 s for the grade's, 86 minutes in all. Setup, hold, power and every other figure equal run 31's, and the ``record`` check passed in each configuration. Coverage is as in run 31: the extra runs reach no line or branch that the locked runs miss. Before the whole runs, ``--only lock,design,bench,coverage,mutants`` at the three base configurations gave the same mutant counts. Each new check was seen to fail on its mutant in sign-off's own runs (``mutants/runs/NUMBER.log``), as the table below quotes. Excerpts are in ``runs/signoff/*_run33.txt``.

Survivors
---------

The reasons below come from tracing each mutant in the RTL and simulating it in a scratch copy of the RTL with the mutation applied, and from bounded induction proofs of 8, 25, 106, 1 and 99 on their modules. Those proofs ran in scratch folders and are not kept in the project, so they stand as evidence here and not as checks.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Result
   * - cluster 23
     - a marker in PE 0's weight slot 0 taken as a weight
     - caught by ``end_marker``: ``register 01c reads 00000130, expected 0000012c`` (PERF.PEAK counts a product for the end word), at ``pec_cluster``, ``_b1`` and ``_1200``
   * - router 6
     - the west output's clock gate without its reset term
     - caught by the idle data check: ``mesh_w_out_data is 7ffffffffffffffffff with valid low, expected 0000000000000000000``; from a start of zeros only ``core_reset`` shows it, with the last flit left on the port after the reset
   * - top 23
     - global buffer bank 3 ignores ``test_mode``
     - caught by ``sram_test_mode``: ``fab_out word e7cc730b77708b1b359ea824f121f486, expected f4d1a5736dfff5c0359ea824f121f486``, the high halves of words 67, 71, 75 and 79, all in bank 3; the layer's output is wrong as well
   * - cluster 8 (A0)
     - word 4 of PE 2's weight queue written whenever the tail points at it
     - no test. A0 grants only with two credits, so a queue never holds more than four words and the tail word is never live (a proof on the queue passes, with the switch's grant rule assumed). B1's one-credit rule lets a fifth word in, and B1's ``sparse`` run catches it
   * - cluster 25
     - a psum entry not loaded during reset
     - no test. An entry's value is read only once its written flag is set, and the flag is cleared by reset and set only by a load that writes the value (a proof on the psum file passes)
   * - cluster 91, router 1
     - the decoder's first-stage valid, and the global buffer's inject valid, without their resets
     - no test. Each follows registers that are reset, so it reads 0 again from the second reset edge, before anything that reads it leaves reset. Only a reset pulse shorter than the 8 cycles that the interface requires would show it (for router 1, a proof with pulses of 1 cycle allowed finds a difference at step 5)
   * - cluster 106
     - PE 2's clock gate held on
     - no test. An idle PE's registers reload their own values or are written before they are read, so the gate is a power saving (a proof on the PE with the multiplier abstracted passes)
   * - cluster 30
     - bit 14 of an activation coordinate held at 0 in the compare
     - no test. No activation list that the registers allow reaches coordinate 16,384
   * - router 12
     - output staging bank 0 ignores ``test_mode``
     - no test. It shows only if the encoder writes the staging SRAM with ``test_mode`` high, which would take a layer run in a capture cycle of the shift mode; no run does that. A weakness of the bench
   * - router 22
     - the second half of a staging word also waits for room in the return queue
     - no test. It delays output staging reads while ``fab_out_ready`` is low and changes no word (the ``fabric`` run with it checks the same 155 words in 6,258 cycles instead of 6,242); the interface gives op 2 no latency
   * - router 99
     - the global buffer picks a send while its port is not free
     - no test. It can take the port one cycle early, in the one cycle after a fill's last read, which the correct design takes in the next cycle. A proof passes under the assumption that the fabric holds ``send_valid`` until it is taken; that assumption was read from the RTL and checked only to about 22 cycles
   * - top 95
     - the sequencer's shadow registers clocked out of reset and not in it
     - no test. The shadows load only at START, so clocking them in every cycle changes nothing, and their state in reset is read by nothing before START loads them
   * - top 97 (B1, grade)
     - an activation list of no words counted as 129 instead of 1
     - no test. Cluster 2 makes 129 empty grants instead of 1, and the results are the same; only the pass is longer (DONE at 345 cycles instead of 201 in a trial case), and the interface gives a pass no latency. On A0 the START bench catches it by its own 200-cycle allowance

Not run or not judged
---------------------

* Sign-off's ``gatesim`` simulates the locked testbench's runs alone (24 items at each configuration), so the extra bench's runs were not simulated on the synthesized or final netlists here. In trial builds, with ``end_marker`` and ``sram_test_mode`` as a thirteenth run of the testbench, ``gatesim`` passed them at all eight configurations on copies of run 31's netlists; those trials also failed ``lock`` and ``design``, which is why the runs moved to the extra bench.
* A release counts only the locked testbench, so the three mutants caught here are caught in a release by no bench.
* No layout, own check, equivalence proof, GDS comparison or hand-off ran again, since no input of theirs changed; no release was made.
* The proofs named above are not kept in the project and were not repeated; router 99's rests on an assumption about the fabric that was not proved.
