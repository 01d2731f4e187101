Roskilde-RBC design review
==========================

The first specification of the block was reviewed against the requirements
before any design work, by reviewers who had no part in it. Every fault
below was shown with a concrete failing case and is fixed in the
specification unless the table gives the reason for no change. R1 to R18
come from the review of the first specification, and R19 to R23 from the
review of the later changes to the tag life cycle, the resets and the test
masks. Flow runs are named by their record in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A duplicate final beat one cycle behind the first still reads the tag
       as outstanding and retires it a second time, so the tag is returned
       twice. A timeout meeting a final beat does the same.
     - serious
     - The registered tag match records whether the older beat retires the
       tag, and a beat that meets a retiring beat is unexpected. Timeouts
       enter L1 in an empty slot like a beat.
     - ``make model`` (merge_pipeline), ``test=errors``
   * - R2
     - A link reset alone clears the tag state, so the 64 outstanding tags
       never complete or time out and the generator runs out of tags.
     - serious
     - On a link reset the core returns every issued tag with
       ``ret_error`` before ``req_ready`` rises.
     - ``test=reset_link``
   * - R3
     - A core reset alone leaves tag state on the link side. A reissued tag
       is completed by the old request's last partial, or an event pushed
       during the reset returns a tag that was already reissued.
     - serious
     - The link side clears all tag state while it sees the core reset, and
       the generator is reset with ``rst_core_n``. Stale partials are
       handled by R19.
     - ``test=reset_core``
   * - R4
     - A ring reset alone loads the reset key under the running checker at
       an arbitrary core phase, and every later check fails.
     - serious
     - The key, the timeout setting and the enable are held in core and link
       registers and loaded whole through the handshake. A ring reset alone
       clears only the node.
     - ``test=reset_ring``
   * - R5
     - An issue queue of 8 entries carries at most 0.92 requests per
       nanosecond, so the workload falls to about 91% of the link cycles.
     - serious
     - 16 entries, which carry 1.84 requests per nanosecond.
     - ``test=workload`` (beat_rate_pct)
   * - R6
     - The east region is about 72% full before buffers, while the channel
       is at 14% and the south band at 8%.
     - serious
     - Narrower channel and west strip, columns flush with the north edge,
       failure log in the band under the columns, every region sized from
       the first synthesis and held at 60% by the CI floorplan check, with
       a partial blockage over the channel in global placement.
     - runs fp-1, release-12 and release-13 (region fill) and the floorplan
       check in CI
   * - R7
     - The grid has no layer joining M6 to M8, which are both horizontal, so
       the M9 pins reach nothing below M8.
     - serious
     - Sparse vertical M7 straps, and M5 at a pitch under 8.36 um so that
       both rails cross every macro.
     - runs place-depth5-1 and place-depth5-2 (IR drop through the grid),
       and the grid check of run signoff-1
   * - R8
     - Feeding each rail at single points 50 um apart gives a static drop
       of about 3.7%, against 3%.
     - serious
     - Each 16 um pad feeds the M9 strap segments under it, and M8 and M9
       cover about 70% of their layers.
     - runs place-depth5-1 and place-depth5-2 (IR drop at placement) and
       signoff-1 (1.77% after the clock trees)
   * - R9
     - Chains split in proportion to the registers miss the 10% balance at
       log depths 3 and 5.
     - serious
     - One or two ring chains, the split computed from the synthesized
       counts, and chain balance an input to the choice of LOG_DEPTH.
     - run log-depth (register counts and the split) and the chain lengths
       of run place-depth5-4
   * - R10
     - The locked cell limit is twice the 48,000 cells of the requirement.
     - serious
     - No change. The limit is a ceiling of twice the estimate, because
       synthesis settings alone move the count by half. The 48,000 placed
       cells are tracked as the project's own figure beside LOG_DEPTH.
     - runs log-depth and signoff-1
   * - R11
     - A beat at byte offset 120 with 8 DWs wraps DWs 32 to 37 into row 0.
     - minor
     - DWs beyond the length or buffer DW 31 are neither written nor merged
       and set the overrun flag.
     - ``test=errors``
   * - R12
     - Withholding one credit does not open a slot for a timeout when the
       link layer's credit loop is shorter than 16 cycles.
     - minor
     - Credits are held from the second cycle after a beat takes the slot
       offered to a timeout event until an event enters L1, at most 34 link
       cycles at a time, so the slot comes and credits flow between holds
       however many tags time out (specification, section Credits).
     - ``test=timeout``, the credit-hold model
   * - R13
     - A done queue of 32 events throttles a run of final beats of long tags
       to about 0.53 beats per cycle.
     - minor
     - 64 events.
     - ``test=long_tags``
   * - R14
     - The ring domain captured on ``scan_clk``, which is a shift-only
       clock, and its multiplexer switched running clocks.
     - minor
     - ``scan_clk`` is selected only with ``test_mode`` and ``scan_en`` both
       high, the ring domain captures on ``clk_ring`` pulses, and the test
       protocol holds the multiplexer inputs low across every select change
       and ``rst_ring_n`` low across every ``test_mode`` change.
     - controller pulse simulation (run own-1), scan shift simulation (run
       route-1), and capture timing in run signoff-1
   * - R15
     - The four-cycle ring node works only with a two-phase handshake into
       the core.
     - minor
     - A toggle handshake.
     - ``test=log``
   * - R16
     - The register estimate (9,700) was below the count of the named
       structures.
     - minor
     - 11,500 to 12,000 registers, recounted at the first synthesis.
     - run log-depth
   * - R17
     - Insertion delay in shift was estimated at 365 to 435 ps against
       350 ps, because of the ``scan_clk`` trunk.
     - minor
     - Insertion budgeted per mode, SLVT allowed for the controllers and
       clock buffers, clock nets on M5 and above, and the ``scan_clk`` pin
       under the midpoint of the two controllers.
     - run route-1
   * - R18
     - ``u_cov`` turned by 90 degrees is 28 um wide, wider than the west
       strip.
     - minor
     - ``u_cov`` is mirrored (MY) like the even bank.
     - the floorplan check in CI, seen to catch a turned ``u_cov`` in run
       negative-1
   * - R19
     - A stale completion that arrives after a core reset or a timeout
       merges into the next request on the tag and keeps every later check
       of that tag one request behind.
     - serious
     - A timed-out tag is quarantined and returned only after a second
       timeout interval, and its beats meanwhile are unexpected. After a
       core reset ``req_ready`` stays low for one timeout interval.
     - ``test=timeout``, ``test=reset_core``, ``make model`` (tag_life)
   * - R20
     - A ring reset alone after an odd number of accesses drops the ring
       toggle to zero, which the core sees as a new request, so it carries
       out a false access.
     - serious
     - While the core sees the ring reset, it ignores the toggle and takes
       zero as the last value seen.
     - ``test=reset_ring``
   * - R21
     - A completion with error status does not retire its tag, which waits
       for the timeout and is then reported as a timeout.
     - serious
     - A beat with nonzero status retires the tag at once with the
       bad-status flag.
     - ``test=errors``, ``make model`` (tag_life)
   * - R22
     - A link or core reset alone returns the key and the timeout setting to
       their reset values, so checks fail or time out until software writes
       them again.
     - serious
     - The configuration returns to its reset values only when the ring
       reset is asserted together with the owning domain's reset, and the
       link copy of the timeout setting is reloaded after every reset of
       either fast domain.
     - ``test=reset_link``, ``test=reset_core``, ``test=reset_all,seed=3``
   * - R23
     - The capture masks omit registers that take data from the other fast
       domain, so at-speed capture patterns fail on good parts.
     - serious
     - Every register that captures from the other fast domain, and every
       register that it feeds, is masked. The masks are listed in the
       integration notes, section Capture masks.
     - capture-mode constraints in the sign-off run. The masks themselves
       are applied at pattern generation, which is not run in the project.
