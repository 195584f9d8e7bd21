Sequencer paths from the equalizer pins
=======================================

A placement of the slice on the netlist with the synchronous APB reset missed
by 70.9 ps. The
worst path ran from ``eq_valid`` through the feedback slot decision to
``u_sequencer.next_half_q``::

    425.0  input external delay
    654.5  rebuffer270/Y     (wire from the west pins, 230 ps)
    727.8  rebuffer6051/Y
    826.6  _06071_/Y         AND3x1, candidate and half_ok
    915.0  _06175_/Y         OA211x2
    954.9  next_half_q/D     slack -70.9

The decision combined the handshake with the live test for a complete a
priori frame. The sequencer now takes the last-beat flag and the feedback
candidate from registers, so ``eq_valid`` meets only a few gates. The
candidate is one edge old at the decision, which the specification allows,
since a priori frames complete long before the end of a first-pass slot.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup
     - TNS
   * - before
     - -70.9 ps
     -
   * - after
     - -23.2 ps
     - -23.2 ps

The worst path is now ``ft_in[398]`` to the first feedthrough stage in the
channel between the lane columns: 441 ps of buffers in the placement's
estimate for a wire that crosses the west lanes, where the router can take
it over them on M6. The worst sequencer path, ``eq_sof`` to
``u_sequencer.first_beat_q[1]``, meets by 3.8 ps, with about 290 ps of wire
from the west pins. All twelve testbench runs pass after the change, and
the workload still measures 2.00 samples per dimension per cycle.
