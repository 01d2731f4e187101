Roskilde-RBC specification
==========================

Roskilde-RBC (top module ``rbc``) checks the read completions of one x8 link
port of the exerciser ASIC. The request generator posts every read that it
issues (tag, 40-bit address, length up to 128 B and seed) to the block. The
link layer then delivers the completion data as 256-bit beats, split into
partials that arrive interleaved and out of order over 64 tags and at any DW
offset. The block reassembles the data of each tag in ten SRAM macros, notes
which DWs have arrived, and checks every completed tag against data that it
regenerates from the address and the seed. It counts mismatching bytes per
byte lane, keeps a small log of failures, and returns each tag to the
generator with a pass or fail verdict. Tags that never complete are timed
out and returned with an error.

The exerciser ASIC carries four instances, one per port. The block is
implemented in ASAP7 and closes at 1.0625 GHz. The ports, the request and
completion formats and the register map are specified in the interface
specification. This document describes how the block works and derives its
sizes and margins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``clk_link``
     - 1.0 GHz
     - link layer (flit clock of the x8 port at 32 GT/s)
     - completion input, aligner, merge, credits, bank writes
   * - ``clk_core``
     - 1.0625 GHz
     - core PLL
     - request port, checker, counters, failure log, registers, bank reads
   * - ``clk_ring``
     - 50 MHz
     - register ring
     - ring node
   * - ``scan_clk``
     - 100 MHz
     - test pins
     - scan shift only

The three functional clocks are asynchronous to each other. Every crossing
is one of the following: the issue queue (core to link), the done queue
(link to core), the two-clock bank macros, the toggle handshake between the
ring node and the core, the toggle handshake that carries the timeout
setting from the core to the link, and the reset synchronizers. The
crossings are described in section Units and pipeline.

While no reset is asserted, ``clk_core`` may stop, held low, for any length
of time, provided no register access is made over the ring meanwhile. It may
stop only from the second core edge after the last request transfer, because
the issue notice is pushed at that edge. The completion port goes on within
its credits, no done event is lost, and checking resumes when the clock does.
A tag that is due to time out while ``clk_core`` is stopped is returned that
much later, and it times out only after the clock resumes if the done queue is
too full for its timeout event (section Timeouts and quarantine). A ring access
during the stop is answered with an error, because the core does not
acknowledge it in time, but is carried out by the core when its clock
resumes, so it is not allowed.

``clk_link`` may also stop, held low, while no reset is asserted. Epochs
count running link cycles. A request accepted while ``clk_link`` is stopped,
or in the 12 ns before it stops or after it restarts, needs 23 link cycles
after the restart before its first beat, counted while ``clk_link`` runs
(section Issue queue).
``clk_link`` must run whenever the TIMEOUT register is written, because two
writes while it is stopped can cancel each other in the toggle synchronizer.

Each fast domain has its own clock controller (``u_occ_link`` and
``u_occ_core``, module ``rbc_occ``) at the root of its tree. In mission mode
the controller passes the functional clock, in shift it passes ``scan_clk``,
and in capture it passes exactly two pulses at the functional rate after a
rising edge of ``test_trigger`` has been synchronized into its domain. The
ring domain has a plain clock multiplexer (``u_ring_clock_mux``) that
selects ``scan_clk`` in shift and ``clk_ring`` otherwise. Section Scan and
test describes the modes.

Resets
------

