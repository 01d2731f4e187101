Protocol models
===============

The block checks one protocol, the life cycle of a tag: the generator issues a
request, the issue notice crosses to the link side, partial completions merge
into the tag's coverage, the tag completes, fails or times out, its done event
crosses back, the core returns the tag with a verdict and the generator reuses
it. Two Murphi models check this protocol with rumur. The message model
(``model/tag_life.m``) follows the messages of two tags through both queues and
both resets. The pipeline model (``model/merge_pipeline.m``) follows the link
merge pipeline cycle by cycle with its tables and bypasses and compares every
done event with an abstract coverage set. A third model, the credit-hold model
(``model/credit_hold.py``), is a cycle model in Python of the timeout offers,
the credit hold and the credit return, run against the bounds of the
specification, section Credits.

Running the models
------------------

``make model`` runs ``model/run.sh``, which can also be called directly. For
each Murphi model it generates the verifier with rumur, compiles it with
``gcc -std=c11 -O2 -mcx16`` and runs it on four threads with a limit of
900 s; it runs the credit-hold model with python3 under the same limit. It
prints one line per model with the number of states (or the credit-hold
model's worst figures), the run time and the result, and exits non-zero on any
failed assertion or invariant, deadlock, failed liveness property, cover that
is never reached, bound exceeded, time-out, or missing rumur. Logs and
verifiers go to ``build/model``. The models are not part of CI.

.. list-table:: Results on the project machine, four threads (runs model-1 and bench-8)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - tag_life
     - 501,034
     - about 10 s
     - pass, all covers reached, liveness proved
   * - merge_pipeline
     - 3,785,960
     - about 5.5 min, beside a detailed route on 14 threads
     - pass, all covers reached, liveness proved
   * - credit_hold
     - 96 cases, 240 runs
     - about 12 s
     - pass: waits of at most 599 link cycles (bound 610), holds of at most
       34 (bound 34), at most 5 cycles without credit after the last beat
       (bound 5)

Both models were also run on a deliberately broken copy outside the
repository. With the core quiet time after a core reset removed, the message
model fails after 3,083 states with a late partial merged into the reissued
request. With the retire bit removed from the registered match one cycle ahead,
the pipeline model fails after 4,462 states: tag 1 is retired by an
error-status beat and a second error-status beat in the next cycle retires it
again. ``model/run.sh`` reported both as FAIL and exited with status 1.

Message model
-------------

The message model holds two tags (a scalarset, so their symmetry is used), each
request being two partials. Every action is one atomic step, and time advances
only in epoch ticks.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Generator and request port
     - issued vector, req_ready, one request per free tag
   * - Issue queue
     - two entries of tag and a ghost bit marking the current request
   * - Link side
     - per tag idle, outstanding, quarantined or waiting to release, coverage of
       two partials, overlap flag, age in epoch ticks
   * - Credits
     - two, returned only while the done queue has room for every beat the link
       layer may still send and while no timeout event waits
   * - Done queue
     - three entries of complete, timeout or unexpected events
   * - Core
     - pops one event per step, returns the tag, sweeps the issued vector after a
       link reset, holds req_ready low after a core reset
   * - Link layer
     - per tag the partials still to be sent, duplicates, late copies of earlier
       requests, stray beats for tags it holds nothing for, error-status beats and
       lost partials
   * - Resets
     - link and core reset, each asserted, seen by the other domain, released and
       seen released, at most two per run

The model checks these properties:

* A tag is returned only while it is issued, and every verdict belongs to the
  request that is current for its tag.
* A late partial of an earlier request is never merged into the current request
  (only a duplicate may be, see below), and no current partial is merged into a
  tag state left over from before a core reset.
* An issue notice finds its tag idle, and the done queue never overflows.
* Every tag that is issued after the last reset is eventually returned, while
  the link layer delivers or the timeout is enabled (liveness). Runs start with
  the timeout enabled or disabled, and lost partials occur only while it is
  enabled.

The model relies on a link delay bound: a completion reaches the block less
than 3 epochs after its request. The tag times out no earlier than the third
tick after its notice, more than 2 epochs later, and is released no earlier than
the third tick after that, so at least 4 epochs separate the notice from the
release. The quiet time after
a core reset is 4 x epoch-length core cycles, about 3.76 epochs. The model does
not count time for each copy. It releases a quarantined tag only when the link
layer holds no copy for it, and ends the quiet time only when no copy from
before the reset is left. The arithmetic above is what makes these two guards
hold in the block.

Left out of the message model:

* The pipeline, the bank data and the compare. A verdict is only the event that
  leads to it.
* Timeout enable changes while tags are in quarantine. By the register map such
  a tag waits until enable is set again.
* The ring and its reset, which do not touch tags.
* More than two partials per request and more than two resets per run, which add
  states without adding orders.

Pipeline model
--------------

One firing of the rule ``edge`` is one link clock edge. At that edge a beat
may enter L1, an issue notice may take effect and an epoch tick may occur, and
between edges the core may pop any event at any time, including not at all.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Tag state table
     - outstanding, fresh, quarantined, expected length, age
   * - Coverage macro
     - one row per tag: covered DWs, overlap, overrun and bad-status flags
   * - L1
     - the beat or timeout item, looked up at the end of the cycle
   * - L2
     - registered lookups, matches with the items one and two cycles ahead
       (with their retire bits), macro read data, and the merge
   * - L3
     - merged row, write, retire, expiry or release, done event
   * - Written row
     - the row written at the last edge, for the second bypass
   * - Credits and done queue
     - two credits, six entries
   * - Abstract model
     - per tag outstanding, quarantined, length and coverage, updated in L1 order

The old coverage of a beat in L2 is the L3 row of the item one cycle ahead if
its registered match is set, else the row written at this edge if that match is
set, else zero if the tag is fresh, else the macro read data. A timeout item
enters L1 in an empty slot for the first tag after the one last launched, in tag
order and wrapping round, whose age has reached the limit and that has no
timeout item in L1 to L3, and only while the done queue has room for one event
beyond the credit reserve. Credits are returned whenever the done queue has
room for the credits and the pipeline. The block also holds them back for a
while after a beat takes the slot offered to a timeout event (specification,
section Credits); a hold only removes beat sequences, so the model covers every
such hold, and the credit-hold model below checks its timing. The pipeline
never stalls.

The model checks these properties:

* Every done event equals the event of the abstract model for the same item, so
  a tag completes exactly when its coverage is complete, on error status or on
  timeout, and the flags of the event are right.
* Every row written equals the abstract coverage after that beat.
* There is at most one complete or timeout event per issue, and a duplicate final
  beat one or two cycles behind never retires the tag twice.
* No coverage read uses the row that is written at the same edge, and the done
  queue never overflows.
* Every issue ends in a done event (liveness).

Covers confirm that duplicates one and two cycles behind, a timeout behind a
final beat, a final beat behind a timeout, a fresh tag over a stale row, the
bypass of the row written at this edge, a release, credits held back by a
full queue, and a beat in a slot in which a timeout item could have entered with
the link layer's credits spent all occur.

The model is cut down to finish within the time limit. With 3-DW requests and L0 the
search passed 90 million states in 20 minutes without finishing. With 2-DW
requests and L0 it ended at 17 million states after 223 s, before the liveness
check, which took about 7 minutes on a version of 2 million states.

* Requests are 1 or 2 DW in a 2-DW buffer, and beats are DW 0, DW 1, or DW 1
  with an overrun DW. A beat beyond the buffer is then also beyond the length,
  so the wrap case at the end of the real buffer is not told apart.
* L0 is a plain input register, so beats enter L1 directly, and the credit
  reserve counts the three stages the model has.
* A tag times out at its first epoch tick instead of its third, because the
  pipeline sees only whether a timeout is pending.
* Epoch ticks occur only in cycles without a beat. In the block they are at
  least 16 cycles apart, and a tick changes no lookup.
* The length-mismatch flag is left out. It is set from the header alone and
  travels with the other flags.
* The row of a retired tag is replaced by an all-ones row with every flag set,
  the worst stale content, instead of keeping its last value.
* The data banks, the aligner and the resets are left out. Resets are in the
  message model.
* The abstract model takes the moment of a timeout from the design. It checks
  what a timeout does, not when it is due.

Credit-hold model
-----------------

The credit-hold model follows ``rbc_merge``'s offer registers
(``timeout_valid``, the event in L0, the round-robin search from the tag after
the last one taken, ``offer_l0`` and ``credit_hold``) and ``rbc_credit``'s owed
count and credit register, one step per link cycle, with the done queue always
having room. Its link layer holds the credits returned to it, uses each after a
credit loop of 3 to 16 link cycles (the block's two cycles and 1 to 14 of its
own), and follows one of six strategies: a beat in every offered cycle in which
it holds a credit (the most offered slots taken for its credits), a beat
whenever it holds a credit, a beat at random in 30%, 60% or 90% of the cycles in
which it holds one, or no beat. Two loads are run: all 64 tags falling due at
one tick, and every tag falling due again three epochs after each of its
events for 20,000 cycles, at epochs of 16, 32 and 64 link cycles: 96 cases, and
240 runs with the random strategies at four seeds each.

It fails if an event waits longer than 610 link cycles from its tick to L0, if
credits are held longer than 34 link cycles at a time, if a link layer that has
spent its credits has none again for more than five link cycles, or if an event
never enters. On the block's rule it measured 599, 34 and 5 (run bench-8). With
``--rule pending`` it models the former rule, no credit while any event is due,
and fails all 240 runs, with holds of up to 19,959 link cycles, since it holds
credits whenever an event is due. A copy outside the repository with the hold no
longer cleared when an event enters failed as well (hold 223 link cycles), and
``model/run.sh`` reported it as FAIL with status 1.

The model is exact only for the registers that it names. It leaves out the
done queue's room, whose cycles the specification counts apart, the tag table
(a tag's event simply falls due at its tick) and the beats' content.

Decisions
---------

These rules were not fixed by the plan and had to be chosen for the models. The
specification states them.

* A beat that arrives while the link side sees the core in reset returns its
  credit and pushes no event, because the done queue write side is held in
  reset.
* A queue is empty once both of its sides have been in reset. This matters for
  back-to-back resets, and the rule that each side is held in reset while either
  reset is seen gives it.
* Events that were in the done queue before a link reset are popped until the
  core sees the reset. Such a verdict returns its tag normally and the sweep
  skips that tag.
* A duplicate that completes a tag ahead of an original partial turns that
  partial into the equivalent of a duplicate.
* An issue notice takes effect at a clock edge. A beat whose L1 lookup came
  before that edge is unexpected.
* The expiry (first timeout) and the release (second timeout) both enter L1 in
  an empty slot. The expiry retires the tag without an event, and the release
  pushes the timeout event.
* An error-status beat merges nothing, and its event carries the old row's flags
  and bad status. Writing the row with an empty mask instead is equivalent,
  because the tag retires.
* A tag's age is set to 0 by its issue notice and cleared when it retires, so a
  timeout left pending from one request cannot hit the next.
* Credits are judged on the done queue count of the current cycle.

Findings
--------

Each finding was confirmed by removing the rule from a copy of the model, which
then failed with the trace given. The testbench case follows from the trace.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Rule
     - Counterexample without it
     - Testbench case
   * - The link layer drops every outstanding completion with rst_link_n
       (integration rule).
     - Tag 1 issued, link reset, tag 1 returned with ret_error, generator
       reissues tag 1, a partial of the first request merges into the second.
     - reset_link: after the reset and before the tag is reissued, drive a
       partial of its old request. UNEXPECTED rises by one and no ret_valid
       follows.
   * - An error-status completion ends its request at the link layer.
     - Tag 1 retired by an error-status beat and returned, reissued, and the
       remaining partial of the first request merges into the second.
     - errors: tag 3 of 8 DW gets DW 0 to 3, then an error-status beat
       (ret_error, bad status), then DW 4 to 7. UNEXPECTED rises by one and no
       second ret_valid follows.
   * - The quiet time after a core reset outlasts the link delay.
     - Tag 0 in flight, core reset, generator issues tag 0 at once, an old
       partial merges into the new request.
     - reset_core: core reset with tag 9 half covered, the rest of the old
       request inside the quiet time. UNEXPECTED rises, req_ready is low for
       4 x epoch-length core cycles, and a request is made in the first cycle
       it is high.
   * - A quarantined tag is released only after every copy of its request has
       arrived (link delay below 3 epochs).
     - Tag 1 times out and is released at once, reissued, and a late partial of
       the first request merges.
     - timeout: a partial during quarantine is unexpected, and the timeout
       verdict comes no earlier than 4 epochs after the notice.
   * - The issue notice reaches the link side before the first completion of its
       request (integration rule, the read's round trip exceeds the issue path).
     - With the timeout disabled, error-status beats of both tags overtake their
       notices and are unexpected, the tags become outstanding with nothing left
       to arrive, and the model deadlocks.
     - All runs: the link model sends a request's first beat only after a margin
       over the issue path latency.
   * - The registered match counts only an older item that writes the row or
       retires the tag.
     - A beat for tag 0 before its notice is unexpected. The notice takes effect,
       tag 0's first beat follows one cycle later, matches the unexpected beat
       and takes its stale row as old coverage.
     - random or errors: a beat for an unissued tag in the cycle before its first
       real beat, swept across the arrival of the notice. Where UNEXPECTED rose,
       the verdict must equal that of the real beats alone.
   * - A timeout item enters L1 only while the done queue has room for the
       credits, the pipeline and one more event (21 in the block).
     - With the core paused, error-status and unexpected beats fill the queue up
       to the reserve, a release enters an empty slot and its event overflows
       the queue.
     - An assertion that the done queue is never pushed while full, since the
       queue drops such a push and the tag would never return.
   * - A tag whose timeout item is in L1 to L3 is not offered again.
     - A second timeout item of the same tag follows the expiry, acts as the
       release and ends the quarantine at once.
     - timeout: as for the quarantine case above.
   * - The registered match carries the retire bit of the items one and two
       cycles ahead.
     - Tag 1 is retired by an error-status beat, and a second error-status beat
       one cycle later retires it again. Two cycles behind, with an empty cycle
       between, fails the same way.
     - errors: a final beat of tag 0 in cycle n, and the same beat again in cycle
       n+1, or in cycle n+2 after another tag's beat. Exactly one ret_valid and
       UNEXPECTED rises by one.
   * - Both bypasses and the fresh rule.
     - Without either bypass, back-to-back beats of one tag lose coverage.
       Without the fresh rule, the first beat of a reissued tag merges onto the
       old row and completes at once with overlap.
     - random runs with interleaved partials, and a reissued tag whose first
       beat covers part of the request.

A duplicate completion that arrives after its tag was returned and reissued
cannot be told apart from the new request's data, and the message model lets it
merge. It can even complete the new request early, so that the new request's
own partial arrives after the next reuse and merges into the third request.
Every verdict affected in this way fails by mismatch or overlap, and none
passes silently. A case for the errors run: tag 5 of 8 DW with seed A gets DW 0
to 3 and DW 4 to 7 and passes. It is reissued with seed B, a copy of the old DW
4 to 7 beat arrives and then the new DW 0 to 3 beat, and the verdict is an
error with mismatches in the lanes of DW 4 to 7. The new DW 4 to 7 beat then
raises UNEXPECTED.

The models do not cover the reset of the queue pointers. The core must
synchronize the rst_link_n pin itself, not the link domain's synchronized
reset, so that it stops popping before the reset write pointer of the done
queue reaches its side. The same holds for the link side with rst_core_n and
the issue queue. Otherwise the read side sees a write pointer of zero against a
read pointer that is not, and pops entries that were never written.
