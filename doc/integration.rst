Roskilde-RBC integration notes
==============================

The block sits between the link layer of one x8 port and the request
generator of the exerciser ASIC, and the ASIC carries four instances. The
link layer abuts the west edge, the generator lies across the die to the
east, and the register ring and the test pins reach the south edge. These
notes give what the chip must provide and what it receives. The ports and
their behaviour are specified in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 44

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``clk_link``
     - 1.0 GHz
     - the link layer's flit clock
     - the clock of the whole completion interface, including
       ``cpl_credit``
   * - ``clk_core``
     - 1.0625 GHz
     - the core PLL
     - shared with the generator, which must sample ``ret_*`` and
       ``req_ready`` on it
   * - ``clk_ring``
     - 50 MHz
     - the register ring
     - free-running in mission mode, pulsed by the tester in capture
   * - ``scan_clk``
     - 100 MHz
     - the test pins
     - shift only, low in mission mode

The three functional clocks are asynchronous to each other and need no
phase relation. All three must run while any reset is asserted, because
every reset is applied synchronously and crosses into the other domains
through synchronizers.

Resets
------

The reset pins are active low and may change at any time. A reset must last
at least 100 ns with all three functional clocks running, so that the ring
domain sees it for five cycles. The behaviour during and after each reset is
given in the interface specification, section Resets. The following rules apply at
the chip level:

* The generator must be reset with ``rst_core_n``. The core forgets every
  issued tag in a core reset, so a generator that kept running would wait
  for tags that are never returned.
* The link layer's credit counter must be reset with ``rst_link_n``. After a
  link reset the block returns its 16 credits afresh, and a link layer that
  kept old credits would overrun it.
* At power-up, and after every test session, all three resets must be
  asserted together. Only then do the key and the timeout setting take their
  reset values, and only then is every flop cleared of scan data.
* A reset of one domain alone may be applied at any time in mission mode.
  The block keeps its configuration through it.

Link layer and generator
------------------------

The following rules keep the block's checks correct at full rate:

* The link layer must send a beat only while it holds a credit.
* The credit loop, from the edge at which the block samples a beat to the
  edge at which it samples the beat sent on that beat's returned credit,
  must not exceed 16 link cycles if the port is to run at one beat per
  cycle. The block takes two of these cycles, so the link layer and the
  abutment may take 14.
* The generator must post each request to the block no later than it sends
  the read to the link layer, and the link layer must not deliver a beat of
  the request within 12 ns of the request's acceptance at the block, except
  around a stop of ``clk_link`` (specification, section Clocks). The
  block needs this time to register the tag on the link side (the
  specification, section Issue queue).
* The link layer must deliver every beat of a request within two epochs
  of the request's acceptance, at the shortest epoch length set since then
  (2,048 ns with the reset value of TIMEOUT).
  A beat that arrives later may merge into a later request on the same tag
  once the tag has been returned.
* After a link reset, the link layer must deliver no beat of a request that
  was accepted before the reset. The block returns those tags with an error,
  and the generator may reissue them at once.
* The generator must accept a returned tag in every cycle, and must reuse a
  tag only after it has been returned.

Port timing
-----------

The block is constrained with the following external delays. The chip's
paths to and from these pins must fit inside them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 16 12

   * - Ports
     - Modes
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``cpl_*`` (west)
     - mission, capture
     - 400 ps
     - 400 ps
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - ``req_*``, ``ret_*`` (east)
     - mission, capture
     - 470 ps
     - 470 ps
     - BUFx4_ASAP7_75t_L
     - 6 fF
   * - ``ring_*`` (south)
     - mission, capture
     - 9 ns
     - 9 ns
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - scan and test pins (south)
     - shift, capture
     - 4 ns
     - 4 ns
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - every other port
     - shift
     - 4 ns
     - 4 ns
     - BUFx4_ASAP7_75t_L
     - 4 fF

West edge pin order
-------------------

