Roskilde-RBC interface specification
====================================

The block has three functional ports and a test port. Completions enter on
the west edge in the ``clk_link`` domain, requests enter and tags return on
the east edge in the ``clk_core`` domain, and the register ring and the test
pins use the south edge. Every input is sampled, and every output is
driven from a register, at the rising edge of the clock named for it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 7 12 44

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - west
     - ``clk_link``
     - in
     - 1
     -
     - link clock, 1.0 GHz
   * - west
     - ``rst_link_n``
     - in
     - 1
     -
     - link reset, active low
   * - west
     - ``cpl_valid``
     - in
     - 1
     - ``clk_link``
     - a completion beat is present
   * - west
     - ``cpl_header``
     - in
     - 40
     - ``clk_link``
     - completion header (section Completion port)
   * - west
     - ``cpl_data``
     - in
     - 256
     - ``clk_link``
     - beat data, DW m on bits 32m + 31 to 32m, the beat's first DW in DW 0
   * - west
     - ``cpl_credit``
     - out
     - 1
     - ``clk_link``
     - one credit is returned in each cycle in which it is high
   * - east
     - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - east
     - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low
   * - east
     - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - a request is present
   * - east
     - ``req_ready``
     - out
     - 1
     - ``clk_core``
     - the block accepts a request
   * - east
     - ``req_data``
     - in
     - 64
     - ``clk_core``
     - request word (section Request and return ports)
   * - east
     - ``ret_valid``
     - out
     - 1
     - ``clk_core``
     - a tag is returned
   * - east
     - ``ret_tag``
     - out
     - 6
     - ``clk_core``
     - the returned tag, valid with ``ret_valid``
   * - east
     - ``ret_error``
     - out
     - 1
     - ``clk_core``
     - the returned tag failed, valid with ``ret_valid``
   * - south
     - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 50 MHz
   * - south
     - ``rst_ring_n``
     - in
     - 1
     -
     - ring reset, active low
   * - south
     - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - a ring frame is present
   * - south
     - ``ring_in_data``
     - in
     - 48
     - ``clk_ring``
     - ring frame in (section Register ring)
   * - south
     - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - a ring frame is present
   * - south
     - ``ring_out_data``
     - out
     - 48
     - ``clk_ring``
     - ring frame out, valid with ``ring_out_valid``
   * - south
     - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - south
     - ``test_mode``
     - in
     - 1
     -
     - test mode, low in mission mode
   * - south
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in mission mode
   * - south
     - ``test_trigger``
     - in
     - 1
     -
     - a rising edge starts a capture, low in mission mode
   * - south
     - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs, tied low in the RTL and connected when the
       flow stitches the chains

The west edge carries 300 pins, the east edge 76 and the south edge 136.

Completion port
---------------

A beat is transferred at every rising edge of ``clk_link`` at which
``cpl_valid`` is high. There is no ready signal. The block accepts every beat
that the link layer sends within its credits, and the link layer must never
send a beat without holding a credit.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - [5:0]
     - tag
     - 0 to 63
   * - [12:6]
     - byte offset o
     - a multiple of 4 from 0 to 124. Bits 7:6 must be zero and are ignored.
   * - [15:13]
     - beat length minus one
     - 0 to 7, for a beat of n = 1 to 8 DWs
   * - [21:16]
     - request length in DW
     - 1 to 32, compared with the issued length
   * - [24:22]
     - completion status
     - 0 is success
   * - [39:25]
     - reserved
     - ignored

The beat covers buffer DWs o/4 to o/4 + n - 1 of its tag. ``cpl_data`` DWs n
to 7 are ignored. The data layout and the flags are described in the
specification, sections Data layout and Tag life cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - status 0, tag outstanding
     - The DWs inside the issued length and buffer DW 31 are written and
       merged. The beat sets the overlap, overrun and length-mismatch flags
       as they apply. If the coverage of DWs 0 to length - 1 is then
       complete, the tag is retired and checked.
   * - status nonzero, tag outstanding
     - Nothing is written or merged. The tag is retired at once with the
       bad-status flag and returned with ``ret_error``. Its data is not
       compared.
   * - tag not outstanding (never issued, already retired, quarantined, or
       about to be retired by an older beat in the pipeline)
     - Nothing is written. The beat is counted in UNEXPECTED and no tag is
       returned.

Credits
~~~~~~~