There is one active-low reset pin per functional domain: ``rst_link_n``,
``rst_core_n`` and ``rst_ring_n``. Each pin is sampled by a two-flop
synchronizer in its own domain, and the output is used as a synchronous
reset. No flop in the design has an asynchronous reset (the spare flops' set and reset pins are tied inactive, section Spare cells). The fast domains
also synchronize the resets of the other domains, because each must react
to them:

* The link side clears its tag state while it sees the core reset, so that
  no tag stays outstanding for a request that the core has forgotten.
* The core drains its pipeline and returns every issued tag with an error
  when it sees the link reset, because the link side has lost those tags.
* Each side of the issue queue and the done queue is held in reset while
  either of the two fast resets is seen in its own domain.
* Each fast domain synchronizes ``rst_ring_n``. The configuration (key,
  timeout setting and enable) returns to its reset value only when the ring
  reset is asserted together with the reset of the domain that holds it,
  so that a reset of one domain alone keeps the configuration.
* The core ignores the ring handshake while it sees the ring reset, and
  takes the ring node's toggle as already seen while the core alone is in
  reset, so that neither reset alone produces a false register access.

The behaviour that is visible at the ports during and after each reset, and
the minimum reset length, are given in the interface specification, section
Resets. The minimum length is derived in section Sizes and margins below.

Data layout
-----------

Each tag owns a 128-byte buffer. Buffer byte p (0 to 127) holds the byte at
address A + p, where A is the request address, so buffer DW k holds the DW at
DW address A[39:2] + k. A beat with byte offset o and n DWs covers buffer DWs
o/4 to o/4 + n - 1. Beat DW m (bits 32m + 31 to 32m of ``cpl_data``) goes to
buffer DW o/4 + m.

Row r of a tag (0 to 3) holds buffer bytes 32r to 32r + 31. Rows 0 and 2 lie
in the even bank and rows 1 and 3 in the odd bank. Each bank consists of four
128x64 macros side by side, and macro i of a bank holds DWs 2i (bits 31:0)
and 2i + 1 (bits 63:32) of the row. The bank row address is {tag, r[1]}. A
beat of at most eight DWs therefore touches at most two adjacent rows, one in
each bank, and is written as one masked write into all eight macros. The
aligner rotates the beat by (o/4) mod 8 DW positions and splits the DW mask
between the even and the odd row.

DWs that fall beyond the request length or beyond buffer DW 31 are neither
written nor merged and set the overrun flag. A beat at byte offset 120 with
eight DWs thus writes at most buffer DWs 30 and 31 and cannot wrap into
row 0.

Byte lane j (0 to 31) is byte position j of a row, so buffer byte p lies in
lane p mod 32.

Checked function
----------------

The expected DW at DW address d (the request's address bits 39:2 plus k,
modulo 2\ :sup:`38`) is computed from the 64-bit working key, the 15-bit seed
and d::

    x = key ^ {seed[14:0], 11'b0, d[37:0]}
    two rounds of:  x = x ^ (x << 13);  x = x ^ (x >> 7);  x = x ^ (x << 17)
    expected = x[63:32] ^ x[31:0]

All shifts are logical on 64 bits. Byte 0 of a DW is bits 7:0 and lies at the
lowest address. The following values may be used to check an implementation
of the function.

.. list-table::
   :header-rows: 1
   :widths: 34 14 28 24

   * - Key
     - Seed
     - DW address d
     - Expected DW
   * - 0x9E37_79B9_7F4A_7C15 (reset)
     - 0x0000
     - 0x00_0000_0000
     - 0x669E_8ECF
   * - 0x9E37_79B9_7F4A_7C15
     - 0x0000
     - 0x00_0000_0001
     - 0x7A9F_DB88
   * - 0x9E37_79B9_7F4A_7C15
     - 0x1234
     - 0x00_8000_0000
     - 0x48C8_176F
   * - 0x9E37_79B9_7F4A_7C15
     - 0x7FFF
     - 0x3F_FFFF_FFFF
     - 0x9062_2109
   * - 0x0000_0000_0000_0000
     - 0x0000
     - 0x00_0000_0001
     - 0x1C01_5547

Tag life cycle
--------------

Normal operation
~~~~~~~~~~~~~~~~

A request accepted at the request port marks its tag as issued in the core,
writes the address, length and seed into the context macro ``u_ctx``, and
pushes an issue notice (tag and length) into the issue queue. When the link
side pops the notice, it sets the tag outstanding and fresh, records the
expected length and clears the tag's age.

Every beat for an outstanding tag merges its DW mask into the tag's coverage
row in ``u_cov`` and writes its data into the banks. A fresh tag ignores
the stale coverage row that an earlier request left behind, so the coverage
macro is never cleared. The beat that completes the coverage of DWs 0 to
length - 1 retires the tag. It clears the outstanding state and pushes a done
event of kind complete, carrying the flags, into the done queue.

The core pops the event, reads the tag's context, reads rows 0 and 1 (and
rows 2 and 3 for a tag longer than 16 DWs), regenerates the expected data,
and compares every DW below the request length. Mismatching bytes are
counted per lane. The verdict is an error if any byte mismatches or any flag
is set. A failing verdict is written into the failure log when an entry is
free and counted as dropped otherwise. The tag is then returned on
``ret_valid``, ``ret_tag`` and ``ret_error`` and is no longer issued, so the
generator may reuse it. A tag's bank rows are written only while it is
outstanding and read only after it has been retired and before it is
returned, so a bank row is never read and written at the same edge.

Flags
~~~~~

The coverage row holds the covered DWs in bits 31:0 and four sticky flags
above them. The flags travel with the done event and appear in the failure
log.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - overlap
     - a beat covers a DW that is already covered. The DW is written again,
       and the last write is the one that is compared.
   * - overrun
     - a beat carries DWs beyond the request length or beyond buffer DW 31.
       Those DWs are dropped.
   * - bad status
     - a beat has a nonzero completion status (see Error completions). Such
       a beat sets no flag other than bad status.
   * - length mismatch
     - the request length in a beat's header differs from the issued length.
       The beat is merged against the issued length.

Error completions
~~~~~~~~~~~~~~~~~

A beat with nonzero status for an outstanding tag writes no data and merges
nothing. It retires the tag at once with the bad-status flag, through the
same retire path as a final beat, and later beats for that tag are
unexpected. The resulting event is of kind complete but is not compared,
because the buffer is incomplete. It counts no lane errors, and its
failure-log entry carries an empty byte error mask.

Unexpected completions
~~~~~~~~~~~~~~~~~~~~~~

A beat for a tag that is not outstanding, or for a tag that an older beat
still in L2 or L3 is about to retire, writes nothing and pushes an event of
kind unexpected. The core counts it and returns no tag. Its credit is
returned as for any other beat.

Timeouts and quarantine
~~~~~~~~~~~~~~~~~~~~~~~

The link side keeps a 2-bit age per tag, advanced by epoch ticks. A tick
occurs every epoch length link cycles (register TIMEOUT). At the third tick
after its issue notice, which is between two and three epochs after it, a
tag's timeout event falls due. The event enters L1 in an empty slot, like a
beat, so that it is ordered with the beats of its tag. Events enter L1 one at
a time, at most one per three link cycles, and the event offered is that of
the first tag with an event due after the tag of the last event taken, in tag
order and wrapping round from 63 to 0. An event therefore waits for at most
one event of each other tag, and enters L1 at most 610 link cycles after its
tick, or 192 while no beat takes an offered slot (section Credits). Credits
are held back from the second cycle after a beat takes the slot offered to an
event until an event enters L1, for at most 34 link cycles at a time (section
Credits). A timeout event, for an expiry or a release from quarantine, enters
L1 only while the done queue has more than 20 free entries as the link side
sees them, and each link cycle without that room adds up to three link cycles
to its wait, so while ``clk_core`` is stopped with the queue that full, tags
time out only after it resumes. A tag whose expiry waits stays outstanding meanwhile, and its beats
still merge.

When a tag's expiry enters L1 it stops being outstanding and is quarantined,
and its age starts again. Beats that arrive for a quarantined tag are
unexpected completions. At the third tick after that its release falls due,
and when the release enters L1 the tag leaves quarantine and a done event of
kind timeout is pushed. The core does not compare a timeout event. It logs it
with cause timeout and returns the tag with ``ret_error``. A timed-out tag is
thus returned at least five epochs after its issue notice and at most six
epochs plus 1,260 link cycles after its acceptance: 2 x 610 for the waits of
its two events, and 40 for the notice (section Issue queue), the two passes
through L0 to L3 and the return. With an epoch of 48 link cycles, all 64 tags
timing out again and again and no beat, run ``test=timeout`` returns each tag
26 or 27 times in 10 us, the latest 457 link cycles after its request, against
a bound of 712 with waits of 192 (run bench-8). With an epoch of 32 link
cycles, tags 0 to 39 timing out again and again and every request of tags 40
to 63 answered by one beat 13 link cycles after its acceptance, the same run
checks every one of those requests (6,003 in 10 us) and returns 1,017
timeouts, the latest 473 link cycles after its request, against a bound of
1,452 (run bench-8). No stale partial of the timed-out request can
merge into the next request on the tag, provided that the link layer
delivers every beat within the bound given in the integration notes,
section Link layer and generator.

If a timed-out tag's final beat reaches L1 before the timeout event does,
the tag completes normally and the timeout event is discarded. With the
enable bit clear, no tag ages or times out, and quarantined tags stay in
quarantine until the bit is set again.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A link reset alone clears the tag state and both queues, so every tag that
was outstanding is lost on the link side. The core lets the tags already in
C0 to C7 finish normally, then returns every tag that is still issued with
``ret_error``, one per cycle, counted in LINK_RESETS and neither compared
nor logged. The request port stays closed until these returns are done and
the link is out of reset.

A core reset alone clears the issued tags in the core, and the generator is
reset with it. The link side clears all tag state while it sees the core
reset. After the reset the request port stays closed for one timeout
interval (four times the epoch length, counted in core cycles, which is
longer than three link epochs). Beats of the old requests that arrive
meanwhile are unexpected, so they cannot merge into a reissued tag. The
wait is left out, or ends, when the core sees the link reset asserted during
the core reset or the wait, because the link layer drops every request
accepted before a link reset.

A ring reset alone clears the ring node and the core's half of the ring
handshake. The configuration, the counters and the failure log are kept,
and checking goes on with the same key.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Domain
     - Content
   * - ``rbc``
     -
     - top level with one instance of every unit, the macro wrappers, the
       clock controllers and the reset synchronizers
   * - ``rbc_cpl_in``
     - link
     - input registers at the west edge, header decode (L0)
   * - ``rbc_aligner``
     - link
     - DW rotation by the offset, even and odd row masks, bank write
       registers
   * - ``rbc_merge``
     - link
     - tag state, coverage read-modify-write with bypass, flags, completion,
       timeouts and quarantine
   * - ``rbc_credit``
     - link
     - credit counter and return
   * - ``rbc_async_fifo``
     - both
     - issue queue (core to link, 16 x 12 bits) and done queue (link to
       core, 64 x 16 bits) with Gray-coded pointers
   * - ``rbc_req_in``
     - core
     - request port, issued tags, context write, issue notices, returns
       after a link reset, quarantine after a core reset
   * - ``rbc_checker``
     - core
     - context read, bank read sequencing, expected data, compare, verdict
   * - ``rbc_pattern``
     - core
     - keyed xorshift for one DW, 16 instances
   * - ``rbc_lane_count``
     - core
     - 32 lane error counters, 16 bits, saturating
   * - ``rbc_fail_log``
     - core
     - LOG_DEPTH failure entries
   * - ``rbc_stats``
     - core
     - event counters
   * - ``rbc_ring``
     - ring and core
     - ring node, toggle handshake, register block, configuration and the
       link copy of the timeout setting
   * - ``rbc_occ``, ``rbc_clock_gate``, ``rbc_clock_mux``, ``rbc_sync``,
       ``rbc_reset_sync``
     -
     - clock controller, ICG wrapper, clock multiplexer and synchronizers
   * - ``rbc_sram_128x64``, ``rbc_sram_64x64``
     -
     - macro wrappers

Link pipeline
~~~~~~~~~~~~~

The link pipeline takes one beat per cycle and never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - input registers
   * - L1
     - header checks, tag state lookup (outstanding, fresh, expected length,
       quarantine), DW mask of the beat, coverage read address, rotation,
       tag matches against the two beats ahead
   * - L2
     - merge and the overlap, overrun and completion tests
   * - L3
     - coverage and bank writes, tag state update, done event push

In L2 the old coverage of the tag is taken from the first of these that
applies: the L3 result of the beat one cycle ahead if its tag matches, the
result written at this edge if its tag matches, zero if the tag is fresh, and
otherwise the read data of ``u_cov``. The tag matches are computed in L1 and
registered, so the loop through the bypass is about eight gates. Each
registered match also records whether the older beat retires its tag, and a
beat that matches a retiring beat is handled as unexpected. This prevents a
duplicate final beat, or a timeout that meets a final beat, from retiring a
tag twice.

A timeout event occupies an L1 slot in which no beat arrived. A beat that
arrives while a timeout event waits for its slot is processed normally.

Core pipeline
~~~~~~~~~~~~~

The core pipeline takes one done event per cycle for tags of up to 16 DWs
and one per two cycles for longer tags.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - done event popped
   * - C1
     - context read (address, length, seed)
   * - C2
     - context registered, bank read of rows 0 and 1, DW addresses formed
   * - C3
     - bank data captured in the bank interface registers, first xorshift
       round, rows 2 and 3 read for long tags
   * - C4
     - second xorshift round and compare
   * - C5
     - byte error flags, masked by the length
   * - C6
     - lane counters, failure log write, verdict
   * - C7
     - ``ret_valid``, ``ret_tag`` and ``ret_error`` registered at the east
       edge

Queue words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Queue
     - Word
   * - issue queue
     - [11:6] request length in DW (1 to 32), [5:0] tag
   * - done queue
     - [15:14] kind (0 complete, 1 timeout, 2 unexpected), [13] overlap,
       [12] overrun, [11] bad status, [10] length mismatch, [9:6] zero,
       [5:0] tag

Both queues show the head entry ahead of the pop and keep a registered full
flag on the write side. The done queue also reports its free count to the
credit logic as the write side sees it, which lags the pops.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

All registers live in the core domain. The ring node hands each access to
the core with a request toggle and receives an acknowledge toggle back,
each through a two-flop synchronizer. The link side works from its own copy
of the timeout enable and epoch length, which the core sends through a
second toggle handshake whenever TIMEOUT is written and again after every
core reset. The link side takes a new copy after every link reset, so the
two copies agree once the handshake has completed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Instance
     - Macro
     - Write clock
     - Read clock
     - Row
   * - ``u_bank_even0`` to ``u_bank_even3``
     - ``fakeregfile_128x64``
     - ``clk_link``
     - ``clk_core``
     - {tag, r[1]} of rows 0 and 2
   * - ``u_bank_odd0`` to ``u_bank_odd3``
     - ``fakeregfile_128x64``
     - ``clk_link``
     - ``clk_core``
     - {tag, r[1]} of rows 1 and 3
   * - ``u_cov``
     - ``fakeregfile_64x64``
     - ``clk_link``
     - ``clk_link``
     - tag: flags and coverage
   * - ``u_ctx``
     - ``fakeregfile_64x64``
     - ``clk_core``
     - ``clk_core``
     - tag: address bits 39:2, length, seed

The macros have a typical timing view only (read data 218 ps after the
clock, 50 ps setup and hold). They take a 10% derate, and every timing and
power figure that rests on them is an estimate. The kit's Verilog models of
these macros have the wrong ports, so the testbench uses the project's own
models. A read of a row that is written at the same edge returns X in those
models. The design never performs such a read, because ``u_cov`` reads of
a row written at the same edge are replaced by the L2 bypass and the bank
rows follow the tag life cycle above.

Floorplan
---------

The outline is a rectangle 1.6 tall to 1 wide, sized for 56% utilization
(standard cells, taps and macros over the core) after global placement with
the scan flops in. Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Content
   * - west strip
     - completion pins, input registers, aligner rotation, merge logic,
       ``u_cov`` mirrored (MY) with its pins facing east, credit logic
   * - even bank column
     - ``u_bank_even0`` to ``u_bank_even3`` stacked from the north edge
       downwards, mirrored (MY) with their pins facing east
   * - bank interface channel
     - bank write registers and bank read capture registers
   * - odd bank column
     - ``u_bank_odd0`` to ``u_bank_odd3``, pins facing west, each beside its
       even partner
   * - east region
     - request port, checker, lane counters, statistics, ``u_ctx`` near the
       request pins, return pins
   * - south band
     - failure log, ring node, test control, ring and scan pins on the south
       edge

Each even macro faces its odd partner across the channel, so one write data
net reaches both and the read data of both is captured between them. The
``cpl_data`` pins of DWs 2i and 2i + 1 lie on the west edge beside the
macro pair ``u_bank_even``\ i and ``u_bank_odd``\ i that stores them. The failure log exchanges data only with the checker's data bus and the
ring, so it fills the band under the columns and leaves the east region to
the checker.

Both clock controllers are placed near the centre of their sinks, and the
``scan_clk`` pin lies on the south edge under the midpoint between them. The
macros need 50 ps of hold at their inputs. This is met by clocking them
about 35 ps (at SS) earlier than the bank write registers, which is inside
the skew limit, rather than by hold buffers in the channel.

Spare cells
~~~~~~~~~~~

Spare cells are placed so that a functional fix found after the base layers
are made needs new metal and via masks only. They stand in clusters, and each
cluster serves one clock domain. Every cluster holds the cells below, in the
flavour and drive that the design uses most for each function. The flop with
set and reset is not used by the design, so it takes the smallest drive of
the design's main flavour.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Function
     - Cell
     - Count
     - Area (um2)
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 4
     - 0.175
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 0.350
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - 0.292
   * - AO22 (2-input multiplexer)
     - ``AO22x1_ASAP7_75t_L``
     - 2
     - 0.262
   * - XOR2
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.160
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.146
   * - flip-flop with set and reset
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 2
     - 0.758
   * - tie low, tie high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - 0.087

A cluster thus holds 19 cells in 2.23 um2. Every gate input and flop data
input is tied to the cluster's own tie-low cell, the flops' SETN and RESETN
to its tie-high cell, and every output is left open. The flops are clocked
by their domain's root clock, so they are sinks of its tree in every mode and
a fix can use them without touching the tree. The gates and tie cells are
dont_touch, so that no repair or tie fanout repair takes them. The flops are
not, because the clock tree builder stops on a dont_touch register. The
flops' asynchronous pins stay tied inactive unless a fix uses them.

Every register must have a cluster of its own domain within 20 um
(Manhattan distance) of it. The sites are chosen after global placement by a
greedy cover of each domain's registers. The first site of a domain is at
the register nearest its controller (the ring node for the ring domain), and
each further site is at the register farthest from the sites so far, until
none is farther than the reach. The reach sets the number of clusters. On
release 1.0's global placement it gives the figures below, and 20 um puts the
set in the middle of the range of 1% to 2% of the standard cell area
(8,402.7 um2 at that stage).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Reach
     - Link
     - Core
     - Ring
     - Share of cell area
   * - 15 um
     - 24
     - 64
     - 3
     - 2.42%
   * - 20 um
     - 19
     - 42
     - 2
     - 1.67%
   * - 25 um
     - 13
     - 30
     - 1
     - 1.17%
   * - 30 um
     - 9
     - 21
     - 1
     - 0.82%

On release 1.4's global placement the reach of 20 um gives 58 clusters (19
link, 38 core and 1 ring, 1,102 cells, 129.4 um2, 1.52% of the standard cell
area), 11 in the west strip, 7 in the bank interface channel, 24 in the east
region, 15 in the south band and the ring's cluster outside the four regions
(run release-14). The spares raise the utilization after global placement
from 57.2% to 57.9%. The flow stage
``4_2_spares`` inserts them and fails if a region gets no cluster. The
hand-off list ``rbc_spares.txt`` gives each spare's instance, cell, domain,
region and location on the final layout, and the views step fails if a
register lies more than 23 um from a cluster of its domain there, which allows
3 um for legalization and repair.

