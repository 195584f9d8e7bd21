A priori LLR of -16 as a metal ECO
==================================

Release 1.2 reads an a priori LLR of -16 as -15 (specification, A priori LLR
of -16). This record gives the runs that built the ECO on release 1.1's
layouts in the working tree, ahead of the release run. The ECO files were
written after release 1.1's spare plan was committed (5c73e03) and while its
sign-off runs went on, and were committed after release 1.1's commit
(a85290b).

Patch and bench
---------------

The RTL reads each LLR once, between ``apriori_word`` and the feedback mux of
``dmp_demap_engine``. The model reads a -16 as -15 in the same place, and the
bench's ``prior_change`` run now returns its first a priori frame with every
LLR at -16 (64 beats, 3,072 LLRs). The twelve runs stay, and each prints how
many -16 LLRs it drove and fed back:

::

    decoder returns frame 0 with every a priori LLR at -16
    9685 a priori LLRs of -16 driven (3072 in the burst) and 9685 fed back (3072 in the burst)

With the patched RTL all twelve runs passed in the simulator and in sign-off's
bench (29.2 s for the twelve). With release 1.1's engine and the patched
model and bench, all twelve ended in BENCH FAIL, the burst run at the first
beat of the burst frame's feedback pass. In a copy of the bench with the
random -16 values taken out, the burst alone still failed the old engine
(64 of 64 output beats of the burst frame differ).

Sign-off's mutant draw placed no mutant in the new lines, so its 29 of 30
(the known clock gate test enable survives) says nothing of them. Mutants
made by hand in one LLR of one engine each, 48 that keep the old behaviour
and 27 of other kinds at two LLRs, were all caught by the eleven fast runs
(``counters`` left out). The burst alone, without the random -16 values,
misses the old behaviour on one of the 48 LLRs and 5 of the 27 kinds there.
An extrinsic LLR does not depend on its own a priori LLR in max-log, so a
changed -16 shows only in the sample's other two LLRs, and only where their
winning points differ in that bit.

Layout
------

``eco/lane.tcl`` reads release 1.1's routed lane from its DEF, pairs each of
the twelve LLRs with the nearest free cluster, nearest pairs first, wires
four spares per LLR, and routes the touched nets again. A DEF carries no
routing layers, so the script sets M2 to M5 again; a first trial without
that routed 2,250 um of the new wires on M6 to M9.

.. list-table::
   :header-rows: 1

   * - LLR (sample, bit)
     - Cluster
     - Distance from bit 0's flop
   * - 0, 0
     - ``spare_07`` (60.8, 30.2)
     - 2.2 um
   * - 3, 0
     - ``spare_10`` (46.1, 49.4)
     - 2.5 um
   * - 0, 1
     - ``spare_11`` (63.9, 50.0)
     - 4.8 um
   * - 3, 1
     - ``spare_09`` (27.6, 49.7)
     - 17.3 um
   * - 1, 0
     - ``spare_06`` (46.0, 30.2)
     - 31.7 um
   * - 1, 1
     - ``spare_03`` (60.9, 10.5)
     - 37.2 um
   * - 0, 2
     - ``spare_05`` (27.6, 30.2)
     - 53.2 um
   * - 1, 2
     - ``spare_02`` (46.0, 10.8)
     - 55.0 um
   * - 2, 0
     - ``spare_08`` (9.3, 49.7)
     - 61.2 um
   * - 3, 2
     - ``spare_04`` (12.9, 30.5)
     - 73.3 um
   * - 2, 1
     - ``spare_01`` (27.6, 10.8)
     - 78.4 um
   * - 2, 2
     - ``spare_00`` (12.9, 10.8)
     - 98.2 um

Distances are Manhattan, from the flop of bit 0 to the cluster's OA21, in
um of the lane. All twelve clusters are used, so the last pairs are long; a
matching of least total length was not tried.

::

    eco: 132 nets routed again, 0 antenna violations
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes

The 132 nets are the 48 new ones, the 60 bit nets that gain loads and the 24
tie nets that lose them. The router left no violation after its third pass.
``make eco-layers`` XORs the patched lane's GDS with release 1.1's: V1, M2,
V2, M3, V3, M4, V4 and M5 differ, and every layer up to M1 is the same.

Timing
------

The patched paths start at ``apriori_word`` and end in the label sums of
stage 5. In a session of the sign-off's timing script of the lane-eco run:

::

    apriori_word[37]$_DFF_P_ to g_engine[2].u_engine.g_point[1].g_sum.registered_sum[5]$_DFF_P_   0.1732 slack (SS, setup)
    through eco_apriori_*_bit0, worst hold at FF                                                  0.0421 slack

The four spares and their wires take 131 ps of that path, from the flop's
QN to the OA21's output. The lane's worst paths lie elsewhere, so the fix
cost nothing to close.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 setup / hold (ps)
     - ECO setup / hold (ps)
   * - lane
     - +94.3 / +6.2
     - +94.8 / +6.2

The lane-eco run ended SIGNOFF PASS with ``frozen``, ``equiv`` (against the
patched lane's synthesis), ``rtl``, ``goals`` (no cell added, removed,
resized or moved) and ``faults`` (the change taken out fails the bench)
passing. Both revisions' merged GDS with the patched lane passed
``make check-identity-eco``.

Slice
-----

Sign-off refused the slice's ECO configuration while its files named the
top's DEF of release 1.1 as both start and final layout:

::

    ERROR frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself

The slice's ECO step now writes release 1.1's DEF under a comment line that
names release 1.2, and ``frozen`` then passed 25 of 25 items (ports, netlist,
clock tree, placement, base layers, pins, pin order, outline and the wires
of M1 to M9).