The block owns 16 credits. After the link reset ends, ``cpl_credit`` is high
for 16 consecutive cycles, starting no later than the fourth rising edge of
``clk_link`` after ``rst_link_n`` rises. After that, the block owes one
credit for each beat that it samples and returns owed credits one per cycle,
the first of them at the edge after the beat is sampled. A credit is held
back while the done queue has fewer than 20 free entries, and from the
second cycle after a beat that takes a cycle which the block had offered to
a timeout event until an event enters, for at most 34 link cycles at a time;
once the link layer has sent the beat of its last credit, ``cpl_credit`` is
high again at the latest in the fifth cycle after that beat, while the done
queue has room (specification, section Credits). The credits returned since
the end of the link reset never exceed the beats sampled since then by more
than 16.

Request and return ports
------------------------

A request is transferred at a rising edge of ``clk_core`` at which
``req_valid`` and ``req_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - [5:0]
     - tag
     - 0 to 63
   * - [43:6]
     - address bits 39:2
     - the request's DW address
   * - [48:44]
     - length in DW
     - 1 to 31, and 0 for 32
   * - [63:49]
     - seed
     - 15 bits

A request for a tag that is not issued makes the tag issued. A request for a
tag that is still issued is accepted, counted in REISSUE and otherwise
ignored. A tag stops being issued at the edge at which ``ret_valid`` rises
to return it. A request for the tag that is transferred at that edge or
later is a new request, and one transferred earlier is a reissue.

``req_ready`` is low while the core logic is in reset, during the quarantine
after a core reset, from the moment the core sees a link reset until it has
returned the tags that the link reset stranded and the link is out of reset,
and while the issue queue has room for no more than the requests already
accepted.

``ret_valid`` is high for one cycle for each returned tag, and
``ret_tag`` and ``ret_error`` are valid in that cycle. There is no ready
signal, and at most one tag is returned per cycle. Every issued tag is
returned exactly once, unless a core reset clears it first.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Return
     - ``ret_error``
     - Counters
   * - completed, no byte mismatch and no flag
     - 0
     - CHECKED
   * - completed with a byte mismatch or a flag, or retired by bad status
     - 1
     - CHECKED, FAILED, a failure log entry or LOG_DROPPED, and LANE_ERR
       for compared tags
   * - timed out
     - 1
     - TIMEOUTS, FAILED, a failure log entry or LOG_DROPPED
   * - stranded by a link reset
     - 1
     - LINK_RESETS only

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Use
   * - [31:0]
     - data
     - write data of a request, read data of a response
   * - [40:32]
     - word address
     - register address (section Registers)
   * - [41]
     - write
     - 1 for a write, 0 for a read
   * - [42]
     - response
     - set by the node that answers
   * - [43]
     - error
     - set with the response when the access failed
   * - [45:44]
     - hop count
     - a request is for the node that sees it with hop count 0
   * - [47:46]
     - reserved
     - passed on unchanged

A frame is transferred at every rising edge of ``clk_ring`` at which
``ring_in_valid`` is high. A frame sampled at edge n leaves on
``ring_out_valid`` and ``ring_out_data`` at edge n + 3, so that the next node
samples it at edge n + 4, exactly four ring cycles later. A cycle without a
frame also passes through with the same delay.

The node answers a frame whose hop count is 0 and whose response bit is
clear. The answer keeps the address, write bit, hop count and reserved bits
and sets the response bit. Every other frame, including a response with hop
count 0, is passed on unchanged except for the hop count, which is
decremented modulo 4.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Request to this node
     - Error
     - Data in the answer
   * - read of a mapped register
     - 0
     - the register's value
   * - write of a mapped register
     - 0
     - the write data, unchanged
   * - access to an unmapped address
     - 1
     - 0
   * - request sampled one, two or three edges after an earlier request to
       this node, whether that one was answered with an error or not
     - 1
     - 0, and the access is not performed
   * - any request while the core is in reset
     - 1
     - 0, and the access is not performed

Registers
---------