Metal fixes
~~~~~~~~~~~

A functional change after release is made on the released base layers. The
RTL, the flow and the documents of the release stay as they are, so that
the flow still rebuilds the released database. The RTL, reference model,
testbench and interface specification change as a patch in ``eco/``, which
is applied to a copy of the sources. The patched RTL is
synthesized as the release's was, and that netlist is the reference for
equivalence. The layout change is a script on the release's final database
that names each edit. It moves pins between nets and connects spare gates
and tie cells, places nothing and removes nothing, destroys the wires of
the nets that it touches, and routes those nets alone from new guides.
The clock nets' non-default rule (double spacing) is taken off for that
route and put back after it, since a new router session reads the clock
wires of the release as too close to their own pins and rails under the
rule and cannot close them; the new wires keep the deck's spacing to the
clock wires, not the rule's. Untouched nets whose metal the router left as
it was get the release's wire data again, so that only the touched nets
differ. Before the script runs, the rebuilt database's GDS is compared with the
per-layer digest that the release committed, and the run stops with the
list of layers that differ if a base layer is not as released. After it,
the new GDS is compared the same way, and the metal and via layers that
differ are the masks that change. The fix has its own sign-off
configuration, with the same locked limits and a frozen table that keeps the
ports, pins, pin order, outline, clock tree, placement and base layers of
the release.

