Exchange figures recorded
=========================

A whole run of the exchange with ``--record`` at commit b549dfd wrote its
figures into ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL exchange (not signed off): 26 passed; failed: record; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` failed only because of the exchange's own pending row, which was
then removed, so the level now stands OPEN on its IR drop alone (0.674% on
VDD and 0.676% on VSS against 0.5%, at interleaver bank 1).

The mutant check passed, with one survivor that no test can catch::

    survivor 26 (all): rtl/dmp_interleave.sv:240: 'unsent[half] <= UNSENT_WIDTH'(START_UNSENT_LIMIT)'
      stuck at 1, in the logic of u_interleave.half_ok

The start rule's second term, at most 15 unsent beats, never binds in this
read-out: a continuous read-out keeps at least three beats of the 18 in use,
so fewer than 15 free entries remain whenever more than 15 beats are unsent,
and the first term already refuses the start. The term stays, because the
specification states the rule for any read-out, and the survivor is listed
here as a known weakness of the mutant draw rather than of the tests.
