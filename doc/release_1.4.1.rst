batiste-fmt release 1.4.1
=========================

Release 1.4.1 is commit ``774f0b6``, tagged ``v1.4.1``. It changes the testbench and the mutant proofs alone. The RTL, the constraints, the flow, the layout and the hand-off views are those of release 1.4 (commit ``778d0c3``, tag ``v1.4``), and ``make signoff`` checks that the final DEF is byte for byte that of release 1.4's sign-off (``make layout-sum``).

What changed
------------

- Testbench. Eight new parts at the end of five runs catch twelve mutants that six further draws of the mutant check found the testbench of release 1.4 missing (verification notes, sections Checks from the mutant draws and Mutant draws). Every change to ``tb/`` is an addition, and the model is unchanged.
- Mutant proofs. ``make mutant-proofs`` gained jobs for the survivors that the ports cannot show, and the verification notes give every survivor of the seven draws with its check, proof or reason (section Surviving mutants).
- Checks. ``make layout-sum`` and ``make layout-sum-fault`` hold the final DEF to release 1.4's checksum, and ``make bridge-double-reset`` checks that the register bridge serves a request once across two close ``vec_rst_n`` pulses, which it does not (below).

What did not change
-------------------

The layout, the GDS contents, the netlists, the timing, power, IR drop, current density and coupling figures, the hand-off views and their read-back, and the integration notes are those of release 1.4 (runs 129, 130 and 131), since the block is the same. The register map and the interface specification are unchanged.

What is signed off
------------------

``make signoff`` on a clean checkout of the release commit, with an empty home folder, built the block of release 1.4 again, found its DEF equal to that of run 129 and gave SIGNOFF PASS with every own check passing (run 135). The ``gatesim`` check ran the grown testbench on the synthesized and the final netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 129)
     - release 1.4.1 (run 135)
   * - mutants in the sign-off's draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - mutants in the six further draws, lowest all / control
     - 24 of 30 / 13 of 20 (run 132)
     - 25 of 30 / 14 of 20 (run 133)
   * - line / branch coverage
     - 99.1% / 99.1%
     - 99.1% / 99.1%
   * - twelve runs on the RTL, the sign-off's figure
     - 8.2 s
     - 9.3 s
   * - strobe to first edge code / throughput
     - 5 cycles / 1.000
     - 5 cycles / 1.000

Open
----

- Seeds 3 and 4 stay at 25 of 30, one below the bar. Two of seed 3's survivors rest on an argument that no job has proved, and two survivors of seeds 2 and 6 are undecided and could at most move the time of ``reg_ack`` (verification notes, section Surviving mutants).
- With a request held across two ``vec_rst_n`` pulses less than about 120 ns apart, the register bridge can strobe the register file for that request a second time after ``reg_ack``, against the interface specification, sections Register port handshake and Resets. ``make bridge-double-reset`` shows it on the bridge alone (20,375 of 614,400 cases, run 134) and fails. The RTL stays frozen in this release, so the check is a listed miss, open for the next RTL change (verification notes, section Checks from the mutant draws).
- Five proofs of register-file survivors assume a rule of the bridge (one access at a time on a held bus) that is itself not proved.
- Everything listed as open for release 1.4 stays open.