Release 1.1.1 is the first such fix (ID revision 0x02, LOG_STATUS bit 4
for a full log). It is made on release 1.1's layout by
``eco/metal_fix.tcl`` as follows. It was not released, and it does not apply
to releases 1.2 and 1.3, whose layouts are new.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Edits
   * - ID bits 15:8 from 0x01 to 0x02
     - The ID bits that read 1 share one net, the decode of address 0x000
       together with the inverted write flag, and every other bit's gate
       reads the inverted write flag alone in that place. Bit 8's gate is
       moved to the write flag and bit 9's gate to the decode. No cell is
       used.
   * - LOG_STATUS bit 4, log full
     - Six gates of the core cluster nearest to the cells that they join,
       and its tie-high cell, compute ``count_read == 5`` when the status
       is read and no entry is, and pass bit 4 of the oldest entry
       otherwise (two NOR2, two NAND2, an inverter and an AO22). The
       status register's bit 4 takes the AO22's output.

Power grid
----------

M1 and M2 carry the standard-cell rails. The straps alternate direction up
the stack:

* M5, vertical, at a pitch well under the 8.36 um width of the macros, so
  that both rails cross the M4 supply stripes of every macro.
* M6, horizontal.
* M7, vertical, narrow and sparse. It is needed because M6 and M8 are both
  horizontal. The M7 straps are counted against signal routing over the bank
  columns.
