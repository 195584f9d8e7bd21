Runs
====

Each row is a run that decided something. Slack is the worst setup slack at
SS, hold the worst hold slack at FF, both with ideal clocks before the clock
tree. Overflow is the placer's final overflow. The records beside this page
give the cause and the fix. ``runs/signoff.csv`` is not edited by hand: the
sign-off command writes it in a whole run with ``--record``, and its record
check holds later runs within 2% of it.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
