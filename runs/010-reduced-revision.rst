Reduced revision
================

The reduced revision's die starts 12.42 um higher, at the top of the base
revision's south band, and keeps the base coordinates. The partitions are
reused unchanged and only the top is laid out again (specification, Reduced
revision). The first layout of it passed every sign-off check but two, and
the flat clock check failed too. Both revisions now end ``SIGNOFF PASS``.

First run
---------

::

    SIGNOFF FAIL slice-reduced (not signed off): 28 passed; failed: electrical, record
      fail slew/func/SS: 55 pins over; worst rebuffer68/A 0.4048 ns (at most 0.32)
    skew: FAIL SS: spread of the group means 33.5 ps is over the limit of 25 ps (top 359.6, u_exchange 393.1)

``record`` failed only because the revision had no row yet. The slew misses
lay on one branch of the scan enable tree, where a ``BUFx2`` from repair
drove 54 scan enables. The flow's constraints hold ``scan_en`` at 0, and
under that case analysis its timer saw 53 ps there. With the case analysis
taken off it saw the 0.41 ns that sign-off reads. The base revision had 56
such pins on the flow's timer, none of them over the limit at sign-off.

The skew came from the tree builder, which clocked the exchange's pin 33 ps
late against the top's registers. The balance could only add delay, so it
left the exchange alone, and a ``BUFx4`` step of about 25 ps left the lanes
up to 13 ps either side of the target.

Fixes
-----

- The repair on routed wires frees the scan ports of their case analysis,
  repairs slew and load, and reads the constraints again (commit 5fe1f36).
- A late partition's leaf buffer moves up the tree while that brings it
  nearer, and an early partition gets, at each step, the buffer size from
  ``BUFx2`` to ``BUFx8`` that leaves the smallest gap (commit b6b475e).
- Port buffers skip names that a repair has left behind, which had stopped
  the reduced revision's repair with ODB-0440 (commit b6b475e).

Both revisions were laid out again with these and signed off whole. The lane
and the exchange rebuild to the same DEF as in their sign-off runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - die
     - 337.824 x 153.63 um
     - 337.824 x 141.21 um
   * - setup slack at SS
     - +100.0 ps
     - +75.6 ps
   * - hold slack at FF
     - +7.9 ps
     - +3.7 ps
   * - IR drop
     - 1.91%
     - 2.02%
   * - power at the workload
     - 202.0 mW
     - 201.6 mW
   * - spread of the clock means at SS / FF, flat
     - 16.1 ps / 6.7 ps
     - 10.8 ps / 7.6 ps
   * - flat setup at SS / hold at FF, func
     - +91.2 ps / +3.3 ps
     - +80.9 ps / +3.3 ps

On both revisions' signed-off layouts, scan shift through all 25 chains,
the layout checks, the Vt mix (1.0% SLVT in the top of either revision), flat
timing in both modes and the clock skew all pass. The pin comparison (``make
check-pins``) passes on the two signed-off DEFs:
the die's west, north and east edges, every row of the reduced core, the
tracks of every layer, 1,733 west, north and east pins in place, 52 scan pins
moved up at the same x, and the five partitions at their base positions. It
fails, as it must, on a copy with ``eq_data[7]`` moved by one track.

Weaknesses
----------

- Tracks within one pitch above the reduced die's south edge are left out of
  the pin comparison, since the tool lays no track whose wire would cross
  the die's edge.
- The lane's and the exchange's GDS are the same files in both revisions,
  so their identity is by construction. No layout comparison of the merged
  slice GDS files was run.
- The balance works on the flow's estimates after the tree. Sign-off's
  extraction moves the means by up to about 15 ps.

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone. Its first run signed off the
lane and the exchange but failed the base slice's record check (setup slack
0.0245 ns against the recorded 0.0999 ns), because the top had been
synthesized before the partitions' timing views existed (3,944 cells against
3,956). The top's synthesis now depends on those views (commit f9cb26c). In
the same clone, from that commit, both slice revisions then ended
``SIGNOFF PASS`` with their record checks compared, ``make checks`` passed
16 of 16, and the reduced revision's own checks passed. The 41 hand-off files
of each revision, GDS included, are byte for byte the ones of the build that
the records above describe. The two runs took 20 and 30 minutes. The lock
check was not applicable in the clone, which has no locked copy beside it.