* M8, horizontal, and M9, vertical. These carry the chip grid over the
  block, and the block's supply pins are on M9.

Signals are routed on M1 to M7, and clock nets on M5 and above. The chip
feeds each rail through 16 um bump pads every 50 um, and each pad feeds the
M9 strap segments under it. M8 and M9 carry no signals, so they cover about
70% of their layers over the whole block, which also serves the bank
columns, where the power density is highest.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Layer
     - Width
     - Pitch
     - Direction
     - Note
   * - M1, M2
     - 0.018 um
     - row
     - horizontal
     - cell rails
   * - M5
     - 0.12 um
     - 2.16 um
     - vertical
     - crosses every macro's M4 stripes
   * - M6
     - 0.288 um
     - 4.32 um
     - horizontal
     -
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
     - joins M6 and M8
   * - M8
     - 2.0 um
     - 6.0 um
     - horizontal
     - chip grid, the widest strap that M8 allows
   * - M9
     - 3.0 um
     - 8.0 um
     - vertical
     - chip grid, supply pins

The pitch is that of one rail, and the other rail's strap follows at the
spacing. Straps wider than 1 um keep 1 um apart.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the roots
   * - mission
     - 0
     - 0
     - functional clocks
   * - shift
     - 1
     - 1
     - ``scan_clk`` in all three domains
   * - capture
     - 1
     - 0
     - two functional-rate pulses in each fast domain after a synchronized
       rising edge of ``test_trigger``, and ``clk_ring`` as pulsed by the
       tester in the ring domain

Inside each controller, ``test_mode`` and ``test_trigger`` pass through
two-flop synchronizers on the raw functional clock. A rising edge of the
synchronized trigger, while ``test_mode`` is high and ``scan_en`` is low,
opens a window of exactly two functional cycles. The ICG passes the
functional clock while the synchronized ``test_mode`` is low or the window
is open. The multiplexer selects ``scan_clk`` when ``test_mode`` and
``scan_en`` are both high and the gated clock otherwise. The test protocol
in the integration notes keeps both inputs of every clock multiplexer low
whenever its select changes, so no runt pulse can occur. The controller's
own flops run on the raw functional clock and are not scanned.

There are 16 scan chains, and each lies within one domain. One or two chains
hold the ring domain, and the rest are shared between the link and core
domains so that every fast chain is within 10% of the others (section Sizes
and margins). No chain ends on the first stage of a synchronizer. The flow
swaps the flops for SDFH cells after the floorplan and stitches the chains
by location after global placement. SDFH has only a QN output, so every
chain inverts. The design's functional clock gates take ``scan_en`` on their
test enable pin.

Capture between the two fast domains is off. Their pulses are aligned only
to their own asynchronous clocks, so no timing relation between them can be
constrained, and registers that capture data from the other fast domain are
masked. The masks are listed in the integration notes, section Capture
masks.

Sizes and margins
-----------------

The figures below are derived from the clock periods, the macro sizes and
the first estimates. Figures that can only come from a run are marked with
the run that measures them.

Throughput
~~~~~~~~~~

The target is one beat per link cycle with 32-byte completions spread over
all 64 tags. A 32-byte completion is a single beat and produces one done
event, so the core must take one event per nanosecond. It takes one event
per core cycle for tags of up to 16 DWs, which is 1.0625 events per
nanosecond, a margin of 6%. A tag longer than 16 DWs needs at least three
beats and takes two core cycles, so on average long tags need only 0.67 core
cycles per beat. Only a burst of final beats of long tags runs faster than
the checker, and the done queue absorbs it (see Done queue). The request port
accepts one request per core cycle.

