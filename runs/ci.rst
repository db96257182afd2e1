CI runs
=======

CI (``.ci/run``) runs ``make ci``: the sign-off's function checks (lock, design, bench, coverage, mutants), the flow
at full size through detailed routing with its gates, the early sign-off of the placed design, equivalence of the
final netlist with the RTL, the floorplan and scan check, and the freeze check. It aims at 30 minutes. Measured in
parts on this machine, the function checks take 5 to 16 minutes, the flow 6 to 15 minutes at 5 to 10 threads, and
the rest a few minutes.

.. list-table::
   :header-rows: 1

   * - Commit
     - What it added
     - Time
     - Conditions
   * - b9ebe45
     - the whole sign-off of f10 recorded
     - 14 minutes
     - empty checkout, machine otherwise idle
   * - 6c9a755
     - the freeze check
     - 22 minutes
     - beside the last checks of a sign-off run
   * - 88a68ad
     - layout f14
     - 16 minutes
     - beside a whole sign-off
   * - f136481
     - clock gates in the decoder tried and dropped
     - 15 minutes
     - gave f14's placed and routed figures again
   * - 4f054b2
     - the stricter reset tests of the testbench
     - 14 minutes
     - gave f14's figures once more
   * - b00bf94
     - release 1.0: views, the ECO round's reference, the bench's counts
     - 17 minutes
     - empty HOME, beside the release run; gave f16's routed figures
   * - b79aa08
     - release 1.1's layout f17: gated decoder, clock gates among their registers, port cells at their pins,
       spare cells, equivalence in two proofs
     - 23 minutes
     - empty HOME, beside f17's whole sign-off; gave f17's routed figures (121,674 cells, +10.6 ps setup)
   * - 9c77ca2
     - release 1.1's layout f18: the ECO round's removal of surplus hold buffers, with its records
     - 19 minutes
     - empty HOME, beside f18's release run; gave the same routed figures as for b79aa08, since CI stops before
       the ECO round
   * - 7ae1c51
     - release 1.2's layout f19: the register-port repair with its skew check, pins kept off the north edge above
       the staging SRAMs, the ECO round's clock edits held back on long nets, f19's views
     - 22 minutes
     - empty HOME, beside f19's whole sign-off; gave f19's routed figures (123,432 cells, +7.0 ps setup), and the
       skew check passed (7 profiles of 732 falls, 2 s)
   * - 7469f10
     - the specification's miss-rate bound at 20 lanes and the ``rst_n`` window at ``reg_ack`` (documents only)
     - 22 minutes
     - empty HOME; gave the same routed figures as for 7ae1c51 (123,432 cells, +7.1 ps setup)

The figures of later runs are in the runs table (:doc:`runs`) and in the record of the release layout's sign-off (:doc:`signoff_f16`).