The 300 pins of the west edge face the link layer. They are grouped so that
the data of each bank row enters beside the macros that store it, and the
groups run from north to south in the order below. Every pin is on M4, and
the pins of a group stand 0.48 um apart (ten M4 tracks), north to south in
the order given in the table, so the bit index rises from north to south.
The pin centres lie on the M4 track grid, and the offsets below are the
centres measured from the south-west corner of the die. The hand-off's pin
order view lists every pin with its layer and offset, and the LEF agrees
with it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Group
     - Pins, north to south
     - Beside
     - Offsets (um)
   * - 1
     - ``cpl_data[0]`` to ``cpl_data[63]`` (DWs 0 and 1)
     - ``u_bank_even0`` and ``u_bank_odd0``, centred on the row
     - 177.036 to 146.844
   * - 2
     - ``cpl_data[64]`` to ``cpl_data[127]`` (DWs 2 and 3)
     - ``u_bank_even1`` and ``u_bank_odd1``, centred on the row
     - 143.436 to 113.244
   * - 3
     - ``clk_link`` alone
     - the boundary between bank rows 1 and 2
     - 111.516
   * - 4
     - ``cpl_data[128]`` to ``cpl_data[191]`` (DWs 4 and 5)
     - ``u_bank_even2`` and ``u_bank_odd2``, centred on the row
     - 109.836 to 79.596
   * - 5
     - ``cpl_data[192]`` to ``cpl_data[255]`` (DWs 6 and 7)
     - ``u_bank_even3`` and ``u_bank_odd3``, centred on the row
     - 76.236 to 45.996
   * - 6
     - ``cpl_valid``, ``cpl_header[0]`` to ``cpl_header[39]``,
       ``cpl_credit``, ``rst_link_n``
     - ``u_cov``, starting 1 um south of the bank columns
     - 43.356 to 23.196

The order is fixed in the floorplan script and held by the floorplan check,
which compares the whole edge with the list above.

Power
-----

The block's supply pins (VDD and VSS) are on M9. The chip's grid runs over
the block on M8 (horizontal) and M9 (vertical), and the block routes its
signals on M1 to M7 only. The block's static IR drop is computed with each
rail fed through 16 um bump pads every 50 um, each pad feeding the M9 strap
segments under it, so the chip must place its bumps for the block on that
pitch, over the block's M9 straps.

The limit of 3% of VDD per rail covers the whole path from the bump to the
cells, and the drops of the levels add. The block takes its measured drop
from the pads to its cells, 1.8% at the workload's power (section Targets
and measured results of the README gives the run), and leaves 1.2% of VDD
per rail to the chip for the bump, the package and any grid between the
bump and the block's M9 pins. A chip that feeds the block at a wider pitch
must run the drop again with the block's grid, because the block's share
grows with the distance between feed points.

Test protocol
-------------

The scan chains, the clock controllers and the modes are described in the
specification, section Scan and test. The tester must keep both inputs of
each clock multiplexer low whenever its select changes, and hold
``rst_ring_n`` low across every change of ``test_mode``, so that no runt
pulse reaches a tree and the ring node passes no frame left over from scan
data. ``clk_link`` and ``clk_core`` keep running throughout, because the
controllers need them to synchronize ``test_mode`` and ``test_trigger``.
``clk_ring`` runs only in mission mode and is otherwise held low except for
the ring domain's capture pulses.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - With ``scan_en`` and ``scan_clk`` low and ``rst_ring_n`` low, raise
       ``test_mode``. Wait 20 ns, in which the controllers stop the
       functional clocks at their clock gates. From here on the reset pins
       are set by the patterns.
   * - 2
     - With ``scan_clk`` and ``clk_ring`` low, raise ``scan_en``, then shift
       with ``scan_clk``.
   * - 3
     - With ``scan_clk`` and ``clk_ring`` low, lower ``scan_en`` and wait
       20 ns.
   * - 4
     - Raise ``test_trigger``. Each fast domain receives exactly two pulses
       at its functional period within 20 ns. Pulse ``clk_ring`` for the
       ring domain's capture only before the rising edge of
       ``test_trigger`` or more than 20 ns after it. Lower ``test_trigger``
       and wait 20 ns before the next rising edge.
   * - 5
     - Repeat from step 2 to unload the chains and load the next pattern.
   * - 6
     - To leave test mode, lower ``scan_en`` with ``scan_clk`` low, assert
       all three resets, lower ``test_mode`` and wait 20 ns. Then keep the
       resets asserted for their minimum length and release them.