Because 64 tags must cover the whole turn of a tag at one request per
nanosecond, a tag must be back at the generator within 64 ns. The verdict
takes at most 20 core cycles (18.8 ns), which leaves about 45 ns for the
generator's turnaround and the link round trip from the request to the
final beat. This is why the verdict latency is a fixed limit.

The beat rate is measured in run ``test=workload`` (FIGURE beat_rate_pct,
goal 100).

Issue queue
~~~~~~~~~~~

A slot of the issue queue is busy for the push (one core cycle), the
crossing of the write pointer (two link cycles plus up to one of phase), the
pop (one link cycle), the crossing of the read pointer back (two core cycles
plus up to one of phase) and the registered full flag (one core cycle). At
the worst phase this is 0.94 + 3 + 1 + 2.82 + 0.94 = 8.7 ns. Sixteen entries
therefore carry 16 / 8.7 = 1.84 requests per nanosecond, above the one per
nanosecond that the target needs. Eight entries would carry only 0.92, so
the workload would fall to about 92% of the link cycles. Each entry holds
the tag and the length (12 bits).

The forward crossing also bounds how early a completion may arrive. A
request's issue notice takes effect on the link side at most about 11 ns
after the request is accepted: up to two core cycles to the push, three link
cycles for the write pointer's synchronizer and its phase, one for the
registered not-empty flag, one to update the tag state, and one link cycle
for each notice queued ahead of it. Because requests are accepted at up to
1.0625 per nanosecond and popped at one, a burst of all 64 tags queues at
most four notices ahead. The link layer must therefore leave 12 ns between
a request's acceptance and its first beat, which is far below any link round
trip.

The link cycles of these terms pause while ``clk_link`` is stopped, and up to
16 notices wait in the queue meanwhile, drained at one per link cycle once it
runs. A request accepted during the stop, or in the 12 ns before it stops or
after it restarts, can have up to 15 notices ahead of it and its own terms not
yet run. By the same terms its notice takes effect at most 2 + 3 + 1 + 1 + 15
= 22 link cycles after the restart, counted while ``clk_link`` runs (the two
core cycles to the push taking at most two link cycles), so it needs 23 link
cycles after the restart before its first beat.

Done queue
~~~~~~~~~~

Credits are returned only while the done queue has room for the 16 beats
that the credits allow and the 4 beats in L0 to L3, so 20 of its 64 entries
are held in reserve and 44 may fill before credits stop. During a run of
final beats of long tags, events arrive at one per nanosecond and leave at
1.0625 / 2 = 0.53 per nanosecond, so the queue grows by 0.47 per
nanosecond. The pointer crossings take about five entries of the margin
(about three core cycles before the first pop and three link cycles before
the write side sees the pops). A run of (44 - 5) / 0.47 = 83 final beats,
about 80, therefore passes before credits stop. With 32 entries the margin
would be 7 entries, and the link would drop to the checker's rate after a run
of about 15 final beats.

Credits
~~~~~~~

The completion port has 16 credits. To sustain one beat per cycle, the
credits must cover the whole credit loop, from the edge at which the block
samples a beat to the edge at which it samples the beat sent on that beat's
returned credit. The block holds two cycles of the loop (the input register
and the credit register), so the link layer and the abutment may take up to
14 cycles. The bound is stated as a rule in the integration notes.

A timeout event needs an empty slot to enter L1. An offer lasts one cycle. A
taken event is in L0 in the next cycle, and the next offer follows a cycle
later, so events enter L1 at most one per three link cycles. An offer whose
slot a beat takes is renewed two cycles later. Credits are held back from the
second cycle after a beat takes an offered slot through the cycle in which a
taken event is in L0, or until no event is due. During the hold the link layer
can send only the beats of the credits that it holds, at most 16, so at most
16 more offers find their slots taken and the offer 34 cycles after the first
is taken: credits are held for at most 34 link cycles at a time. Once the link
layer has sent the beat of its last credit, it has a credit again in the fifth
link cycle after that beat at the latest, while the block owes one: the beat
takes an offered slot, the offer renewed two cycles later finds its slot
empty, the event is in L0 a cycle later, and the hold ends in the cycle after
that, in which the credit is returned. Both figures count only link cycles in
which the done queue has room. Between holds, credits are returned as for any
beat, so beats and timeout events share the slots however many tags time out.

An event enters L1 at most 3 + 3 x 63 + 2 x 209 = 610 link cycles after its
tick: 3 for its own offer, 3 for each event of another tag ahead of it (63 at
most, section Timeouts and quarantine) and 2 for each beat that takes an
offered slot meanwhile. Those beats need credits: the link layer holds at
most 16 at the tick, and credits are returned only in cycles without a hold,
of which there are at most four before the first such beat and three after
each event that enters L1 ahead of this one, so at most 16 + 4 + 3 x 63 = 209
beats take an offered slot during the wait. While no beat takes an offered
slot, an event enters L1 at most 3 + 3 x 63 = 192 link cycles after its tick.
Each link cycle in which the done queue has no room for an event adds up to
three link cycles to these waits, and such cycles are not counted in the
34-cycle hold.

A cycle model of the offers, the hold and the credit return (the credit-hold
model of the protocol models document) runs link layers that take every
offered slot that they can, send whenever they hold a credit, or send at
random, with credit loops of 3 to 16 link cycles, all 64 tags falling due at
one tick or again three epochs after each of their events (E = 16, 32 and
64). It measured waits of at most 599 link cycles, holds of at most 34 link
cycles and at most five link cycles from the last beat to the next credit;
under the former rule, no credit while any event is due, it measured holds
without a break (run bench-8).

Verdict latency
~~~~~~~~~~~~~~~

The verdict latency is counted in core cycles from the ``clk_link`` edge that
samples the final beat's ``cpl_valid`` to the first ``clk_core`` edge that
samples ``ret_valid`` high, without contention.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Core cycles
   * - L0 to the done queue push at the end of L3 (3 link cycles)
     - 3.19
   * - done queue write pointer crossing (up to one cycle of phase to the
       first synchronizer stage and one to the second)
     - at most 2
   * - registered not-empty flag
     - 1
   * - C0 to C7
     - 8
   * - second C2 cycle of a tag longer than 16 DWs
     - 1
   * - edge that samples ``ret_valid``
     - 1
   * - total
     - at most 16.19, so 17 at most

