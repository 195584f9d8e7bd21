Release 1.1
===========

Release 1.1 is commit a85290b: release 1.0 with spare cells in every level
(specification, Spare cells; runs record "Spare cells"). A fresh clone of it,
with the locked limits beside it, ran ``make signoff RELEASE=1``. That
rebuilt every level of both revisions from the RTL, ran
``signoff run --release`` on the lane, the exchange and both revisions of the
slice, ran the project's checks on the signed-off layouts and built the
hand-off of both revisions. Everything passed, in 60 minutes on 15 cores.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS slice-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: 21 passed, 0 failed

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane and exchange, synthesis to GDS and views, side by side
     - 23 s / 46 s
     - built
   * - sign-off of the lane / the exchange, beside the slice layouts
     - 1,007 s / 1,228 s
     - PASS / PASS
   * - slice base then reduced, synthesis to GDS and views
     - 188 s
     - built
   * - sign-off of slice base / reduced, side by side
     - 1,252 s / 1,216 s
     - PASS / PASS
   * - ``make checks`` and the reduced revision's checks
     - 920 s
     - 21 of 21; layout, scan, clock skew and flat timing pass
   * - hand-off of both revisions
     - 129 s
     - 12 hand-off SDC files pass, 83 files a revision

Figures
-------

The figures equal those of the runs in record "Spare cells".

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Die (um2)
     - Utilization
     - Cells
     - Spare cells
     - Power
     - IR drop
   * - lane
     - +94.3 / +6.2
     - 4,493.9
     - 51.6%
     - 9,100
     - 156 (1.7%)
     - 20.3 mW
     - 0.14%
   * - exchange
     - +82.4 / +5.6
     - 13,183.2
     - 45.5%
     - 18,172
     - 312 (1.7%)
     - 105.3 mW
     - 0.31%
   * - slice, base
     - +54.3 / +8.4
     - 50,207.5
     - 67.6%
     - 16,110
     - 234 (1.5%)
     - 202.8 mW
     - 2.01%
   * - slice, reduced
     - +79.4 / +8.1
     - 46,148.6
     - 73.5%
     - 14,456
     - 234 (1.6%)
     - 202.6 mW
     - 2.09%

Cells are sign-off's placed cells, without taps and fill, spares included.
Every timing, power and IR figure is an estimate, since the SRAM and register
file have typical views only. Flat timing read +47.8 / +6.6 ps (base) and
+75.2 / +6.6 ps (reduced) at SS setup and FF hold. The clock means across the
partitions spread by 7.6 / 14.6 ps at SS and 9.5 / 6.7 ps at FF. Channels
are 9.9 to 10.2 um. ``make check-release-pins`` found the die and all 1,785
signal pins of both revisions as in release 1.0.

The base revision's worst setup path is ``scan_in[2]`` into lane XI's scan
input. The feedthrough inputs, release 1.0's worst at +26.1 ps, are held at
+77.8 ps (base) by the rebuffer, two max-length buffers and port buffer that
the routed repair strings along them ahead of the crossing of lane XQ
(runs record "Spare cells").

Checksums
---------

From ``build/handoff/base/SHA256SUMS`` and ``build/handoff/reduced/SHA256SUMS``
of the run; the ECO of release 1.2 checks its start layouts against these
(``eco/release-1.1.sha256``).

::

    c0e2913f4d3e0cf8a2ee0b38256e8e1e78517a698a5dbf2296e43512a2f6f4be  dmp_lane.gds (both revisions)
    5c5e13ab674012c63abf46a1d5658a1c0b560da11330fcc3e69989c0e84e93be  dmp_exchange.gds (both revisions)
    19509a017ce030b121b08e054fc2f7724401cc65a045eaa3811a14d3f5f3f712  dmp_slice.gds (base)
    4244f50b3752708d10746cb62868febf45c964ff1fd8ded2690c8e8cd22d4c2f  dmp_slice.gds (reduced)
    0d92ca482909ed6f6f73fe9b172c7747df0fe440b1f9817ff4d2830413fb19a7  dmp_lane.v
    a71e9d5bde96c528b410e02f55da0dfc8f6816b4e3c9bd53ee0a40559f0f5d12  dmp_exchange.v
    3191ffc46a7aa9662549c50d2f8eecfe5badf677fcfaff4e4281fe46d5fecc4d  dmp_slice.v (base)
    ae9267aa30803ab40945fd56f5f024e923d5ca5e0cf713bae3f033c49a5c9b05  dmp_slice.v (reduced)
    9262e1011c47541a343c8dada93ebf7f1a5ca7c378441b0eba4c40e6f3d359ea  lane.spef
    ebb61c0d70fed446ea4f648a7719670ee30c15c29193477e4f9a3bff1d6db12f  exchange.spef

The working tree's own builds of the same commit gave the same GDS
checksums at every level.

Not checked
-----------

DRC ran on sign-off's sample of windows (106 of 528 at the base slice). The
twelve testbench runs took 32.7 s of simulation together in the base slice's
run.
The mutant survivors of release 1.0 remain (the lane's clock gate test enable
and the exchange's 15-beat term).
