checks-2: the new own checks on bad inputs
===========================================

Each check added for the closure was run once on an input with one fault,
and each failed with the line below. Except where a line says otherwise, the
good input was release-3's final database or its reports, read in a build
folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Fault
     - Result
   * - floorplan check, west edge order (``scripts/negative_checks.sh``, case
       ``pin_swap``)
     - ``cpl_header[3]`` and ``cpl_header[4]`` swapped on a copy of the globally
       placed database of 5cee6e2
     - ``FAIL west edge order differs at position 261: cpl_header[4] where
       cpl_header[3] belongs``
   * - capture masks (``scripts/capture_masks.sh``, ``CAPTURE_DROP=1``)
     - one listed bit that differs taken off the list
     - ``capture_masks: FAIL (1 of 623 differing bits not on the list)``, and
       with 16 patterns as in ``negative_checks.sh``, ``FAIL (1 of 188
       differing bits not on the list)``
   * - capture masks, inputs
     - missing database, a list with an unparsed line, a repeated position or
       a wrong instance, a missing unload file, a changed ring pulse, a
       missing core pulse
     - each ``capture_masks: FAIL`` with its reason
   * - west pins against the LEF (``scripts/check_views.py pins``)
     - ``clk_link`` moved one track in a copy of the LEF
     - ``west pins: FAIL clk_link lies at 108.108 um in the LEF and at
       108.060 um in the view``
   * -
     - ``cpl_valid`` on M5 in the LEF
     - ``west pins: FAIL cpl_valid is on M5 in the LEF and on M4 in the view``
   * -
     - ``rst_link_n`` off the west edge in the LEF
     - ``west pins: FAIL rst_link_n is a west pin of the pin order view but not
       of the LEF``
   * - views step
     - no capture mask list
     - ``views: FAIL, no capture mask list ...``, a FAIL line in the manifest,
       and make stops
   * - pulse report (``scripts/occ_pulse.sh``)
     - no final netlist
     - ``OCC FAIL: no final netlist ...``
   * -
     - the link clock gate's test enable tied to ``rst_link_n`` in a copy of
       the netlist
     - ``the cone reaches port rst_link_n ...``
   * -
     - the link multiplexer's select swapped
     - every link run fails on the time-out
   * -
     - the link clock gate's test enable tied to ``test_mode``
     - every link run fails with MISS and RUNT lines
   * - clock tree check (``scripts/clock_tree_check.sh``)
     - shift core insertion raised to 351.0 ps late in a copy of the tree
       report
     - ``clock_tree: FAIL``
   * - layout and congestion pictures (``flow/layout_image.py``)
     - missing file, the old listing format, an unreadable number, a listing
       without its figures, a bad gcell line, a wrong argument count, an
       output folder that cannot be written
     - each ``layout_image: FAIL`` with its reason, exit 1

Not run through the project's scripts: a deliberately non-equivalent copy
of the checker fails the mutant proof (sby reports UNKNOWN, the induction
step fails), but that was seen by running sby by hand, not through
``tests/formal/mutants.sh``. A renamed instance in the SDF makes the
simulator print ``SDF ERROR``, which ``occ_pulse.sh`` turns into a fail by
its rule on SDF messages; that was shown with the simulator directly.