The limit is 20 core cycles, so the margin is 3 cycles. The latency is
measured in run ``test=latency`` (FIGURE verdict_latency_cycles).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum length of every reset pulse is 100 ns, with all three
functional clocks running. It is set by the ring reset, which is the
slowest. The ring node's two-flop reset synchronizer needs up to three ring
cycles (60 ns) before the node is in reset, and the node's request toggle
then falls to zero. The core, which sees the ring reset within three core
cycles, must still be ignoring the toggle when the fallen value has crossed
its own synchronizer, a further three core cycles. The core therefore needs
the ring reset to last at least 60 ns plus about 6 ns. A length of 100 ns
(five ring cycles) leaves margin for this and for at least one ring cycle
in reset, which clears every ring register because all resets are
synchronous.

The fast domains see more than 90 cycles of a 100 ns reset, which is far
longer than their longest pipeline (L0 to L3 and C0 to C7) and their
synchronizers. The other fast domain sees the reset within three of its
cycles.

Cell count and log depth
~~~~~~~~~~~~~~~~~~~~~~~~

The failure log depth LOG_DEPTH (2 to 5) is the main area lever. An entry
holds the cause flags, the tag, the address, the length, the seed, a 128-bit
byte error mask and 1024 bits of received data, about 1,220 registers. The
first estimate of the whole block is 11,500 to 12,000 registers and 31,000
to 34,000 logic cells before clock, hold and repair buffers, of which the
checker takes about 10,000 cells, each log entry about 2,700 and the link
side about 6,000. LOG_DEPTH is set after the first synthesis to the depth
that comes nearest 48,000 placed cells among the depths whose register
counts allow the scan chain split below. The locked cell limit of 96,000 is
a ceiling of twice the estimate, because synthesis settings alone move the
count by half.

The first synthesis gave 42,536 cells and 12,019 registers at LOG_DEPTH 4
(42,764 cells placed), and 44,684 cells and 13,443 registers at LOG_DEPTH 5
(44,873 placed, taps aside). LOG_DEPTH is therefore 5, the largest depth
accepted, which comes nearest 48,000 placed cells, 6.5% under it. Its
register counts split into 3 link chains and 12 core chains within 2.9% of
each other (runs place-depth4, synth-depth5 and place-depth5-2).

Outline and regions
~~~~~~~~~~~~~~~~~~~

The ten macros cover 2,715 um2 (eight of 8.36 x 33.6 um and two of
8.36 x 28.0 um). The first estimate of the core is about 100 um wide and
160 um tall (16,000 um2), so at 56% the standard cells and taps may take
6,245 um2. The macros fill 17% of the core at full density, which leaves
the standard-cell area at an average of 47% over the remaining 13,285 um2.
Each region is sized from the first synthesis so that none is above 60%,
and the CI floorplan check holds them there: it measures the standard cells
and taps over the free rows of each region after global placement, and fails
a region above 60% or below 40%. Every bank pin faces the bank interface
channel, so the placer fills the channel past the placement density (66.3%
with the density alone, run fp-1). Global placement therefore sets a partial
blockage of 85% over the channel and removes it afterwards. The outline was
fixed from the synthesized area at the freeze (core 111.02 x 178.20 um, die
112.10 x 179.33 um), and later changes to the RTL fill it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Region
     - First estimate of size
     - Area
   * - west strip
     - 16 um wide, full height
     - 2,560 um2, of which ``u_cov`` 234 um2
   * - even and odd bank columns
     - 8.36 um wide, 134.4 um tall, flush with the north edge
     - 1,124 um2 each, macros only
   * - bank interface channel
     - about 10 um wide, 134.4 um tall
     - 1,344 um2
   * - east region
     - the remaining 57.3 um of the width, 134.4 um tall
     - 7,698 um2, of which ``u_ctx`` 234 um2
   * - south band
     - east of the west strip, 25.6 um tall
     - 2,150 um2

Release 1.4 measures as follows (run release-14), each region's standard
cells and taps over its free rows. The limit of 60% holds after global
placement, where the check reads it. The clock trees, the spares and the
repairs add 4.6 points of utilization after it, so the east region ends above
60% on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - West strip
     - Bank interface channel
     - East region
     - South band
   * - after global placement (57.2% utilization)
     - 47.7%
     - 51.5%
     - 55.9%
     - 48.4%
   * - after placement, spares included (58.1%)
     - 49.9%
     - 55.9%
     - 56.6%
     - 49.7%
   * - final layout before fill (61.8%)
     - 54.3%
     - 58.2%
     - 62.1%
     - 52.5%

Scan chain split
~~~~~~~~~~~~~~~~

Each chain lies in one domain, so the fast chains can only be balanced
between the link and core domains by their number. With R\ :sub:`L` link
registers on n\ :sub:`L` chains and R\ :sub:`C` core registers on
n\ :sub:`C` chains, the longest fast chain is at most 1.10 times the
shortest when R\ :sub:`L` n\ :sub:`C` / (R\ :sub:`C` n\ :sub:`L`) lies
between 1 / 1.1 and 1.1. This gives a window for the link share of the fast
registers, f = R\ :sub:`L` / (R\ :sub:`L` + R\ :sub:`C`), for each split.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Ring chains
     - Link chains
     - Core chains
     - Link share f
   * - 1
     - 3
     - 12
     - 18.5% to 21.6%
   * - 1
     - 4
     - 11
     - 24.8% to 28.6%
   * - 1
     - 5
     - 10
     - 31.2% to 35.5%
   * - 2
     - 3
     - 11
     - 19.9% to 23.1%
   * - 2
     - 4
     - 10
     - 26.7% to 30.6%
   * - 2
     - 5
     - 9
     - 33.6% to 37.9%

