bench: testbench, coverage and mutants
======================================

Each run used ``signoff run signoff/rbc.toml --only
lock,design,bench,coverage,mutants``, bench-3 with ``size`` and ``--record``
as well, which wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - bench-1 (ffff9a5, LOG_DEPTH 4)
     - bench-2 (2c9a6af, LOG_DEPTH 5)
     - bench-3 (836156b)
   * - bench items
     - all passed
     - 18 of 18 passed, 44 s
     - 18 of 18 passed, 43 s
   * - beat rate (test=workload)
     - 100%
     - 100%
     - 100%
   * - verdict latency (test=latency)
     - 16.06 core cycles
     - 16.06 core cycles
     - 16.06 core cycles
   * - line coverage
     - 99.4%
     - 99.4%
     - 99.4%
   * - branch coverage
     - 98.1%
     - 98.1%
     - 98.1%
   * - mutants killed by the bench alone, all
     - 80.0%
     - 80.0%
     - 83.3%
   * - mutants killed by the bench alone, control
     - 90.0%
     - 90.0%
     - 90.0%

Bench-4 (b2e6527) repeated bench-3 on the ring answer fix, with the same
figures (18 of 18 bench items in 53 s, coverage and mutants as bench-3).

The lines of bench-2:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 44 s
           note: no run toggles the clock scan_clk
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 145 s
   figures: bench_beat_rate_pct=100 bench_verdict_latency_cycles=16.06

Bench-2 added the cases that the protocol models' counterexamples call for
(the notice race, back-to-back error-status beats, a duplicate final beat two
cycles behind, late partials after a retire, a held partial across the link
reset). The notice race printed its outcomes, and every outcome that the case allows was
reached (a return before the second half fails the run):

.. code-block:: text

   notice race: stray merged 2, stray unexpected 4 (2 one cycle ahead, 2 two), both unexpected 2

Surviving mutants
-----------------

Bench-1 and bench-2 left the same five mutants alive. Bench-3 added a case
to ``test=timeout`` that stops ``clk_core`` with eight tags quarantined,
fills the done queue with unexpected beats to three entries under the credit
reserve, and spends every credit before the releases are due. With mutant 30
two releases enter at 17 free entries, the queue overflows and drops an
event, and the run fails:

.. code-block:: text

   core paused: UNEXPECTED (0x007) reads 0x00000043, expected 0x00000044

The rule that the case relies on, that either fast clock may stop while no
reset is asserted, was added to the specification (section Clocks).

Bench-3 left four mutants alive (3, 18, 93 and 100), and a run of the same
command on 42a6ead left the same four. Bench-5 adds two runs as extra benches
and a formal proof on the checker. It used ``signoff run signoff/rbc.toml
--only bench,mutants``, which drew the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Bench-3
     - Bench-5
   * - 3
     - bit 22 of REISSUE reads as 0
     - survived
     - caught by ``rbc_tb`` run ``test=reissue_count``
   * - 18
     - the clock of failure-log entry 0's low-half clock gate is inverted
     - survived
     - caught by ``rbc_test_tb`` run ``test=shift_log``
   * - 93
     - the checker's long-tag flag in C2 is inverted while C2 holds a long
       tag
     - survived
     - survived, proved equivalent at the ports of ``rbc_checker``
   * - 100
     - the ring's record of the previous core reset is inverted
     - survived
     - survived

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Bench-3
     - Bench-5
   * - mutants caught, all
     - 93.3% (28 of 30)
     - 100% (30 of 30)
   * - mutants caught, control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)
   * - caught by the design's own bench alone, all and control
     - 83.3%, 90.0%
     - 83.3%, 90.0%

Mutant 3 needs 2\ :sup:`22` events of one counter. REISSUE is the counter
that the mutant changes, and it counts at most one request per core cycle,
so run ``test=reissue_count`` clears the TIMEOUT enable bit, issues tag 17
and requests it again in every core cycle, 2\ :sup:`22` + 16 times. REISSUE is
read 16 requests under 2\ :sup:`22` and again 16 over it, and the run ends
after 3.95 ms of simulated time. It takes 18 s of processor time under
Verilator on an idle machine, and 29 s to 35 s while another flow shares the
machine. Icarus Verilog cannot build the testbench, because it does not support
unpacked structures, and the RTL alone runs 20 us in 12 s there, so the run would
take about 40 minutes. The run is an extra bench of ``rbc_tb``, because the
design's bench already has the twelve runs allowed, and gate-level
simulation does not repeat it. With mutant 3 the run fails:

.. code-block:: text

   REISSUE after 4194320 reissues (0x009) reads 0x00000010, expected 0x00400010

Mutant 18 changes nothing in mission mode or capture, because every source of
the entry's data is on the same clock. In shift, ``scan_en`` holds every
clock gate open and each log entry loads the checker's data at every rising
edge of ``scan_clk``, while the mutated entry loads it at the falling edge,
half a pulse later. Run ``test=shift_log`` of the test-mode bench logs one
failing tag in mission mode, enters shift, checks two clean tags end to end
and stops shifting two pulses, then one pulse, before the second tag's
return. The log is then read in capture, with six trigger windows between
the ring node's first and second pulse. LOG_DATA must hold the first tag
after the early stop and the second tag after the late one. The mutated
entry already holds the second tag after the early stop:

.. code-block:: text

   shift_log round 0: LOG_DATA[0] reads 0xd8c2fbdd in capture, expected 0x4ff321ed of tag 20

The flag of mutant 93 changes only in the cycle in which C2 holds the second
half of a long tag, or after a reset in that cycle has emptied C2. Both
places that read the flag give the same result for a second half or an
empty stage. ``tests/formal/mutants.sh`` writes the mutant as a copy of
``rbc_checker`` and proves with sby (smtbmc, z3) that the copy's outputs equal
the design's in every cycle. The proof is inductive in one step over the
equality of every register, with the long-tag flags allowed to differ only in
such a stage, so it holds from any state in which the two copies agree. It
takes 4 s. Sign-off still lists the mutant, because its own proof on the
whole design was not decided in its time.

Mutant 100 makes the core send its TIMEOUT value to the link side in every
core cycle instead of once per write. The link copy then takes a new value
two link cycles earlier than it does in the design, so an epoch that ends in
those two cycles takes the new length. A simulation outside the bench, with
480 TIMEOUT writes alternating between epochs of 17 and 41 cycles, moved 136
of 160 timeout returns by about one epoch. The mutant is therefore not
equivalent, but the interface specification (section Key and timeout) lets a
new value reach the link side within a few link cycles of the write, and the
core cycle of a ring access is not visible at the ports, so no test can fix
the cycle. Mutant 100 stays listed as a weakness of the bench.

At a release only the design's own bench counts, so mutants 3 and 18 count
as survivors there, and the score of the design's bench alone is 83.3%
(25 of 30), under the bar of 85%.

The lines of bench-5:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 412 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted

.. code-block:: text

   PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)
