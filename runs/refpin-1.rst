refpin-1: why the flow read +1.0 ps where sign-off read -1.2 ps in shift at FF
==============================================================================

Release-10 (release 1.1 at 73d3663) missed one sign-off item: hold in shift
at FF, -1.2 ps at ``beat_request_length[1]`` from ``cpl_header[17]``, while
the flow's second ECO step had repaired these paths to +1.0 ps by its own
timing. This run times release-10's databases in separate OpenROAD sessions
(commit f7569df's constraints, the flow's extraction unless named) and reads
the path and the register that ``at_mean_arrival`` picks for ``scan_clk``.
The port budgets count from that register's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 11 11

   * - Session
     - ``scan_clk`` reference register (clock pin)
     - Input external delay at FF (ps)
     - Slack at ``beat_request_length[1]`` (ps)
     - Slack at ``beat_request_length[0]`` (ps)
   * - ``6_final``, both corners, constraints read before the parasitics
       (as the flow's ECO steps and final reports did)
     - ``log_address[3]``
     - 161.27
     - +4.61
     - +4.91
   * - ``6_final``, both corners, parasitics read first
     - ``u_fail_log.g_entry[1].entry_data_low[166]``
     - 155.27
     - -1.39
     - -1.09
   * - ``6_final``, FF alone, parasitics read first
     - ``u_fail_log.g_entry[4].entry_data_low[322]``
     - 155.43
     - -1.23
     - -0.92
   * - the same with sign-off's own FF parasitics
     - ``u_fail_log.g_entry[4].entry_data_low[322]``
     - 155.43
     - -1.23
     - -0.92
   * - sign-off, release-10, shift at FF
     - ``u_fail_log.g_entry[4].entry_data_low[322]``
     - 155.4
     - -1.2
     - -0.9

The cause is the order in which the flow read its files. ``at_mean_arrival``
picks the register when the constraints are read; the flow read them before
the extracted parasitics, so the pick followed delays without wire
parasitics, and the register that it picked is clocked 5.8 ps later at FF
than sign-off's, once the wires are counted. Every port path in shift at FF
then read 5.8 ps better in the flow than at sign-off. Loading both corners
in one session moves the pick too, but by 0.16 ps here, to the pessimistic
side.

What changed (commits 3f5a367 and 613c2fd): the second ECO step repairs shift
hold in a session that holds the fast corner alone and reads the parasitics
before the constraints, as sign-off does; slew, capacitance and the slow
corner's slacks come from a session of the slow corner alone; and the final
timing report runs each mode at each corner alone. On release-10's final
database the new report reads -1.2 ps in shift at FF and +0.4 ps in func at
FF, as sign-off did, and +22.0 ps in shift at SS, with the same clock tree
figures as before (``scripts/clock_tree_check.sh`` passes). The first ECO
step and the stages before it are unchanged.

The new second step on release-10's ``5_2_eco`` database (scratch folder,
six routing threads): the slow corner alone read no slew or capacitance miss,
setup +224.1 ps and hold +9.4 ps; the fast corner alone read hold -10.7 ps
(TNS -269.4 ps, 58 endpoints, against -16.4 ps with both corners loaded and
the constraints first), and ``repair_timing`` inserted 60 hold buffers for
an estimated +3.0 ps. The route of that trial was stopped in its second pass
to keep the router away from release-11's, so it has no routed result. The
step's closing checks were run once on release-10's routed ``5_3_eco`` as a
stand-in, to try the code path only.

Not changed: the first ECO step still reads both corners with the
constraints first, so its port budgets in the flow's mode can differ from
sign-off's by a few picoseconds as well. Func and capture at FF passed at
sign-off in release-10 with +0.4 ps.