Each chain inverts its data at every flop, because the scan flops have only
an inverted output. The chain lengths and the domain of each chain are
recorded with the scan stitching in the placement run.

Capture masks
-------------

Capture between the two fast domains is off. The two controllers give their
pulses on asynchronous clocks, so a register that captures data from the
other fast domain may see that domain's value from before, between or after
its pulses. Every such register must be masked in the capture patterns. The
registers that it feeds in its own domain must be masked as well, because
the second pulse carries the uncertain value one stage further. Registers
two stages away see only known values within the two pulses and are not
masked.

The mask list is generated from the final netlist by
``scripts/capture_masks.sh`` and is part of the hand-off as
``rbc_capture_masks.txt``. A scan flop is masked as cross when the
combinational fan-in of its D pin, or of the enable of a clock gate on its
clock path, reaches a flop of the other fast domain or the read data of a
register file that depends on the other fast domain. A register file
depends on the other domain when it is written on that domain's clock, or
when its read or write port is driven from that domain. Of the ten register
files, only the eight banks qualify, because they are written on
``clk_link`` and read on ``clk_core``. A scan flop is masked as feeds when
the same fan-in reaches a cross flop of its own domain. The ring domain
needs no mask as long as ``clk_ring`` is pulsed outside the fast domains'
capture window (step 4 of the test protocol).

Each line of the list gives the chain, the position in the chain, the
instance, the domain and the reason. The reason names one source for a
cross flop and one cross flop for a feeds flop. Position 0 is the flop next
to ``scan_out``, so its bit is on the pin in the first unload cycle, before
the first ``scan_clk`` edge, and the bit at position p follows after p
edges. Positions depend on the stitching, so the list is generated again for
every layout. On the final layout of run release-7 the list masks 1,937 of
the 13,429 scan flops, as it did on release-3's layout (run capture-1).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Domain
     - Scan flops
     - Cross
     - Feeds
     - Masked
   * - link
     - 2,578
     - 46
     - 739
     - 785
   * - core
     - 10,602
     - 536
     - 616
     - 1,152
   * - ring
     - 249
     - 0
     - 0
     - 0

The link domain's cross flops are the first stages of the issue queue's
write-pointer synchronizer and of the done queue's read-pointer
synchronizer, the issue queue's output register, the link copy of the
timeout enable and epoch length, and the first stage of its toggle
synchronizer. Most of its feeds flops hold the tag state in ``rbc_merge``
that an issue notice loads. The core domain's cross flops are the bank read
capture registers (C3), the done queue's output register and the first
stages of the done queue's write-pointer and the issue queue's
read-pointer synchronizers. Its feeds flops are mainly the failure log's
data input and the C5 byte error flags, which take the bank data one stage
further, and the checker's event registers loaded from the done queue.

The same script checks the list by simulation of the final netlist. Each
of 256 weighted random loads is shifted into every chain, captured with
the link domain's pulses entirely before the core domain's, entirely after
them and interleaved, and unloaded. The orders are set at the ports by the
periods of ``clk_link`` and ``clk_core`` around the rising edge of
``test_trigger``, and ``clk_ring`` receives the same two pulses ahead of
the trigger in every order. The check passes only if every unloaded bit
that differs between two orders is on the list and some listed bits do
differ. On release-7's layout 561 bits differ, every one of them listed.
They include 44 of the 46 link cross flops and 461 of the 536 core cross
flops, but only 56 of the 1,355 feeds flops (release-3's layout: 623 bits,
45, 518 and 60). The feeds of the bank read
capture registers cannot differ, because at the first core pulse those
registers take the read started in the last shift cycle. They are masked
all the same, since a test tool that does not model the register files
treats that data as unknown.

