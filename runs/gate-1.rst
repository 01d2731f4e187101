gate-1: is test_mode still held on the netlists?
================================================

``[[inserted]]`` held ``scan_en`` and ``test_mode`` at 0. ``test_mode`` is a
port of the RTL, and the scan flops select on ``scan_en`` alone, so the
question was settled by two runs of ``signoff run --only gatesim,equiv,rtl``
on release-7's layout, rebuilt in the project's checkout (``make final``
redid no stage), with the bench of 0aa56cc, whose ``test=reset_all,seed=3``
run raises ``test_mode`` with ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - hold scan_en and test_mode
     - hold scan_en alone
   * - equiv
     - PASS, 6 of 6, compared only with scan_en = 0, test_mode = 0
     - PASS, 6 of 6, compared only with scan_en = 0
   * - rtl
     - PASS, 6 of 6, same note
     - PASS, 6 of 6, compared only with scan_en = 0
   * - gatesim
     - PASS, 24 of 24
     - PASS, 24 of 24

In both runs each of the eight gate-level runs of ``test=reset_all,seed=3``
(synthesized and final netlists, three random starts and all ones) printed
the same capture line as the RTL, ``capture: returns in windows 3 to 8,
credits from window 12 to 20, req_ready fell in window 2 and rose in 12``.
Gate-level simulation therefore drives ``test_mode`` from the bench even
where ``[[inserted]]`` lists it (the flattened final netlist that the held run
built wires the ``test_mode`` port straight to both controllers'
synchronizers), and the netlists behave as the RTL with
``test_mode`` high and ``scan_en`` low. No point differs, and the command
holds no input that the bench drives in gate-level simulation. Equivalence
and the RTL comparison also pass with ``test_mode`` free, so the
configuration now holds ``scan_en`` alone, which the netlist's scan
multiplexers need.
