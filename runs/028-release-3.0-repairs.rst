Release 3.0 repairs
===================

Release 3.0's slice runs did not end, and its lanes' power and IR items
waited on a wrong locked entry. This record gives the three repairs of the
top's RTL, the exchange's budgets toward the sequencer, and the lanes on the
corrected locked limits, all in one new layout of the slice. The sign-off
runs of these layouts, the slice's ECO that followed them and the release
run are in runs record "Release 3.1".

A priori frame at the decoder's deadline
----------------------------------------

The sequencer decided at the 64th equalizer handshake of a first-pass slot
from ``candidate_q``, the candidate registered at the edge before, and the
candidate came from ``apr_full``, which the de-interleaver registers at the
edge of a frame's last beat. A frame whose last beat transferred one edge
before the 64th handshake was therefore seen a period late, and one that
did so in the last period before its deadline was lost: the feedback slot
stayed idle, the next first pass overwrote the store slot, and ``MISSED``
and ``DISCARDED`` read 1.

The pick now reads the halves that are complete at its own edge. Taking
``candidate_exists`` in place of ``candidate_q`` alone would have put the
de-interleaver's frame number, the look-up of its store slot and the pick
in series behind the exchange's output, on the interface that already held
the slice's worst setup path at 833 ps. So whether each half belongs to a
waiting stored frame is now registered (``belongs_q``) from the next values
of ``valid_q`` and ``pending_q``, and only ``apr_full`` meets the decision.
The register lags the half's own state only in the cycle in which the half
starts a frame, and the de-interleaver never starts a frame in a full half.
The bench checks both facts at every edge (``tb/checks``), and the second
check fires on a sequencer that registers ``pending_q`` in place of its next
value. A frame whose last beat transfers at the edge of the 64th handshake
itself is picked a period later, as the interface now says.

Self-test written again during a transfer
-----------------------------------------

The register file cleared ``INVERT`` when the configuration crossing
reported that the core had taken a transfer that carried it, also where
``STORE_CTRL`` had been written with ``INVERT`` 1 after that transfer was
launched. The held commit then went out with ``INVERT`` 0. The crossing now
drops its note of a launched ``INVERT`` when ``STORE_CTRL`` is written after
the launch or at its edge, so only the request that the taken transfer
carried is cleared.

Status crossing under a core reset
----------------------------------

