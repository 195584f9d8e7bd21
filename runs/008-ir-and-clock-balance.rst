IR drop and partition clocks
============================

The exchange and the slice stood open on their static IR drop, and the first
flat measurement of the partitions' clock arrivals found them out of step
with the top. Both causes lay in how a tool reads a block, and both are fixed
in the layout scripts. Every level of the base revision now ends
``SIGNOFF PASS``.

Cause
-----

Sign-off's IR solver draws the current of a macro or a partition at the
middle of each of its supply pin rectangles. A solver trial on the routed
exchange, with the same instance powers, reproduced sign-off's 0.67%. Bank 1
sat midway between two M5 pairs, 1.2 to 1.6 um from the middle of its M4
bars. At the top, each partition's supply pins were whole bars across the
partition, so the solver took the exchange's 105 mW at its center line, and
the M8 strap from the nearest ``VSS`` bump carried 19 mA into it.

The tree builder balances a partition's clock pin by the latest register in
its timing view (the lanes' SRAMs, 47 ps after their first registers), while
the budgets count from the mean arrival. On the flat slice the partitions'
means ran 40 to 50 ps ahead of the top's own registers::

    skew: FAIL SS: spread of the group means 52.4 ps is over the limit of 25 ps

Fix
---

- The exchange's M5 pairs are 1.447 um apart, 22 to the bank pitch, with one
  pair over each bank's center line (commit 073df94).
- The partitions' abstracts carry each supply bar whole and again in pieces
  of half the top's strap pitch over them. The whole bars keep the top's via
  arrays as they were: the slice's grid has the same via count by type as
  before (commit 073df94).
- Each partition writes the mean clock arrival at its registers beside its
  timing views, and the top delays each partition's clock pin with
  ``BUFx4`` cells until the means agree within 5 ps or half a cell
  (commit fedfec4). The exchange got one cell, the lanes one or two.

Results
-------

Whole sign-off runs on the layouts of commit fedfec4 (the lane's layout is
unchanged since its run at commit 67bc646, and rebuilds to the same DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - exchange IR drop
     - 0.676%
     - 0.313%
   * - exchange setup slack at SS
     - +72.1 ps
     - +49.1 ps
   * - slice IR drop
     - 7.84%
     - 1.945%
   * - slice setup slack at SS
     - +92.1 ps
     - +136.9 ps
   * - slice hold slack at FF
     - +4.6 ps
     - +5.3 ps
   * - spread of the clock means at SS, flat
     - 52.4 ps
     - 24.0 ps
   * - spread of the clock means at FF, flat
     - 26.6 ps
     - 13.8 ps

::

    SIGNOFF PASS exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      pass drop/VDD: 1.8783 % (at most 2.5), 13.1 mV at rebuffer4028 (333.963, 33.75)
      pass drop/VSS: 1.945 % (at most 2.5), 13.6 mV at hold8057 (3.861, 137.16)

The slice run wrote its row of ``runs/signoff.csv`` (``--record``), so its
record check was not compared in that run. The denser M5 straps cost the
exchange 23 ps of setup slack, which still leaves 49 ps.

The project's checks then ran on the signed-off layouts (``make checks``):
scan shift through all 4, 4 and 25 chains, four-state reset, Vt mix (0.6%
SLVT overall), utilization (lane 50.0%, exchange 45.7%), channels (10.2 to
10.4 um), layers, latency (13 cycles on all 3,968 beats), flat timing and
clock skew, each with its bad case. Flat timing first failed on 48 drivers
without parasitics, every one of them an output that drives nothing (spare
adder carries, unused register file bits), and now counts those apart. It
reads setup +94.9 ps at SS and hold +3.3 ps at FF in ``func``, and +792.4 ps
and +4.5 ps in ``shift``. The flat hold at FF is 2 ps below the slice's own
figure, since hold inside a partition reads a few ps worse flat than through
the partition's timing view.

Weaknesses
----------

- The spread of the clock means at SS is 24.0 ps against its limit of 25 ps.
  A delay cell's step is about 20 ps, so a partition can land up to half a
  step from the target.
- The slice's mutant draw leaves two survivors, as before: the test enable
  of a lane clock gate stuck at 0 (the bench never runs a test mode) and bit
  15 of the status value stuck at 0 (no bench run counts that far).
- The solver's current model in the partitions is unchanged: the exchange's
  own run still draws each bank's current at the middle of its bars.
