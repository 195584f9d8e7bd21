Whole sign-off of the slice
===========================

The slice rebuilt without the reset bypass ran the whole sign-off at commit
c2031d8, after the lane's PASS and the exchange's recorded run. It ended::

    SIGNOFF OPEN slice-base (not signed off): 27 passed; open: ir, levels, record;
      not applicable: frozen, antenna, rebuilt, faults

Every check but three passes, drc (109 of the die's 544 windows, no marker
beyond the stock rules) and lvs among them. The three open items are in the
pending list:

- ir: 5.75% on VDD and 7.84% on VSS against 2.5%, worst at the exchange::

      fail drop/VDD: 5.7484 % (at most 2.5), 40.2 mV at u_exchange (256.176, 61.476)
      fail drop/VSS: 7.8387 % (at most 2.5), 54.9 mV at u_exchange (256.176, 61.092)

  The M9 straps run the full height of the die at a 10 um pitch, so the bump
  points lie on wire. The joins from M7 to the exchange's M6 pins are the
  first suspect and were not examined in this run.
- levels: the exchange's last report says FAIL (its record row was then
  removed, and a new run would say OPEN on ir alone).
- record: the slice has no row in runs/signoff.csv yet.

Figures: setup slack +92.1 ps, hold +4.6 ps, 201.7 mW at the workload,
workload 2.0 new samples per dimension per cycle.