All registers are 32 bits wide and live in the core domain. The ring node
carries out each access in the core, so a read returns the value at one core
cycle during the frame's four ring cycles in the node.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5242_01nn
     - [31:16] 0x5242, [15:8] 0x01, [7:0] LOG_DEPTH
   * - 0x001
     - TIMEOUT
     - RW
     - 0x8000_0400
     - [31] enable, [19:0] epoch length in link cycles. Bits 30:20 read as
       zero.
   * - 0x002
     - KEY_LO
     - RW
     - 0x7F4A_7C15
     - a write stages key bits 31:0, a read returns bits 31:0 of the
       working key
   * - 0x003
     - KEY_HI
     - RW
     - 0x9E37_79B9
     - a write loads {written data, staged KEY_LO} into the working key, a
       read returns bits 63:32 of the working key
   * - 0x004
     - CHECKED
     - RO, write clears
     - 0
     - done events of kind complete
   * - 0x005
     - FAILED
     - RO, write clears
     - 0
     - verdicts with ``ret_error``, without the returns after a link reset
   * - 0x006
     - TIMEOUTS
     - RO, write clears
     - 0
     - timeout verdicts
   * - 0x007
     - UNEXPECTED
     - RO, write clears
     - 0
     - unexpected completion beats
   * - 0x008
     - LINK_RESETS
     - RO, write clears
     - 0
     - tags returned because of a link reset
   * - 0x009
     - REISSUE
     - RO, write clears
     - 0
     - requests for a tag that was still issued
   * - 0x00A
     - LOG_DROPPED
     - RO, write clears
     - 0
     - failures not logged because the log was full
   * - 0x00B
     - LOG_STATUS
     - RO
     - 0
     - [3:0] entries held
   * - 0x00C
     - LOG_POP
     - WO
     -
     - a write removes the oldest entry. Reads return 0.
   * - 0x020 to 0x03F
     - LANE_ERR[j]
     - RO, write clears
     - 0
     - [15:0] mismatching bytes in lane j, saturating at 0xFFFF
   * - 0x100
     - LOG_CAUSE
     - RO
     -
     - oldest entry: [0] mismatch, [1] overlap, [2] overrun, [3] bad
       status, [4] length mismatch, [5] timeout, [13:8] tag, [21:16]
       length in DW (1 to 32)
   * - 0x101
     - LOG_ADDR_LO
     - RO
     -
     - address bits 33:2
   * - 0x102
     - LOG_ADDR_HI
     - RO
     -
     - [5:0] address bits 39:34, [30:16] seed
   * - 0x104 to 0x107
     - LOG_MASK[k]
     - RO
     -
     - byte error mask bits 32k + 31 to 32k. Bit p is set when buffer byte p
       mismatched.
   * - 0x120 to 0x13F
     - LOG_DATA[k]
     - RO
     -
     - received buffer DW k

Every other address in 0x000 to 0x1FF is unmapped. Bits that the table does
not name read as zero. A write to an RO register that is not marked "write
clears" is ignored and answered without error, and the write data of a
clearing write is ignored. The counters other than LANE_ERR are 32 bits and
wrap.

Key and timeout
~~~~~~~~~~~~~~~

The working key is used by the checker for every done event popped after
the KEY_HI write has reached the core. A write of KEY_LO alone changes
nothing that is checked or read back until the next KEY_HI write, and a
write of KEY_HI alone uses the last staged KEY_LO.

An epoch length below 16 acts as 16. A tag times out at the third epoch tick
after its issue notice and is returned with ``ret_error`` at the third tick
after that, each up to 610 link cycles later while other tags' timeout
events go first and beats take the cycles offered to them (at most six
epochs plus 1,260 link cycles after its acceptance), except that while
``clk_core`` is stopped with 20 or fewer free entries in the done queue both
wait until it resumes (specification, section Timeouts and quarantine). With
the enable bit clear no tag ages, and a quarantined tag stays quarantined
until the bit is set again. A new TIMEOUT value reaches the link side within
a few link cycles of the write. The epoch in progress at that moment keeps
its old length, later epochs take the new one, and ages already counted are
kept.

While no beats arrive and no other timeout event is due, a tag that leaves
quarantine is returned a fixed number of cycles after the epoch tick that
ends its quarantine, give or take one core cycle for the crossing of the
done queue. Timed-out tags of an idle port are then returned whole epochs
apart.

Failure log
~~~~~~~~~~~

Every failing verdict from a done event is logged when an entry is free and
counted in LOG_DROPPED otherwise. The log holds LOG_DEPTH entries, and the
LOG registers show the oldest. An entry appears in LOG_STATUS and the LOG
registers only once it is completely written. With the log empty, the LOG
registers read as zero without error, and a write of LOG_POP has no effect.

The byte error mask is zero at and above byte 4 x length. For an entry with
cause timeout or bad status the data was not compared, so its mask is zero,
and for a timeout entry bits 4:0 of LOG_CAUSE are zero. LOG_DATA[k] holds the
received data of a compared entry for k below its length. LOG_DATA of a
timeout or bad-status entry, and LOG_DATA[k] for k at or above the length,
carry no meaning.

Resets
------

