bench-6: a capture-mode case in the design's own bench
=====================================================

Mutants 11, 13 and 15 change the block only with ``test_mode`` high, which
no run of the design's bench raised, so at a release they counted as
survivors (release-7: 25 of 30 by the own bench, 83.3% against 85%). The run
``test=reset_all,seed=3`` now ends with a capture case written from the
specification, section Scan and test, and the test protocol of the
integration notes. The agents leave the ports to it, ``clk_ring`` stops low
after the ring reset, and ``test_mode`` rises with ``scan_en`` low. Twelve
idle tags are stranded by a link reset across 22 triggers, each at a random
phase of both fast clocks. Each trigger must give the core two drain returns
one core edge apart and, once the reset has ended, the link two credits, and
no output may move between triggers. Then frames pass the ring node on
``clk_ring`` pulses alone, LINK_RESETS is read over the ring in capture and
must have counted the twelve tags, and the block leaves test mode through all
three resets and carries traffic again.

Commit 0aa56cc, ``signoff run signoff/rbc.toml --only bench`` and ``--only
mutants``, each with a build folder of its own:

::

    PASS  bench        18 of 18 items passed, 68 s
    capture: returns in windows 3 to 8, credits from window 12 to 20, req_ready fell in window 2 and rose in 12
    reset_all: 4285 requests, 3228 returns, 8074 beats, 48500 ns
    PASS  mutants      2 of 2 items passed, 422 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The run grew from 40.8 us to 48.5 us of simulated time, and the twelve runs
take 4.5 s of RTL simulation together.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - First failure in ``test=reset_all,seed=3``
   * - 11
     - link controller's trigger synchronizer, first stage stuck at 0
     - ``capture: tag 61 returned, not issued or returned before``
   * - 13
     - ``scan_en`` stuck at 1 in the ring's scan select
     - ``capture: after ring pulse 7 ring_out is 0 ..., expected 1 ...``
   * - 15
     - core controller's trigger edge stuck at 1 in its pulse count
     - ``capture: req_ready changed at 42054.817 ns with no clock pulse due``

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mutants
     - Drawn
     - Caught by the design's bench
     - Caught only by an extra bench
   * - all modules
     - 30
     - 28 (one of them replaced by an equivalence proof)
     - 2 (3 by ``test=reissue_count``, 18 by ``rbc_test_tb test=shift_log``)
   * - control logic
     - 20
     - 18
     - 0 (93 and 100 survive every bench)

Mutants 3 and 18 remain survivors at a release, as ``signoff/pending``
says.