``dmp_status_cdc`` loaded its held data whenever ``request_q`` and the
synchronized acknowledge were low. The core reset forces ``request_q`` low,
so ``held_q`` followed the clearing counters at every edge of the reset
while the ``pclk`` side could still take it. The load is now blocked during
the core reset. The configuration crossing loads only with a pending commit,
which the APB reset clears, so there only the reset's first edge could load
it; its load is blocked during the APB reset the same way. A core reset
alone never loads the configuration data (the request stays high until the
core acknowledges), and an APB reset alone leaves the status data alone
(the core's request waits for an acknowledge).

Tests
-----

Three directed tests joined the bench. Each failed on the previous RTL and
passes on the repaired one at 833 and 941 ps (seeds 1 to 10 at both
periods, in the simulator):

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Previous RTL
   * - ``apr_deadline``
     - frames 0 to 9 at full rate, frame 0's a priori frame ending one edge
       before frame 7's 64th handshake; after a core reset, one ending one
       edge before frame 2's handshake and one at frame 4's handshake edge
     - no feedback pass of frame 0 after first pass 7, ``MISSED`` 1 and
       ``DISCARDED`` 1 (8 errors)
   * - ``invert_held``
     - a transfer with ``INVERT`` held behind one in flight while the other
       set serves waiting frames; a withdrawn request; a launched one
     - ``INVERT`` 0 while ``BUSY`` is 1, ``STATUS2`` 0x00000000 for
       0x80808080
   * - ``status_reset``
     - 64 core resets stepped by 1.1 ns over a status handshake, three
       registers read twice during each
     - ``STATUS1`` read 0x000 44.1 ns into reset 6, 0x302 before it; 19 of
       64 resets changed the status

The bench now predicts the pick at the 64th handshake exactly, where it
had accepted a feedback pass within eight edges. The tests run inside three
of the twelve bench runs (``core_reset,status_reset``,
``eq_errors,store_parity,invert_held`` and ``apr_errors,apr_deadline``),
which add about 2 s to ``make sim``. An assertion bound into both crossings
checks that held data never change while the other side's request or
acknowledge is high; it fired on the previous status crossing in four runs
and never on the configuration crossing. Sign-off's bench refuses bound
checkers, so they run only in ``make sim`` and CI.

Exchange budgets toward the sequencer
-------------------------------------

The plan gave the exchange's inputs from the sequencer 31.9% and its status
outputs 53.2%, for a sequencer beside the exchange. The floorplan fences the
sequencer between the west lane rows, 122 to 242 um of wire from the
exchange's north-edge pins. In sessions of the router's timing on the flow's
extraction, the top's part of these paths (the share plus the exchange's own
slack less the slice's slack) was, at 833 ps:

.. list-table::
   :header-rows: 1

   * - Build
     - Exchange's shares
     - ``wr_*``, ``rd_*``, ``apr_drop``
     - ``half_ok``, ``apr_full``
     - ``apr_frame``, ``apr_start``, ``apr_stray``
   * - repaired pick, first form
     - 31.9 / 53.2 / 53.2%
     - 62.8%
     - 66.3%
     - 77.0%
   * - the same, exchange at the measured shares
     - 64 / 67 / 78%
     - 55.0%
     - 53.4%
     - 81.9%
   * - registered membership
     - 64 / 67 / 78%
     - 60.6%
     - 77.7%
     - 83.4%

The top's part grew wherever the exchange left it room, since the top's
repair stops at zero slack: in the last build the wire from ``apr_frame[5]``
crossed 365 ps of ``BUFx2`` repeaters with a 140 ps slew. A share taken from
such a measurement would hold nothing.

The shares now come from the wire and logic that the floorplan gives the
top (specification, Port budgets): the sequencer's clock to output (62 ps)
and up to 226 um of wire at the lane buses' 1.2 ps/um for the control
inputs, 40.0% at 833 ps; the same wire, four gates of the pick and setup for
``half_ok`` and ``apr_full``, 50.7%; up to 242 um, the look-up of the frame's
store slot and setup for ``apr_frame``, ``apr_start`` and ``apr_stray``,
63.8%. Each is rounded up to a tenth of the period: 50, 60 and 70%.
``core_rst`` keeps 31.9%, since its register lies beside the exchange.

The slice's flow now holds the top to them: after each reading of the
constraints a maximum delay from the status pins, or to the control pins,
breaks the paths at the exchange's edge for the top's repair. A first form
with a fixed margin and the clock latency left out passed the base revision
and left the reduced one at 71.2% on ``apr_frame[2]``, whose sequencer
registers were clocked about 50 ps before the exchange's mean arrival.
Behind the tree the limit now counts from the exchange's mean arrival, with
the clock uncertainty left as margin. ``make check-partition-budgets`` times
every control and status pin flat and in the exchange alone at both grades
(on the flow's extraction), and fails where the top's part exceeds the
share. At commit c054196:

.. list-table::
   :header-rows: 1

   * - Revision, 833 ps
     - Inputs (50%)
     - ``half_ok``, ``apr_full`` (60%)
     - ``apr_frame``, ``apr_start``, ``apr_stray`` (70%)
   * - base
     - 47.6% (``wr_frame[1]``)
     - 55.7% (``apr_full[0]``)
     - 66.2% (``apr_frame[0]``)
   * - reduced
     - 42.9% (``wr_frame[1]``)
     - 49.4% (``half_ok[0]``)
     - 60.2% (``apr_frame[1]``)

At 941 ps the same parts are 42.1 / 49.3 / 58.6% (base) and 38.0 / 43.7 /
53.3% (reduced). The exchange keeps at least 75.0 ps of its own setup slack
on these pins at 833 ps (``apr_frame[1]``), so it meets the new shares with
room; its sign-off figures are in runs record "Release 3.1".

Lanes on the corrected locked limits
------------------------------------

The locked limits of ``lane`` and ``lane-1200`` now give a macro power for
``fakeram7_256x34`` alone. The pending rows of the lanes' power, IR, power
goal and record items and of the slices' levels and record items, and the
four stand-in configurations with their steps, are taken out, so the whole
runs judge those items again.

Sign-off runs
-------------

No whole sign-off run of the new layouts ended in this session. A release
run cannot record its figures: a fresh clone of 0f6aa61 with ``make signoff
RELEASE=1 RECORD=1`` stopped at once with "CI and releases compare figures
with the record; write it in a run of your own". So the figures must first
be recorded on the working tree (``make signoff RECORD=1``, which runs the
partitions before the slices, since a slice counts a partition's power only
from a passing run of the partition's own), and the release run follows
from the commit that holds them. The partitions' whole runs with
``--record`` on the working tree had passed 7 to 11 of their checks, with no
failure, after about an hour, most of it in the compilation of the
testbench and the gate-level simulations, when they were stopped to leave
the machine to a run of the CI command on a clean clone. Runs of
the slices' own checks beside them (all but levels, which needs the
partitions' runs) had passed 5 to 8 checks with no failure when they were
stopped to leave the machine to the partitions.

What was not done
-----------------

The top's part is measured on the flow's extraction, not on sign-off's, and
only at SS. The flow's maximum delays from the status pins cut every path
through them in the top's repair, hold paths included (the router's timing
warns of it, STA-3441), so hold on those paths rests on sign-off alone; they
kept 152.9 ps of hold slack in the flow before the cut (``apr_frame[2]``,
base revision). The control pins keep their hold paths. No formal proof
covers the registered membership; the bench's assertion checks it at every
edge of every simulation run, and sign-off's own bench runs do not carry it.