Each reset pin may be asserted alone, together with others, or in any
order. A reset must last at least 100 ns with all three functional clocks
running. Each port closes within four cycles of its own clock after the
reset behind it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - While asserted
     - After release
   * - ``rst_link_n``
     - ``cpl_credit`` is low and beats are ignored. The tag state and both
       queues are cleared. The core lets the tags already in its pipeline
       finish, then returns every tag that is still issued with
       ``ret_error``, one per cycle in any order, counted in LINK_RESETS.
       ``req_ready`` is low.
     - 16 credits are returned (section Credits). ``req_ready`` rises once
       the stranded tags are returned and the core has seen the link out of
       reset. The configuration and the counters are kept.
   * - ``rst_core_n``
     - ``req_ready`` and ``ret_valid`` are low. The issued tags, the
       counters, the lane counters and the failure log are cleared, and
       ring requests are answered with an error. The link side clears its
       tag state and keeps returning credits for the beats it receives,
       which write nothing and are not counted.
     - ``req_ready`` stays low for four times the epoch length E in core
       cycles (4,096 cycles, about 3.9 us, with the reset value), so the
       first request can be transferred at core edge 4E + 4 (edge 4,100
       with the reset value). Beats that arrive meanwhile are counted in
       UNEXPECTED. If the core sees ``rst_link_n`` asserted during the core
       reset or during this wait, the wait is left out or ends there, and
       ``req_ready`` rises as the ``rst_link_n`` row gives (the first
       request can be transferred at core edge 4 if ``rst_link_n`` rose no
       later than ``rst_core_n``). The configuration is kept.
   * - ``rst_ring_n``
     - ``ring_out_valid`` is low and frames are lost. Checking goes on with
       the same key.
     - The node handles every frame sampled from the fourth rising edge of
       ``clk_ring`` after ``rst_ring_n`` rises. The configuration, the
       counters and the failure log are kept.

Core edge n is the n-th rising edge of ``clk_core`` after ``rst_core_n``
rises. The edge numbers hold for a pin that changes clear of the clock
edges. A reset synchronizer can see a pin that changes within the setup or
hold window of an edge one edge later.

The key, the staged KEY_LO and TIMEOUT return to their reset values only
when ``rst_ring_n`` is asserted together with ``rst_core_n``. The link
side's copy of TIMEOUT returns to its reset value only when ``rst_ring_n``
is asserted together with ``rst_link_n``, and is reloaded from the core's
register after every link reset and every core reset.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two beats of one tag in consecutive cycles, or two cycles apart
     - The second beat sees the coverage and flags of the first, exactly as
       if the beats were far apart.
   * - a final beat and a duplicate of it one or two cycles later
     - The duplicate is unexpected, and the tag is returned once.
   * - a bad-status beat and a final beat of one tag in consecutive cycles
     - The first of the two retires the tag, and the second is unexpected.
   * - a beat and the timeout of one tag
     - The order is free. If the beat completes the tag before the timeout
       event reaches L1, the tag is checked and the timeout is discarded.
       Otherwise the tag is quarantined, the beat is unexpected and the tag
       is returned with ``ret_error`` after the second timeout interval. In
       both cases the tag is returned once.
   * - a beat that arrives before its request's issue notice has reached
       the link side
     - The beat is unexpected. The integration notes bound the time the
       link layer must leave.
   * - a request and a link reset
     - A request accepted before ``req_ready`` falls is issued, and is
       returned either with its verdict or with ``ret_error`` among the
       stranded tags, once.
   * - a final beat in flight when the link reset is asserted
     - The tag is returned once, either with its verdict or among the
       stranded tags.
   * - a request for a tag and the return of the same tag
     - The request is new if it is transferred at or after the edge at
       which ``ret_valid`` rises for the tag, and a reissue otherwise.
   * - two ring requests to this node within four ring cycles
     - The second is answered with error set and is not performed (section
       Register ring).
   * - a write of KEY_LO, then a write of KEY_HI
     - The working key changes at the KEY_HI write to {KEY_HI, KEY_LO}.
       Done events in C0 to C4 at that moment may be checked with either
       key.
   * - a clearing write and an event of the same counter
     - An event in the same core cycle as the clear is counted after it.
       The core cycle of a ring access is not visible at the ports, so an
       event within a few core cycles of the clear may be counted or lost.
   * - a failure and a LOG_POP with the log full
     - The order is free. The failure is either logged or counted in
       LOG_DROPPED, never both.
   * - a write of LOG_POP with the log empty
     - No effect, and no error.
   * - a ring request while the ring node's access is in the core and the
       core or the ring enters reset
     - The order is free. The access may or may not take effect. Its answer
       carries the error bit unless the core completed the access before
       the reset, or is lost if the node itself is in reset.