The contents that the banks, ``u_cov`` and ``u_ctx`` hold after a capture
can depend on the order of the pulses, and a later pattern may read them.
The test tool must therefore treat the read data of every register file as
unknown. The simulation is two-state, so it cannot show an unknown value
from the register file models. No pattern generation is run in the
project, so no pattern set has applied the masks.

Hand-off
--------

``make views`` builds every item below from the final database into
``build/flow/views``, each timing view and constraint file in an OpenROAD
session of its own, and writes ``MANIFEST`` beside them with the source and
checksum of each file. ``make signoff`` builds them from a clean checkout
together with the whole flow. The step fails when the LEF and the pin order
view disagree on a west pin, when an SDC file has no reference pin or a
clock with port delays both with and without one, when the pulse report
fails, when the capture mask list is missing, or when a register lies more
than 23 um from a spare cluster of its domain.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - File
     - Content
   * - GDS
     - ``rbc.gds``
     - final layout of the block, with fill
   * - LEF
     - ``rbc.lef``
     - abstract with pin positions, obstructions on M1 to M7 and supply
       pins on M9
   * - Liberty
     - ``rbc_SS.lib``, ``rbc_TT.lib``, ``rbc_FF.lib``
     - timing model of the block's ports in mission mode, from the extracted
       layout and without the ports' driving cells, so that the
       integrator's own drivers are counted once
   * - netlist
     - ``rbc.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``rbc.spef``
     - extracted parasitics of the final layout
   * - SDC
     - ``rbc_MODE_CORNER.sdc`` for MODE ``func``, ``shift`` and
       ``capture`` and CORNER ``SS``, ``TT`` and ``FF``
     - constraints for mission, shift and capture, each mode written out in
       one file at each corner as the timer reads it after the final SPEF,
       so that every port budget counts from the register that sign-off
       takes as reference at that corner (``MANIFEST`` names the reference
       pins of each clock). The block is timed at a corner with that
       corner's files.
   * - west edge pin order
     - ``rbc_west_pins.txt``
     - every west pin from north to south with its layer and offset, as in
       section West edge pin order above
   * - pulse report
     - ``rbc_pulse_report.txt``
     - the controller simulation over every trigger phase at 1000 ps and
       941 ps, on the RTL and on the controller cells of the final netlist
       with zero delay and with SDF delays of the final layout at SS and FF
   * - capture masks
     - ``rbc_capture_masks.txt``
     - section Capture masks above
   * - GDS layer digest
     - ``rbc_gds_layers.txt``
     - for each GDS layer, its class (base or metal and via), its number of
       flattened shapes and a SHA-256 of them, so that a metal-only fix can
       show that the base layers are those released (from release 1.1)
   * - spare cells
     - ``rbc_spares.txt``
     - every spare cell with its instance, cell, clock domain, floorplan
       region and location, as placed by the specification's section Spare
       cells (from release 1.1)

The register files have a typical view only, which stands at every corner.
Every figure that passes through them is therefore an estimate at SS and FF:
the arcs of the Liberty views through the banks, ``u_cov`` and ``u_ctx``,
and the SS and FF slack of the paths that start or end at a register file.
The pulse report's netlist runs take their delays from an SDF without the
5% derate, and the simulator does no timing checks, which are left to static
timing.

Release 1.1.1
-------------

Release 1.1.1 is a metal-only fix of release 1.1's layout (the
specification's section Metal fixes), which reads 0x5242_02nn in ID and
sets LOG_STATUS bit 4 while the failure log holds LOG_DEPTH entries. It was
not released, and it does not apply to releases 1.2 and 1.3, whose layouts
are new.
Its patch and scripts are kept in ``eco/``.