A share between 23.1% and 24.8%, or between 30.6% and 31.2%, cannot be
balanced with any split. Every log entry adds about 1,220 core registers and
moves f by several points, so the choice of LOG_DEPTH must put f inside a
window. The ring chains are not held to the 10% rule. The register counts
per domain come from the synthesis run, and the chain lengths are measured
after stitching in the placement run.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay must stay under 350 ps through the controller and skew
under 80 ps, in each fast domain and in every mode. Shift is the longest
mode, because ``scan_clk`` comes from the south edge through a buffered
trunk to each controller. A first estimate put shift at 365 to 435 ps. The
budget below brings it under the limit by placing the ``scan_clk`` pin under
the midpoint between the controllers, allowing SLVT for the controllers and
the clock buffers, and routing clock nets on M5 and above.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Segment
     - Mission
     - Capture
     - Shift
   * - pin to controller
     - 50 ps
     - 50 ps
     - 90 ps
   * - controller (ICG and multiplexer)
     - 60 ps
     - 60 ps
     - 60 ps
   * - tree below the controller
     - 180 ps
     - 180 ps
     - 180 ps
   * - total budget
     - 290 ps
     - 290 ps
     - 330 ps

The insertion delay and skew are measured in the clock tree run in every
mode.

The clock gates of a domain stand close together, and all of them hang on
one buffer beside the controller's multiplexer, so that a gated register
sees the same number of stages as an ungated one. The tree builder's delay
buffers, which it adds to match the gated branches and to match the three
domains from ``scan_clk``, are taken out. The domains' shift arrivals then
differ by up to 130 ps (the ring tree is the shortest), and the shift mode's
port budgets, which follow the mean ``scan_clk`` arrival over all registers,
need hold buffers at the ports of the earlier domains. The second ECO step
adds them under the shift mode's constraints.

IR drop
~~~~~~~

The static drop must stay under 3% of the supply on each rail, which is
21 mV at the nominal 0.70 V. The first estimate of the block's power at the
workload is 35 mW (2.2 W/mm2 over the core), which draws 50 mA per rail.
The bank columns carry 12 mW (1.5 mW for each 128x64 macro) in 2,250 um2,
or 5.3 W/mm2, and each 64x64 macro adds 0.8 mW. Feeding each rail at single
points 50 um apart gave about 3.7% in the first estimate. Feeding the M9
strap segments under each 16 um pad and making M8 and M9 dense is intended to
bring the drop under the limit. On the first placed database at LOG_DEPTH 5,
with every net at an activity of 0.1, the drop away from the clock roots
was 4.36% with M8 and M9 at 1.6 um straps every 8 um and M7 every 21.6 um,
and 2.12% with the grid above (runs place-depth5-1 and place-depth5-2).
Before the clock trees are built each clock root drives its whole clock net,
which gives 8.65% at the link clock multiplexer, so the figure is measured
again after the trees and at sign-off. Note that the block's figure covers the drop from its M9 pins
down to the cells, and the chip grid's own drop above the pins adds to it.

Verification
------------

The self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's authors. Its
scoreboard uses a transaction-level reference model of the whole block.
Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a
hung run. The testbench drives ``clk_core`` at 0.941 ns and ``clk_ring`` at
20 ns, holds the test inputs low, and uses a phase offset between the
clocks that depends on the run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``test=workload``
     - sustained 32-byte completions over all 64 tags. Prints FIGURE
       beat_rate_pct (beats accepted per 100 link cycles in the measured
       window) and gives the activity for power.
   * - ``test=latency``
     - uncontended single tags. Prints FIGURE verdict_latency_cycles (the
       worst seen).
   * - ``test=random,seed=1``
     - random lengths (1 to 32 DW) and DW offsets, interleaved partials out
       of order, random clock phase
   * - ``test=random,seed=2``
     - as above with another seed and clock phase
   * - ``test=errors``
     - every error class: mismatch in each lane, overlap, overrun at the
       buffer's end, bad status retiring a tag, length mismatch, unexpected
       tag, duplicate final beat one and two cycles apart, timeout meeting a
       final beat one and two cycles apart
   * - ``test=timeout``
     - timeouts, quarantine with a stale partial discarded, timeout under
       load with credits withheld, epoch lengths of 18 and 5, idle tags
       beside timeouts, credits at the done queue's reserve with an
       event due, a final beat in its own tag's offered slot, every tag timing
       out, tags 0 to 39 timing out while tags 40 to 63 are answered, and a
       link outage at an epoch of 16
   * - ``test=log``
     - failure log filling, LOG_DROPPED, draining over the ring, every
       register, back-to-back ring requests, unmapped addresses, frames for
       other nodes
   * - ``test=long_tags``
     - 128-byte requests returned round-robin, which exercises the done
       queue depth and the two-cycle checks
   * - ``test=reset_link``
     - link reset alone in mid-traffic with all 64 tags issued, every tag
       returned with an error, a request in the first cycle in which
       ``req_ready`` is high, credits restarted
   * - ``test=reset_core``
     - core reset alone in mid-traffic, quarantine with stale partials
       discarded, a request in the first cycle in which ``req_ready`` is
       high
   * - ``test=reset_ring``
     - ring reset alone in mid-traffic after odd and even access counts,
       checks still passing, configuration kept, a ring access in the first
       cycle after
   * - ``test=reset_all,seed=3``
     - all resets together and each alone at the minimum length from a
       random start state, stepped across each cycle of a transfer between
       clocks. Then capture: entry by the test protocol with twelve tags
       issued, a link reset across 22 triggers at random phases of both
       fast clocks (two drain returns and two credits per trigger, no output
       change between triggers), ring frames passed on ``clk_ring`` pulses
       alone, LINK_RESETS read over the ring in capture, and the return to
       mission mode through all three resets with traffic resuming

The tag life cycle and the merge pipeline are also model-checked in Murphi
(``make model``), as described in the document Protocol models. The
project's own scripts cover the scan shift simulation through every chain,
the controller simulation over every trigger phase, the four-state
simulation of the control outputs after reset, and the floorplan, chain,
utilization, SLVT, insertion and skew checks.
